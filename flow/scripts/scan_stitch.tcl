# Scan chain stitching by location
#
# Flops are grouped by the clock port that reaches their clock pin, through clock gates and
# buffers. Each domain takes the chain ports that SCAN_CHAINS gives it ("clk 0-7 rec_clk 37"),
# its flops are ordered along a serpentine of horizontal bands, and the order is cut into
# chains of equal length. A chain never ends on the first stage of a synchronizer (a flop fed
# by another domain's flop, by an input that the constraints time against no clock, or by a
# constant), because the crossing check would then see that stage drive a second load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr { 30.0 * $dbu }]

proc scan_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" }]
}

# Driver of a net, as an instance or a port name
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none {}]
}

proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind != "inst" } {
      return $driver
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} } {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

# Inputs that the stage's constraints time against a clock
set sdc_file [open $::env(RESULTS_DIR)/2_floorplan.sdc]
set sdc_text [string map {"\\\n" " "} [read $sdc_file]]
close $sdc_file
set ::clocked_inputs {}
foreach { match ports } [regexp -all -inline {set_input_delay[^\n]*\[get_ports \{([^\}]*)\}\]} $sdc_text] {
  lappend ::clocked_inputs {*}$ports
}

proc first_stage { inst domain } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      return [expr { $driver ni $::clocked_inputs }]
    }
    if { $kind != "inst" } {
      return 0
    }
    set master [$driver getMaster]
    if { [string match "*tie*" [$master getName]] } {
      return 1
    }
    if { [scan_flop $driver] } {
      return [expr { [clock_domain $driver] != $domain }]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 20 "No scan port $name"
  }
  return $bterm
}

# A buffer between a chain port and its flop, placed at the pin. The flow buffered the ports
# before the chains existed, and sign-off wants a cell at every port that switches. Repair
# would take a lone buffer out again, so it is not to be touched.
proc port_buffer { name bterm from_net to_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 4000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $to_net
  $buffer setDoNotTouch 1
}

# Chain ports per domain
set chain_ports {}
foreach { domain range } $::env(SCAN_CHAINS) {
  lassign [split $range -] first last
  if { $last == {} } { set last $first }
  set indexes {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend indexes $i
  }
  dict set chain_ports $domain $indexes
}

# Flops by domain, with serpentine keys
set flops {}
foreach inst [$block getInsts] {
  if { ![scan_flop $inst] } {
    continue
  }
  set domain [clock_domain $inst]
  if { ![dict exists $chain_ports $domain] } {
    utl::error FLW 21 "Flop [$inst getName] is clocked from '$domain', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  set band [expr { int($y / $band_height) }]
  set key [expr { $band % 2 ? -$x : $x }]
  dict lappend flops $domain [list $band $key $inst]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set total 0
dict for { domain members } $flops {
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  set indexes [dict get $chain_ports $domain]
  set count [llength $indexes]
  set length [expr { int(ceil([llength $members] / double($count))) }]

  for { set chain 0 } { $chain < $count } { incr chain } {
    set index [lindex $indexes $chain]
    set cells {}
    foreach member [lrange $members [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]] {
      lappend cells [lindex $member 2]
    }
    if { $cells == {} } {
      utl::error FLW 22 "Scan chain $index of $domain is empty"
    }

    # Move a synchronizer's first stage off the chain's end
    for { set tail [expr { [llength $cells] - 1 }] } { $tail >= 0 } { incr tail -1 } {
      if { ![first_stage [lindex $cells $tail] $domain] } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 23 "Scan chain $index of $domain holds only first stages of synchronizers"
    }
    set last_cell [lindex $cells $tail]
    set cells [concat [lreplace $cells $tail $tail] [list $last_cell]]

    # scan_in -> SCD ... Q -> scan_out
    set in_port [port_net "scan_in\[$index\]"]
    set port_net [$in_port getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    port_buffer "scan_in_buffer_$index" $in_port $port_net $net
    foreach cell $cells {
      set scan_data [$cell findITerm SCD]
      if { [$scan_data getNet] != "NULL" } {
        $scan_data disconnect
      }
      $scan_data connect $net
      set net [output_net $cell]
    }

    set out_port [port_net "scan_out\[$index\]"]
    set old [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
    $out_port connect $out_net
    port_buffer "scan_out_buffer_$index" $out_port $net $out_net
    if { $old != "NULL" } {
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if { [string match "*tie*" [[$tie getMaster] getName]] } {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }

    puts $chain_file "chain $index $domain [llength $cells] [join [lmap cell $cells { $cell getName }]]"
    puts "Scan chain $index ($domain): [llength $cells] flops, [[lindex $cells 0] getName] to [$last_cell getName]"
    incr total [llength $cells]
  }
}
close $chain_file
puts "Scan stitch: $total flops in [llength [concat {*}[dict values $chain_ports]]] chains"

# Supplies of the port buffers
global_connect
