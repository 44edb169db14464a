# A level's hand-off netlist linked against the kit's LEF and the hand-off LEFs, and its ports
# held to the pins of its own LEF

foreach name {CHECK_LEFS CHECK_LEF CHECK_NETLIST CHECK_TOP CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_handoff_link.tcl: $name is not set"
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(CHECK_TOP)]
if {$master eq "NULL"} {
    error "check_handoff_link.tcl: $::env(CHECK_LEF) has no macro $::env(CHECK_TOP)"
}

# The netlist is linked under its own name, while the LEF's macro of that name stays in the library
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

# Pins: name, direction and use, first of the LEF's macro, then of the linked netlist's ports
set pins [open $::env(CHECK_OUT) w]
foreach term [$master getMTerms] {
    puts $pins "lef [$term getName] [$term getIoType] [$term getSigType]"
}
foreach term [$block getBTerms] {
    puts $pins "netlist [$term getName] [$term getIoType] [$term getSigType]"
}
puts $pins "instances [llength [$block getInsts]]"
close $pins

puts "check_handoff_link: linked $::env(CHECK_TOP), pins in $::env(CHECK_OUT)"
