lassign $argv views_dir def_file

set faults {}
proc fail {message} {
  lappend ::faults "FAIL: $message"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LAYOUT
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} continue
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x0 die_y0 die_x1 die_y1]} break
}
close $channel
if {![info exists die_y1]} { error "$def_file has no DIEAREA" }
set die [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr {$value / double($dbu)}}]

proc near {a b} {
  expr {abs($a - $b) < 0.0005}
}

# ABSTRACT
# The macro starts at the die's lower left corner, whose place in the stream
# FOREIGN gives.
set origin {0 0}
set foreign {}
set part ""
set obstructed {}
set signal_pins {}
foreach line [split [read_file $views_dir/rxdsp.lef] \n] {
  if {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)} $line -> x y]} { set origin [list $x $y] }
  if {[regexp {^\s*FOREIGN\s+(\S+)\s+(\S+)\s+(\S+)} $line -> cell x y]} { set foreign [list $cell $x $y] }
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
  if {[regexp {^\s*CLASS\s+(\S+)} $line -> class] && $part eq ""} { set macro_class $class }
  if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
    set part pin
    dict set lef_pins $pin {direction "" use "" shapes {}}
    continue
  }
  if {[regexp {^  OBS} $line]} {
    set part obs
    continue
  }
  if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
    if {$part eq "obs" && $layer ni $obstructed} { lappend obstructed $layer }
    continue
  }
  if {$part eq "pin"} {
    if {[regexp {^\s+DIRECTION\s+(\S+)} $line -> direction]} { dict set lef_pins $pin direction [string tolower $direction] }
    if {[regexp {^\s+USE\s+(\S+)} $line -> use]} { dict set lef_pins $pin use $use }
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict with lef_pins $pin { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
    }
  }
}
if {![info exists width]} { error "rxdsp.lef has no SIZE" }
set outline [list 0 0 $width $height]
if {![near $width [expr {[lindex $die 2] - [lindex $die 0]}]] || ![near $height [expr {[lindex $die 3] - [lindex $die 1]}]]} {
  fail "rxdsp.lef is $width by $height um, the die [expr {[lindex $die 2] - [lindex $die 0]}] by [expr {[lindex $die 3] - [lindex $die 1]}] um"
}
if {![near [lindex $origin 0] 0] || ![near [lindex $origin 1] 0]} { fail "rxdsp.lef has ORIGIN $origin" }
if {[llength $foreign] != 3 || [lindex $foreign 0] ne "rxdsp"
    || ![near [lindex $foreign 1] [lindex $die 0]] || ![near [lindex $foreign 2] [lindex $die 1]]} {
  fail "rxdsp.lef has FOREIGN $foreign, not rxdsp at the die's corner [lrange $die 0 1]"
}
if {[info exists macro_class] && $macro_class ne "BLOCK"} { fail "rxdsp.lef is CLASS $macro_class, not BLOCK" }

set stripes {}
dict for {pin facts} $lef_pins {
  set use [dict get $facts use]
  set shapes [dict get $facts shapes]
  if {$use in {POWER GROUND}} {
    dict set stripes $use [llength $shapes]
    foreach shape $shapes {
      if {[lindex $shape 0] ne "TopMetal1"} { fail "supply pin $pin has a shape on [lindex $shape 0], not TopMetal1" }
    }
    continue
  }
  lappend signal_pins $pin
  set on_edge 0
  foreach shape $shapes {
    if {[lindex $shape 0] ne "Metal2"} { fail "pin $pin has a shape on [lindex $shape 0], not Metal2" }
    if {[near [lindex $shape 4] [lindex $outline 3]]} { incr on_edge }
  }
  if {!$on_edge} { fail "pin $pin is not on the north edge" }
}
foreach use {POWER GROUND} {
  if {![dict exists $stripes $use]} { fail "rxdsp.lef has no supply pin with USE $use" }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $obstructed} { fail "rxdsp.lef has no obstruction on $layer" }
}
if {"TopMetal2" in $obstructed} { fail "rxdsp.lef obstructs TopMetal2, which is the chip's" }
puts [format "rxdsp.lef: %d signal pins on Metal2 at the north edge, VDD and VSS on TopMetal1 in %d and %d shapes, obstructions on %s" \
  [llength $signal_pins] [dict get [dict merge {POWER 0 GROUND 0} $stripes] POWER] \
  [dict get [dict merge {POWER 0 GROUND 0} $stripes] GROUND] [join $obstructed ", "]]

