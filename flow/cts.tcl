source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $layout_dir/6_place_detail.odb
read_modes $repair_modes
source $trunk_rule_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# PORT BUFFERS
# Sign-off wants a buffer between each switching input and its logic, and the
# timing models want short port nets, since a model sees a port's net only as
# a load. Every signal port whose first or last cell is not a buffer or
# inverter near its pin gets a buffer there, which later repair leaves alone.
proc near_pin {inst box} {
  lassign [center_of $inst] x y
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {($dx + $dy) / double([[ord::get_db_block] getDefUnits]) <= $::port_buffer_reach}]
}

set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {[$net getName] in {clk_sym clk_mgmt}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $cells] == 1 && [is_tree_cell [[lindex $cells 0] getMaster]] && [near_pin [lindex $cells 0] $box]} continue
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 10}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$index -net_name port_net_$index -location $location]
  set_dont_touch $buffer
  incr index
}
puts "port buffers: $index"
detailed_placement
check_placement -verbose

# SRAM CAPTURE REGISTERS
set capture_of [sram_capture_registers]

# The tree builder may give macros a tree of their own, so the SRAM clock pins
# are taken off before the tree and hung on their capture registers' leaves
# after it.
set sram_pins {}
foreach name [dict keys $capture_of] {
  set inst [$block findInst $name]
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk_sym"} {
      error "[$inst getName]/$pin is on [[$iterm getNet] getName], not clk_sym"
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew \
  -apply_ndr none -no_gate_clones

# SRAM CLOCK PINS
# An SRAM joins the ungated leaf that drives most of its capture registers,
# the one nearest its clock pin on a tie. The survivor banks capture through a
# clock gate, so theirs is the ungated leaf nearest the pin, which the tree
# balances against the gated branch. The tree is evened out again afterwards.
set ungated_leaves {}
foreach {net gated} [lindex [clock_network clk_sym] 0] {
  if {$gated} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![is_tree_cell $master] && ![regexp {gcp_} [$master getName]]} {
      lappend ungated_leaves [$net getName]
      break
    }
  }
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center_of [$iterm getInst]] }
  }
  error "clock net [$net getName] has no driver"
}

# Each SRAM gets a leaf of its own. Two banks on one leaf put a long wire
# between them, and its slew (1.1 ns) no repair of the tree could mend.
set sram_report {}
set taken_leaves {}
dict for {name registers} $capture_of {
  set inst [$block findInst $name]
  set pins [lmap iterm $sram_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  set shared_by [dict create]
  foreach register $registers {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    if {[$net getName] in $ungated_leaves} { dict incr shared_by [$net getName] }
  }
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set candidates [expr {[dict size $shared_by] ? [dict keys $shared_by] : $ungated_leaves}]
  set ranked {}
  foreach name $candidates {
    if {$name in $taken_leaves} continue
    set net [$block findNet $name]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
    if {$loads + [llength $pins] > 8} continue
    lassign [driver_center $net] x y
    set shared [expr {[dict exists $shared_by $name] ? [dict get $shared_by $name] : 0}]
    lappend ranked [list $shared [expr {-(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}] $name]
  }
  if {![llength $ranked]} {
    error "[$inst getName]: no ungated leaf has room for [llength $pins] clock pins"
  }
  set ranked [lsort -decreasing -real -index 1 [lsort -index 2 $ranked]]
  lassign [lindex [lsort -decreasing -integer -index 0 $ranked] 0] shared distance name
  foreach iterm $pins { $iterm connect [$block findNet $name] }
  lappend taken_leaves $name
  lappend sram_report [format "%-28s on %-22s with %2d of %2d capture registers, driver %5.1f um from the pin" \
    [$inst getName] $name $shared [llength $registers] [expr {-$distance}]]
}
balance_clock_tree $clock_max_skew

# TRUNK RULE
set trunk [trunk_nets]
foreach net $trunk {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
keep_nets_on_layers $trunk_layers [lmap net $trunk { $net getName }]

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_modes $repair_modes
foreach mode $repair_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $repair_modes 0]
estimate_parasitics -placement

set report [open $report_dir/7_cts.rpt w]
puts $report "clock tree:"
report_clocks $report
puts $report "SRAM clock pins:"
foreach line $sram_report { puts $report "  $line" }
report_sram_clocks $report $capture_of
puts $report "trunk nets with $trunk_rule on $trunk_layers: [llength $trunk]"
puts $report "after the tree:"
report_slack $report

# SETUP REPAIR
repair_design
repair_timing -setup

# HOLD REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set sram_clock_pins_found [lmap iterm $sram_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
foreach mode $repair_modes {
  set_mode $mode
  set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins_found
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins_found
}
repair_timing -hold -hold_margin $hold_margin

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# The SRAM uncertainty is for repair only.
foreach mode $repair_modes {
  set_mode $mode
  unset_clock_uncertainty -setup -hold $sram_clock_pins_found
}
set_mode [lindex $repair_modes 0]

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS
check_supply_pins
foreach iterm $sram_pins {
  if {[$iterm getNet] eq "NULL"} { error "[[$iterm getInst] getName] clock pin left open" }
}
foreach port {clk_sym clk_mgmt} {
  foreach {net gated} [lindex [clock_network $port] 0] {
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
    if {$loads > 8} { error "clock net [$net getName] drives $loads pins" }
  }
}
estimate_parasitics -placement

puts $report "after repair:"
report_slack $report
puts $report "clock tree after repair:"
report_clocks $report
report_sram_clocks $report $capture_of
puts $report [format "hold buffers %d, %.0f um2, %.2f %% of %.0f um2 cell area (budget %.0f %%)" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area [expr {100 * $hold_buffer_budget}]]
close $report
if {$hold_area > $hold_buffer_budget * $cell_area} {
  error "hold buffers take [format %.1f [expr {100 * $hold_area / $cell_area}]] % of the cell area"
}

save_stage 7_cts
