# The kit's extra DRC rules, run once on the released layout with
# `make drc-extra`, outside the sign-off run, which leaves them out for a
# block of this size. Files and macros are those of signoff/rxdsp.toml.
include = "signoff/rxdsp.limits.toml"
design = "design.json"
name = "rxdsp-extra-drc"
# On release 1.0's layout the check took 205 minutes, over the default
# 180, so every time-out is doubled.
patience = 2

[vars]
layout = "build/layout"
synth = "build/synth/rxdsp.v"

[files]
synth = "$synth"
def = "$layout/10_final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
extra_rules = true
