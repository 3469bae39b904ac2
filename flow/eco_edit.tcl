source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $::env(RXDSP_ECO_START)
set ::clock_tree_built 1
read_modes $repair_modes

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Cells and nets that this stage makes take a prefix that no earlier ECO of
# the start database used, because their names must be new.
set edit_prefix $::env(RXDSP_ECO_PREFIX)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} continue
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [load_count $net]} { set used 1; break }
    }
    if {!$used} { lappend dead $inst }
  }
  return $dead
}
set dead_at_start [lmap inst [dead_cells] { $inst getName }]

# Scan links run through buffers, delay cells and inverter pairs that layout
# repair put in. A link comes from a flop when it reaches it through these
# with an even count of inverters.
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $net }
    set source [$driver getInst]
    if {[$source findITerm SCD] ne "NULL"} { return [expr {$inverted ? "NULL" : $source}] }
    set master [[$source getMaster] getName]
    if {[regexp {_inv_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {_(buf_[0-9]+|dlygate\w+)$} $master]} {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# RELEASED SCAN LINKS
# The net that reaches each released flop's successor in its chain, or the
# chain's scan-out buffer, is kept by name, so that a new successor can hang
# on it and the flop's own output keeps its released load.
set released_links [dict create]
set released_next [dict create]
set released_link_nets [dict create]
set channel [open $::env(RXDSP_ECO_CHAINS)]
set chain_names {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    lappend chain_names [list $index {}]
  } elseif {[string trim $line] ne ""} {
    lset chain_names end 1 [concat [lindex $chain_names end 1] [list [string map {\\ {}} [string trim $line]]]]
  }
}
close $channel
foreach chain $chain_names {
  lassign $chain index names
  set count [llength $names]
  for {set position 0} {$position < $count} {incr position} {
    set flop [$block findInst [lindex $names $position]]
    if {$position + 1 < $count} {
      set next [$block findInst [lindex $names [expr {$position + 1}]]]
      set pin [$next findITerm SCD]
      set next [$next getName]
    } else {
      set next scan_out_$index
      set pin [[$block findInst scan_out_buffer_$index] findITerm A]
    }
    dict set released_next [$flop getName] $next
    set net [$pin getNet]
    if {[scan_source $net] ne $flop} continue
    dict set released_links [$flop getName] [$net getName]
    set path {}
    while {1} {
      lappend path [$net getName] [llength [$net getITerms]]
      set driver [[driver_of $net] getInst]
      if {$driver eq $flop} break
      set net [[$driver findITerm A] getNet]
    }
    dict set released_link_nets [$flop getName] $path
  }
}
puts "released scan links traced: [dict size $released_links] of [dict size $released_next]"

# NETLIST
# The router's session is opened ahead of the edits, so that it follows every
# net whose pins change.
open_layout_edits
take_netlist $layout_dir/eco_netlist.v

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
set removed {}
dict for {name master} $start_cells {
  if {[$block findInst $name] eq "NULL"} { lappend removed "$name $master" }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $new_cells { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]]
set new_gates [lmap inst $new_cells { expr {[is_clock_gate [$inst getMaster]] ? $inst : [continue]} }]
puts "netlist update: [llength $new_cells] cells added, [llength $removed] removed, [llength $new_flops] flops, [llength $new_gates] clock gates"

# RELEASED NETS
# New logic that reads a released data net hangs on a buffer of its own,
# placed beside the net's driver, so the released path keeps its load. The
# clock, reset, scan and test-enable pins of new cells stay on the released
# trees.
set isolation_master [$db findMaster $eco_isolation_buffer]
set isolated 0
set tapped [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
    dict lappend tapped [$net getName] $iterm
  }
}
dict for {name loads} $tapped {
  set net [$block findNet $name]
  set source [[driver_of $net] getInst]
  lassign [center_of $source] x y
  set buffer [odb::dbInst_create $block $isolation_master "${edit_prefix}_tap_buffer_$isolated"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set tap [odb::dbNet_create $block "${edit_prefix}_tap_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  foreach load $loads { $load connect $tap }
  lappend new_cells $buffer
  incr isolated
}
puts "released nets read by new logic through their own buffer: $isolated"

# PLACEMENT OF THE NEW CELLS
# Released cells are held where they stand while the placer spreads the new
# ones among them from their first places, and the legalizer moves only the
# new ones.
remove_fillers
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    dict set held [$inst getName] 1
  }
}
global_placement -incremental -skip_io -keep_resize_below_overflow 0
detailed_placement

