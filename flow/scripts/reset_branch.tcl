# Partitions' reset branch, behind the clock tree
#
# Placement buffers the reset synchronizer's output as a daisy chain of large buffers, each
# driving the next and a few of the top's own reset pins, and the partitions' rst_n pins hung on
# its far end: u_part3/rst_n was 24 buffers (2.7 ns) behind the synchronizer in run t14. Here the
# partitions' pins leave the chain for a branch of their own, driven by one buffer at the
# synchronizer's output, and the chain's buffers left without a load are taken out. The top's
# own reset pins keep the chain, whose placement and clock tree are then those of a run without
# this step.

namespace eval reset_branch {
  variable block [ord::get_db_block]
}

# First driver ahead of a pin that is not a buffer
proc reset_branch::root_net { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![cells::is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[cells::input_of [$driver getInst]] getNet]
  }
}

set branch_pins {}
foreach name $::env(RESET_BRANCH_PINS) {
  set pin [$reset_branch::block findITerm $name]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 61 "reset_branch: no connected pin $name"
  }
  lappend branch_pins $pin
}

set root [reset_branch::root_net [lindex $branch_pins 0]]
set driver [$root getFirstOutput]
if { $driver eq "NULL" } {
  utl::error FLW 62 "reset_branch: [[lindex $branch_pins 0] getName] has no driver ahead of its buffers"
}
foreach pin $branch_pins {
  if { [reset_branch::root_net $pin] ne $root } {
    utl::error FLW 63 "reset_branch: [$pin getName] is not on the reset net of [[lindex $branch_pins 0] getName]"
  }
}

# Pins onto the driver's net
set left {}
foreach pin $branch_pins {
  set net [$pin getNet]
  if { $net ne $root } {
    lappend left [[[$net getFirstOutput] getInst] getName]
  }
  $pin disconnect
  $pin connect $root
}
insert_buffer -net [get_nets [$root getName]] -load_pins [get_pins $::env(RESET_BRANCH_PINS)] \
  -buffer_cell $::env(RESET_BRANCH_CELL) -buffer_name reset_branch -net_name reset_branch
set root [$driver getNet]

# Buffers of the chain left without a load, from its far end back
set removed 0
set left [lsort -unique $left]
while { [llength $left] } {
  set inst [$reset_branch::block findInst [lindex $left 0]]
  set left [lrange $left 1 end]
  if { $inst eq "NULL" } {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if { [llength [$output getITerms]] + [llength [$output getBTerms]] > 1 } {
    continue
  }
  set input [[cells::input_of $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
  set upstream [$input getFirstOutput]
  if { $input ne $root && $upstream ne "NULL" && [cells::is_buffer [$upstream getInst]] } {
    lappend left [[$upstream getInst] getName]
  }
}
puts "reset_branch: [llength $branch_pins] pins on a branch from [[$driver getInst] getName],\
  $removed buffers left without a load taken out"
