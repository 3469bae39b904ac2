# Layout steps that use the place-and-route tool's own commands. The stages in
# flow/ call these procedures, so a change of tool touches only this file.

# CLOCK TREE
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# ROUTING
proc keep_nets_on_layers {layers nets} {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}

proc check_routed_design {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

proc count_wiring_faults {} {
  check_wiring
}

proc repair_routed_design {setup_margin hold_margin slew_margin seed} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -route_args [list -or_seed $seed] -extract_args -for_timing
}

# EXTRACTION
proc load_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# ECO
# The router follows the nets that an edit touches from the first call on.
proc open_layout_edits {} {
  follow_edits
}

proc take_netlist {netlist} {
  update_netlist $netlist
}

proc follow_layout_edits {args} {
  follow_edits {*}$args
}
