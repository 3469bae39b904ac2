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

# The new values replace the old from the last table up, so the line numbers
# of the others hold. A derated late delay below the writer's, or an early one
# above it, means that the timing above missed the writer's path.
set points 0
foreach table [lsort -decreasing -integer -index 1 $tables] {
  set first [dict get $table first]
  set last [dict get $table last]
  set shape [dict get $templates [dict get $table template]]
  set early [dict get $table early]
  set old [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
    [join [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] " "]]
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
    lappend rows "\"[join $values ,]\""
  }
  incr points $index
  set lines [lreplace $lines [expr {$first + 1}] [expr {$last - 1}] " values([join $rows ",\\\n "]);"]
}
puts "delay tables timed again with the derates: [llength $tables] tables, $points points"

set channel [open $views_dir/$library.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
