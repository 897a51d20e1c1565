# Final database, DEF and netlist of a routed level

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
read_stage $::env(FINAL_SOURCE) 1

# Fail on any net that is not routed
set open 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
        if {$open <= 20} { puts "final: [$net getName] has no wire" }
    }
}
if {$open > 0} {
    error "final: $open nets are not routed"
}
check_placement -verbose

# Write the results before extraction, which drops the router's patches
write_db $::env(LEVEL_DIR)/final.tmp.odb
file rename -force $::env(LEVEL_DIR)/final.tmp.odb $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v
puts "$::env(LEVEL): wrote final.odb"

# Timing on parasitics extracted from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
# Read the parasitics back before reporting, since extract_parasitics does not annotate the timer. Without the read,
# the partition's setup read +2.547 ns and its fast hold -0.146 ns, on pin loads alone, and with it +0.685 ns and
# +0.057 ns, near sign-off's +0.426 ns and +0.048 ns (despreader-route-4). A session with one corner and no
# parasitics at all gives the same figures as one that only extracted (rc-calibration).
# Each corner reads it at its own capacitance scale, as sign-off does (flow/corner_rc.tcl).
read_corner_spefs $::env(LEVEL_DIR)/final.spef
report_stage final
report_tree final
report_macro_clocks

