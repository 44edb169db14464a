# Clock arrival across levels, after the top's tree is built
#
# The tree builder takes a partition's clock pin as a sink whose insertion delay is the
# max_clock_tree_path of the slow corner's view alone, and leaves the top's registers anywhere
# within its skew allowance of it. It also prices the trunks to the south strip by placement
# estimates, which the router beats on TopMetal1 by about 0.25 ns at the slow corner. So the
# top's clock pins are measured here on a trial global route, against the partitions' registers
# as the partitions' views give them at every corner, and each early leaf of the tree gets delay
# cells ahead of its driver. The partitions' clock pins stay as built.

namespace eval clock_balance {
  variable cell $::env(CLOCK_BALANCE_CELL)
  variable corners $::env(CORNERS)
  variable texts {}
  variable paths {}
  variable inserted {}
}

# Partition views
proc clock_balance::liberty_text { file } {
  variable texts
  if { ![dict exists $texts $file] } {
    set channel [open $file]
    dict set texts $file [read $channel]
    close $channel
  }
  return [dict get $texts $file]
}

# The text between the braces of the group that opens at or after start
proc clock_balance::group_body { text start } {
  set open [string first "\{" $text $start]
  set depth 0
  for { set i $open } { $i < [string length $text] } { incr i } {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text [expr { $open + 1 }] [expr { $i - 1 }]]
        }
      }
    }
  }
  error "clock_balance: unbalanced group at offset $start"
}

proc clock_balance::numbers { text } {
  return [split [string map {" " "" "\\" "" "\n" ""} $text] ,]
}

# {min {slews delays} max {slews delays}}: the rising tables of a pin's clock tree paths, or
# nothing where the file doesn't hold the cell or the pin has none
proc clock_balance::tree_paths { file cell pin } {
  set text [liberty_text $file]
  if { ![regexp -indices "\\ycell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text at] } {
    return {}
  }
  set body [group_body $text [lindex $at 1]]
  if { ![regexp -indices "\\ypin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $body at] } {
    return {}
  }
  set body [group_body $body [lindex $at 1]]
  set found {}
  set start 0
  while { [regexp -indices -start $start {\ytiming\s*\(\s*\)} $body at] } {
    set start [lindex $at 1]
    set timing [group_body $body $start]
    if { ![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $timing -> side] } {
      continue
    }
    if { ![regexp -indices {cell_rise\s*\(\s*(\w+)\s*\)} $timing table template] } {
      error "clock_balance: $file has no rising $side clock tree path for $cell/$pin"
    }
    set rise [group_body $timing [lindex $table 1]]
    if { ![regexp {index_1\s*\(\s*"([^"]*)"} $rise -> slews] } {
      set template [string range $timing {*}$template]
      regexp -indices "lu_table_template\\s*\\(\\s*$template\\s*\\)" $text at
      regexp {index_1\s*\(\s*"([^"]*)"} [group_body $text [lindex $at 1]] -> slews
    }
    regexp {values\s*\(\s*"([^"]*)"} $rise -> delays
    dict set found $side [list [numbers $slews] [numbers $delays]]
  }
  return $found
}

proc clock_balance::interpolate { table slew } {
  lassign $table slews delays
  set i 0
  while { $i < [llength $slews] - 2 && $slew > [lindex $slews $i+1] } {
    incr i
  }
  lassign [lrange $slews $i $i+1] x0 x1
  lassign [lrange $delays $i $i+1] y0 y1
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

# Timing
# Rising arrival at a pin in one corner, midway between early and late as the port budgets take it
proc clock_balance::arrival { pin corner clock } {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late] } {
    error "clock_balance: no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [expr { ($early + $late) / 2 }]
}

proc clock_balance::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Mean arrival at the partitions' registers: each clock pin's arrival and the middle of its
# view's clock tree paths at the pin's slew
proc clock_balance::target { clock pins corner } {
  variable paths
  set times {}
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    set tables [dict get $paths [get_full_name $pin] $corner]
    set inside [expr { ([interpolate [dict get $tables min] $slew]
                        + [interpolate [dict get $tables max] $slew]) / 2 }]
    lappend times [expr { [arrival $pin $corner $clock] + $inside }]
  }
  return [mean $times]
}

# {driver pins}: the cells that drive the top's clock pins of a clock, each with the pins it
# drives. A driver that also clocks a partition stays as it is.
proc clock_balance::leaves { clock partitions } {
  set names [lmap pin $partitions { get_full_name $pin }]
  set nets [lmap pin $partitions { get_full_name [get_nets -of_objects $pin] }]
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_nets -of_objects $pin]
    if { [get_full_name $pin] in $names || [get_full_name $net] in $nets
         || $clock ni [lmap reached [get_property $pin clocks] { get_name $reached }] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] == 1 } {
      dict lappend leaves [get_full_name [$driver instance]] $pin
    }
  }
  return $leaves
}

