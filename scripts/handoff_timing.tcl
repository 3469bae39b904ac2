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

# PORT BUDGETS IN THE MODEL
# The mode SDC counts each port budget from the clock pin of one register
# inside the block, which the model does not have. Each budget is moved by
# that pin's arrival in the flat timing, late for -max and early for -min as
# the flat timing applies it, so both see the same times at the ports.
if {$side eq "model"} {
  set channel [open $::env(HANDOFF_REFERENCE)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^reference (\S+) \S+ late (\S+) early (\S+)$} $line -> clock late early]} {
      set reference($clock,max) $late
      set reference($clock,min) $early
    }
  }
  close $channel
  if {![array size reference]} { error "$::env(HANDOFF_REFERENCE) gives no reference arrival" }

  proc shifted_delay {command sign words} {
    set options {}
    set positional {}
    set clock ""
    set sides {}
    for {set at 0} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      if {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
      } elseif {$word in {-clock -reference_pin}} {
        if {$word eq "-clock"} { set clock [lindex $words $at+1] }
        lappend options $word [lindex $words [incr at]]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } else {
        lappend positional $word
      }
    }
    if {[llength $positional] != 2 || $clock eq ""} { error "$command: unexpected arguments $words" }
    if {![llength $sides]} { set sides {max min} }
    lassign $positional delay objects
    foreach side $sides {
      if {![info exists ::reference($clock,$side)]} { error "no reference arrival for $clock" }
      $command -$side {*}$options [expr {$delay + $sign * $::reference($clock,$side)}] $objects
    }
  }
  rename ::set_input_delay ::block_set_input_delay
  rename ::set_output_delay ::block_set_output_delay
  proc ::set_input_delay {args} { shifted_delay block_set_input_delay 1 $args }
  proc ::set_output_delay {args} { shifted_delay block_set_output_delay -1 $args }
}

# CONSTRAINTS
# The model's clock-to-output arcs carry no derate and its checks carry the
# mode's, so the derates of the mode SDC apply to it as they would at the top.
read_sdc constraints/$mode.sdc
if {$side eq "model"} {
  set_propagated_clock [all_clocks]
}

# REPORT
set report [open $report_path.part w]
puts $report "handoff timing $side $mode $corner"

if {$side eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$name has no reference pin: the clock is not propagated" }
    set pin [lindex $words $at+1]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $report "reference $name [get_full_name $pin] late $late early $early"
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
