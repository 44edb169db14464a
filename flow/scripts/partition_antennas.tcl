# Antenna diodes at the partitions' edges
#
# The partition's abstract has no antenna values, so the repair after global routing can't see
# the gates inside it, and a long top wire into a partition input can break the antenna rule
# in the GDS alone. Every partition input gets a diode just outside its pin, and every gate
# that a partition output drives gets one beside it. Detailed placement then makes them legal.
set block [ord::get_db_block]
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_count 0

proc place_diode { net x y } {
  set diode [odb::dbInst_create [ord::get_db_block] $::antenna_master "partition_antenna_$::antenna_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::antenna_count
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      # Just outside the pin's edge of the partition
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      if { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] } {
        set y [expr { [$box yMin] - 20000 }]
      } else {
        set y [expr { [$box yMax] + 16000 }]
      }
      place_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { $gate == $inst || ![$load isInputSignal] || [[$gate getMaster] isBlock] } {
          continue
        }
        lassign [$gate getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "Placed $::antenna_count antenna diodes at the partitions' edges"

# Antenna diodes at the top's input ports
# The top's pins carry no diffusion, and the hold repair leaves a port's first cell up to about
# 200 um from its pin. In run c8 the router's antenna repair lifted such a wire (fail_data[58])
# onto TopMetal1 for 7.2 um, which the bus plan does not allow. Every gate that an input port
# drives gets a diode beside it, clocks aside.
set partition_diodes $::antenna_count
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
       || [$bterm getName] in $clock_ports } {
    continue
  }
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if { ![$load isInputSignal] || [[$gate getMaster] isBlock] } {
      continue
    }
    lassign [$gate getLocation] x y
    place_diode $net $x $y
  }
}
puts "Placed [expr { $::antenna_count - $partition_diodes }] antenna diodes at gates that the top's input ports drive"

global_connect
detailed_placement
check_placement -verbose
