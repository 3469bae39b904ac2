set sym_period 40.0
set mgmt_period 40.0
source constraints/clocks.sdc
source build/setup/longlife_shift.sdc

# CASE ANALYSIS
# Scan shift runs with test mode held high, which bypasses the reset
# synchronizers. The scan enable stays timed as an input, so its buffer tree is
# checked at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc

# RESETS
# With test_mode high the synchronizers are bypassed and the tester drives
# every reset pin from the ports, in step with the shift clocks, so the resets
# are timed like the other test inputs. The symbol reset also clears the
# management domain's view of it, so it gets a budget on both clocks.
set_input_delay {*}$sym_outside -max $sym_test_budget [get_ports rst_sym_n]
set_input_delay {*}$sym_outside -min 0.0 [get_ports rst_sym_n]
set mgmt_resets [get_ports {rst_sym_n rst_mgmt_n}]
set_input_delay {*}$mgmt_outside -max $mgmt_test_budget -add_delay $mgmt_resets
set_input_delay {*}$mgmt_outside -min 0.0 -add_delay $mgmt_resets