# SCAN CHAINS
# The released chains are strips of the symbol-clock flops from west to east.
# Each new flop joins the chain of its nearest released flop, behind it. The
# symbol-clock chains are then cut again into lengths that differ by one at
# most, which moves each boundary along the released order, and only the scan
# inputs whose source changes are wired again.
set chains {}
set channel [open $::env(RXDSP_ECO_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
    lappend chains [list $index $clock $length {}]
  } elseif {[string trim $line] ne ""} {
    set name [string map {\\ {}} [string trim $line]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan chain flop $name is gone" }
    lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
  }
}
close $channel

set chain_input [dict create]
set symbol_order {}
set symbol_count 0
set other_orders [dict create]
foreach chain $chains {
  lassign $chain index clock length order
  if {[llength $order] != $length} { error "chain $index lists [llength $order] flops, not $length" }
  dict set chain_input $index [[[lindex $order 0] findITerm SCD] getNet]
  if {$clock eq "clk_sym"} {
    lappend symbol_order {*}$order
    incr symbol_count
  } else {
    dict set other_orders $index $order
  }
}

# The clock port of a flop, up its tree through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set input [$source findITerm A]
    if {$input eq "NULL"} { set input [$source findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port above [$inst getName]"
}

proc anchors_of {order} {
  set anchors {}
  foreach inst $order {
    if {[regexp {sync\.stage|sync\.q} [$inst getName]]} continue
    lappend anchors $inst [center_of $inst]
  }
  return $anchors
}

proc join_behind {order flops} {
  set anchors [anchors_of $order]
  set behind [dict create]
  foreach flop $flops {
    set here [center_of $flop]
    set best ""
    set best_distance 1e30
    foreach {inst place} $anchors {
      set d [distance $here $place]
      if {$d < $best_distance} { set best $inst; set best_distance $d }
    }
    dict lappend behind $best $flop
  }
  set joined {}
  foreach inst $order {
    lappend joined $inst
    if {![dict exists $behind $inst]} continue
    set waiting [dict get $behind $inst]
    set last $inst
    while {[llength $waiting]} {
      set here [center_of $last]
      set next [lindex $waiting 0]
      foreach flop $waiting {
        if {[distance $here [center_of $flop]] < [distance $here [center_of $next]]} { set next $flop }
      }
      lappend joined $next
      set waiting [lsearch -all -inline -not -exact $waiting $next]
      set last $next
    }
  }
  return $joined
}

# A new flop of another clock joins the chain of that clock, which keeps its
# length otherwise.
set symbol_flops {}
set other_flops [dict create]
foreach flop $new_flops {
  set port [clock_port $flop]
  if {$port eq "clk_sym"} {
    lappend symbol_flops $flop
    continue
  }
  set target ""
  foreach chain $chains {
    lassign $chain index clock
    if {$clock eq $port} { set target $index; break }
  }
  if {$target eq ""} { error "no scan chain of $port for [$flop getName]" }
  dict lappend other_flops $target $flop
}
dict for {index flops} $other_flops {
  dict set other_orders $index [join_behind [dict get $other_orders $index] $flops]
}
set joined [join_behind $symbol_order $symbol_flops]

# Cuts fall on equal shares; a cut that would end a chain on a synchronizer's
# first stage moves one flop on.
set cut_orders {}
set start 0
for {set index 0} {$index < $symbol_count} {incr index} {
  set end [expr {round(double($index + 1) * [llength $joined] / $symbol_count) - 1}]
  if {[string match *sync.stage* [[lindex $joined $end] getName]]} { incr end }
  lappend cut_orders [lrange $joined $start $end]
  set start [expr {$end + 1}]
}

proc link_from {previous} {
  set name [$previous getName]
  if {[dict exists $::released_links $name]} {
    set net [$::block findNet [dict get $::released_links $name]]
    if {$net ne "NULL" && [scan_source $net] eq $previous} { return $net }
  }
  return [[$previous findITerm Q] getNet]
}

# A changed link starts from the source flop's released link, so its output
# net keeps the released load. A flop whose released link was its output net
# itself and now runs far, such as one across a moved boundary, gets a buffer
# beside it for the same reason.
set dbu [$block getDefUnits]
set scan_buffer_master [$db findMaster $scan_enable_buffer]
set scan_buffers 0
set rewired 0
set restored 0
set at_boundaries 0
set at_new_flops 0
set listing [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain chain_index clock length order
  if {$clock eq "clk_sym"} {
    set order [lindex $cut_orders $index]
  } else {
    set order [dict get $other_orders $chain_index]
  }
  set input [dict get $chain_input $chain_index]
  puts $listing "chain $chain_index $clock [llength $order]"
  set previous ""
  foreach inst $order {
    puts $listing "  [$inst getName]"
    set scan_in [$inst findITerm SCD]
    if {$previous eq ""} {
      if {[$scan_in getNet] ne $input} { $scan_in connect $input; incr rewired }
    } elseif {[scan_source [$scan_in getNet]] ne $previous} {
      set link [link_from $previous]
      if {[dict exists $released_next [$previous getName]] && [dict get $released_next [$previous getName]] eq [$inst getName]} {
        incr restored
      } elseif {[dict exists $start_cells [$inst getName]] && [dict exists $start_cells [$previous getName]]} {
        incr at_boundaries
      } else {
        incr at_new_flops
      }
      if {$link eq [[$previous findITerm Q] getNet] && [distance [center_of $previous] [center_of $inst]] > $eco_scan_hop * $dbu} {
        lassign [center_of $previous] x y
        set buffer [odb::dbInst_create $block $scan_buffer_master "${edit_prefix}_scan_buffer_$scan_buffers"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $link
        set link [odb::dbNet_create $block "${edit_prefix}_scan_link_$scan_buffers"]
        [$buffer findITerm X] connect $link
        incr scan_buffers
      }
      $scan_in connect $link
      incr rewired
    }
    set previous $inst
  }
  set out_buffer [$block findInst scan_out_buffer_$chain_index]
  if {$out_buffer eq "NULL"} { error "no scan_out_buffer_$chain_index" }
  if {[scan_source [[$out_buffer findITerm A] getNet]] ne $previous} {
    [$out_buffer findITerm A] connect [link_from $previous]
    incr rewired
    incr at_boundaries
  }
  if {$clock eq "clk_sym"} { incr index }
}
close $listing
puts "scan chains: [llength $new_flops] flops joined, $rewired scan inputs wired again, $scan_buffers through buffers"
puts "scan links changed: $at_new_flops beside new flops, $at_boundaries at moved chain boundaries, $restored released links restored"

# A released link may feed one scan input or scan-out buffer at most.
dict for {name net_name} $released_links {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]) ? $iterm : [continue]}
  }]
  if {[llength $loads] > 1} { error "released scan link $net_name of $name feeds [llength $loads] scan inputs" }
}

