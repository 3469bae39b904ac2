set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_path $::env(HANDOFF_REPORT)

# KIT
# The Liberty files are those of the layout, from the KIT section of its
# settings, which sets only variables.
set channel [open flow/settings.tcl]
set settings [read $channel]
close $channel
if {![regexp {(?:^|\n)# KIT\n(.*?)\n# [A-Z ]+\n} $settings -> kit_section]} {
  error "flow/settings.tcl has no KIT section"
}
eval $kit_section
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
  read_liberty $lib
}

# DESIGN
if {$side eq "flat"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design rxdsp
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design rxdsp_handoff
}

# PORT BUDGETS
# The mode SDC counts each port budget from the clock pin of a register near
# the mean clock arrival, which the model does not have. On both sides each
# budget is given instead against the clock at the port, moved by that pin's
# arrival in the flat timing, late for -max and early for -min as sign-off
# applies it, so both sides see exactly the same times at the ports. This
# timer would apply the pin otherwise, as a capture clock for outputs with
# credit for the clock path that it shares with each port register, which no
# model can know.
if {$side eq "model"} {
  set channel [open $::env(HANDOFF_REFERENCE)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^reference (\S+) (\S+) late (\S+) early (\S+)$} $line -> clock pin late early]} {
      set reference($clock,late) $late
      set reference($clock,early) $early
      set reference_pin($clock) $pin
    }
  }
  close $channel
  if {![array size reference]} { error "$::env(HANDOFF_REFERENCE) gives no reference arrival" }
}

proc measure_reference {clock pin} {
  if {[info exists ::reference_pin($clock)]} {
    if {[get_full_name $pin] ne $::reference_pin($clock)} { error "$clock has two reference pins" }
    return
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  set ::reference($clock,late) $late
  set ::reference($clock,early) $early
  set ::reference_pin($clock) [get_full_name $pin]
}

proc shifted_delay {command sign words} {
  set options {}
  set positional {}
  set clock ""
  set pin ""
  set sides {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word eq "-clock"} {
      set clock [lindex $words [incr at]]
      lappend options -clock $clock
    } elseif {$word eq "-reference_pin"} {
      set pin [lindex $words [incr at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2 || $clock eq ""} { error "$command: unexpected arguments $words" }
  if {$pin ne ""} { measure_reference $clock $pin }
  if {![info exists ::reference($clock,late)]} { error "no reference arrival for $clock" }
  if {![llength $sides]} { set sides {max min} }
  lassign $positional delay objects
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $::reference($clock,late) : $::reference($clock,early)}]
    $command -$side {*}$options [expr {$delay + $sign * $arrival}] $objects
  }
}
rename ::set_input_delay ::block_set_input_delay
rename ::set_output_delay ::block_set_output_delay
proc ::set_input_delay {args} { shifted_delay block_set_input_delay 1 $args }
proc ::set_output_delay {args} { shifted_delay block_set_output_delay -1 $args }

# CONSTRAINTS
read_sdc constraints/$mode.sdc
if {$side eq "model"} {
  set_propagated_clock [all_clocks]

  # The model carries the block's derates in every arc and check, so the top
  # sets the block's cell derates to 1, as the views note tells it.
  set block [get_cells u_block]
  foreach kind {-cell_delay -cell_check} {
    set_timing_derate -early $kind 1.0 $block
    set_timing_derate -late $kind 1.0 $block
  }
}

# REPORT
set report [open $report_path.part w]
puts $report "handoff timing $side $mode $corner"

if {$side eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![info exists reference_pin($name)]} { error "$name has no reference pin: the clock is not propagated" }
    puts $report "reference $name $reference_pin($name) late $reference($name,late) early $reference($name,early)"
  }
}

proc slack_text {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} { return none }
  format %.4f $slack
}

# A port whose worst setup path is a set_max_delay bound has no budget of
# its own: the bound ends on pins inside the block.
proc bounded {port direction} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port \
    -path_delay max -group_path_count 1 -sort_by_slack]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [slack_text $port max]
  if {$name in $clock_ports} {
    set kind clock
  } elseif {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    set kind constant
  } elseif {$setup ne "none" && [bounded $port $direction]} {
    set kind bound
  } else {
    set kind data
  }
  puts $report "port $name $direction $kind setup $setup hold [slack_text $port min]"
}
puts $report "end"
close $report
file rename -force $report_path.part $report_path
