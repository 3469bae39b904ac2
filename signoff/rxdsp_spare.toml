include = "signoff/rxdsp.limits.toml"
design = "build/eco/src/design.json"

# Power is read over the symbol stream of one bench run. The full-rate
# workload is the default; the half- and quarter-rate cases run through the
# same test with -D power_run="test=workload +case=half" and so on.
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[files]
synth = "build/eco/synth/rxdsp.v"
def = "build/spare/layout/10_final.def"
gds = "build/spare/layout/final.gds"

# RELEASED LAYOUT
# Release 1.3 starts from release 1.2.1's routed database. Ports, pins, their
# order, the outline, every released cell and its place, the netlist, its
# logic and the clock trees stay as they were. The stage adds spare cells and
# the tie cells that hold their inputs, all named with the spare prefix, and
# takes out only the fill where they stand.
[frozen]
start = "build/eco/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare gates and flops of release 1.3 and the tie cells that hold their inputs, added by the spare stage in free sites with every input tied and every output open; no released cell or net is among them"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

# The tie nets count as rerouted, so the released nets' wires are compared
# by the project's own check (make spare-nets-check).
[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/func_fresh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/shift_fresh.sdc"]

# LIBRARIES
# Every corner reads the kit's Liberty, standard cells revision 0.1.4 and the
# SRAMs' own files, the ones that synthesis, layout, power and the hand-off
# models read. Without these entries the sign-off would take the flow
# platform's copies, standard cells revision 0.1.3.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout"

# TEST RESETS
# In shift the reset synchronizers are bypassed and the tester drives both
# resets like its other test inputs, so they take the test interface's budget.
[[timing.port]]
name = ["rst_sym_n", "rst_mgmt_n"]
modes = ["shift", "shift_fresh"]
input_pct = [0.0, 40.0]

# HAND-OFF VIEWS
# The committed views are release 1.4's, which keep this layout's LEF, pin
# order and spare list byte for byte; release 1.3's own timing models are
# those of its release commit, 7cae27a.
[[rebuilt]]
committed = "views/*.lef"
built = "build/spare/views/*.lef"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/spare/views/pin_order.csv"

[[rebuilt]]
committed = "views/spare_cells.csv"
built = "build/spare/views/spare_cells.csv"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg_sym.acknowledge", "u_cfg_sym.configured"]
reason = "the four-phase handshake and the configured level, each through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_mgmt_n"]
modes = ["func", "func_fresh"]
reason = "asserted asynchronously and released through the reset synchronizers; rst_sym_n also clears u_sym_active_sync, whose output the endpoint of this release reads as data, a fault that release 1.4 mends"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.transfer_address", "u_cfg.transfer_data", "u_cfg.transfer_first", "u_cfg.transfer_last"]
modes = ["func", "func_fresh"]
reason = "holding registers without reset, stable while the request crosses and taken only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sym.read_data"]
modes = ["func", "func_fresh"]
reason = "read-data holding register, stable while the acknowledge crosses and taken only under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_mgmt_n", "u_cfg.transfer_address", "u_cfg.transfer_data", "u_cfg.transfer_first", "u_cfg.transfer_last", "u_cfg_sym.read_data"]
modes = ["shift", "shift_fresh"]
reason = "test_mode bypasses the reset synchronizers and the tester drives the resets in step with the shift clocks, timed as test inputs with the scan budget; the holding registers load through their scan inputs and the handshake does not run"

# The kit's extra DRC rules run on one core each and take over a quarter of
# an hour on this die; they are left out as at a release of a block of this
# size, and the run says so.
[decks]
extra_rules = false
