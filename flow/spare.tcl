source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $::env(RXDSP_SPARE_START)
set ::clock_tree_built 1
read_modes $repair_modes

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file copy -force $::env(RXDSP_SPARE_CHAINS) $report_dir/scan_chains.txt

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fill_cells}
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# RELEASED CELLS
# Every released cell is locked for the whole stage and gets its own status
# back at the end.
set released_status [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "released cells locked: [dict size $released_status]"

# FREE SITES
# Each row keeps its free stretches, in sites, where only fill stands.
set site_dbu [expr {round($site_width * $dbu)}]
set row_list {}
set row_index [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set count [$row getSiteCount]
  lappend row_list [list $x $y [expr {$x + $count * $site_dbu}] [$row getOrient]]
  dict lappend row_index $y [expr {[llength $row_list] - 1}]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $row_index [$box yMin]]} continue
  foreach index [dict get $row_index [$box yMin]] {
    lassign [lindex $row_list $index] x1 y x2
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    dict lappend taken $index [list [$box xMin] [$box xMax]]
  }
}
proc index_fill {} {
  set ::fill_by_row [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} { dict lappend ::fill_by_row [[$inst getBBox] yMin] $inst }
  }
}
index_fill
set free {}
set index 0
foreach row $row_list {
  lassign $row x1 y x2
  set stretches {}
  set start $x1
  if {[dict exists $taken $index]} {
    foreach span [lsort -integer -index 0 [dict get $taken $index]] {
      lassign $span left right
      if {$left > $start} { lappend stretches [list $start $left] }
      set start [expr {max($start, $right)}]
    }
  }
  if {$x2 > $start} { lappend stretches [list $start $x2] }
  lappend free $stretches
  incr index
}

# OPEN COLUMNS
# A pin is reached by a via from Metal2, so a spare may only stand where
# each pin that it must connect has a Metal2 track over it that no released
# wire takes. The released wires stay fixed, so the router has no other way
# in.
exec python3 scripts/spare_columns.py [file rootname $::env(RXDSP_SPARE_START)].def --out $layout_dir/spare_columns.txt
set taken_columns [dict create]
set channel [open $layout_dir/spare_columns.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "tracks"} {
    set pad_tracks [lassign [lrange $line 1 end] track_origin track_step pad_step]
  } else {
    dict set taken_columns [lindex $line 0],[lindex $line 1] [lrange $line 2 end]
  }
}
close $channel

proc column_open {row_y track x} {
  set spans [dict get $::taken_columns $row_y,$track]
  set index [lsearch -sorted -integer -bisect $spans $x]
  expr {$index < 0 || $index % 2 || $x > [lindex $spans [expr {$index + 1}]]}
}

# Metal1 shapes of each pin that a spare connects, from the cell's left
# edge, less half a Via1 cut on each side.
set via_margin [expr {round(0.095 * $dbu)}]
set refused [dict create]
set targets [dict create]
set open_limit [expr {round($spare_open_limit * $dbu)}]
set pin_spans [dict create]
proc pin_spans {master} {
  if {[dict exists $::pin_spans [$master getName]]} { return [dict get $::pin_spans [$master getName]] }
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT" && ![string match *tie* [$master getName]]} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        lappend boxes [list [expr {[$box xMin] + $::via_margin}] [expr {[$box xMax] - $::via_margin}] \
                         [expr {[$box yMin] + $::via_margin}] [expr {[$box yMax] - $::via_margin}]]
      }
    }
    lappend spans $boxes
  }
  dict set ::pin_spans [$master getName] $spans
  return $spans
}

