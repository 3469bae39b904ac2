# Release 1.1's configuration with the kit's standard-cell Liberty at every
# corner. Without [[corner]] the sign-off reads the flow platform's copy of
# the library, revision 0.1.3; the kit holds revision 0.1.4, which the
# layout stages and the hand-off models read. Run with --only timing (make
# signoff-kit-lib) after make signoff.
include = ["signoff/rxdsp.toml"]
name = "rxdsp_kit_lib"

[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
