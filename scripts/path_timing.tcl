source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(PATH_MODE)
set out_dir $::env(PATH_OUT)
file mkdir $out_dir

# LAYOUT AND PARASITICS
# Without a SPEF the routed wires are extracted as the final stage does it,
# with the platform's rules and the kit's via resistance.
read_kit
read_db $::env(PATH_ODB)
set ::clock_tree_built 1
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  read_spef $::env(PATH_SPEF)
} else {
  source $platform_dir/setRC.tcl
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
  load_extraction_rules $platform_dir/rcx_patterns.rules
  extract_for_timing
}

# CONSTRAINTS
# The mode's own SDC, read after the parasitics, so that its port budgets
# count from the routed clock arrival.
tee -variable sdc_log -quiet [list read_sdc constraints/$mode.sdc]
set missed [regexp -all -inline -line {^.*(not found|left out).*$} $sdc_log]
if {[llength $missed]} {
  error "$mode: constraints that match nothing:\n[join $missed \n]"
}
set_propagated_clock [all_clocks]
check_endpoints

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc start_name {path} {
  get_full_name [[$path start_path] pin]
}

# SLACK OF EVERY ENDPOINT
# Slack in ns and the start of the worst path. An endpoint that no path
# reaches is written with a dash.
set rows {}
foreach pin [sta::endpoints] {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || [$path slack] > 1e-6} {
    lappend rows [list [get_full_name $pin] - -]
  } else {
    lappend rows [list [get_full_name $pin] [ns [$path slack]] [start_name $path]]
  }
}
set worst [sta::worst_slack_cmd max]
set channel [open $out_dir/$mode.slack.tmp w]
puts $channel "mode $mode worst [ns $worst]"
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row " "]
}
puts $channel "endpoints [llength $rows]"
close $channel
file rename -force $out_dir/$mode.slack.tmp $out_dir/$mode.slack
puts [format "%s: %d endpoints, worst setup slack %s ns" $mode [llength $rows] [ns $worst]]

# WORST PATHS
# Only for the endpoints named in the request file, each also from a given
# start where its own worst path starts elsewhere. Every point carries its
# cell, and every driven net its load pins, wire and capacitance.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDefUnits]

proc cell_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} { return port }
  get_property [sta::Pin_instance $pin] ref_name
}

proc clock_arrival {pin} {
  set clock_pins [get_pins -quiet -of_objects [sta::Pin_instance $pin] -filter "is_register_clock == 1"]
  if {![llength $clock_pins]} { return - }
  format %.4f [get_property [lindex $clock_pins 0] arrival_max_rise]
}

proc write_net {channel pin} {
  set net [sta::Pin_net $pin]
  if {$net eq "NULL"} return
  set name [get_full_name $net]
  set wire [$::block findNet $name]
  set length 0.0
  if {$wire ne "NULL" && [$wire getWire] ne "NULL"} {
    set length [expr {[[$wire getWire] getLength] / double($::dbu)}]
  }
  set loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {
    list [get_full_name $load] [cell_of $load]
  }]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [list [get_full_name $port] port]
  }
  puts $channel [format "net %s fanout %d cap %.2f wire %.2f length %.1f" $name [llength $loads] \
    [expr {[$net capacitance $::scene max] * 1e15}] [expr {[$net wire_capacitance $::scene max] * 1e15}] $length]
  foreach load $loads {
    puts $channel "load [join $load " "]"
  }
}

proc write_path {channel kind end} {
  set path [$end path]
  set start [[$path start_path] pin]
  puts $channel [format "path %s %s slack %s start %s launch %s capture %s crpr %s setup %s" $kind \
    [get_full_name [$end pin]] [ns [$end slack]] [get_full_name $start] [clock_arrival $start] \
    [ns [$end target_clk_delay]] [ns [$end check_crpr]] [ns [$end margin]]]
  foreach point [$end points] {
    set pin [$point pin]
    puts $channel [format "point %s %s %s %s" [get_full_name $pin] [cell_of $pin] [$point edge] [ns [$point arrival]]]
    if {[sta::Pin_is_driver $pin]} { write_net $channel $pin }
  }
  puts $channel "end"
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

if {[info exists ::env(PATH_REQUESTS)] && $::env(PATH_REQUESTS) ne ""} {
  set channel [open $::env(PATH_REQUESTS)]
  set requests [split [string trim [read $channel]] \n]
  close $channel

  set written 0
  set channel [open $out_dir/$mode.paths.tmp w]
  foreach request $requests {
    lassign [split $request " "] request_mode endpoint from
    if {$request_mode ne $mode} continue
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports -quiet $endpoint] }
    if {![llength $pin]} {
      puts $channel "absent $endpoint"
      continue
    }
    set end [worst_end -to $pin]
    if {$end eq ""} {
      puts $channel "unconstrained $endpoint"
      continue
    }
    write_path $channel worst $end
    incr written

    # The other layout's start, where this one's worst path starts elsewhere.
    if {$from eq "" || $from eq "-" || $from eq [start_name [$end path]]} continue
    if {[llength [get_pins -quiet $from]]} {
      set through [sta::Pin_instance [get_pins $from]]
    } elseif {[llength [get_ports -quiet $from]]} {
      set through [get_ports $from]
    } else {
      puts $channel "nostart $endpoint $from"
      continue
    }
    set end [worst_end -from $through -to $pin]
    if {$end eq ""} {
      puts $channel "nopath $endpoint $from"
      continue
    }
    write_path $channel from $end
  }
  puts $channel "paths $written"
  close $channel
  file rename -force $out_dir/$mode.paths.tmp $out_dir/$mode.paths

  # Cells of the layout, so that a cell or load pin new to the other layout
  # can be told apart from one that only joined the path.
  set channel [open $out_dir/cells.tmp w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $channel "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
  close $channel
  file rename -force $out_dir/cells.tmp $out_dir/cells.txt
  puts "$mode: $written worst paths"
}
