# Hold-buffer area by level

set limit $::env(HOLD_LIMIT_PCT)
set failures {}

proc miss {text} {
    lappend ::failures $text
    puts "hold: MISS $text"
}

# Master types that hold no standard cell of the level: macros, fill and decap, taps, end caps, pads
proc physical_only {type} {
    return [expr {[string match BLOCK* $type] || [string match PAD* $type] || [string match COVER* $type] ||
        [string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP}}]
}

# Tell hold cells by name
# The resizer's hold repair names each buffer hold<N> under the module path of the pin that it drives
# (g_corr\[0\].u_correlator/hold11566). The flow's own delay cells carry the stage's prefix: grt_hold_<pass>_<N>
# from the global-route stage, eco_hold_<pass>_<N> and eco_shift_hold_<N> from the first ECO round, and the same
# with eco2 and eco3 from the second and third.
proc hold_kind {inst} {
    set name [$inst getName]
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {(^|/)((grt|eco[0-9]*)_hold)_[0-9]+_[0-9]+$} $name -> lead kind]} {
        return $kind
    }
    if {[regexp {(^|/)(eco[0-9]*_shift_hold)_[0-9]+$} $name -> lead kind]} {
        return $kind
    }
    return ""
}

# Measure one level's database: {cells area hold_cells hold_area partitions}
proc measure {level path} {
    if {![file readable $path]} {
        error "hold: the database $path of $level can't be read"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "hold: $path holds no design"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $level} {
        error "hold: $path holds [$block getName], not $level"
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Sum the standard cells and the hold buffers among them
    set cells 0
    set area 0.0
    set hold_cells 0
    set hold_area 0.0
    set skipped {}
    set masters {}
    set kinds {}
    set other_delay_cells 0
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "vsr_despreader"} {
            incr partitions
        }
        set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[physical_only [$master getType]]} {
            dict incr skipped [$master getType]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        set kind [hold_kind $inst]
        if {$kind ne ""} {
            if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                error "hold: [$inst getName] is named as a hold buffer but is a [$master getName]"
            }
            incr hold_cells
            set hold_area [expr {$hold_area + $size}]
            dict incr masters [$master getName]
            dict incr kinds $kind
        } elseif {[string match sg13g2_dlygate* [$master getName]]} {
            incr other_delay_cells
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    odb::dbDatabase_destroy $db

    puts "hold: $level: [file tail $path], $routed routed signal nets"
    dict for {type count} $skipped {
        puts "hold: $level: left out $count cells of type $type"
    }
    dict for {name count} $masters {
        puts "hold: $level: $count x $name"
    }
    dict for {kind count} $kinds {
        puts "hold: $level: $count cells named $kind*"
    }
    puts "hold: $level: $other_delay_cells delay cells under other names, counted as ordinary cells"
    if {$cells == 0} {
        error "hold: $level has no standard cells"
    }
    return [list $cells $area $hold_cells $hold_area $partitions]
}

proc judge {label cells area hold_cells hold_area} {
    set share [expr {100.0 * $hold_area / $area}]
    puts [format "hold: %s: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area in %d cells, %.2f%% (limit %s%%)" \
        $label $hold_cells $hold_area $area $cells $share $::limit]
    if {$share >= $::limit} {
        miss [format "%s hold buffers take %.2f%% of the standard-cell area" $label $share]
    }
}

# Judge each level, then the chip with every partition copy
lassign [measure vsr_despreader $::env(HOLD_PART_DB)] part_cells part_area part_hold part_hold_area
judge vsr_despreader $part_cells $part_area $part_hold $part_hold_area
lassign [measure vsr_top $::env(HOLD_TOP_DB)] top_cells top_area top_hold top_hold_area copies
judge vsr_top $top_cells $top_area $top_hold $top_hold_area
if {$copies == 0} {
    error "hold: the top holds no partition"
}
judge "total, partition x $copies" [expr {$top_cells + $copies * $part_cells}] \
    [expr {$top_area + $copies * $part_area}] [expr {$top_hold + $copies * $part_hold}] \
    [expr {$top_hold_area + $copies * $part_hold_area}]

if {[llength $failures]} {
    puts "hold: FAIL, [llength $failures] misses"
    exit 1
}
puts "hold: PASS"
