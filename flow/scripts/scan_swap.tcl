# Scan flop swap
#
# Every flop becomes its scan twin, keeping its name, nets and place. We rebuild each instance
# through odb instead of scan_replace, which crashes on this kit once the grid is built. The
# scan enable goes on at once; the scan data inputs stay open until the chains are stitched
# after the first global placement.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 10 "The design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twins [[$inst getMaster] getName]] } {
    lappend plain [$inst getName]
  }
}
if { $plain != {} } {
  utl::error FLW 11 "[llength $plain] flops kept their plain master"
}
puts "Scan swap: $swapped flops now scan flops, enable on [$scan_enable getName]"

# Exceptions that named a swapped flop went with it: read the stage's constraints again, so
# that they bind to the scan flops of the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