proc clock_balance::clock_input { name } {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [llength [get_property $pin clocks]] } {
      return $pin
    }
  }
  error "clock_balance: $name has no clock input"
}

# Offsets of each leaf's pins from the target: {leaf {corner offset}}
proc clock_balance::offsets { clock leaves targets } {
  variable corners
  set found {}
  dict for {leaf pins} $leaves {
    foreach corner $corners {
      set times [lmap pin $pins { arrival $pin $corner $clock }]
      dict set found $leaf $corner [expr { [mean $times] - [dict get $targets $corner] }]
    }
  }
  return $found
}

# The number of cells that leaves a leaf nearest to the target at its worst corner
proc clock_balance::cells { offsets shifts } {
  variable corners
  set most 0
  foreach corner $corners {
    set most [expr { max($most, -[dict get $offsets $corner] / [mean [dict get $shifts $corner]]) }]
  }
  set best 0
  set least ""
  for { set count 0 } { $count <= ceil($most) } { incr count } {
    set worst [tcl::mathfunc::max {*}[lmap corner $corners {
      expr { abs([dict get $offsets $corner] + $count * [mean [dict get $shifts $corner]]) }
    }]]
    if { $least eq "" || $worst < $least } {
      set best $count
      set least $worst
    }
  }
  return $best
}

# Delay cells ahead of the leaves' drivers: {leaf count}
proc clock_balance::insert { counts } {
  variable cell
  variable inserted
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  global_route -start_incremental
  dict for {leaf count} $counts {
    lassign [[$block findInst $leaf] getLocation] x y
    for { set i 0 } { $i < $count } { incr i } {
      set new [insert_buffer -buffer_cell $cell -load_pins [list [clock_input $leaf]] \
        -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
        -buffer_name clock_balance -net_name clock_balance]
      lappend inserted [get_full_name $new]
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

proc clock_balance::report { clock leaves targets offsets label } {
  variable corners
  foreach corner $corners {
    set values [lmap leaf [dict keys $leaves] { dict get $offsets $leaf $corner }]
    puts [format "clock_balance: %s %-8s %-5s partitions' registers at %.3f ns, top's leaves %+.3f to %+.3f, mean %+.3f" \
      $label $clock $corner [dict get $targets $corner] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [mean $values]]
  }
}

# Partitions
# Each block pin whose views give it clock tree paths at every corner
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set port [get_full_name [get_property $pin liberty_port]]
    set found {}
    foreach corner $clock_balance::corners {
      foreach file $::env([string toupper $corner]_LIB_FILES) {
        set tables [clock_balance::tree_paths $file $master $port]
        if { [dict size $tables] } {
          dict set found $corner $tables
        }
      }
    }
    if { ![dict size $found] } {
      continue
    }
    foreach corner $clock_balance::corners {
      if { ![dict exists $found $corner min] || ![dict exists $found $corner max] } {
        utl::error FLW 41 "clock_balance: the $corner view of $master lacks a clock tree path of $port"
      }
    }
    dict set clock_balance::paths [get_full_name $pin] $found
    lappend partition_pins $pin
  }
}
if { ![llength $partition_pins] } {
  utl::error FLW 42 "clock_balance: no block's view gives a clock pin its clock tree paths"
}
puts "clock_balance: [llength $partition_pins] partition clock pins, delay cell $clock_balance::cell"

# Trial global route
# Only routes tell the trunks' delay. The global routing stage routes afresh.
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing

# Clock drivers sized for their wires
# The balance goes by trial routes, and a weak driver on a long clock wire is the delay that moves
# most from there to the extraction. The builder can leave one (an sg13g2_buf_1 with a 0.6 ns
# edge on a trunk to the ingress in run t12, which came out 0.5 ns late), so every buffer or
# inverter of a tree with a slower edge than CLOCK_DRIVER_EDGE gets the next size of its kind,
# until none has.
proc clock_balance::larger { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> family size] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${family}*] {
    if { [regexp "^${family}(\\d+)\$" [get_name $cell] -> other] && $other > $size
         && ($best eq "" || $other < $best_size) } {
      set best [get_name $cell]
      set best_size $other
    }
  }
  return $best
}

