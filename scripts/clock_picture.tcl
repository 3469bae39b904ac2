set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(LAYOUT_DEF)
set png_file [file normalize $::env(LAYOUT_PNG)]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1000}]

# Without the GUI the highlight commands only print a note, and the picture
# would come out without a clock net in it.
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

# CLOCK NETS
# Each domain is followed from its port through buffers, inverters and the
# clock input of clock gates. A clock net reached from neither port stops the
# picture, since part of a tree would be left out.
proc clock_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
  set nets [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set tree_cell [regexp {_(buf|inv)_[0-9]+$} [$master getName]]
      set gate_clock [expr {[regexp {gcp_[0-9]+$} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$tree_cell && !$gate_clock} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

set trunk_rule clock_trunk
set trunks {}
set leaves {clk_sym {} clk_mgmt {}}
set reached [dict create]
foreach port {clk_sym clk_mgmt} {
  dict for {name net} [clock_nets $block $port] {
    dict set reached $name 1
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
      lappend trunks $name
    } else {
      dict lappend leaves $port $name
    }
  }
}
if {![llength $trunks]} { error "no clock net in $def_file carries the rule $trunk_rule" }
set routed 0
foreach name $trunks {
  if {[[$block findNet $name] getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "no trunk net in $def_file is routed" }
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $reached [$net getName]]} { lappend missed [$net getName] }
}
if {[llength $missed]} { error "[llength $missed] clock nets reached from neither port: [lrange $missed 0 9]" }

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
gui::set_display_controls Instances/StdCells/* visible false
if {[gui::check_display_controls Instances/StdCells/Sequential visible]} { error "standard cells still shown" }

# COLOURS
foreach name [dict get $leaves clk_sym] {
  gui::highlight_net $name 5  ;# dark green
}
foreach name [dict get $leaves clk_mgmt] {
  gui::highlight_net $name 6  ;# dark magenta
}
foreach name $trunks {
  gui::highlight_net $name 1  ;# yellow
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
puts [format "picture %s: %d trunk nets, %d clk_sym and %d clk_mgmt nets below them" $png_file \
  [llength $trunks] [llength [dict get $leaves clk_sym]] [llength [dict get $leaves clk_mgmt]]]