# TIMING MODELS
# Late clock-to-output is the first entry of cell_rise in a group without
# sdf_cond. The early groups carry one.
proc read_model {path} {
  set pins {}
  set pin ""
  set type ""
  set early 0
  set wanted 0
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin {direction "" types {} late {}}
      continue
    }
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} { dict set pins $pin direction $direction }
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set early 0
      set wanted 0
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict with pins $pin { lappend types $type }
    }
    if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
    if {[regexp {^\s*cell_rise\(} $line]} { set wanted 1 }
    if {$wanted && [regexp {values\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {$type eq "rising_edge" && !$early} { dict set pins $pin late $value }
      set wanted 0
    }
  }
  return $pins
}

set models {rxdsp_slow rxdsp_slow_fresh rxdsp_fast}
foreach model $models {
  set path $views_dir/$model.lib
  if {![file exists $path]} {
    fail "$model.lib is missing"
    continue
  }
  set text [read_file $path]
  if {![regexp -line "^library \\(\\s*\"?$model\"?\\s*\\)" $text] || ![regexp {cell\s*\(\s*"?rxdsp"?\s*\)} $text]
      || [regexp -all {\{} $text] != [regexp -all {\}} $text]} {
    fail "$model.lib is not one library $model with the cell rxdsp"
  }
  set pins [read_model $path]
  dict set model_pins $model $pins
  set counts {}
  foreach pin $signal_pins {
    if {![dict exists $pins $pin]} {
      fail "$model.lib has no pin $pin"
      continue
    }
    set types [dict get $pins $pin types]
    if {![llength $types]} { fail "$model.lib gives $pin no arc or check" }
    if {[dict get $pins $pin direction] ne [dict get $lef_pins $pin direction]} {
      fail "$pin is an [dict get $pins $pin direction] in $model.lib and an [dict get $lef_pins $pin direction] in rxdsp.lef"
    }
    if {[dict get $pins $pin direction] eq "output" && "rising_edge" ni $types && "combinational" ni $types} {
      fail "$model.lib gives output $pin no clock-to-output arc"
    }
    foreach type $types { dict incr counts $type }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $signal_pins} { fail "$model.lib has pin $pin, which rxdsp.lef lacks" }
  }
  set summary [lmap type [lsort [dict keys $counts]] { format "%s %d" $type [dict get $counts $type] }]
  puts "$model.lib: [dict size $pins] pins, [tcl::mathop::+ 0 {*}[dict values $counts]] timing groups ([join $summary {, }])"
}

# The fast model must be clearly faster at every output, or it was written
# with the slow corner's delays.
if {[dict exists $model_pins rxdsp_slow] && [dict exists $model_pins rxdsp_fast]} {
  set ratios {}
  set alike {}
  dict for {pin facts} [dict get $model_pins rxdsp_slow] {
    set slow [dict get $facts late]
    if {$slow eq "" || ![dict exists $model_pins rxdsp_fast $pin]} continue
    set fast [dict get $model_pins rxdsp_fast $pin late]
    if {$fast eq ""} {
      fail "rxdsp_fast.lib has no late clock-to-output at $pin"
      continue
    }
    lappend ratios [expr {$fast / $slow}]
    if {$fast > 0.9 * $slow} { lappend alike [format "%s %.3f ns against %.3f ns" $pin $fast $slow] }
  }
  if {[llength $alike]} {
    fail "rxdsp_fast.lib gives [llength $alike] outputs a clock-to-output within 10% of rxdsp_slow.lib, first [lindex $alike 0]"
  }
  if {[llength $ratios]} {
    puts [format "clock-to-output, fast over slow: %.2f to %.2f at %d outputs" \
      [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [llength $ratios]]
  }
}

# PIN ORDER
set rows [lrange [split [string trim [read_file $views_dir/pin_order.csv]] \n] 1 end]
set listed {}
foreach row $rows {
  lassign [split $row ,] order pin direction layer x width group
  lappend listed $pin
  if {![dict exists $lef_pins $pin]} {
    fail "pin_order.csv lists $pin, which rxdsp.lef lacks"
    continue
  }
  set shape [lindex [dict get $lef_pins $pin shapes] 0]
  set center [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0 - [lindex $outline 0]}]
  if {$layer ne [lindex $shape 0] || ![near $x $center]} {
    fail "pin_order.csv puts $pin on $layer at $x um, rxdsp.lef on [lindex $shape 0] at $center um"
  }
}
foreach pin $signal_pins {
  if {$pin ni $listed} { fail "pin_order.csv lacks $pin" }
}
puts "pin_order.csv: [llength $rows] pins"

if {[llength $faults]} {
  puts [join $faults \n]
  exit 1
}
puts "VIEWS PASS"
