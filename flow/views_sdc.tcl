source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(RXDSP_BUILD)/views
set mode $::env(VIEWS_MODE)

read_kit
read_db $layout_dir/10_final.odb
read_spef $views_dir/rxdsp_slow.spef

# The port budgets are fixed against the mean clock arrival of this layout,
# which needs the tree to count.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set read_slacks [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

# FLAT COPY
# The writer's own header names it and the libraries, so it is left out.
set written_file $views_dir/rxdsp_$mode.tmp
write_sdc -digits 6 $written_file
set channel [open $written_file]
set written [read $channel]
close $channel
file delete $written_file
regsub -all -line {^# (generated-by|libraries):.*\n} $written {} written
set channel [open $views_dir/rxdsp_$mode.sdc w]
puts -nonewline $channel $written
close $channel

# CHECK
# The copy must time the layout exactly as the mode does.
foreach command {set_timing_derate set_max_transition set_clock_uncertainty set_input_delay set_output_delay} {
  if {![regexp -line "^$command " $written]} { error "rxdsp_$mode.sdc has no $command" }
}
read_sdc -mode copy $views_dir/rxdsp_$mode.sdc
define_scene copy_slow -mode copy -liberty $slow_libs
set copy_slacks [list [worst_slack -max -scene copy_slow] [worst_slack -min -scene copy_slow] \
  [total_negative_slack -max -scene copy_slow]]
foreach read $read_slacks copy $copy_slacks {
  if {abs($read - $copy) > 1e-3} {
    error "rxdsp_$mode.sdc times the layout differently: $copy_slacks against $read_slacks from the mode"
  }
}
puts [format "%s: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns, equal in the flat copy" $mode {*}$read_slacks]
