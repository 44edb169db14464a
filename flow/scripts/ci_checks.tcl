# CI checks on the global placement
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and
# an unconnected supply, then writes the DEF for the early sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing: the SDC is read again and its warnings counted
tee -variable sdc_text [list read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc]
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_text]
if { $unmatched > 0 } {
  lappend failures "$unmatched constraints match nothing"
  puts $sdc_text
}

# Unconstrained endpoints and other gaps in the constraints
set setup_report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report
set setup_file [open $setup_report]
set setup_text [read $setup_file]
close $setup_file
if { [string trim $setup_text] != "" } {
  lappend failures "check_setup reports gaps (see $setup_report)"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 1000 \
  > $::env(REPORTS_DIR)/ci_unconstrained.rpt

# Macros: placed, fixed, inside the core, on the grid and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % 5 || $y % 5 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { $macros == {} } {
  lappend failures "no macro found"
}

# Supplies: every supply pin on a supply net, and each grid whole with every macro on it. Cells
# stand off the rails until legalization, so the grid is checked as at the floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend failures "supply net [$net getName] is not whole: $message"
    }
  }
}

# DEF for the early sign-off, netlist for the equivalence check
write_def $::env(CI_DEF)
write_verilog $::env(CI_NETLIST)

if { $failures != {} } {
  foreach failure $failures {
    puts "CI-PLACE FAIL: $failure"
  }
  exit 1
}
puts "CI-PLACE PASS: constraints, macros and supplies"
