source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(RXDSP_BUILD)/views
set corner $::env(VIEWS_CORNER)
set views_mode $::env(VIEWS_MODE)
set library $::env(VIEWS_LIBRARY)

# One corner a session. With both loaded, the fast model would take the slow
# clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/10_final.odb

read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/rxdsp_$corner.spef

# MODEL
# Comments are dropped, because they carry the writer's name and version.
set model_file $views_dir/$library.tmp
write_timing_model -library_name $library -cell_name rxdsp $model_file
set channel [open $model_file]
set model [read $channel]
close $channel
file delete $model_file
regsub -all {[ \t]*/\*[^*]*\*+(?:[^/*][^*]*\*+)*/[ \t]*\n?} $model {} model
set channel [open $views_dir/$library.lib w]
puts -nonewline $channel $model
close $channel
