source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(EXCEPTIONS_MODE)
set out_file $::env(EXCEPTIONS_OUT)
set def_file [expr {[info exists ::env(EXCEPTIONS_DEF)] ? $::env(EXCEPTIONS_DEF) : "$layout_dir/10_final.def"}]
set scan_pin_names {SCD SCE}

namespace eval exceptions {
  variable calls {}
  variable replaced {}
}

# SOURCE REPLACEMENT
# A bad case swaps one constraint file for its own copy, given as
# EXCEPTIONS_REPLACE=constraints/NAME.sdc=PATH, while the mode files stay as
# they are.
if {[info exists ::env(EXCEPTIONS_REPLACE)] && $::env(EXCEPTIONS_REPLACE) ne ""} {
  lassign [split $::env(EXCEPTIONS_REPLACE) =] original replacement
  if {![file exists $replacement]} { error "replacement $replacement does not exist" }
  set exceptions::replaced [list $original $replacement]
  rename ::source ::exceptions::tcl_source
  proc ::source {args} {
    lassign $::exceptions::replaced original replacement
    if {[lindex $args end] eq $original} {
      lset args end $replacement
    }
    uplevel 1 [list ::exceptions::tcl_source {*}$args]
  }
}

# EXCEPTION RECORDING
# Every exception command is recorded with the file and line that gave it,
# then passed on to the timer.
proc exceptions::record {command arguments} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      if {[string first [pwd]/ $file] == 0} { set file [string range $file [string length [pwd]/] end] }
      lappend exceptions::calls [list $command $file [dict get $frame line] [dict get $frame cmd] $arguments]
      return
    }
  }
  error "$command was given outside a constraint file"
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                 set_disable_timing set_clock_groups} {
  rename ::$command ::exceptions::timer_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    exceptions::record COMMAND $args
    uplevel 1 [list ::exceptions::timer_COMMAND {*}$args]
  }]
}

# Path exceptions are matched again as path searches with the same points. The
# options that only pick the check or the delay are left out.
proc exceptions::search_points {command arguments} {
  set points {}
  set valued {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
  set flags {-setup -hold -rise -fall -ignore_clock_latency -reset_path -probe -start -end}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $valued} {
      lappend points $word [lindex $arguments [incr i]]
    } elseif {$word eq "-comment"} {
      incr i
    } elseif {$word in $flags || ([string is double -strict $word] && $i == [llength $arguments] - 1)} {
      continue
    } else {
      error "$command: cannot match the argument $word"
    }
  }
  if {![llength $points]} { error "$command names no start, through or end point" }
  return $points
}

proc clocks_of {inst} {
  set names {}
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} continue
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  }
  return [lsort -unique $names]
}

proc in_synchronizer {inst} {
  foreach level [split [get_full_name $inst] .] {
    if {[regexp $::sync_instance_pattern $level]} { return 1 }
  }
  return 0
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set inst [get_property $pin instance]
  set name [get_full_name $pin]
  if {[get_property $inst is_macro]} {
    set kind "SRAM pin"
  } elseif {[get_property $inst is_clock_gate]} {
    set kind "clock gate enable"
  } elseif {[dict exists $::async_pins $name]} {
    set kind "reset pin"
  } elseif {[dict exists $::data_pins $name] && [regsub {^.*/} $name {}] in $::scan_pin_names} {
    set kind "scan pin"
  } elseif {[dict exists $::data_pins $name]} {
    set kind "data pin"
  } else {
    return "no check"
  }
  if {[in_synchronizer $inst]} { set kind "synchronizer $kind" }
  return $kind
}

# A path that starts at a register on the endpoint's own clock crosses
# nothing, so its endpoint is marked.
proc same_clock {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} { return 0 }
  set start_clocks [clocks_of [get_property $start instance]]
  foreach clock [clocks_of [get_property $end instance]] {
    if {$clock in $start_clocks} { return 1 }
  }
  return 0
}

proc selected_paths {points} {
  find_timing_paths {*}$points -path_delay min_max -unconstrained -group_path_count 10000000 -endpoint_path_count 1
}

# Endpoint name and kind of every path that the points select, each endpoint once.
proc matched_endpoints {points} {
  set found [dict create]
  foreach path_end [selected_paths $points] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set kind [endpoint_kind $pin]
    if {[same_clock $path_end]} { set kind "$kind (same clock)" }
    if {![dict exists $found $name] || [string match {*(same clock)} $kind]} {
      dict set found $name $kind
    }
  }
  return $found
}

proc emit {args} { puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }

if {[catch {
  # LAYOUT AND CONSTRAINTS
  read_kit
  read_def $def_file
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }

  # ENDPOINT KINDS
  set async_pins [dict create]
  foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }

  # MATCHING
  set out [open $out_file w]
  set timed [dict create]
  foreach path_end [selected_paths {}] { dict set timed [get_full_name [get_property $path_end endpoint]] 1 }
  emit mode $mode [dict size $timed]

  set index 0
  foreach call $exceptions::calls {
    lassign $call command file line text arguments
    incr index
    emit exception $index $command $file $line $text
    if {$command eq "set_case_analysis"} {
      # The port is freed for the search, so its fanout is what the held value
      # takes out of timing, and then held again.
      lassign $arguments value objects
      unset_case_analysis $objects
      set found [matched_endpoints [list -from $objects]]
      exceptions::timer_set_case_analysis $value $objects
    } elseif {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
      set found [matched_endpoints [exceptions::search_points $command $arguments]]
    } else {
      error "$command at $file:$line: endpoints of this command are not counted"
    }
    dict for {name kind} $found { emit endpoint $index $kind $name }
  }
  emit end
  close $out
  puts "$mode: $index exceptions written to $out_file"
} message]} {
  puts "exception listing could not run: $message"
  exit 2
}
