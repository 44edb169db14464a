# Rows cut round the macros with the plan's halo; the kit has no well-tap cell
source $::env(FLOORPLAN_PLAN)

lassign $::floorplan_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
