# Placement blockages for the utilization runs
#
# EMULATED_SHARE (such as 0.60) sets the share of the rows that the cells present before global
# placement are to fill. Blockages take the rest of the difference, so the same netlist is placed
# and routed as a larger one would be on the fixed outline. The flow adds none unless it is set.
if { ![env_var_exists_and_non_empty EMULATED_SHARE] } {
  return
}
set share $::env(EMULATED_SHARE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows and cells
set row_area 0.0
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set blocked [expr { $row_area - $cell_area / $share }]
if { $blocked <= 0 } {
  utl::error FLW 80 [format "blockages: the cells already fill %.1f%% of the rows, over EMULATED_SHARE %s" \
    [expr { 100 * $cell_area / $row_area }] $share]
}

# Register regions keep their room
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Slots of 120 sites along each row, a quarter slot further east on each row up
set pitch [expr { 120 * $site_width }]
set slots {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set offset [expr { (($y0 / $row_height) % 4) * $pitch / 4 }]
  for { set x [expr { [$box xMin] + $offset }] } { $x + $pitch <= [$box xMax] } { incr x $pitch } {
    set free 1
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if { $x < $rx1 && $x + $pitch > $rx0 && $y0 < $ry1 && $y1 > $ry0 } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend slots [list $x $y0 $y1]
    }
  }
}
set slot_area [expr { double([llength $slots]) * $pitch * $row_height }]
set width [expr { round($blocked / $slot_area * 120) * $site_width }]
if { $width >= $pitch } {
  utl::error FLW 81 [format "blockages: %.0f um2 to block, and the slots hold %.0f um2" \
    [expr { $blocked / $dbu / $dbu }] [expr { $slot_area / $dbu / $dbu }]]
}

# One blockage at the start of each slot
foreach slot $slots {
  lassign $slot x y0 y1
  create_blockage -region [list [expr { double($x) / $dbu }] [expr { double($y0) / $dbu }] \
    [expr { double($x + $width) / $dbu }] [expr { double($y1) / $dbu }]]
}
set placed [expr { double([llength $slots]) * $width * $row_height }]
puts [format "blockages: %d of %.2f um take %.0f um2 of %.0f um2 of rows; the cells' %.0f um2 fill %.1f%% of the rest" \
  [llength $slots] [expr { double($width) / $dbu }] [expr { $placed / $dbu / $dbu }] \
  [expr { $row_area / $dbu / $dbu }] [expr { $cell_area / $dbu / $dbu }] \
  [expr { 100 * $cell_area / ($row_area - $placed) }]]
