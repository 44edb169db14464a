# gatesyn script for one level at the slow corner
# gatesyn tools/synth.tcl TOP OUT_DIR RTL_DIR [NAME=VALUE ..]
# PART_LIB (environment) names a Liberty view of rle_part for the top; without
# it the partition is a black box with the ports of its RTL.

lassign $argv top out rtl
set overrides [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count 8

# Libraries
# The standard cells come first, since the first library sets the units.
set macros(rle_part) {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macros(ornans_rle) {
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set part_lib ""
if {$top eq "ornans_rle" && [info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
    set part_lib $::env(PART_LIB)
    read_liberty $part_lib
}
foreach macro $macros($top) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells
# Latches, three-state drivers, bus holders and delay cells are left out, the
# latter for hold repair in layout. sg13g2_dfrbp_2 is barred as in the kit's
# flow. Clock gates come only from the clock_gate wrapper, since no gating is
# inferred.
set_dont_use {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_dlygate4sd*
    sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its own flip-flop under its own name, also
# where it equals another or is constant, and stores its value uncomplemented.
# This keeps the two pass-through stations at 144 flip-flops each and lets the
# equivalence checks pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach override $overrides {
    lappend read_options -parameter $override
}
if {$top eq "ornans_rle" && $part_lib eq ""} {
    lappend read_options -blackbox rle_part
}
read_rtl {*}$read_options [glob $rtl/*.sv]

# Constraints
# The file is read in the flow's mode, with scan_en and test_mode free.
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Clock gates
# An always-enabled gate would be removed as a plain wire; keep every one.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Rewrites that eqcheck finds hardest to prove are left out. Without this the
# partition's first netlist was refused by eqcheck, though no simulation found a
# difference; with it the cell count stayed the same and the proof took seconds.
# The partition takes high effort, which builds it in about 15 s with 0.8% less cell
# area. At the default effort its tightened port budgets once took it 53 um2 over the
# 52% stop that the floorplan then had.
set effort medium
if {$top eq "rle_part"} {
    set effort high
}
synthesize -effort $effort -provable -stages $out/stages -removed $out/removed.tsv

# Results
write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
