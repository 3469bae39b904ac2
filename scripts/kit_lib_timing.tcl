# Worst setup and hold slack of a routed layout with a given standard-cell
# Liberty, read on the sign-off's own parasitics and effective constraints of
# one mode and corner, so that only the library differs from the sign-off's
# timing (scripts/kit_lib_timing.sh runs it for every mode and corner).
#
# KIT_TAG   label printed on the result line
# KIT_LIBS  standard-cell Liberty, then the macros' Liberty
# KIT_ODB   routed database of the layout
# KIT_SPEF  the sign-off's parasitics of the corner
# KIT_SDC   the sign-off's effective constraints of the mode and corner
foreach lib $::env(KIT_LIBS) { read_liberty $lib }
read_db $::env(KIT_ODB)
read_spef $::env(KIT_SPEF)
# The effective constraints give loads in fF without a unit.
set_cmd_units -capacitance fF
read_sdc $::env(KIT_SDC)
set_propagated_clock [all_clocks]
set setup [sta::format_time [sta::worst_slack_cmd max] 4]
set hold [sta::format_time [sta::worst_slack_cmd min] 4]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  error "no slack for $::env(KIT_TAG)"
}
puts [format "RESULT %s setup %+.4f hold %+.4f" $::env(KIT_TAG) $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