set resized 0
global_route -start_incremental
for { set round 0 } { $round < 4 } { incr round } {
  set weak {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet $master] 0]
    set bigger [clock_balance::larger $master]
    if { $cell eq "" || $bigger eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if { [get_property $pin slew_max_rise] > $::env(CLOCK_DRIVER_EDGE) } {
      lappend weak [list [$inst getName] $bigger]
    }
  }
  if { ![llength $weak] } {
    break
  }
  foreach entry $weak {
    replace_cell {*}$entry
    incr resized
  }
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "clock_balance: $resized clock drivers made larger for an edge of $::env(CLOCK_DRIVER_EDGE) ns"

# Balance each clock that reaches a partition
# A first cell ahead of the earliest leaf shows how far one cell moves a leaf's pins at every
# corner. Each leaf then gets the number of cells that leaves it nearest to the target at its
# worst corner, and later rounds mend what the first left, with the shift measured over every
# cell so far.
set first [lindex $clock_balance::corners 0]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin $partition_pins {
    if { $name in [lmap reached [get_property $pin clocks] { get_name $reached }] } {
      lappend pins $pin
    }
  }
  if { ![llength $pins] } {
    continue
  }
  set leaves [clock_balance::leaves $name $pins]
  set counts {}
  set shifts {}
  for { set round 0 } { $round <= 4 } { incr round } {
    set targets {}
    foreach corner $clock_balance::corners {
      dict set targets $corner [clock_balance::target $name $pins $corner]
    }
    set offsets [clock_balance::offsets $name $leaves $targets]
    clock_balance::report $name $leaves $targets $offsets "round $round"
    dict for {leaf count} $counts {
      foreach corner $clock_balance::corners {
        set moved [expr { [dict get $offsets $leaf $corner] - [dict get $previous $leaf $corner] }]
        dict lappend shifts $corner {*}[lrepeat $count [expr { $moved / $count }]]
      }
    }
    set counts {}
    if { $round == 4 } {
      break
    } elseif { ![dict size $shifts] } {
      set earliest [lindex [lsort -real -stride 2 -index 1 [concat {*}[lmap {leaf values} $offsets {
        list $leaf [dict get $values $first]
      }]]] 0]
      if { [dict get $offsets $earliest $first] < 0 } {
        dict set counts $earliest 1
      }
    } else {
      dict for {leaf values} $offsets {
        set cells [clock_balance::cells $values $shifts]
        if { $cells >= 1 } {
          dict set counts $leaf $cells
        }
      }
    }
    if { ![dict size $counts] } {
      break
    }
    set previous $offsets
    clock_balance::insert $counts
  }
  foreach corner $clock_balance::corners {
    if { [dict exists $shifts $corner] } {
      puts [format "clock_balance: one cell moves a leaf by %.3f ns at %s" \
        [clock_balance::mean [dict get $shifts $corner]] $corner]
    }
  }
}
if { [llength $clock_balance::inserted] } {
  set_dont_touch [get_cells $clock_balance::inserted]
}
puts "clock_balance: [llength $clock_balance::inserted] delay cells inserted"
