# Pin placement from the floorplan plan
#
# Each group of ports takes an edge and a stretch of it. The bits are spread evenly over the
# stretch in the order given, buses from bit 0 up, so that the placer pulls each port register
# under its pin. A port may name a range of its bits (scan_in[8:15]).
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

proc port_bits { pattern } {
  set low 0
  set high -1
  if { ![regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base low high] } {
    set base $pattern
  }
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set plain [string map {\\ {}} $name]
    if { $plain == $base } {
      lappend bits [list 0 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]\$" $plain -> bit] } {
      if { $high < 0 || ($bit >= $low && $bit <= $high) } {
        lappend bits [list $bit $name]
      }
    }
  }
  return [lsort -integer -index 0 $bits]
}

set placed 0
foreach group $::floorplan_pins {
  lassign $group edge layer begin end patterns

  set names {}
  foreach pattern $patterns {
    set bits [port_bits $pattern]
    if { $bits == {} } {
      utl::error FLW 2 "No port matches $pattern"
    }
    foreach bit $bits {
      lappend names [lindex $bit 1]
    }
  }

  set count [llength $names]
  set step [expr { ($end - $begin) / double($count) }]
  set position [expr { $begin + $step / 2 }]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_y1] }
      south { set location [list $position $die_y0] }
      west { set location [list $die_x0 $position] }
      east { set location [list $die_x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
    incr placed
  }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { $placed != $signal_ports } {
  utl::error FLW 3 "The plan places $placed pins of $signal_ports signal ports"
}
puts "Placed $placed pins from the plan"
