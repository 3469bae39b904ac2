set views_dir $::env(RXDSP_BUILD)/views
file mkdir $views_dir

# SETTINGS
# Only the kit's files and the via resistances are taken from the layout
# settings. Their other sections call the place-and-route tool.
set channel [open flow/settings.tcl]
set settings [read $channel]
close $channel
foreach section {KIT {VIA RESISTANCE}} {
  if {![regexp "(?:^|\n)# $section\n(.*?)\n# \[A-Z \]+\n" $settings -> body]} {
    error "flow/settings.tcl has no $section section"
  }
  eval $body
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(RXDSP_BUILD)/layout/10_final.def

# EXTRACTION
# The kit's extraction rules are nominal only. The slow view takes the
# capacitance 12% up and the fast view 12% down, the spread of the kit's other
# rule sets, as sign-off does. Vias get the kit's resistance, not the
# platform's.
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set nominal_spef $views_dir/parasitics_nominal.tmp
write_spef $nominal_spef

# The date is left empty, so that the same layout gives the same files.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $nominal_spef]
  set target [open $views_dir/rxdsp_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DATE } $line]} {
      puts $target {*DATE ""}
      continue
    }
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  if {!$scaled} { error "$nominal_spef has no *C_UNIT 1 PF line" }
  fcopy $source $target
  close $source
  close $target
}
file delete $nominal_spef
