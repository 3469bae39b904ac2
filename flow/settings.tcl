# KIT
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set history_master RM_IHPSG13_2P_256x16_c2_bm_bist
set survivor_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $history_master $survivor_master]

# Sign-off reads the flow platform's LEF views and the kit's where the platform
# has none, so the layout is made with the same ones. Their via rules differ.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach master $macro_masters {
  set lef $platform_dir/lef/$master.lef
  if {![file exists $lef]} { set lef $pdk_ref/sg13g2_sram/lef/$master.lef }
  lappend macro_lefs $lef
}
set slow_libs [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend slow_libs $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $pdk_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set cell_gds $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { file join $pdk_ref sg13g2_sram gds $master.gds }]
set site CoreSite
set site_width 0.48
set row_height 3.78

# Kept out of repair and buffering, as in the kit's own flow set-up. The clock
# gate stays in the netlist through its wrapper.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set target_utilization 0.52
set die_aspect 2.5
# Margins keep the die ratio and sit on the 0.48 um site and 0.42 um track grids.
set core_margin_y 13.44
set core_margin_x [expr {$die_aspect * $core_margin_y}]
set fixed_core_size {2712.00 1084.86}  ;# frozen with the RTL, 52% starting utilization
set macro_halo 20.0
set history_channel 80.0
set history_corridor 80.0
set survivor_channel 80.0
set survivor_corridor 80.0

# PINS
set pin_layer Metal2
set port_buffer sg13g2_buf_4
set port_buffer_reach 25.0  ;# um from the pin
set pin_size {0.26 1.50}
set pin_order {}
foreach pair {a b c d} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "adc_${pair}_data\[$bit\]" }
}
lappend pin_order adc_strobe
foreach pair {a b c d} {
  for {set bit 0} {$bit < 10} {incr bit} { lappend pin_order "corr_${pair}_data\[$bit\]" }
}
lappend pin_order clk_sym rst_sym_n
foreach pair {a b c d} {
  for {set bit 0} {$bit < 3} {incr bit} { lappend pin_order "td_${pair}_sym\[$bit\]" }
}
for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "td_terr\[$bit\]" }
lappend pin_order td_strobe
for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "dec_data\[$bit\]" }
lappend pin_order dec_strobe
for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "cfg_in_data\[$bit\]" }
lappend pin_order cfg_in_valid cfg_in_ready
for {set bit 0} {$bit < 8} {incr bit} { lappend pin_order "cfg_out_data\[$bit\]" }
lappend pin_order cfg_out_valid cfg_out_ready clk_mgmt rst_mgmt_n test_mode scan_en
for {set bit 0} {$bit < 9} {incr bit} { lappend pin_order "scan_in\[$bit\]" }
for {set bit 0} {$bit < 9} {incr bit} { lappend pin_order "scan_out\[$bit\]" }

# ROUTING LAYERS
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set global_route_adjustment 0.3

# POWER GRID
set rail_width 0.44
set stripe_m5_width 1.8
# 20 rows. Each VDD and VSS pair takes about 10 of the 180 Metal5 tracks in a
# pitch, which leaves the north band free for the double-width clock spine.
# The stripes sit half a row off the rails: over a rail they block its stacked
# vias to TopMetal1 (PDN-0179).
set stripe_m5_pitch 75.6
set stripe_m5_offset 20.79
# Over the SRAMs the VDD! and VDDARRAY! pins cover only part of the macro
# height, so the macro grid is denser to cross both on every macro.
set macro_m5_width 1.8
set macro_m5_pitch 16.0
set macro_m5_offset 2.0
set stripe_tm1_width 3.0
set stripe_tm1_pitch 75.6
set stripe_tm1_offset 18.9

# SCAN
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains {clk_sym 8 clk_mgmt 1}
# Instances of rxdsp_sync and rxdsp_reset_sync, matched on one level of the
# flattened instance path.
set sync_instance_pattern {^u_[a-z0-9_]*sync[a-z0-9_]*$}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# PLACEMENT
set place_density 0.60
set place_seed 1

# CLOCK TREE
# Leaves take at most 6 registers, so that the leaf of an SRAM's capture
# registers keeps room under the kit's fanout of 8 for its clock pins.
set clock_leaf_size 6
set clock_max_skew 0.3
set trunk_rule_file build/setup/trunk_rule.tcl
set trunk_rule clock_trunk
set trunk_layers Metal4-Metal5
set sram_clock_pins {A_CLK B_CLK}

