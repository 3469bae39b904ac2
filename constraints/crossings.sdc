# Paths between the asynchronous clocks are bounded to one symbol period, less
# than the two synchronizer stages that any request or acknowledge takes. Only
# the paths named below are bounded, so any other crossing stays timed and fails.
set crossing_bound 7.5

# SYNCHRONIZERS
# The first stage of each handshake synchronizer samples a level from the
# other domain (request, acknowledge, configured), so its data pin is bounded,
# not clocked. u_sym_view_sync samples a flop of its own clock and is timed
# as such.
set_max_delay -ignore_clock_latency -to [get_pins {u_cfg*.u_*_sync.stage*/D}] $crossing_bound
# Hold has no meaning for an asynchronous sample, which the second stage resolves.
set_false_path -hold -to [get_pins {u_cfg*.u_*_sync.stage*/D}]

# MANAGEMENT TO SYMBOL HOLDING REGISTERS
# Address, data and flags are loaded before the request rises and held until
# the acknowledge returns, so the symbol side reads them settled.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg.transfer_*}] -to [get_clocks clk_sym] $crossing_bound
# Held data cannot change near the symbol-side capture, so hold is not checked.
set_false_path -hold -from [get_cells {u_cfg.transfer_*}] -to [get_clocks clk_sym]

# SYMBOL TO MANAGEMENT HOLDING REGISTER
# Live read data is loaded before the acknowledge rises and held while it is
# high, so the management side reads it settled.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_sym.read_data*}] -to [get_clocks clk_mgmt] $crossing_bound
# Held data cannot change near the management-side capture, so hold is not checked.
set_false_path -hold -from [get_cells {u_cfg_sym.read_data*}] -to [get_clocks clk_mgmt]
