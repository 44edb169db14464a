# Repeaters of the top's buses, ahead of the timing repair
#
# The timing repair sizes for slack alone, so a long net whose path meets timing keeps the
# smallest driver the repair can get away with. Every data net of the top is held here to an edge
# limit and a wire length between repeaters instead. The edge limit stays in the constraints that
# the later stages read, so no later repair takes it back.

namespace eval bus_repeaters {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
}

# Lower left corner (um) that puts an instance at a point, held inside the core
proc bus_repeaters::corner_at { inst x y } {
  variable block
  variable dbu
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr { min(max($x, [$core xMin] / double($dbu)), ([$core xMax] - [$master getWidth]) / double($dbu)) }]
  set y [expr { min(max($y, [$core yMin] / double($dbu)), ([$core yMax] - [$master getHeight]) / double($dbu)) }]
  return [list $x $y]
}

proc bus_repeaters::loads { net } {
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
}

proc bus_repeaters::place_at { inst x y } {
  place_inst -name [$inst getName] -location [corner_at $inst $x $y]
}

proc bus_repeaters::centre { object } {
  variable dbu
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# The repeaters from a net to a target pin (dbITerm or dbBTerm) in order, or "none" where the
# target is not reached through repeaters alone
proc bus_repeaters::path { net target } {
  if { $target in [concat [$net getITerms] [$net getBTerms]] } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![cells::is_repeater $inst] } {
      continue
    }
    set rest [path [[$inst getFirstOutput] getNet] $target]
    if { $rest ne "none" } {
      return [linsert $rest 0 $inst]
    }
  }
  return none
}

# {start end repeaters} of every pass-through segment: from each west pin's buffer to station A,
# from station A to station B, and from station B to the east pin's buffer
proc bus_repeaters::segments { port_buffers } {
  variable block
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_exp_station_([ab])\.exp_q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> station bit] } {
      dict set flops $station $bit $inst
    }
  }
  set found {}
  dict for {bit first} [dict get $flops a] {
    set second [dict get $flops b $bit]
    foreach port [list "exp_in\[$bit\]" "exp_out\[$bit\]"] {
      if { ![dict exists $port_buffers $port] } {
        utl::error FLW 51 "bus_repeaters: pass-through port $port has no buffer of its own"
      }
    }
    set in [dict get $port_buffers "exp_in\[$bit\]"]
    set out [dict get $port_buffers "exp_out\[$bit\]"]
    foreach {start net end target} [list \
        $in [[$in getFirstOutput] getNet] $first [$first findITerm D] \
        $first [[$first findITerm Q] getNet] $second [$second findITerm D] \
        $second [[$second findITerm Q] getNet] $out [cells::input_of $out]] {
      set repeaters [path $net $target]
      if { $repeaters eq "none" } {
        utl::error FLW 52 "bus_repeaters: no path through repeaters alone from [$start getName] to [$end getName]"
      }
      lappend found [list $start $end $repeaters]
    }
  }
  return $found
}

# Port buffers
# Each port's own buffer stands at its pin. The top's pins carry no diffusion, so a long wire from
# an input pin to its buffer broke the antenna rule, and the router bridged it on TopMetal1.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name [get_nets -of_objects $source]]
  }
}
set port_buffers {}
foreach bterm [$bus_repeaters::block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in $clock_nets } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { [cells::is_repeater $inst] && ![$inst isDoNotTouch] } {
    bus_repeaters::place_at $inst {*}[bus_repeaters::centre $bterm]
    dict set port_buffers [string map {\\ {}} [$bterm getName]] $inst
  }
}
puts "bus_repeaters: [dict size $port_buffers] port buffers placed at their pins"

# Edge limit
set_max_transition $::env(MAX_TRANSITION) [current_design]

# Reset nets
# The timing repair buffers the nets ahead of reset pins against crosstalk by rules of its own,
# and the passes here only added to that (seven more buffers on the test mode's reset bypass to
# u_part3/rst_n in run t12), so these nets are left out of them.
set reset_nets {}
foreach inst [$bus_repeaters::block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getName] ni $::env(RESET_PINS) || $net eq "NULL" } {
      continue
    }
    while { $net ne "NULL" && $net ni $reset_nets } {
      lappend reset_nets $net
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![cells::is_repeater [$driver getInst]] } {
        break
      }
      set net [[cells::input_of [$driver getInst]] getNet]
    }
  }
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}
puts "bus_repeaters: [llength $reset_nets] reset nets left out"

# Pass-through repeaters
# Those between the stations are taken out, so that the repair puts in as few as the wire length
# needs, and then spread evenly over each segment.
set old {}
foreach segment [bus_repeaters::segments $port_buffers] {
  foreach inst [lindex $segment 2] {
    if { [cells::is_buffer $inst] } {
      lappend old [$inst getName]
    }
  }
}
if { [llength $old] } {
  remove_buffers [get_cells $old]
}

# Repeaters at the wire length
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -verbose

set moved 0
foreach segment [bus_repeaters::segments $port_buffers] {
  lassign $segment start end repeaters
  lassign [bus_repeaters::centre $start] x0 y0
  lassign [bus_repeaters::centre $end] x1 y1
  set count [llength $repeaters]
  set step 0
  foreach inst $repeaters {
    incr step
    if { [bus_repeaters::loads [[$inst getFirstOutput] getNet]] == 1 } {
      set share [expr { $step / ($count + 1.0) }]
      bus_repeaters::place_at $inst [expr { $x0 + $share * ($x1 - $x0) }] [expr { $y0 + $share * ($y1 - $y0) }]
      incr moved
    }
  }
}
detailed_placement

# Drivers sized again for the spread repeaters
# A station's flop can't drive a third of the way to the next repeater, so it gets a buffer of
# its own beside it here.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -verbose
detailed_placement

foreach net $reset_nets {
  $net setDoNotTouch 0
}

set counts {}
foreach segment [bus_repeaters::segments $port_buffers] {
  dict incr counts [llength [lindex $segment 2]]
}
puts "bus_repeaters: [llength $old] pass-through buffers taken out, $moved repeaters spread evenly,\
  segments by repeater count: $counts"
