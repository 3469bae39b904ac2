set sym_period 7.5
set mgmt_period 40.0
source constraints/clocks.sdc
source build/setup/longlife_func.sdc

# CASE ANALYSIS
# Functional operation holds the test pins low, so the reset synchronizers and
# the clock gates are timed as in the mission.
set_case_analysis 0 [get_ports test_mode]
# Shift is timed in its own modes, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc

# RESETS
set reset_inputs [get_ports {rst_sym_n rst_mgmt_n}]
set reset_sync_pins [get_pins {u_*_sync.u_sync.*/RESET_B}]
# Both resets are asserted asynchronously and released through synchronizers of
# their own domain, so only the clear pins of the synchronizers are bounded from
# the ports. Every other reset pin is timed from a synchronizer output.
# rst_sym_n also clears u_sym_active_sync on clk_mgmt, which feeds only the
# first stage of u_sym_view_sync. Timing does not run through a clear, and
# none is needed there, because the cleared level lasts over a clk_mgmt edge.
set_max_delay -ignore_clock_latency -from $reset_inputs -to $reset_sync_pins $crossing_bound
# Removal is not checked there, because the second stage resolves the release.
set_false_path -hold -from $reset_inputs -to $reset_sync_pins
