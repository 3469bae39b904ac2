source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(RXDSP_BUILD)/views
set corner $::env(VIEWS_CORNER)
set views_mode $::env(VIEWS_MODE)
set library $::env(VIEWS_LIBRARY)

# One corner a session. With both loaded, the fast model would take the slow
# clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/10_final.odb

read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/rxdsp_$corner.spef

# MODEL
# Comments are dropped, because they carry the writer's name and version.
set model_file $views_dir/$library.tmp
write_timing_model -library_name $library -cell_name rxdsp $model_file
set channel [open $model_file]
set model [read $channel]
close $channel
file delete $model_file
regsub -all {[ \t]*/\*[^*]*\*+(?:[^/*][^*]*\*+)*/[ \t]*\n?} $model {} model
set lines [split $model \n]

# DELAY TABLES
# The writer times its checks with the derates of views.sdc but leaves them off
# every delay arc, clock to output and clock tree alike, whether the derates are
# set on the design, the library cells or the instances. Those tables are timed
# again below with the derates, point by point, so that the model carries the
# block's derates in every arc and the top sets none on the block.
set templates [dict create]
set tables {}
set checks {}
set template ""
set pin ""
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    continue
  }
  if {$template ne ""} {
    if {[regexp {^\s*(variable_[12])\s*:\s*(\S+)\s*;} $line -> key value]} {
      dict set templates $template $key $value
    } elseif {[regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"} $line -> key value]} {
      dict set templates $template $key [split $value ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*(rise|fall)_constraint\s*\((\S+)\)\s*\{} $line -> edge table_template]} {
    if {$type in {min_pulse_width minimum_period}} continue
    if {$type ni {setup_rising hold_rising}} {
      error "$pin has a check of type $type, which is not timed again here"
    }
    set shape [dict get $templates $table_template]
    if {[dict get $shape variable_1] ne "related_pin_transition" ||
        [dict get $shape variable_2] ne "constrained_pin_transition"} {
      error "$pin: a check table over [dict get $shape variable_1] and [dict get $shape variable_2]"
    }
    set last [expr {$at + 1}]
    while {![regexp {^\s*\}\s*$} [lindex $lines $last]]} { incr last }
    if {[regexp {index_[12]} [join [lrange $lines $at $last] \n]]} {
      error "$pin: a check table with its own index"
    }
    lappend checks [dict create first $at last $last pin $pin clock $related type $type \
      edge $edge template $table_template]
    set at $last
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related $pin
    set type combinational
    set early 0
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type eq "min_clock_tree_path"} { set early 1 }
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    # Of the two clock-to-output groups of a pin, the conditioned one holds the
    # early delays.
    set early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\((\S+)\)\s*\{} $line -> edge table_template]} {
    if {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
      error "$pin has a delay table of type $type, which is not timed again here"
    }
    set last [expr {$at + 1}]
    while {![regexp {^\s*\}\s*$} [lindex $lines $last]]} { incr last }
    if {[regexp {index_[12]} [join [lrange $lines $at $last] \n]]} {
      error "$pin: a delay table with its own index"
    }
    lappend tables [dict create first $at last $last pin $pin clock $related type $type \
      early $early edge $edge template $table_template]
    set at $last
  }
}
if {![llength $tables]} { error "the model holds no delay table" }
if {![llength $checks]} { error "the model holds no setup or hold table" }

# A port whose only path to a clock ends on clear pins, as rst_sym_n to
# clk_mgmt does, has checks for its releasing edge alone.
set check_edges [dict create]
foreach table $checks {
  dict set check_edges [dict get $table pin] [dict get $table clock] [dict get $table type],[dict get $table edge] 1
}

