source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(RXDSP_BUILD)/views
file mkdir $views_dir

read_kit
read_db $layout_dir/10_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
  string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

# NETLIST
# Cells without a signal pin (fill) are left out, as in the netlist that
# sign-off reads.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $views_dir/rxdsp.v

# PARASITICS
# The kit's extraction rules are nominal only. The slow view takes the
# capacitance 12% up and the fast view 12% down, the spread of the kit's other
# rule sets, as sign-off does. Vias get the kit's resistance, not the
# platform's.
foreach {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $views_dir/parasitics_nominal.tmp
write_spef $nominal_spef

foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $nominal_spef]
  set target [open $views_dir/rxdsp_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  if {!$scaled} { error "$nominal_spef has no *C_UNIT 1 PF line" }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal_spef

# ABSTRACT
# The die of this layout need not start at the origin, while the writer
# sizes the macro from the origin. Every shape is moved so that the macro
# starts at the die's lower left corner, and FOREIGN gives that corner's place
# in the stream. The writer's obstructions also cover the pins, which some
# routers then cannot reach, so they are drawn again below.
set abstract_file $views_dir/abstract.tmp
write_abstract_lef -bloat_occupied_layers $abstract_file
set channel [open $abstract_file]
set abstract [split [read $channel] \n]
close $channel
file delete $abstract_file

set x_shift [$die xMin]
set y_shift [$die yMin]
set header {}
set tail {}
set pins {}
set obstructed {}
set part header
foreach line $abstract {
  if {[string match "#*" $line]} continue
  if {[regexp {^  OBS} $line]} {
    set part obs
    continue
  }
  if {$part eq "obs"} {
    if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} { lappend obstructed $layer }
    if {[regexp {^  END} $line]} { set part tail }
    continue
  }
  if {$part eq "tail"} {
    lappend tail $line
    continue
  }
  if {[regexp {^\s+(POLYGON|ORIGIN)\s} $line -> word]} { error "the abstract has a $word, which is not moved" }
  regexp {^(\s*)} $line -> indent
  if {[regexp {^\s+FOREIGN\s+(\S+)} $line -> cell]} {
    set line "${indent}FOREIGN $cell [um $x_shift] [um $y_shift] ;"
  }
  if {[regexp {^\s+SIZE\s} $line]} {
    set line "${indent}SIZE [um [$die dx]] BY [um [$die dy]] ;"
  }
  if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} { set pin_layer $layer }
  if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    set box [list [expr {round($x0 * $dbu) - $x_shift}] [expr {round($y0 * $dbu) - $y_shift}] \
      [expr {round($x1 * $dbu) - $x_shift}] [expr {round($y1 * $dbu) - $y_shift}]]
    dict lappend pins $pin_layer $box
    set line "${indent}RECT  [join [lmap value $box { um $value }]] ;"
  }
  lappend header $line
}
if {![llength $obstructed]} { error "the abstract has no obstructions" }

# OBSTRUCTIONS
# Every layer that the layout uses is closed over the whole die, less each pin
# and a spacing round it.
set lef [open $views_dir/rxdsp.lef w]
puts $lef [join $header \n]
puts $lef "  OBS"
foreach layer $obstructed {
  set spacing [[$tech findLayer $layer] getSpacing]
  set region [odb::newSetFromRect 0 0 [$die dx] [$die dy]]
  if {[dict exists $pins $layer]} {
    foreach box [dict get $pins $layer] {
      lassign $box x0 y0 x1 y1
      set keep_out [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      set region [odb::subtractSet $region $keep_out]
    }
  }
  set boxes [lmap rect [odb::getRectangles $region] { list [$rect yMin] [$rect xMin] [$rect xMax] [$rect yMax] }]
  puts $lef "    LAYER $layer ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box y0 x0 x1 y1
    puts $lef "      RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}
puts $lef "  END"
puts $lef [join $tail \n]
close $lef