proc pins_open {master site_x row_y orient} {
  set height [$master getHeight]
  set width [$master getWidth]
  foreach boxes [pin_spans $master] {
    set open 0
    foreach box $boxes {
      lassign $box left right bottom top
      if {$orient in {MX R180}} { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
      if {$orient in {MY R180}} { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
      foreach track $::pad_tracks {
        set y [expr {$track * $::pad_step}]
        if {$y < $bottom || $y > $top} continue
        set first [expr {int(ceil(($site_x + $left - $::track_origin) / double($::track_step)))}]
        for {set column $first} {$::track_origin + $column * $::track_step <= $site_x + $right} {incr column} {
          if {[column_open $row_y $track [expr {$::track_origin + $column * $::track_step}]]} { set open 1; break }
        }
        if {$open} break
      }
      if {$open} break
    }
    if {!$open} { return 0 }
  }
  return 1
}

# The free stretch of the rows near a point that puts a cell of this master
# closest to it, in Manhattan distance from the cell's centre, with its pins
# open. While spare_mirror is set, a place whose pins are shut in the row's
# orientation is tried again mirrored about the cell's upright axis, which
# moves each pin across the cell.
set row_height_dbu [expr {round($row_height * $dbu)}]
set spare_mirror 0
set mirrored [dict create R0 MY MX R180]
proc nearest_site {x y master {strict 1}} {
  set width [$master getWidth]
  set best {}
  set best_cost 1e30
  set order {}
  set index 0
  foreach row $::row_list {
    lappend order [list [expr {abs([lindex $row 1] + $::row_height_dbu / 2.0 - $y)}] $index]
    incr index
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy index
    if {$dy >= $best_cost} break
    lassign [lindex $::row_list $index] x1 row_y x2 row_orient
    set orients [list $row_orient]
    if {$::spare_mirror} { lappend orients [dict get $::mirrored $row_orient] }
    set position 0
    foreach stretch [lindex $::free $index] {
      lassign $stretch left right
      if {$right - $left >= $width} {
        set site_x [expr {$x - $width / 2.0}]
        set site_x [expr {max($left, min($right - $width, $site_x))}]
        set site_x [expr {$x1 + int(round(($site_x - $x1) / double($::site_dbu))) * $::site_dbu}]
        if {$site_x < $left} { incr site_x $::site_dbu }
        if {$site_x + $width > $right} { incr site_x -$::site_dbu }
        # Nearest open place in the stretch, stepping out a site at a time.
        set found ""
        for {set step 0} {$step * $::site_dbu <= $right - $left} {incr step} {
          set gain [expr {$dy + $step * $::site_dbu}]
          if {$gain >= $best_cost} break
          foreach candidate [list [expr {$site_x - $step * $::site_dbu}] [expr {$site_x + $step * $::site_dbu}]] {
            if {$candidate < $left || $candidate + $width > $right} continue
            foreach orient $orients {
              if {[dict exists $::refused [$master getName],$index,$candidate,$orient]} continue
              if {!$strict || [pins_open $master $candidate $row_y $orient]} { set found [list $candidate $orient]; break }
            }
            if {$found ne ""} break
          }
          if {$found ne ""} break
        }
        if {$found ne ""} {
          lassign $found found_x found_orient
          set cost [expr {$dy + abs($found_x + $width / 2.0 - $x)}]
          if {$cost < $best_cost} {
            set best [list $index $position $found_x $found_orient]
            set best_cost $cost
          }
        }
      }
      incr position
    }
  }
  return $best
}

# Takes the sites and the fill under them.
proc take_site {place width} {
  lassign $place index position site_x orient
  set stretches [lindex $::free $index]
  lassign [lindex $stretches $position] left right
  set pieces {}
  if {$site_x > $left} { lappend pieces [list $left $site_x] }
  if {$right > $site_x + $width} { lappend pieces [list [expr {$site_x + $width}] $right] }
  lset ::free $index [lreplace $stretches $position $position {*}$pieces]
  lassign [lindex $::row_list $index] x1 row_y
  return [list $site_x $row_y $orient]
}

# Gives a moved spare's sites back to its row.
proc release_site {inst} {
  set box [$inst getBBox]
  foreach index [dict get $::row_index [$box yMin]] {
    lassign [lindex $::row_list $index] x1 row_y x2
    if {[$box xMin] < $x1 || [$box xMax] > $x2} continue
    set stretches [lsort -integer -index 0 [concat [lindex $::free $index] [list [list [$box xMin] [$box xMax]]]]]
    set merged {}
    foreach stretch $stretches {
      if {[llength $merged] && [lindex $merged end 1] >= [lindex $stretch 0]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $stretch 1])}]
      } else {
        lappend merged $stretch
      }
    }
    lset ::free $index $merged
    return $index
  }
  error "[$inst getName] stands on no row"
}

