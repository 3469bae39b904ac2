source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $layout_dir/8_route_global.odb
set ::clock_tree_built 1
read_modes $repair_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer
load_extraction_rules $platform_dir/rcx_patterns.rules

proc count_markers {file} {
  if {![file exists $file]} { error "the router wrote no report to $file" }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ROUTE
detailed_route -output_drc $report_dir/9_route_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set drc_count [count_markers $report_dir/9_route_drc.rpt]
set antenna_count [check_antennas -report_file $report_dir/9_antenna.rpt]
set open_count [count_wiring_faults]

# TIMING ON EXTRACTED WIRES
extract_for_timing
set report [open $report_dir/9_route_detail.rpt w]
puts $report "router violations $drc_count, antenna violations $antenna_count, wiring faults $open_count"
puts $report "after routing:"
report_slack $report

# REPAIR ON EXTRACTED WIRES
repair_routed_design $routed_setup_margin $hold_margin $route_slew_margin $route_seed

# TRUNK CLEANUP
# The router tapers a trunk to the default width where signal wires hold the
# tracks beside it. Each round takes up the trunks that left their rule and
# the nets near those places, and routes the trunks again ahead of them. A
# place that stays is searched wider in the next round, with another seed.
# From the third round each place is also blocked on its layer while the
# router works, since a trunk that jogs beside a supply via stack keeps the
# same jog however its neighbours move.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} { lappend trunk [$net getName] }
}
for {set round 1} {$round <= $trunk_cleanup_rounds} {incr round} {
  write_def $layout_dir/9_trunks.def
  puts $report "trunk cleanup round $round: [exec python3 scripts/trunk_reroute_nets.py \
    --def $layout_dir/9_trunks.def --out $layout_dir/9_trunks.txt --margin [expr {1.5 * $round}] \
    --places $layout_dir/9_trunk_places.txt]"
  set channel [open $layout_dir/9_trunks.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $names]} break
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk cleanup: no net $name" }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set blocked {}
  if {$round >= 3} {
    set channel [open $layout_dir/9_trunk_places.txt]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line layer x1 y1 x2 y2
      lassign [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] \
        { expr {round($value * $dbu)} }] x1 y1 x2 y2
      lappend blocked [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
    }
    close $channel
  }
  detailed_route -first_nets $trunk -or_seed [expr {$route_seed + $round}] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  foreach obstruction $blocked { odb::dbObstruction_destroy $obstruction }
}
file delete $layout_dir/9_trunks.def $layout_dir/9_trunk_places.txt

check_routed_design $report_dir/9_route_drc.rpt
set drc_count [count_markers $report_dir/9_route_drc.rpt]
set antenna_count [check_antennas -report_file $report_dir/9_antenna.rpt]
set open_count [count_wiring_faults]
extract_for_timing
puts $report "after repair on extracted wires:"
puts $report "router violations $drc_count, antenna violations $antenna_count, wiring faults $open_count"
report_slack $report

report_clocks $report
report_sram_clocks $report [sram_capture_registers]
close $report

save_stage 9_route_detail

# CHECKS
check_supply_pins
if {$drc_count || $antenna_count || $open_count} {
  error "routing left $drc_count router violations, $antenna_count antenna violations and $open_count wiring faults"
}
foreach scene [sta::scenes] {
  foreach side {max min} {
    set slack [worst_slack -$side -scene [$scene name]]
    if {$slack < 0} { error "[$scene name] misses [expr {$side eq "max" ? "setup" : "hold"}] by [format %.3f [expr {-$slack}]] ns" }
  }
}
