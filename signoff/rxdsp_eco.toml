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
def = "build/eco/layout/10_final.def"
gds = "build/eco/layout/final.gds"

# RELEASED LAYOUT
# The ECO starts from release 1.1's routed database. Ports, pins, their order,
# the outline and the place of every released cell stay as they were.
[frozen]
start = "build/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the released netlist that the netlist update took out: gates of the changed fan-in cones, and the repair buffers and inverters that fed only such gates"
# The list below is written by scripts/eco_frozen.py from the ECO stage's
# list of removed cells.
# BEGIN REMOVED CELLS
except = [
  "_071282_",
  "_089596_",
  "_089603_",
  "_089625_",
  "_089641_",
  "_089662_",
  "_089670_",
  "_089674_",
  "_089675_",
  "_089676_",
  "_089678_",
  "_089679_",
  "_089755_",
  "_089956_",
  "_089959_",
  "_089979_",
  "_089983_",
  "_089984_",
  "_089985_",
  "_089986_",
  "_089989_",
  "_089990_",
  "_089991_",
  "_089992_",
  "_089993_",
  "_090083_",
  "_090084_",
  "_090089_",
  "_090583_",
  "_090626_",
  "_090627_",
  "_090631_",
  "_090632_",
  "_090823_",
  "_090824_",
  "_090828_",
  "_090830_",
  "_090831_",
  "_090836_",
  "_090837_",
  "_090840_",
  "_090842_",
  "_090843_",
  "_090848_",
  "_090849_",
  "_090856_",
  "_090858_",
  "_090861_",
  "_090862_",
  "_090864_",
  "_090865_",
  "_090869_",
  "_090872_",
  "_090879_",
  "_090882_",
  "_090906_",
  "_090907_",
  "_090908_",
  "_090921_",
  "_090922_",
  "_090923_",
  "_090925_",
  "_090926_",
  "_090928_",
  "_090929_",
  "_090931_",
  "_090932_",
  "_090933_",
  "_090934_",
  "_090935_",
  "_090936_",
  "_090937_",
  "_090939_",
  "_091529_",
  "_091821_",
  "_091822_",
  "_091823_",
  "_091824_",
  "_091837_",
  "_091847_",
  "_091852_",
  "_091853_",
  "_091854_",
  "_091855_",
  "_091856_",
  "_091857_",
  "_091863_",
  "_091864_",
  "_091865_",
  "_091866_",
  "_091867_",
  "_092655_",
  "_098147_",
  "_098282_",
  "_098283_",
  "_098284_",
  "_098531_",
  "_098532_",
  "_098533_",
  "_098535_",
  "_098538_",
  "_098539_",
  "_098540_",
  "_098541_",
  "_098627_",
  "_098630_",
  "_098631_",
  "_098640_",
  "_098645_",
  "_098647_",
  "_098648_",
  "_098652_",
  "_098653_",
  "_098655_",
  "_098981_",
  "_099287_",
  "_099972_",
  "_100306_",
  "_105692_",
  "_105695_",
  "_105699_",
  "_105702_",
  "_105703_",
  "_105786_",
  "_105787_",
  "_105857_",
  "_106243_",
  "_106244_",
  "_106252_",
  "_106254_",
  "_106256_",
  "_111695_",
  "_111696_",
  "_111697_",
  "rebuffer15315",
  "rebuffer30392",
  "rebuffer30393",
  "rebuffer5833",
  "rebuffer6009",
  "rebuffer6010",
  "rebuffer6011",
  "rebuffer6513",
  "rebuffer6659",
  "rebuffer7175",
]
# END REMOVED CELLS

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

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
# The committed views are release 1.4's, which keep this layout's LEF and
# pin order byte for byte; the ECO's own timing models are those of its
# release commit, 2280782.
[[rebuilt]]
committed = "views/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/eco/views/pin_order.csv"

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