# CLUSTER POINTS
# A checkerboard centred on the core. A point on an SRAM or its halo moves
# to the nearest free site outside, which the placement search does by
# itself, since no row runs there. A point whose diamond holds no row is
# dropped.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch + 1}]
set rows [expr {[$core dy] / $pitch + 1}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i [expr {$j % 2}]} {$i < $columns} {incr i 2} {
    lappend points [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
  }
}
proc reaches_row {x y radius} {
  foreach row $::row_list {
    lassign $row x1 row_y x2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {abs($row_y + $::row_height_dbu / 2.0 - $y)}]
    if {$dx + $dy <= $radius} { return 1 }
  }
  return 0
}
set points [lmap point $points { expr {[reaches_row {*}$point $pitch] ? $point : [continue]} }]
puts "cluster points on the grid: [llength $points] of $columns columns and $rows rows"

# Registers of the configuration, reload, LMS-control and output units.
set control_places {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $spare_control_units} { lappend control_places [center_of $inst] }
}
proc control_count {x y} {
  set count 0
  foreach place $::control_places {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $::pitch} { incr count }
  }
  return $count
}

# CLUSTERS
# The router's session is opened ahead of the edits, so that it follows
# every new cell and net.
open_layout_edits
set low_master [$db findMaster $spare_tie_low]
set high_master [$db findMaster $spare_tie_high]
set spare_cells {}
set spare_nets {}
set removed_fill 0

# Takes the nearest open site and clears the fill there. Where the open
# columns put a cell farther than the limit, which they judge more strictly
# than the router, the nearest free site is taken and the router decides.
proc open_site {name master x y {strict 0}} {
  set width [$master getWidth]
  set place [nearest_site $x $y $master]
  if {!$strict && [llength $place]} {
    lassign [lindex $::row_list [lindex $place 0]] x1 row_y
    set site_x [lindex $place 2]
    if {abs($site_x + $width / 2.0 - $x) + abs($row_y + $::row_height_dbu / 2.0 - $y) > $::open_limit} {
      set place [nearest_site $x $y $master 0]
    }
  }
  if {![llength $place]} { error "no free site for $name near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
  lassign [take_site $place $width] site_x site_y orient
  set x2 [expr {$site_x + $width}]
  set kept {}
  set row_fill [expr {[dict exists $::fill_by_row $site_y] ? [dict get $::fill_by_row $site_y] : {}}]
  foreach inst $row_fill {
    set box [$inst getBBox]
    if {[$box xMax] <= $site_x || [$box xMin] >= $x2} { lappend kept $inst; continue }
    odb::dbInst_destroy $inst
    incr ::removed_fill
  }
  dict set ::fill_by_row $site_y $kept
  return [list $site_x $site_y $orient]
}

proc place_cell {name master x y} {
  dict set ::targets $name [list $x $y]
  lassign [open_site $name $master $x $y] site_x site_y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

# One tie cell for each group of up to the fanout limit, placed at the
# middle of its loads. A group starts from the pin farthest from the
# cluster's middle and takes the pins nearest to it, so the tie nets stay
# short and run beside few released wires.
proc tie_pins {cluster kind master pins} {
  set pins [lmap pin $pins { list $pin {*}[center_of [$pin getInst]] }]
  set middle_x 0.0
  set middle_y 0.0
  foreach pin $pins {
    set middle_x [expr {$middle_x + [lindex $pin 1] / [llength $pins]}]
    set middle_y [expr {$middle_y + [lindex $pin 2] / [llength $pins]}]
  }
  set number 0
  while {[llength $pins]} {
    set pins [lsort -real -decreasing -index 3 [lmap pin $pins {
      list {*}[lrange $pin 0 2] [expr {abs([lindex $pin 1] - $middle_x) + abs([lindex $pin 2] - $middle_y)}]
    }]]
    lassign [lindex $pins 0] seed seed_x seed_y
    set pins [lsort -real -index 3 [lmap pin $pins {
      list {*}[lrange $pin 0 2] [expr {abs([lindex $pin 1] - $seed_x) + abs([lindex $pin 2] - $seed_y)}]
    }]]
    set members [lrange $pins 0 [expr {$::spare_tie_fanout - 1}]]
    set pins [lrange $pins $::spare_tie_fanout end]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    incr number
    set tie [place_cell "${::spare_prefix}${cluster}_[string range [$master getName] 7 end]_$number" $master $x $y]
    set net [odb::dbNet_create $::block "${::spare_prefix}${cluster}_${kind}_$number"]
    [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    foreach member $members { [lindex $member 0] connect $net }
    lappend ::spare_nets $net
  }
}

proc add_cluster {cluster kinds x y} {
  set masters [lmap kind $kinds { $::db findMaster $kind }]
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
  set seen [dict create]
  set low {}
  set high {}
  foreach master $masters {
    set kind [string range [$master getName] 7 end]
    dict incr seen $kind
    set name "${::spare_prefix}${cluster}_$kind"
    if {[dict get $seen $kind] > 1} { append name _[expr {[dict get $seen $kind] - 1}] }
    set inst [place_cell $name $master $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend high $iterm } else { lappend low $iterm }
    }
  }
  tie_pins $cluster low $::low_master $low
  if {[llength $high]} { tie_pins $cluster high $::high_master $high }
}

set number 0
set control_clusters 0
foreach point $points {
  set kinds $spare_kinds
  if {[control_count {*}$point] >= $spare_control_count} {
    lappend kinds {*}$spare_control_kinds
    incr control_clusters
  }
  add_cluster [format k%03d $number] $kinds {*}$point
  incr number
}

# GROUPS
# Each group stands at the middle of the registers whose names start with
# its anchor.
set group_number 0
foreach {anchor kinds} $spare_groups {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string first $anchor [$inst getName]] != 0} continue
    lassign [center_of $inst] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
    incr count
  }
  if {!$count} { error "no register under $anchor for a spare group" }
  add_cluster [format g%02d $group_number] $kinds [expr {$x / $count}] [expr {$y / $count}]
  incr group_number
}

foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
global_connect
check_placement -verbose
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "spares on the grid and in groups: $number clusters, $control_clusters of them control clusters, $group_number groups, [llength $spare_cells] cells, [format %.0f $spare_area] um2, [llength $spare_nets] tie nets"

save_stage 11_spare_place

# ROUTING OF THE TIE NETS
# Only the new nets are routed, and the released wires stay as they are.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
load_extraction_rules $platform_dir/rcx_patterns.rules
foreach inst $spare_cells { $inst setPlacementStatus FIRM }

# Released wires are fixed while the tie nets are routed, so that the
# router moves none of them to make way.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match $spare_prefix* [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] ne "ROUTED"} { error "released net [$net getName] has [$net getWireType] wires" }
  $net setWireType FIXED
  lappend held_nets $net
}

# Tie nets stay on Metal2 and Metal3, below the clock trunks and most of
# the gated branches on Metal4 and Metal5, whose load a long tie wire beside
# them would raise.
keep_nets_on_layers $spare_tie_layers [lmap net $spare_nets { $net getName }]
puts "global route of the tie nets: [follow_layout_edits]"

# A pin that the open columns still leave without a way in, beside a
# neighbour's pin or an odd pin shape, stops the router, and a place where
# the tie nets find no free track leaves violations. The spares there move
# to the next place round their targets, their tie nets are routed again,
# and a refused place is not offered to that kind of cell again. After a few
# refusals a cell takes only places with open columns.
proc spares_near {box} {
  lassign $box x1 y1 x2 y2
  set margin [expr {3.0 * $::dbu}]
  set names {}
  foreach inst $::spare_cells {
    set cell [$inst getBBox]
    if {[$cell xMax] < $x1 - $margin || [$cell xMin] > $x2 + $margin} continue
    if {[$cell yMax] < $y1 - $margin || [$cell yMin] > $y2 + $margin} continue
    lappend names [$inst getName]
  }
  return $names
}