# TIMING REPAIR
# Modes repaired together after the tree, each at both corners. The aged modes
# bound the fresh ones, since only the late cell derate differs.
set repair_modes {func shift}
set hold_margin 0.05
# SRAM inputs are repaired to 0.1 ns of hold margin by a larger hold
# uncertainty on their clock pins. A pin's uncertainty replaces the clock's,
# so the setup value is given again.
set sram_hold_uncertainty 0.1
set sram_setup_uncertainty 0.25
set hold_buffer_budget 0.08
# Sign-off reads wires about 11 % slower at the slow corner than the flow's
# own extraction, so repair on routes keeps setup and slew in hand. The timing
# models are written by the place-and-route timer, which reads the ACS loop
# about 0.2 ns slower than sign-off on the same parasitics, so the margin also
# keeps the models' minimum period within 7.5 ns.
set routed_setup_margin 0.25
set route_slew_margin 15

# VIA RESISTANCE
# The platform's RC set-up gives vias a tenth of the kit's resistance per cut
# (2 ohm for 20), which hid 0.5 ns of slew on long nets. Estimates and
# extraction take the kit's values, as sign-off does.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ROUTING
# Capacity held back for pin access, inside the core only, since the die
# margin has no cells or pins. With the router's usual 0.65, 0.5 and 0.15 over
# the whole die, 784 tracks stay over the reserve (runs/survivor_banks.rst).
set core_adjustments {Metal2 0.3 Metal3 0.35 Metal4 0.05 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_seed 0
set trunk_cleanup_rounds 5

# ECO
# Root and leaf buffers behind new clock gates, as the tree's own levels
# behind a gate.
set eco_clock_root sg13g2_buf_8
set eco_clock_buffer sg13g2_buf_4
# A scan link longer than this, in um, is driven by a buffer at its source.
set eco_scan_hop 40.0
set eco_isolation_buffer sg13g2_buf_2

# SPARE CELLS
# Clusters on a checkerboard grid over the rows, each with one cell of every
# kind below, and a second set of the control kinds where configuration,
# reload, LMS-control and output registers sit. Word-wide groups stand at
# the two read-data registers and a group of flops over the management
# domain. Names start with the prefix.
set spare_prefix spare_
set spare_kinds {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1
}
set spare_control_kinds {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1
}
set spare_control_units {u_cfg u_cfg_sym u_output u_input u_hist_a u_hist_b u_hist_c u_hist_d}
set spare_control_count 8  ;# control registers within the pitch (Manhattan) that make a control cluster
set spare_read_group {
  sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1
  sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1
  sg13g2_buf_4 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
}
set spare_groups [list \
  u_cfg_sym.read_data $spare_read_group \
  u_cfg.response_data $spare_read_group \
  u_cfg. {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}]
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_tie_fanout 8
set spare_tie_layers Metal2-Metal3
set spare_pitch 120.0  ;# um, checkerboard, so every point of the core is within this of a cluster point
set spare_reach 150.0  ;# um, Manhattan, from every standard cell to a spare of each kind
set spare_reach_margin 5.0  ;# um kept for moves of spares that the router cannot reach
set spare_area_range {0.015 0.030}  ;# share of the standard-cell area
set spare_access_rounds 16
set spare_router_tries 3  ;# places a spare may try by the router before it takes open columns only
set spare_open_limit 30.0  ;# um from its place to the nearest site with open columns, beyond which the router judges

# FINISH
# Plain fill only. The kit's decap cells break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_pin_datatype 2

# COMMON STEPS
# Steps that need the place-and-route tool's own commands come from the tool
# set-up, which names the file.
source $::env(RXDSP_LAYOUT_HOOKS)

set layout_dir $::env(RXDSP_BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $::env(RXDSP_THREADS)

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(RXDSP_SDC)]
  set missed [regexp -all -inline -line {^.*(not found|left out).*$} $sdc_log]
  if {[llength $missed]} {
    error "constraints that match nothing:\n[join $missed \n]"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  check_endpoints
}

proc check_endpoints {} {
  # Scan inputs are open from the scan swap until the chains are stitched.
  tee -variable setup_log -quiet {check_setup -unconstrained_endpoints -verbose}
  set unconstrained {}
  foreach line [split $setup_log \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin]} continue
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    if {$pin in {SCD SCE} && $inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} continue
    lappend unconstrained $inst_name/$pin
  }
  foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && [string first / $port] < 0} {
      lappend unconstrained $port
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
  }
}

