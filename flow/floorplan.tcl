source [file join [file dirname [info script]] settings.tcl]

# NETLIST AND CONSTRAINTS
read_kit
read_verilog $::env(RXDSP_NETLIST)
link_design rxdsp
read_constraints

# CELL AREA AFTER SCAN SWAP
set db [ord::get_db]
set block [ord::get_db_block]
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  if {[dict exists $twin_of [$master getName]]} {
    set master [$db findMaster [dict get $twin_of [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# OUTLINE
if {[llength $fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
} else {
  set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
  set rows [expr {round(sqrt($core_needed / $die_aspect) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {round($die_aspect * $core_height / $site_width) * $site_width}]
}
initialize_floorplan -site $site -rows [expr {round($core_height / $row_height)}] \
  -sites [expr {round($core_width / $site_width)}] \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set die_width [expr {[$die_box dx] / double($dbu)}]
set die_height [expr {[$die_box dy] / double($dbu)}]
set die_top [expr {[$die_box yMax] / double($dbu)}]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# PINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set unlisted [lmap port $ports { if {$port in $pin_order} continue; set port }]
set absent [lmap port $pin_order { if {$port in $ports} continue; set port }]
if {[llength $unlisted] || [llength $absent]} {
  error "pin order and netlist differ: not in the order: $unlisted; not in the netlist: $absent"
}
set pin_pitch [expr {floor($core_width / [llength $pin_order] / $site_width) * $site_width}]
set pin_span [expr {([llength $pin_order] - 1) * $pin_pitch}]
set pin_x [expr {$core_x0 + round(($core_width - $pin_span) / 2 / $site_width) * $site_width}]
set pin_y [expr {$die_top - [lindex $pin_size 1] / 2}]
foreach port $pin_order {
  place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $pin_y] -pin_size $pin_size
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# MACROS
proc grid_x {x {direction up}} {
  set steps [expr {($x - $::core_x0) / $::site_width}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.2f [expr {$::core_x0 + $steps * $::site_width}]]
}
proc grid_y {y} {
  set steps [expr {ceil(($y - $::core_y0) / $::row_height - 1e-6)}]
  return [format %.2f [expr {$::core_y0 + $steps * $::row_height}]]
}
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

set history [$db findMaster $history_master]
set history_width [expr {[$history getWidth] / 1e3}]
set history_height [expr {[$history getHeight] / 1e3}]
set survivor [$db findMaster $survivor_master]
set survivor_width [expr {[$survivor getWidth] / 1e3}]
set survivor_height [expr {[$survivor getHeight] / 1e3}]

# Pins of both SRAMs lie on their south edge in R0. MX turns them north, so
# each lower macro (MX) faces the upper one (R0) across its channel.
set west_x $core_x0
set east_x [grid_x [expr {$core_x0 + $history_width + $history_corridor}]]
set upper_y [grid_y [expr {$core_y0 + $history_height + $history_channel}]]
set macro_plan [list \
  [find_macro $history_master {u_hist_a[./]}] $west_x $core_y0 MX \
  [find_macro $history_master {u_hist_b[./]}] $west_x $upper_y R0 \
  [find_macro $history_master {u_hist_c[./]}] $east_x $core_y0 MX \
  [find_macro $history_master {u_hist_d[./]}] $east_x $upper_y R0]

# The survivor banks stand in two columns of two, every bank turned MX so that
# its pins face north. The upper banks face the logic band, and the lower ones
# their own channel, which opens north through the corridor between the
# columns and west to the traceback.
set east_bank_x [grid_x [expr {$core_x1 - $survivor_width}] down]
set west_bank_x [grid_x [expr {$east_bank_x - $survivor_corridor - $survivor_width}] down]
set upper_bank_y [grid_y [expr {$core_y0 + $survivor_height + $survivor_channel}]]
foreach bank {0 1 2 3} x [list $west_bank_x $east_bank_x $west_bank_x $east_bank_x] \
    y [list $core_y0 $core_y0 $upper_bank_y $upper_bank_y] {
  lappend macro_plan [find_macro $survivor_master "u_surv_$bank\[./\]"] $x $y MX
}

foreach {name x y orient} $macro_plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# MACRO CHECKS
set placed {}
foreach {name x y orient} $macro_plan {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $bounds left bottom right top
  if {[$inst getOrient] ne $orient} {
    error "macro $name has orientation [$inst getOrient], expected $orient"
  }
  if {$left < round($core_x0 * $dbu) || $bottom < round($core_y0 * $dbu)
      || $right > round($core_x1 * $dbu) || $top > round($core_y1 * $dbu)} {
    error "macro $name lies outside the core: $bounds"
  }
  if {($left - round($core_x0 * $dbu)) % round($site_width * $dbu)
      || ($bottom - round($core_y0 * $dbu)) % round($row_height * $dbu)} {
    error "macro $name is off the placement grid: $bounds"
  }
  foreach {other other_bounds} $placed {
    lassign $other_bounds other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      error "macros $name and $other overlap"
    }
  }
  lappend placed $name $bounds
  $inst setPlacementStatus LOCKED
}

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {name bounds} $placed {
  lassign $bounds left bottom right top
  set region [list \
    [expr {max($core_x0, $left / double($dbu) - $macro_halo)}] \
    [expr {max($core_y0, $bottom / double($dbu) - $macro_halo)}] \
    [expr {min($core_x1, $right / double($dbu) + $macro_halo)}] \
    [expr {min($core_y1, $top / double($dbu) + $macro_halo)}]]
  create_blockage -region $region -inst $name
}

# REPORT
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "cells after scan swap      %10.0f um2 (%d flops counted as scan flops)" $cell_area $flop_count]
puts $report [format "macros                     %10.0f um2" $macro_area]
puts $report [format "target utilization         %10.1f %%" [expr {100 * $target_utilization}]]
puts $report [format "core                       %10.2f x %.2f um" $core_width $core_height]
puts $report [format "die                        %10.2f x %.2f um (ratio %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization                %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "pins                       %10d at %.2f um on %s" [llength $pin_order] $pin_pitch $pin_layer]
foreach {name x y orient} $macro_plan {
  puts $report [format "macro %-28s %8.2f %8.2f %s" $name $x $y $orient]
}
close $report

save_stage 1_floorplan
