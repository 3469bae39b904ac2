source [file join [file dirname [info script]] .. flow settings.tcl]

set max_insertion 2.7
set max_skew 0.6
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/10_final.def"}]

proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return $late
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc check_clocks {} {
  # LAYOUT
  read_kit
  read_def $::def_file
  set ::clock_tree_built 1
  tee -variable sdc_log -quiet {read_sdc constraints/func.sdc}
  set missed [regexp -all -inline -line {^.*(not found|left out).*$} $sdc_log]
  if {[llength $missed]} {
    error "constraints that match nothing:\n[join $missed \n]"
  }
  set_propagated_clock [all_clocks]

  # PARASITICS
  # The flow leaves no SPEF, so the routed wires are extracted here with the
  # kit's via resistance, as the final stage does.
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  close [file tempfile spef clocks.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef

  # SRAM CLOCK PINS
  # The macros' clock pins are sinks of the tree like any register. Each one
  # must be reached by a clock, or it would drop out of the figures unseen.
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock]} continue
      if {![llength [get_property $pin clocks]]} {
        error "SRAM clock pin [get_full_name $pin] is reached by no clock"
      }
      lappend sram_pins [get_full_name $pin]
    }
  }
  if {![llength $sram_pins]} { error "no SRAM clock pin found" }

  # INSERTION AND SKEW
  # Late arrivals at the slow corner with the aged derate. Skew is their spread
  # over every register and SRAM clock pin of the clock.
  set failures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set flop_times {}
    set times {}
    set sram_count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [arrival $pin $name]
      dict set times [get_full_name $pin] $late
      if {[get_full_name $pin] in $sram_pins} { incr sram_count } else { lappend flop_times $late }
    }
    foreach pin $sram_pins {
      if {[get_name [get_property [get_pins $pin] clocks]] eq $name && ![dict exists $times $pin]} {
        dict set times $pin [arrival [get_pins $pin] $name]
        incr sram_count
      }
    }
    if {![dict size $times]} { error "$name reaches no register" }

    # Sinks behind a clock gate and sinks on free branches, apart
    set gated_nets {}
    foreach {net gated} [lindex [clock_network [get_name [get_property $clock sources]]] 0] {
      if {$gated} { dict set gated_nets [$net getName] 1 }
    }
    set branch_times [dict create gated {} free {}]
    foreach pin [dict keys $times] {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      dict lappend branch_times [expr {[dict exists $gated_nets $net] ? "gated" : "free"}] [dict get $times $pin]
    }
    foreach branch {free gated} {
      set values [dict get $branch_times $branch]
      if {![llength $values]} continue
      puts [format "clock %-9s %s sinks %5d  arrival %.3f to %.3f ns, median %.3f ns" $name $branch \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]]
    }

    set ordered [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ordered 0 1] first_pin first
    lassign [lrange $ordered end-1 end] last_pin last
    set flop_skew [expr {[llength $flop_times] ? [tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times] : 0}]
    puts [format "clock %-9s %5d flops %2d SRAM pins  insertion %.3f ns  skew %.3f ns (flops alone %.3f ns)  earliest %s %.3f ns  latest %s %.3f ns" \
      $name [llength $flop_times] $sram_count $last [expr {$last - $first}] $flop_skew $first_pin $first $last_pin $last]

    if {$last > $::max_insertion} {
      lappend failures [format "%s insertion over %.3f ns, %.3f ns at %s" $name $::max_insertion $last $last_pin]
    }
    if {$last - $first > $::max_skew} {
      set middle [median [dict values $times]]
      set outlier [expr {$middle - $first > $last - $middle ? $first_pin : $last_pin}]
      lappend failures [format "%s skew over %.3f ns at %s, %.3f ns from %.3f to %.3f ns" \
        $name $::max_skew $outlier [expr {$last - $first}] $first $last]
    }
  }
  return $failures
}

if {[catch {check_clocks} failures]} {
  puts "FAIL: check could not run: $failures"
  exit 2
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "clock check failed"
  exit 1
}
puts "clock check passed"