proc check_supply_pins {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc read_kit_corners {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
}

# Each mode is timed at the slow and the fast corner. Re-reading a mode after
# the tree gives its ports their budgets from the mean clock arrival.
proc read_modes {modes} {
  foreach mode $modes {
    tee -variable sdc_log [list read_sdc -mode $mode constraints/$mode.sdc]
    set missed [regexp -all -inline -line {^.*(not found|left out).*$} $sdc_log]
    if {[llength $missed]} {
      error "$mode: constraints that match nothing:\n[join $missed \n]"
    }
    if {[sta::find_scene ${mode}_slow] ne "NULL"} continue
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
  }
  set_dont_use $::dont_use_cells
  foreach mode $modes {
    set_mode $mode
    check_endpoints
  }
  set_mode [lindex $modes 0]
}

proc is_tree_cell {master} {
  regexp {_(buf|inv)_[0-9]+$} [$master getName]
}

proc is_clock_gate {master} {
  regexp {gcp_[0-9]+$} [$master getName]
}

# Clock pins of registers and SRAMs, and the nets of the tree above them,
# found from the clock port through buffers, inverters and clock gates.
proc clock_network {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set nets {}
  set sinks {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net gated]
    lappend nets $net $gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_tree_cell $master] || [regexp {gcp_} [$master getName]]} {
        if {[regexp {gcp_} [$master getName]] && $pin ne "CLK"} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] [expr {$gated || [regexp {gcp_} [$master getName]]}]
          }
        }
      } elseif {[$master isBlock] || $pin eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# The trunk is the ungated tree above the leaf buffers and the clock gates:
# nets that drive only buffers, inverters and clock gates. The small trees
# behind the gates keep the default rule.
proc trunk_nets {} {
  set trunk {}
  foreach port {clk_sym clk_mgmt} {
    foreach {net gated} [lindex [clock_network $port] 0] {
      if {$gated} continue
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![is_tree_cell $master] && ![is_clock_gate $master]} { set leaf 1; break }
      }
      if {!$leaf} { lappend trunk $net }
    }
  }
  return $trunk
}

# Latency at the slow corner of the aged mode, by the late arrival at each
# register and SRAM clock pin. Skew is the spread of those arrivals.
proc clock_arrivals {port} {
  lassign [clock_network $port] nets sinks
  set arrivals {}
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 [get_pins $name]]
    if {[regexp "\\($port \\^\\) r \\S+:(\\S+)" $text -> late]} {
      lappend arrivals $iterm $late
    }
  }
  return $arrivals
}

proc report_clocks {channel} {
  foreach port {clk_sym clk_mgmt} {
    set arrivals [clock_arrivals $port]
    set flop_times {}
    set sram_times {}
    dict for {iterm late} $arrivals {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_times $late } else { lappend flop_times $late }
    }
    set all [concat $flop_times $sram_times]
    if {![llength $all]} { error "$port reaches no register" }
    puts $channel [format "%-9s %5d flops %2d SRAM pins  insertion %.3f ns  skew %.3f ns (flops alone %.3f ns)" \
      $port [llength $flop_times] [llength $sram_times] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
  }
}

# Each SRAM clock pin against the mean of its capture registers, which the
# read path (5.88 ns aged out of 7.5 ns) needs within about 0.3 ns.
proc report_sram_clocks {channel capture_of} {
  set arrivals [clock_arrivals clk_sym]
  set by_pin [dict create]
  dict for {iterm late} $arrivals {
    dict set by_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $late
  }
  dict for {inst registers} $capture_of {
    set times [lmap register $registers { dict get $by_pin "$register/CLK" }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $::sram_clock_pins {
      if {![dict exists $by_pin $inst/$pin]} continue
      puts $channel [format "  %-32s %.3f ns, capture registers %.3f to %.3f ns, local skew %+.3f ns" $inst/$pin \
        [dict get $by_pin $inst/$pin] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[dict get $by_pin $inst/$pin] - $mean}]]
    }
  }
}

# SRAM instances and the registers that capture their data outputs, found
# through buffers and inverters.
proc sram_capture_registers {} {
  set capture_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set queue [list [$iterm getNet]]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {[is_tree_cell [$load_inst getMaster]]} {
            foreach out [$load_inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
          } elseif {[[$load getMTerm] getName] eq "D" && [$load_inst getName] ni $registers} {
            lappend registers [$load_inst getName]
          }
        }
      }
    }
    if {![llength $registers]} { error "[$inst getName] has no capture registers" }
    dict set capture_of [$inst getName] $registers
  }
  return $capture_of
}

proc report_slack {channel} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $channel [format "%-12s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
