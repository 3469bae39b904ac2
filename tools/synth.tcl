set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT)
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The first Liberty sets the units, so the macros come last.
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wires come from the Liberty wire-load model, which about
# doubles the estimate on this kit.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# The layout swaps every flop for its scan twin, so mapping must not take them
# as plain or enable flops.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# DESIGN
# The unit count keeps each unit's hierarchy, which the layout never takes.
if {[info exists ::env(KEEP_UNITS)]} {
    set_keep_hierarchy {rxdsp_acs rxdsp_bmu rxdsp_ffe_lane rxdsp_lms rxdsp_output rxdsp_survivor
                        rxdsp_cfg rxdsp_cfg_sym rxdsp_input rxdsp_hist_mem}
}
# The ECO synthesizes a patched copy of the RTL from another folder.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
read_rtl -top rxdsp -parameter FFE_TAPS=$::env(FFE_TAPS) [lsort [glob $rtl_dir/*.sv]]
set_thread_count $::env(THREADS)
set_reset_inputs {rst_sym_n rst_mgmt_n}

# Registers keep their names and polarity, so that the register-by-register
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir build/setup constraints/func.sdc

# Clock gates are instantiated by hand and stay, even where an enable is constant.
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_full_name $cell] ni $registers && [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# MAPPING
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/rxdsp.v

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage {*}[expr {[info exists ::env(KEEP_UNITS)] ? {} : {-flat}}] > $out/cells.txt

set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
}
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}

# Counts and areas are of standard cells. The SRAMs are given apart.
set report [open $out/report.txt w]
puts $report [format "%-28s %d" cells $cells]
puts $report [format "%-28s %d" flops $flops]
puts $report [format "%-28s %.1f" area_um2 $area]
puts $report [format "%-28s %d" buffers $buffers]
puts $report [format "%-28s %d" cells_without_buffers [expr {$cells - $buffers}]]
puts $report [format "%-28s %.1f" area_without_buffers_um2 [expr {$area - $buffer_area}]]
puts $report [format "%-28s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-28s %.3f" worst_slack_ideal_clock_ns [worst_slack -max]]
close $report
