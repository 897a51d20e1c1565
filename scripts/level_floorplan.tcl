# Utilization and channels of one level

set level $::env(FLOORPLAN_LEVEL)
set path $::env(FLOORPLAN_DB)
set failures {}

proc miss {text} {
    lappend ::failures $text
    puts "floorplan: $::level: MISS $text"
}

# Measure the starting utilization on the netlist that placement reads
# A netlist that can't be measured is a miss, and the routed database is still read, so that its figures are reported.
source [file join [file dirname [info script]] .. flow utilization.tcl]
set start_path $::env(FLOORPLAN_START_DB)
set measured [catch {
    if {![file readable $start_path]} {
        error "$start_path can't be read"
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_path
    if {[$start_db getChip] eq "NULL" || [[$start_db getChip] getBlock] eq "NULL"} {
        error "$start_path holds no design"
    }
    set start_block [[$start_db getChip] getBlock]
    if {[$start_block getName] ne $level} {
        error "$start_path holds [$start_block getName], not $level"
    }
    set start [start_utilization $start_block $::env(FLOORPLAN_PARTITION)]
    odb::dbDatabase_destroy $start_db
} message]
if {$measured != 0} {
    miss "starting utilization not measured: $message"
} else {
    report_start_utilization "floorplan: $level: [file tail $start_path]:" $start
    set start_percent [dict get $start percent]
    puts [format "floorplan: %s: starting utilization %.1f%%, specification %s%% with a tolerance of %s point" \
        $level $start_percent $::env(FLOORPLAN_START_PCT) $::env(FLOORPLAN_START_TOLERANCE)]
    if {abs($start_percent - $::env(FLOORPLAN_START_PCT)) > $::env(FLOORPLAN_START_TOLERANCE)} {
        miss [format "starting utilization %.1f%%, not the specification's %s%%" $start_percent \
            $::env(FLOORPLAN_START_PCT)]
    }
}

# Read the routed database
if {![file readable $path]} {
    error "floorplan: $level: $path can't be read"
}
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "floorplan: $path holds [$block getName], not $level"
}
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {dbu} {
    return [expr {$dbu / $::units}]
}

proc box_area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Master types that hold no standard cell of the level: macros, fill and decap, taps, end caps, pads
proc physical_only {type} {
    return [expr {[string match BLOCK* $type] || [string match PAD* $type] || [string match COVER* $type] ||
        [string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP}}]
}

# Sort the instances into partitions, SRAMs and standard cells
set partition_master $::env(FLOORPLAN_PARTITION)
set partitions {}
set srams {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
    } elseif {[string match BLOCK* $type]} {
        lappend srams $inst
    } elseif {![physical_only $type]} {
        incr cells
        set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
}
foreach inst [concat $partitions $srams] {
    if {![$inst isPlaced]} {
        error "floorplan: $level: [$inst getName] is not placed"
    }
}
if {$cells == 0} {
    error "floorplan: $level: no standard cells"
}

# Sum the areas
set core [$block getCoreArea]
set core_area [box_area $core]
set partition_area 0.0
foreach inst $partitions {
    set partition_area [expr {$partition_area + [box_area [$inst getBBox]]}]
}
set sram_area 0.0
foreach inst $srams {
    set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
}

# Sum the rows, which the floorplan cuts under every macro and its halo
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
}
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    set keepout_area [expr {$keepout_area + [box_area [$blockage getBBox]]}]
}
puts [format "floorplan: %s: core %.1f x %.1f um, %.0f um2" $level [microns [expr {[$core xMax] - [$core xMin]}]] \
    [microns [expr {[$core yMax] - [$core yMin]}]] $core_area]
puts [format "floorplan: %s: %d standard cells %.0f um2, %d SRAMs %.0f um2, %d partitions %.0f um2, rows %.0f um2" \
    $level $cells $cell_area [llength $srams] $sram_area [llength $partitions] $partition_area $row_area]

# Report the utilization of the routed database three ways
set source [file tail $path]
set outside [expr {$core_area - $partition_area}]
set routed [expr {100.0 * ($cell_area + $sram_area) / $outside}]
set without_macros [expr {100.0 * $cell_area / ($outside - $sram_area)}]
set without_halos [expr {100.0 * $cell_area / $row_area}]
puts [format "floorplan: %s: %s: standard cells over the core less partitions and SRAMs: %.1f%%" $level $source \
    $without_macros]
puts [format "floorplan: %s: %s: standard cells over the rows, which leave out SRAMs, partitions and halos: %.1f%%" \
    $level $source $without_halos]
puts [format "floorplan: %s: placement blockages %.0f um2, not subtracted" $level $keepout_area]
puts [format "floorplan: %s: %s: cells and SRAMs over the core less partitions: %.1f%%" $level $source $routed]

# Measure the channels between the partitions, west to east
proc by_x {first second} {
    return [expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}]
}
set ordered [lsort -command by_x $partitions]
set channel_limit $::env(FLOORPLAN_CHANNEL_LIMIT)
for {set index 1} {$index < [llength $ordered]} {incr index} {
    set west [lindex $ordered [expr {$index - 1}]]
    set east [lindex $ordered $index]
    set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "floorplan: %s: channel %s to %s %.2f um (at most %s um)" \
        $level [$west getName] [$east getName] $width $channel_limit]
    if {$width < 0 || $width > $channel_limit + 0.005} {
        miss [format "channel %s to %s is %.2f um" [$west getName] [$east getName] $width]
    }
}

# Measure the bank rows above the partitions
if {[llength $partitions]} {
    set partition_top 0
    foreach inst $partitions {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
    set rows {}
    foreach inst $srams {
        if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_BANK)} continue
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set bottoms [lsort -integer [dict keys $rows]]
    if {[llength $bottoms] != 2} {
        error "floorplan: $level: the banks stand in [llength $bottoms] rows, not two"
    }
    set lower [dict get $rows [lindex $bottoms 0]]
    set upper [dict get $rows [lindex $bottoms 1]]
    set lower_top 0
    foreach inst $lower {
        set lower_top [expr {max($lower_top, [[$inst getBBox] yMax])}]
    }
    puts [format "floorplan: %s: partitions to the lower bank row %.2f um" \
        $level [microns [expr {[lindex $bottoms 0] - $partition_top}]]]
    puts [format "floorplan: %s: bank channel between the bank rows %.2f um (planned about %s um)" \
        $level [microns [expr {[lindex $bottoms 1] - $lower_top}]] $::env(FLOORPLAN_BANK_CHANNEL)]
    foreach row [list $lower $upper] name {lower upper} {
        set ordered [lsort -command by_x $row]
        set gaps {}
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            set west [[lindex $ordered [expr {$index - 1}]] getBBox]
            set east [[lindex $ordered $index] getBBox]
            lappend gaps [format %.2f [microns [expr {[$east xMin] - [$west xMax]}]]]
        }
        puts "floorplan: $level: gaps between the $name banks [join $gaps {, }] um"
    }
}

if {[llength $failures]} {
    puts "floorplan: $level: FAIL, [llength $failures] misses"
    exit 1
}
puts "floorplan: $level: PASS"
