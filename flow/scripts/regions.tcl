# Register regions from the plan
#
# Each region takes the registers named by its members: a module instance (u_feed_station0) or
# a register with a range of bits (u_record_arbiter.landing_data_q 62 123). A register joins the
# first region that names it, so the landing registers leave the arbiter's region to the other
# registers of the arbiter. The logic between them is left to the placer.
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc member_of { name member } {
  set prefix [lindex $member 0]
  if { [string first $prefix $name] != 0 } {
    return 0
  }
  set rest [string range $name [string length $prefix] end]
  if { [llength $member] == 1 } {
    return [expr { $rest == "" || [string index $rest 0] in {. [ $} }]
  }
  if { ![regexp {^\[(\d+)\]} $rest -> bit] } {
    return 0
  }
  return [expr { $bit >= [lindex $member 1] && $bit <= [lindex $member 2] }]
}

set groups {}
foreach region $::floorplan_regions {
  lassign $region name box members
  lassign $box x0 y0 x1 y1
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  lappend groups [list [odb::dbGroup_create $db_region $name] $members 0]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  for { set i 0 } { $i < [llength $groups] } { incr i } {
    lassign [lindex $groups $i] group members count
    set found 0
    foreach member $members {
      if { [member_of $name $member] } {
        set found 1
        break
      }
    }
    if { $found } {
      $group addInst $inst
      lset groups $i 2 [expr { $count + 1 }]
      break
    }
  }
}

foreach entry $groups {
  lassign $entry group members count
  if { $count == 0 } {
    utl::error FLW 30 "Region [$group getName] holds no register"
  }
  puts "Region [$group getName]: $count registers"
}
