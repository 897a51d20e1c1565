# Read a hand-off constraint file back on the hand-off netlist

set level $::env(HANDOFF_LEVEL)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_sdc $::env(HANDOFF_SDC)

# Name the clocks that the file creates
# A reference pin, port or clock that the netlist lacks stops read_sdc with an error, so reaching here means every
# object the file names exists.
set names {}
foreach clock [all_clocks] {
    lappend names "[get_name $clock] [get_property $clock period] ns"
}
if {![llength $names]} {
    error "sdc: $level: [file tail $::env(HANDOFF_SDC)] creates no clock"
}
puts "sdc: $level: [file tail $::env(HANDOFF_SDC)] read back, clocks: [join $names {, }]"
