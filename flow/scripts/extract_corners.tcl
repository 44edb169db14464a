# Corner parasitics of a routed level, for its timing views and the hand-off
#
# The layout is read from its final DEF with the kit's LEFs, so that the cut layers keep the
# technology LEF's resistances (the flow's database holds the lower estimates of the platform's
# wire settings). The kit gives one OpenRCX rule set, so there is one extraction. Each corner's
# SPEF is that extraction with the capacitance unit scaled as sign-off scales it for its RC
# corners, so the corners share the wire resistance and differ in capacitance alone.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances, for the log
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "CUT" } {
    puts "cut [$layer getName] [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal_spef $::env(SPEF_STEM)_nominal.spef.part
write_spef $nominal_spef

# Corner SPEFs
# Each is written under a temporary name and then renamed, so that an interrupted run leaves no
# SPEF that make would take as newer than its layout.
set spef_channel [open $nominal_spef]
set spef_text [read $spef_channel]
close $spef_channel
file delete $nominal_spef
foreach { corner_name capacitance_scale } $::env(CORNER_CAPACITANCE) {
  if { ![regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $capacitance_scale PF" corner_text] } {
    error "No *C_UNIT 1 PF line in the extraction of $::env(EXTRACT_DEF)"
  }
  set corner_spef $::env(SPEF_STEM)_$corner_name.spef
  set spef_channel [open $corner_spef.part w]
  puts -nonewline $spef_channel $corner_text
  close $spef_channel
  file rename -force $corner_spef.part $corner_spef
  puts "wrote $corner_spef with *C_UNIT $capacitance_scale PF"
}
