# Scan flop replacement

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 2_floorplan

# Swap every flop for its scan twin
# This runs before the power grid because scan_replace crashes on IHP once the grid is built.
scan_replace

# Count the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flops"
if {$scan_flops == 0} {
    error "scan: no flop was replaced"
}

write_stage 3_scan
