set views $::env(VIEWS_TIMING_VIEWS)
set corner $::env(VIEWS_TIMING_CORNER)
set spef_file $::env(VIEWS_TIMING_SPEF)
set report_path $::env(VIEWS_TIMING_REPORT)
set modes {func func_fresh shift shift_fresh}
set worst_count 5

# KIT
# The kit's Liberty as the top reads it, from the KIT section of the layout
# settings, which sets only variables.
set channel [open flow/settings.tcl]
set settings [read $channel]
close $channel
if {![regexp {(?:^|\n)# KIT\n(.*?)\n# [A-Z ]+\n} $settings -> kit_section]} {
  error "flow/settings.tcl has no KIT section"
}
eval $kit_section
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
read_verilog $views/rxdsp.v
link_design rxdsp

# MODES
# Each mode's flat constraints in a scene of its own, all on this corner.
foreach mode $modes {
  tee -variable sdc_log [list read_sdc -mode $mode $views/rxdsp_$mode.sdc]
  set missed [regexp -all -inline -line {^.*(not found|left out).*$} $sdc_log]
  if {[llength $missed]} {
    error "rxdsp_$mode.sdc: constraints that match nothing:\n[join $missed \n]"
  }
  define_scene $mode -mode $mode -liberty $libs
}

# PARASITICS
# A driver without parasitics is allowed only where nothing is timed through
# it: a constant (the tie cells) or a pin whose net has no load (unused SRAM
# outputs). Anything else means the SPEF did not match the netlist.
read_spef $spef_file
tee -variable annotation_log -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]} {
  error "unparsed annotation report"
}
set bare {}
foreach line [split $annotation_log \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set pin [get_pins $name]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} { lappend bare $name }
}

# REPORT
set report [open $report_path.part w]
puts $report "views timing $corner [file tail $spef_file]"
puts $report "parasitics unannotated $unannotated timed [llength $bare]"
foreach name $bare {
  puts $report "bare $name"
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} { return none }
  format %.4f $value
}

foreach mode $modes {
  set_mode $mode
  tee -variable setup_log -quiet {check_setup -unconstrained_endpoints -verbose}
  set unconstrained [llength [regexp -all -inline -line {^\s+\S+$} $setup_log]]
  foreach side {max min} check {setup hold} {
    set worst [slack_text [worst_slack -$side -scene $mode]]
    set total [format %.4f [total_negative_slack -$side -scene $mode]]
    puts $report "mode $mode $check worst $worst total $total unconstrained $unconstrained"
    set ends [find_timing_paths -scenes $mode -path_delay $side -group_path_count $worst_count \
      -endpoint_path_count 1 -sort_by_slack]
    set ranked {}
    foreach end $ends {
      lappend ranked [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$worst_count - 1}]] {
      lassign $entry slack endpoint
      puts $report "endpoint $mode $check [slack_text $slack] $endpoint"
    }
  }
}
puts $report "end"
close $report
file rename -force $report_path.part $report_path
