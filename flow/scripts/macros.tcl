# Macro placement from the floorplan plan, instances found by master name
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
foreach entry $::floorplan_macros {
  lassign $entry master index x y orientation

  set instances {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend instances [list [$inst getName] $inst]
    }
  }
  set instances [lsort -dictionary -index 0 $instances]
  if { $index >= [llength $instances] } {
    utl::error FLW 1 "No instance $index of $master: [llength $instances] in the netlist"
  }
  set inst [lindex $instances $index 1]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] ($master) at $x $y $orientation"
}
