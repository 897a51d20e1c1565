# Starting netlist moved to another utilization

source [file join [file dirname [info script]] .. .. flow utilization.tcl]
read_db $::env(BAD_START_FROM)
set block [ord::get_db_block]
set before [start_utilization $block vsr_despreader]
set change [expr {($::env(BAD_START_PERCENT) - [dict get $before percent]) / 100.0 * [dict get $before outside]}]
set wanted [expr {abs($change)}]
set units [expr {double([$block getDbUnitsPerMicron])}]

if {$change > 0} {

    # Add unplaced buffers
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    set count [expr {int(ceil($wanted / $size))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master crowd_$index
    }
    puts "case: added $count x sg13g2_buf_8"

} else {

    # Remove logic cells, leaving the clocked cells, ties and SRAMs
    set removed 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {$removed >= $wanted} break
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL" ||
            [string match sg13g2_tie* [$master getName]]} {
            continue
        }
        set removed [expr {$removed + [$master getWidth] / $units * [$master getHeight] / $units}]
        odb::dbInst_destroy $inst
        incr count
    }
    puts [format "case: removed %d logic cells, %.0f um2" $count $removed]
}

set after [start_utilization $block vsr_despreader]
puts [format "case: starting utilization %.1f%% to %.1f%%" [dict get $before percent] [dict get $after percent]]
write_db $::env(BAD_START_TO)
puts "case: wrote $::env(BAD_START_TO)"
