set sym_period 7.5
set mgmt_period 40.0
source constraints/clocks.sdc
source build/setup/longlife_$views_mode.sdc    ;# func or func_fresh

# CASE ANALYSIS
# None, unlike the modes. With test_mode and scan_en free, the timing models
# give every scan port its arcs. The reset pins then reach every register
# through the test bypass of the reset synchronizers, as in shift, so their
# arcs bound both modes.

# PORTS
# Neither driving cell, load nor budget. A model's arcs count from its own
# pins, and the top gives the drive, load and budgets. A driving cell on a
# clock port would be counted into every arc.

source constraints/crossings.sdc