# Arrivals at a port from the rising edge of a clock, early and late for each
# edge, with the derates.
proc port_arrivals {port clock} {
  with_output_to_variable text { report_arrival -digits 6 [get_ports $port] }
  set arrivals [dict create]
  foreach line [split $text \n] {
    if {![regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} continue
    foreach {key value} [list rise,1 $rise_early fall,1 $fall_early] {
      if {![dict exists $arrivals $key] || $value < [dict get $arrivals $key]} { dict set arrivals $key $value }
    }
    foreach {key value} [list rise,0 $rise_late fall,0 $fall_late] {
      if {![dict exists $arrivals $key] || $value > [dict get $arrivals $key]} { dict set arrivals $key $value }
    }
  }
  if {[dict size $arrivals] != 4} { error "$port has no arrival from the rising edge of $clock" }
  return $arrivals
}

# Clock latency at the registers, early and late for each edge, which is
# what the writer puts into the clock-tree arcs.
proc clock_latencies {clock} {
  with_output_to_variable text { report_clock_latency -clocks $clock -digits 6 }
  set latencies [dict create]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
      dict set latencies $edge,1 $early
      dict set latencies $edge,0 $late
      set edge ""
    }
  }
  if {[dict size $latencies] != 4} { error "no clock latency of $clock" }
  return $latencies
}

# The clocks are named after their ports, as the model's related pins are.
set timed [dict create]
foreach clock [lsort -unique [lmap table $tables { dict get $table clock }]] {
  set slews {}
  foreach table $tables {
    if {[dict get $table clock] eq $clock} {
      lappend slews {*}[dict get $templates [dict get $table template] index_1]
    }
  }
  foreach slew [lsort -real -unique $slews] {
    set_input_transition $slew [get_ports $clock]
    set latencies [clock_latencies $clock]

    # Each output table point asks for an external load, the table's load
    # less the port's own, which is the table's first.
    set requests {}
    foreach table $tables {
      if {[dict get $table clock] ne $clock} continue
      set shape [dict get $templates [dict get $table template]]
      set row [lsearch -real [dict get $shape index_1] $slew]
      if {$row < 0} continue
      set key [dict get $table edge],[dict get $table early]
      if {[dict get $table type] ne "rising_edge"} {
        dict set timed [dict get $table first] $row [dict get $latencies $key]
        continue
      }
      if {[dict get $shape variable_1] ne "input_net_transition" ||
          [dict get $shape variable_2] ne "total_output_net_capacitance"} {
        error "[dict get $table pin]: a clock-to-output table over [dict get $shape variable_1] and [dict get $shape variable_2]"
      }
      set loads [dict get $shape index_2]
      for {set column 0} {$column < [llength $loads]} {incr column} {
        lappend requests [list [dict get $table pin] [expr {[lindex $loads $column] - [lindex $loads 0]}] \
          [dict get $table first] $row,$column $key]
      }
    }

    # Every port takes one of its loads a round, and all ports are timed
    # together.
    while {[llength $requests]} {
      set round [dict create]
      foreach request $requests {
        lassign $request port load
        if {![dict exists $round $port]} {
          dict set round $port $load
          set_load $load [get_ports $port]
        }
      }
      set arrivals [dict create]
      set waiting {}
      foreach request $requests {
        lassign $request port load first point key
        if {$load != [dict get $round $port]} {
          lappend waiting $request
          continue
        }
        if {![dict exists $arrivals $port]} {
          dict set arrivals $port [port_arrivals $port $clock]
        }
        dict set timed $first $point [dict get $arrivals $port $key]
      }
      set requests $waiting
    }
  }
  set_input_transition 0 [get_ports $clock]
}

# CHECK TABLES
# The writer times its setup checks with the largest load of its output tables
# on every output. The block reads cfg_in_ready back from its own output net
# into the logic behind cfg_in_valid, so that load's slew made the setup of
# cfg_in_valid up to 0.15 ns too pessimistic. Every setup and hold table is
# therefore timed again point by point, with no load on the outputs.
set_load 0 [all_outputs]
set check_slews [dict create]
set check_clocks [dict create]
foreach table $checks {
  set shape [dict get $templates [dict get $table template]]
  dict lappend check_slews [dict get $table pin] {*}[dict get $shape index_2]
  dict lappend check_slews [dict get $table clock] {*}[dict get $shape index_1]
  dict set check_clocks [dict get $table pin] [dict get $table clock] 1
}
dict for {port slews} $check_slews {
  dict set check_slews $port [lsort -real -unique $slews]
}

