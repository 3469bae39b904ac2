# Times one register-to-register path of a final layout, slow corner, with
# the views' flat constraints of a mode and the views' slow parasitics, and
# prints it point by point, so that the same path of two layouts can be
# compared stage by stage (scripts/path_compare.py).
#
# PATH_FROM  clock pin of the launching register
# PATH_TO    data pin of the capturing register
# PATH_VIEWS folder of the layout's views (netlist, constraints, parasitics)
# RXDSP_BUILD holds the layout's 10_final.odb under layout/.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_kit
read_db $layout_dir/10_final.odb
read_sdc $::env(PATH_VIEWS)/rxdsp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATH_VIEWS)/rxdsp_slow.spef

set from [get_pins -quiet $::env(PATH_FROM)]
set to [get_pins -quiet $::env(PATH_TO)]
if {![llength $from]} { error "no pin $::env(PATH_FROM)" }
if {![llength $to]} { error "no pin $::env(PATH_TO)" }
report_checks -from $from -to $to -path_delay max -format full -digits 4 -fields {fanout cap slew}

# The worst endpoints of each group in the same setting, for context.
report_checks -path_delay max -group_path_count 5 -format end -digits 4