set moved 0
set refusals [dict create]
proc route_ties {} {
  global block dbu report_dir spare_prefix spare_access_rounds spare_router_tries refused refusals targets moved
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -variable route_log {follow_layout_edits -detailed}} result]
    set names {}
    if {$failed} {
      foreach {match name} [regexp -all -inline -line {No access point for ([^/ ]+)/} $route_log] { lappend names $name }
    } elseif {[dict get $result violations] > 0} {
      check_routed_design $report_dir/11_spare_drc.rpt
      set channel [open $report_dir/11_spare_drc.rpt]
      set markers [read $channel]
      close $channel
      foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $markers] {
        lappend names {*}[spares_near [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
      }
    } else {
      return $result
    }
    set names [lsort -unique $names]
    if {$round > $spare_access_rounds || ![llength $names]} { error "routing of the tie nets, round $round: $result" }
    index_fill
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match $spare_prefix* $name]} { error "routing of the tie nets: $name is no spare" }
      # The refused place is kept out, the sites go back to the row, and the
      # cell takes the next place round its target, which the router judges
      # again if it is near enough.
      set box [$inst getBBox]
      set index [release_site $inst]
      dict set refused [[$inst getMaster] getName],$index,[$box xMin],[$inst getOrient] 1
      dict incr refusals $name
      lassign [dict get $targets $name] x y
      $inst setPlacementStatus PLACED
      lassign [open_site $name [$inst getMaster] $x $y [expr {[dict get $refusals $name] >= $spare_router_tries}]] site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match $spare_prefix* [$net getName]] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      incr moved
    }
    puts "round $round: [llength $names] spares moved to the next place"
    follow_layout_edits
  }
}
set result [route_ties]

# REACH
# Where a standard cell is still farther than the reach, less a margin, from
# a spare of some kind, once the router has taken every spare, the kinds
# missing there get a cluster at that cell, the farthest first, and the new
# clusters are routed in turn. Their places may be mirrored: the one run of
# free sites long enough for the flop between the history SRAMs has released
# Metal2 over RESET_B in the row's orientation.
set added 0
set last {}
set spare_mirror 1
while {1} {
  write_def $layout_dir/11_spare_reach.def
  set wanted [split [exec python3 scripts/spare_reach.py $layout_dir/11_spare_reach.def --lef $cell_lef \
    --kinds $spare_kinds --prefix $spare_prefix --reach [expr {$spare_reach - $spare_reach_margin}]] \n]
  if {$wanted eq "covered"} break
  if {$wanted eq $last} {
    foreach line $wanted {
      puts "no free site brings [lrange $line 3 end] within reach of the cell at [expr {[lindex $line 0] / $dbu}] [expr {[lindex $line 1] / $dbu}] um, [lindex $line 2] um away"
    }
    break
  }
  set last $wanted
  foreach line $wanted {
    lassign $line x y distance
    puts "cluster added at [expr {$x / $dbu}] [expr {$y / $dbu}] um for [lrange $line 3 end], $distance um from the nearest"
    set first [llength $spare_cells]
    add_cluster [format k%03d $number] [lrange $line 3 end] $x $y
    foreach inst [lrange $spare_cells $first end] {
      $inst setDoNotTouch 1
      $inst setPlacementStatus FIRM
    }
    incr number
    incr added
  }
  foreach net $spare_nets { $net setDoNotTouch 1 }
  keep_nets_on_layers $spare_tie_layers [lmap net $spare_nets { $net getName }]
  global_connect
  follow_layout_edits
  set result [route_ties]
}
file delete $layout_dir/11_spare_reach.def
puts "detailed route of the tie nets: $result"
set antenna_count [check_antennas -report_file $report_dir/11_spare_antenna.rpt]
foreach net $held_nets { $net setWireType ROUTED }

check_placement -verbose
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# TIMING ON EXTRACTED WIRES
extract_for_timing
set report [open $report_dir/11_spare.rpt w]
puts $report "spares: $number clusters, $control_clusters of them control clusters, $added added for reach, $group_number groups, [llength $spare_cells] cells, [format %.0f $spare_area] um2, [llength $spare_nets] tie nets"
puts $report "fill cells taken out: $removed_fill, spares moved for pin access: $moved, antenna violations after routing: $antenna_count"
report_slack $report
close $report

foreach inst $spare_cells { $inst setPlacementStatus PLACED }
dict for {name status} $released_status {
  [$block findInst $name] setPlacementStatus $status
}
set channel [open $report_dir/spare_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_cells] {
  lassign [center_of $inst] x y
  puts $channel [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel

# The finish stage of the release flow takes the routed database by this name.
save_stage 9_route_detail
