# Partition with hold buffers over the area budget

read_db $::env(HOLD_PART_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard-cell area
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
}

# Choose the names
# HOLD_BAD_NAMES=resizer names every cell as the resizer's hold repair does. HOLD_BAD_NAMES=flow takes the names of
# the flow's own delay cells in turn, from the global-route stage and both ECO rounds, so that the resizer's names
# alone stay under the budget.
switch -- $::env(HOLD_BAD_NAMES) {
    resizer {
        set patterns {hold%d}
    }
    flow {
        set patterns {grt_hold_1_%d eco_hold_2_%d eco_shift_hold_%d eco2_hold_1_%d eco2_shift_hold_%d}
    }
    default {
        error "case: HOLD_BAD_NAMES is $::env(HOLD_BAD_NAMES), not resizer or flow"
    }
}

# Add delay cells until they make up 12% of the cell area
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
set count [expr {int(ceil(0.12 * $area / (0.88 * $size)))}]
for {set index 0} {$index < $count} {incr index} {
    set pattern [lindex $patterns [expr {$index % [llength $patterns]}]]
    odb::dbInst_create $block $master [format $pattern [expr {900000 + $index}]]
}
puts "case: added $count delay cells named [string map {%d N} [join $patterns {, }]] to\
    [format %.0f $area] um2 of cells"

write_db $::env(HOLD_BAD_DB)
puts "case: wrote $::env(HOLD_BAD_DB)"