# Each port is launched by a copy of its clock without a tree, at time 0, so the
# required time at the port for that launch is the check against the clock
# pin, worst over the port's paths, each against its own capture register. The
# copies launch nothing towards another clock, and the uncertainty is left to
# the top, as in the writer's checks.
set block_clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $block_clocks {
  set_clock_uncertainty 0 [get_clocks $clock]
  create_clock -name virtual_$clock -period [get_property [get_clocks $clock] period]
}
foreach launch $block_clocks {
  foreach capture $block_clocks {
    if {$capture ne $launch} {
      set_false_path -from [get_clocks virtual_$launch] -to [get_clocks $capture]
    }
  }
}
# Paths from the block's own registers are left out, which halves the time and
# changes no check.
set_false_path -from [get_clocks $block_clocks]
dict for {port clocks} $check_clocks {
  set add {}
  foreach clock [dict keys $clocks] {
    set_input_delay 0 -clock virtual_$clock {*}$add [get_ports $port]
    set add -add_delay
  }
}

# Setup and hold for each edge at a port, against each clock.
proc port_checks {port} {
  with_output_to_variable text { report_required -digits 6 [get_ports $port] }
  set checks [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*\(virtual_(\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_hold rise_setup fall_hold fall_setup]} continue
    set period [get_property [get_clocks $clock] period]
    foreach {key value} [list hold_rising,rise $rise_hold hold_rising,fall $fall_hold \
                             setup_rising,rise $rise_setup setup_rising,fall $fall_setup] {
      if {![dict exists $::check_edges $port $clock $key]} continue
      if {![string is double -strict $value]} { error "$port has no [string map {, " "} $key] path to $clock" }
      dict set checks $clock $key [expr {[string match setup* $key] ? $period - $value : $value}]
    }
  }
  return $checks
}

