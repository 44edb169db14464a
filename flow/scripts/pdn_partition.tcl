# Partition power grid
#
# Metal1 followpins feed the rows. Vertical TopMetal1 straps run over the whole partition and
# are its supply pins, which the top joins from TopMetal2. Horizontal Metal5 straps over the
# rows mesh with them. The SRAMs bring VDD!, VDDARRAY! and VSS! only as vertical Metal4 stripes,
# which nothing else crosses, so each SRAM gets a macro grid of horizontal Metal5 straps that
# cross them and reach up to TopMetal1.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, Metal5 mesh and TopMetal1 pins
# The Metal5 straps lie half a row (1.89 um) off the row edges, midway between two followpins,
# so that the followpins' via stacks up to TopMetal1 pass beside them. Laid over a followpin,
# a strap left that followpin without its stacks, and the grid could not be built.
# The pitch of 12 rows squares the mesh with TopMetal1, and a 1.2 um strap takes four Metal5
# tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 45.36 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 45.6 -offset 11.4 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supplies, found by master name
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] && $master ni $sram_masters } {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
