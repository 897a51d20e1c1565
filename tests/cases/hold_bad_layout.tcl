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

# Add delay cells, named as hold repair names them, until they make up 12% of the cell area
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
set count [expr {int(ceil(0.12 * $area / (0.88 * $size)))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts "case: added $count hold buffers to [format %.0f $area] um2 of cells"

write_db $::env(HOLD_BAD_DB)
puts "case: wrote $::env(HOLD_BAD_DB)"