# DEAD CELLS
# Cells of the edit left without a load: the ties that held the new scan
# inputs, and hold buffers of scan links that changed.
set swept 0
set swept_names {}
while {1} {
  set dead [lmap inst [dead_cells] { expr {[$inst getName] in $dead_at_start ? [continue] : $inst} }]
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
    }
    lappend swept_names "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "dead cells swept: $swept"

# CLOCKS OF THE NEW GATES
# A new gate hangs on the nearest net of the symbol-clock tree that already
# drives released clock gates and has room under the kit's fanout of 8, so
# that its branch starts as late as theirs. It is placed at the middle of its
# flops.
set gate_nets {}
foreach {net gated} [lindex [clock_network clk_sym] 0] {
  if {$gated || [driver_of $net] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate [$inst getMaster]] && [dict exists $start_cells [$inst getName]]} {
      lappend gate_nets $net
      break
    }
  }
}
set moved_gates 0
foreach gate $new_gates {
  set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [center_of $flop] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  set clock_pin [$gate findITerm CLK]
  set best ""
  set best_distance 1e30
  foreach net $gate_nets {
    if {[load_count $net] >= 8 && $net ne [$clock_pin getNet]} continue
    set d [distance [list $x $y] [center_of [[driver_of $net] getInst]]]
    if {$d < $best_distance} { set best $net; set best_distance $d }
  }
  if {$best eq ""} { error "no clock net with room for [$gate getName]" }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin connect $best
    incr moved_gates
  }
}

