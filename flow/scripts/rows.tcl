# Rows cut round the macros with the plan's halo; the kit has no well-tap cell
#
# The macro placer leaves soft blockages round the macros it finds fixed, and fills the gap
# between the two record macros with them as if it were a notch. That gap holds the engine's
# registers in front of both macros' pins, so the blockages are removed: the cut rows keep the
# halos.
source $::env(FLOORPLAN_PLAN)

foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] != "NULL" } {
    odb::dbBlockage_destroy $blockage
  }
}

lassign $::floorplan_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