# The clocks step through their slews together, and so do the data ports.
# Where the paths of two ports meet, the slew is that of their port buffers,
# which their own input slews hardly change.
set check_clock_names [lsort -unique [lmap table $checks { dict get $table clock }]]
set rows [tcl::mathfunc::max {*}[lmap clock $check_clock_names { llength [dict get $check_slews $clock] }]]
set columns [tcl::mathfunc::max {*}[lmap port [dict keys $check_clocks] { llength [dict get $check_slews $port] }]]
set checked [dict create]
for {set row 0} {$row < $rows} {incr row} {
  foreach clock $check_clock_names {
    if {$row < [llength [dict get $check_slews $clock]]} {
      set_input_transition [lindex [dict get $check_slews $clock] $row] [get_ports $clock]
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    dict for {port clocks} $check_clocks {
      if {$column < [llength [dict get $check_slews $port]]} {
        set_input_transition [lindex [dict get $check_slews $port] $column] [get_ports $port]
      }
    }
    dict for {port clocks} $check_clocks {
      if {$column >= [llength [dict get $check_slews $port]]} continue
      set data_slew [lindex [dict get $check_slews $port] $column]
      dict for {clock values} [port_checks $port] {
        if {$row >= [llength [dict get $check_slews $clock]]} continue
        set clock_slew [lindex [dict get $check_slews $clock] $row]
        dict for {key value} $values {
          dict set checked $port $clock $key $clock_slew,$data_slew $value
        }
      }
    }
  }
}

# The path search must find no worse path than the required times gave, at the
# last slews, where the sweep has left every port and clock.
set tolerance 0.001
dict for {port clocks} $check_clocks {
  foreach clock [dict keys $clocks] {
    set point [lindex [dict get $check_slews $clock] end],[lindex [dict get $check_slews $port] end]
    foreach {type delay} {setup_rising max hold_rising min} {
      foreach edge {rise fall} {
        if {![dict exists $check_edges $port $clock $type,$edge]} continue
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
          -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "$port: the path search finds no $type path to $clock from a $edge edge" }
        set end [lindex $ends 0]
        if {[$end is_path_delay]} { error "$port: the worst $type path to $clock is bounded, which no check can hold" }
        set capture [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        set margin [expr {[$end margin] - [$end check_crpr]}]
        set path [expr {1e9 * ($delay eq "max" ? [$end data_arrival_time] - $capture + $margin
                                             : $capture + $margin - [$end data_arrival_time])}]
        if {![dict exists $checked $port $clock $type,$edge $point]} { error "$port: $type $edge to $clock was not timed" }
        set value [dict get $checked $port $clock $type,$edge $point]
        if {$value < $path - $tolerance} {
          error [format "%s: %s %s to %s of %.4f ns, below the worst path of the path search, %.4f ns" \
            $port $type $edge $clock $value $path]
        }
      }
    }
  }
}

# NEW TABLES
# The new values replace the old from the last table up, so the line numbers
# of the others hold.
proc old_values {first last} {
  regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
    [join [lrange $::lines [expr {$first + 1}] [expr {$last - 1}]] " "]
}
proc values_text {rows} {
  return " values([join [lmap row $rows { string cat \" [join $row ,] \" }] ",\\\n "]);"
}
set replacements [dict create]

# A derated late delay below the writer's, or an early one above it, means
# that the timing above missed the writer's path.
set points 0
foreach table $tables {
  set first [dict get $table first]
  set last [dict get $table last]
  set shape [dict get $templates [dict get $table template]]
  set early [dict get $table early]
  set old [old_values $first $last]
  set points_of {}
  for {set row 0} {$row < [llength [dict get $shape index_1]]} {incr row} {
    if {[dict get $table type] ne "rising_edge"} {
      lappend points_of $row
      continue
    }
    set row_points {}
    for {set column 0} {$column < [llength [dict get $shape index_2]]} {incr column} {
      lappend row_points $row,$column
    }
    lappend points_of $row_points
  }
  if {[dict get $table type] ne "rising_edge"} { set points_of [list $points_of] }
  if {[llength [concat {*}$points_of]] != [llength $old]} {
    error "[dict get $table pin]: the table holds [llength $old] values, its template [llength [concat {*}$points_of]]"
  }
  set rows {}
  set index 0
  foreach row_points $points_of {
    set values {}
    foreach point $row_points {
      if {![dict exists $timed $first $point]} { error "[dict get $table pin]: point $point of a table was not timed" }
      set value [dict get $timed $first $point]
      set writer [lindex $old $index]
      if {$early ? $value > $writer + 0.005 : $value < $writer - 0.005} {
        error "[dict get $table pin]: derated delay $value against $writer without derate"
      }
      lappend values [format %.5f $value]
      incr index
    }
    lappend rows $values
  }
  incr points $index
  dict set replacements $first [list $last [values_text $rows]]
}
puts "delay tables timed again with the derates: [llength $tables] tables, $points points"

set points 0
foreach table $checks {
  set first [dict get $table first]
  set last [dict get $table last]
  set shape [dict get $templates [dict get $table template]]
  set name "[dict get $table pin] [dict get $table type] [dict get $table edge] to [dict get $table clock]"
  set old [old_values $first $last]
  if {[llength $old] != [llength [dict get $shape index_1]] * [llength [dict get $shape index_2]]} {
    error "$name: the table holds [llength $old] values, its template others"
  }
  set timed_values [dict get $checked [dict get $table pin] [dict get $table clock] \
    [dict get $table type],[dict get $table edge]]
  set rows {}
  set changes {}
  set index 0
  foreach clock_slew [dict get $shape index_1] {
    set values {}
    foreach data_slew [dict get $shape index_2] {
      if {![dict exists $timed_values $clock_slew,$data_slew]} { error "$name: point $clock_slew, $data_slew was not timed" }
      set value [format %.5f [dict get $timed_values $clock_slew,$data_slew]]
      if {$value == 0} { set value 0.00000 }
      lappend values $value
      lappend changes [expr {1000 * ($value - [lindex $old $index])}]
      incr index
    }
    lappend rows $values
  }
  incr points $index
  set changes [lsort -real $changes]
  if {abs([lindex $changes 0]) > 1 || abs([lindex $changes end]) > 1} {
    puts [format "%s: %+.1f to %+.1f ps against the writer" $name [lindex $changes 0] [lindex $changes end]]
  }
  dict set replacements $first [list $last [values_text $rows]]
}
puts "check tables timed again per path: [llength $checks] tables, $points points"

foreach first [lsort -decreasing -integer [dict keys $replacements]] {
  lassign [dict get $replacements $first] last text
  set lines [lreplace $lines [expr {$first + 1}] [expr {$last - 1}] $text]
}

set channel [open $views_dir/$library.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