# Behind each new gate the flops are split by position into groups of at most
# the tree's leaf size, each on a leaf buffer, and the leaf buffers hang on a
# root buffer beside the gate, as in the released gated branches.
set leaf_master [$db findMaster $eco_clock_buffer]
set root_master [$db findMaster $eco_clock_root]
set leaf_buffers 0
proc add_clock_buffer {master name x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "net_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}
foreach gate $new_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] <= $clock_leaf_size} continue
  lassign [center_of $gate] gate_x gate_y
  set root_net [add_clock_buffer $root_master "${edit_prefix}_clkroot_[$gated_net getName]" $gate_x $gate_y $gated_net]
  set sinks [lsort -real -index 1 [lmap iterm $sinks { list $iterm {*}[center_of [$iterm getInst]] }]]
  set groups [expr {int(ceil([llength $sinks] / double($clock_leaf_size)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    set leaf_net [add_clock_buffer $leaf_master "${edit_prefix}_clkbuf_${group}_[$gated_net getName]" $x $y $root_net]
    foreach member $members { [lindex $member 0] connect $leaf_net }
    incr leaf_buffers
  }
}
detailed_placement
global_connect
puts "clock: $moved_gates gates moved to leaves with room, $leaf_buffers leaf buffers added"

save_stage 11_eco_edit

# PLACEMENT AND ROUTING OF THE EDITS
# Released cells stay held through routing and repair, so repair adds or
# sizes new cells only. Only new cells are placed, in free sites near their first places, and only
# nets whose pins changed are routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
load_extraction_rules $platform_dir/rcx_patterns.rules
puts "global route of the edits: [follow_layout_edits]"
puts "detailed route of the edits: [follow_layout_edits -detailed]"

# REPAIR ON EXTRACTED WIRES
extract_for_timing
set report [open $report_dir/11_eco_edit.rpt w]
puts $report "netlist update: [llength $new_cells] cells added, [llength $removed] removed"
puts $report "scan chains: [llength $new_flops] flops joined, $rewired scan inputs wired again, $scan_buffers through buffers; dead cells swept: $swept"
puts $report "scan links changed: $at_new_flops beside new flops, $at_boundaries at moved chain boundaries, $restored released links restored"
puts $report "clock: $moved_gates gates moved to leaves with room, $leaf_buffers leaf buffers added"
puts $report "released nets read by new logic through their own buffer: $isolated"
puts $report "after routing the edits:"
report_slack $report

# The repair would add hold buffers to released scan links whose capture
# clock the new gates' load made a few ps later, since it lifts every hold
# slack to the floor that the released repair left. Those links still hold
# with margin, so each released link that still feeds its released successor
# with the same pins is kept out of the repair.
set held_links {}
dict for {name path} $released_link_nets {
  set next [dict get $released_next $name]
  set net [$block findNet [lindex $path 0]]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
  if {$next ni $loads && !([string match scan_out_* $next] && "scan_out_buffer_[string range $next 9 end]" in $loads)} continue
  set unchanged 1
  foreach {net_name pins} $path {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] != $pins} { set unchanged 0; break }
  }
  if {!$unchanged} continue
  foreach {net_name pins} $path {
    set net [$block findNet $net_name]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_links $net
    }
  }
}
puts $report "released scan links kept out of the repair: [llength $held_links] nets"
repair_routed_design $routed_setup_margin $hold_margin $route_slew_margin $route_seed
foreach net $held_links { $net setDoNotTouch 0 }

# TRUNK CLEANUP
# The router reroutes trunk wires beside the edits too, so the release's
# cleanup rounds run again.
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} { lappend trunk [$net getName] }
}
for {set round 1} {$round <= $trunk_cleanup_rounds} {incr round} {
  write_def $layout_dir/9_trunks.def
  puts $report "trunk cleanup round $round: [exec python3 scripts/trunk_reroute_nets.py \
    --def $layout_dir/9_trunks.def --out $layout_dir/9_trunks.txt --margin [expr {1.5 * $round}] \
    --places $layout_dir/9_trunk_places.txt]"
  set channel [open $layout_dir/9_trunks.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $names]} break
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk cleanup: no net $name" }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set blocked {}
  if {$round >= 3} {
    set channel [open $layout_dir/9_trunk_places.txt]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line layer x1 y1 x2 y2
      lassign [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] \
        { expr {round($value * $dbu)} }] x1 y1 x2 y2
      lappend blocked [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
    }
    close $channel
  }
  detailed_route -first_nets $trunk -or_seed [expr {$route_seed + $round}] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  foreach obstruction $blocked { odb::dbObstruction_destroy $obstruction }
}
file delete $layout_dir/9_trunks.def $layout_dir/9_trunk_places.txt

extract_for_timing
puts $report "after repair on extracted wires:"
report_slack $report
report_clocks $report
close $report

foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} { $inst setPlacementStatus PLACED }
}
set channel [open $report_dir/eco_removed.txt w]
foreach name [lsort $removed] { puts $channel $name }
foreach name [lsort $swept_names] {
  if {[dict exists $start_cells [lindex $name 0]]} { puts $channel $name }
}
close $channel
set channel [open $report_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { puts $channel "[$inst getName] [[$inst getMaster] getName]" }
}
close $channel

# The finish stage of the release flow takes the routed database by this name.
save_stage 9_route_detail
