# laypnr script: setup timing of a synthesized netlist at the slow corner,
# with ideal clocks and no wires, in the mode that SIGNOFF_MODE names
# LEVEL, NETLIST, MACROS and OUT come from the environment.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc constraints/$::env(LEVEL).sdc

set out $::env(OUT)
report_wns -digits 3 > $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 2000 -format end -digits 3 >> $out
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3 >> $out
