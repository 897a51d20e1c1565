# Starting utilization

# Measure the standard cells and SRAMs of a block over its core less the partitions' footprints
# The block must be the netlist that placement starts from, after the scan flops are in: scan_replace adds about
# 14.5 um2 to every flop, so a database from before it reads several points low. Fill, taps, end caps and other
# physical-only cells are left out. Returns a dict of the figures.
proc start_utilization {block partition_master} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
    set figures [dict create cells 0 cell_area 0.0 srams 0 sram_area 0.0 partitions 0 partition_area 0.0 \
        scan_flops 0 core_area $core_area]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
        if {[$master getName] eq $partition_master} {
            dict incr figures partitions
            dict set figures partition_area [expr {[dict get $figures partition_area] + $area}]
        } elseif {[string match BLOCK* $type]} {
            dict incr figures srams
            dict set figures sram_area [expr {[dict get $figures sram_area] + $area}]
        } elseif {!([string match PAD* $type] || [string match COVER* $type] || [string match ENDCAP* $type] ||
                $type in {CORE_SPACER CORE_WELLTAP})} {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            if {[$master findMTerm SCD] ne "NULL"} {
                dict incr figures scan_flops
            }
        }
    }
    if {[dict get $figures cells] == 0} {
        error "utilization: [$block getName] holds no standard cells"
    }
    if {[dict get $figures scan_flops] == 0} {
        error "utilization: [$block getName] holds no scan flop, so it is not the netlist that placement starts from"
    }
    set outside [expr {$core_area - [dict get $figures partition_area]}]
    dict set figures outside $outside
    dict set figures percent [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures sram_area]) / $outside}]
    return $figures
}

# Print the figures of a level
proc report_start_utilization {prefix figures} {
    puts [format "%s %d standard cells %.0f um2 (%d scan flops), %d SRAMs %.0f um2, %d partitions %.0f um2" $prefix \
        [dict get $figures cells] [dict get $figures cell_area] [dict get $figures scan_flops] \
        [dict get $figures srams] [dict get $figures sram_area] [dict get $figures partitions] \
        [dict get $figures partition_area]]
    set used [expr {[dict get $figures cell_area] + [dict get $figures sram_area]}]
    set text "%s starting utilization %.1f%%, %.0f um2 of cells and SRAMs over %.0f um2 (core %.0f um2 less partitions)"
    puts [format $text $prefix [dict get $figures percent] $used [dict get $figures outside] \
        [dict get $figures core_area]]
}
