# Top power grid
#
# Metal1 followpins feed the rows of the strips, and TopMetal1 straps cross them
# over the top's own area. Horizontal TopMetal2 straps run over the whole die: they are the
# top's supply pins and join the partitions' TopMetal1 pins. The FIFO SRAMs bring their
# supplies only as vertical Metal4 stripes, so each gets horizontal Metal5 straps up to
# TopMetal1, as in the partition.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, TopMetal1 and TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 45.6 -offset 11.4
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 48.0 -offset 12.0 -extend_to_boundary

# Masters by kind
set block [ord::get_db_block]
set sram_masters {}
set partition_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] } {
    lappend sram_masters $master
  } elseif { [[$inst getMaster] isBlock] } {
    lappend partition_masters $master
  }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
