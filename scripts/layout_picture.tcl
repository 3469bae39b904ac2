set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(LAYOUT_DEF)
set png_file [file normalize $::env(LAYOUT_PNG)]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1000}]

# Without the GUI the highlight and display commands only print a note, and
# the picture would come out without its trunks.
if {![gui::enabled]} { error "the picture needs the GUI (openroad -gui)" }
if {![file exists $def_file]} { error "no layout at $def_file" }

# LAYOUT
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set lef $platform_dir/lef/$master.lef
  if {![file exists $lef]} { set lef $pdk_ref/sg13g2_sram/lef/$master.lef }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# CLOCK TRUNKS
set trunk_rule clock_trunk
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} { lappend trunks [$net getName] }
}
if {![llength $trunks]} { error "no net in $def_file carries the rule $trunk_rule" }
set routed 0
foreach name $trunks {
  if {[[$block findNet $name] getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "no trunk net in $def_file is routed" }

# MACRO PIN EDGES
# The signal pins are 0.26 um squares on the macro boundary, far below a pixel
# at this scale. Each pin edge is drawn instead as a 12 um strip along the pins,
# in a net made for the picture, which is never written back.
set edge_net [odb::dbNet_create $block picture_pin_edges]
set edge_wire [odb::dbSWire_create $edge_net ROUTED]
set edge_layer [[ord::get_db_tech] findLayer Metal2]
set edge_depth [expr {12 * [$block getDefUnits]}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend xs [$pin xMin] [$pin xMax]
    lappend ys [$pin yMin] [$pin yMax]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set box [$inst getBBox]
  set sides [list \
    south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y0}] \
    west [expr {$x1 - [$box xMin]}] east [expr {[$box xMax] - $x0}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  switch $side {
    south { set y1 [expr {[$box yMin] + $edge_depth}] }
    north { set y0 [expr {[$box yMax] - $edge_depth}] }
    west  { set x1 [expr {[$box xMin] + $edge_depth}] }
    east  { set x0 [expr {[$box xMax] - $edge_depth}] }
  }
  odb::dbSBox_create $edge_wire $edge_layer $x0 $y0 $x1 $y1 STRIPE
}
if {!$macros} { error "no macro in $def_file" }

# DISPLAY
# A misspelt control is only a warning, so each one is checked by turning it
# on. Metal4 is hidden because the macros' supply pins on it cover the macros.
proc set_visible {control visible} {
  gui::set_display_controls $control visible true
  if {![gui::check_display_controls $control visible]} { error "no display control $control" }
  gui::set_display_controls $control visible $visible
}

foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/Metal4 Layers/TopMetal1 Layers/TopMetal2
                 {Instances/Physical/Fill cell} Misc/Instances/Names Misc/Instances/Blockages} {
  set_visible $control false
}
foreach net $trunks {
  gui::highlight_net $net 1  ;# yellow
}
gui::highlight_net [$edge_net getName] 4  ;# red

# An ECO's picture marks the cells that it added, listed one a line.
set marked 0
if {[info exists ::env(LAYOUT_MARK)]} {
  set channel [open $::env(LAYOUT_MARK)]
  foreach line [split [read $channel] \n] {
    set name [lindex $line 0]
    if {$name eq "" || [$block findInst $name] eq "NULL"} continue
    gui::highlight_inst $name 2  ;# cyan
    incr marked
  }
  close $channel
  if {!$marked} { error "none of the cells in $::env(LAYOUT_MARK) is in $def_file" }
}

# IMAGE
set die [$block getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$coordinate / double([$block getDefUnits])}
}]
# save_image only warns when it writes nothing.
file delete $png_file
save_image -area $area -width $width $png_file
if {![file exists $png_file] || [file size $png_file] == 0} { error "no picture written to $png_file" }
puts "picture $png_file: [llength $trunks] trunk nets, $macros macros, $marked cells marked"
