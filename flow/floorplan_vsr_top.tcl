# Top floorplan

source $::env(PROJECT_ROOT)/flow/setup.tcl

# Read the netlist
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design vsr_top
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT_ROOT)/flow/rc.tcl

# Remove the synthesis buffers
remove_buffers

# Sum the top's own cell and SRAM area
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "vsr_despreader"} {
        continue
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of SRAM" $cell_area $sram_area]

# Find the partitions and SRAMs by master, in the order of their names
proc sorted_insts {master_name} {
    set named {}
    foreach inst [insts_of $master_name] {
        lappend named [list [$inst getName] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}
set partitions [sorted_insts vsr_despreader]
set banks [sorted_insts RM_IHPSG13_1P_512x64_c2_bm_bist]
set table [lindex [sorted_insts RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
if {[llength $partitions] != 4 || [llength $banks] != 8 || $table eq ""} {
    error "floorplan: expected four partitions, eight banks and a table"
}
set part_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set table_height [microns [[$table getMaster] getHeight]]

# Take the frozen outline
# The outline and the pins are those of the layout handed over: a 4,559.04 x 2,279.34 um die, a 2:1 rectangle, with
# the core 10.08 and 11.34 um inside it. The stage stops when the netlist does not fit: when the partition row or the
# bank rows are wider than the core, the partitions, bands, banks and table taller than it, or the top's own cells and
# SRAMs take more of the core outside the partitions than FLOORPLAN_MAX_UTILIZATION.
set part_gap $::env(PARTITION_GAP)
set bank_gap $::env(BANK_GAP)
set bus_band $::env(BUS_BAND)
set channel $::env(BANK_CHANNEL)
set halo $::env(MACRO_HALO)
set part_area [expr {4 * $part_width * $part_height}]
set min_width [expr {max(4 * $part_width + 3 * $part_gap, 4 * $bank_width + 3 * $bank_gap)}]
# The partitions stand on rows for the decoder port buffers (PORT_BUFFER_ROWS), a gap above them
set row_height 3.78
set lift [expr {$::env(PORT_BUFFER_ROWS) * $row_height + $::env(PORT_BUFFER_GAP)}]
set min_height [expr {$lift + $part_height + $bus_band + 2 * $bank_height + $channel + $halo + $table_height + \
    $::env(NORTH_BAND)}]
set die_width 4559.04
set die_height 2279.34
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set width [expr {$die_width - 2 * $margin_x}]
set height [expr {$die_height - 2 * $margin_y}]
set used [expr {100.0 * ($cell_area + $sram_area) / ($width * $height - $part_area)}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]
puts [format "floorplan: %.1f%% of the core outside the partitions is used" $used]
if {$min_width > $width || $min_height > $height} {
    error [format "floorplan: the rows need %.2f x %.2f um, the core is %.2f x %.2f um" $min_width $min_height \
        $width $height]
}
if {$used > $::env(FLOORPLAN_MAX_UTILIZATION)} {
    error [format "floorplan: the netlist takes %.1f%% of the frozen core outside the partitions, more than %s%%" \
        $used $::env(FLOORPLAN_MAX_UTILIZATION)]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(PROJECT_ROOT)/flow/tracks.tcl

# Place the partitions in a row along the south edge
# Each origin stands on the 0.48 um track pitch, since a partition off the grid has every pin between two top tracks.
# The 40 um gap is not a multiple of the pitch, so it is taken down to one (39.84 um), which keeps every channel within
# the specification's 40 um; the partition's width is a multiple of the pitch.
set track_gap [expr {floor($part_gap / 0.48 + 1e-9) * 0.48}]
set row_width [expr {4 * $part_width + 3 * $track_gap}]
set x0 [snap [expr {$margin_x + ($width - $row_width) / 2.0}] 0.48]
set part_x {}
foreach part $partitions {
    set x [snap [expr {$x0 + [llength $part_x] * ($part_width + $track_gap)}] 0.48]
    place_macro -macro_name [$part getName] -location [list $x [expr {$margin_y + $lift}]] -orientation R0 -exact
    $part setPlacementStatus FIRM
    lappend part_x $x
}

# Place banks 0 to 3 above the partitions with their pins up, and banks 4 to 7 above the channel with their pins down
set bank_row [expr {4 * $bank_width + 3 * $bank_gap}]
set bank_x0 [expr {$margin_x + ($width - $bank_row) / 2.0}]
set lower_y [expr {$margin_y + $lift + $part_height + $bus_band}]
set upper_y [expr {$lower_y + $bank_height + $channel}]
foreach bank $banks {
    set index [lsearch $banks $bank]
    set x [expr {$bank_x0 + ($index % 4) * ($bank_width + $bank_gap)}]
    if {$index < 4} {
        place_macro -macro_name [$bank getName] -location [list $x $lower_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$bank getName] -location [list $x $upper_y] -orientation R0 -exact
    }
    $bank setPlacementStatus FIRM
}

# Place the descriptor table at the north edge, west of the clock port, with its pins down into the north band
# The core clock and reset ports sit at the north centre, and the descriptor ports east of them. No port may lie above
# the table, since its buffer would then be placed beyond the table's ends.
set table_width [microns [[$table getMaster] getWidth]]
set table_x [snap [expr {$margin_x + $width / 2.0 - $::env(TABLE_OFFSET) - $table_width}] 0.48]
set table_y [expr {$margin_y + $height - $table_height}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
$table setPlacementStatus FIRM

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Give the port buffer rows back their whole width, which the partitions' halos cut
set port_rows 0
for {set index 0} {$index < $::env(PORT_BUFFER_ROWS)} {incr index} {
    set y [dbu [expr {$margin_y + $index * $row_height}]]
    set site ""
    set orient ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set site [$row getSite]
            set orient [$row getOrient]
            odb::dbRow_destroy $row
        }
    }
    if {$site eq ""} {
        error "floorplan: no row at [microns $y] um to give back"
    }
    set sites [expr {[dbu $width] / [$site getWidth]}]
    odb::dbRow_create $block "port_row_$index" $site [dbu $margin_x] $y $orient HORIZONTAL $sites [$site getWidth]
    incr port_rows
}
puts "floorplan: $port_rows port buffer rows below the partitions"

# Place each partition's root clock gate in the first row above the partition's clock pin
# The gate drives the partition's clock pin and its boundary registers, so the gated branch starts at the pin. Placed
# freely, the five gates gathered beside the control unit, and the gated nets ran up to 2 mm to the partitions.
set pin_x ""
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[$mterm getName] eq "clk_core"} {
        set pin_x [expr {([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
    }
}
foreach part $partitions index {0 1 2 3} {
    set gate [$block findInst u_clock_reset/u_gate_part${index}/u_cell]
    set target_x [expr {[[$part getBBox] xMin] + $pin_x}]
    set target_y [expr {[[$part getBBox] yMax] + [dbu $halo]}]
    set row_found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $target_y && [$box xMin] <= $target_x && [$box xMax] > $target_x} {
            if {$row_found eq "" || [$box yMin] < [[$row_found getBBox] yMin]} {
                set row_found $row
            }
        }
    }
    if {$gate eq "NULL" || $row_found eq ""} {
        error "floorplan: no gate or row for partition $index"
    }
    set site_width [[$row_found getSite] getWidth]
    set origin_x [[$row_found getBBox] xMin]
    set x [expr {$origin_x + (($target_x - $origin_x) / $site_width) * $site_width}]
    $gate setOrient [$row_found getOrient]
    $gate setLocation $x [[$row_found getBBox] yMin]
    $gate setPlacementStatus FIRM
    puts [format "floorplan: u_gate_part%d at %.2f %.2f" $index [microns $x] [microns [[$row_found getBBox] yMin]]]
}

# Keep cells off the SRAM pin edges
set keepout $::env(PIN_KEEPOUT)
foreach inst [concat $banks [list $table]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set y0 [$box yMax]
        set y1 [expr {$y0 + [dbu $keepout]}]
    } else {
        set y1 [$box yMin]
        set y0 [expr {$y1 - [dbu $keepout]}]
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] $y0 [expr {[$box xMax] + [dbu $halo]}] $y1
}

# Keep the global placer's cells out of the partition band at the mouth of each gap between lower banks
# The partitions' bus pins lie under the middle of the lower banks, so their wires run along the band to the gaps and
# turn up there. The band's horizontal tracks are fewest at those mouths, and the cells placed there added their own
# wires: every overflow left in the route of top-cts-5 with the lower margins (top-grt-2) sat within 60 um of a
# lower bank's corner. The blockages are soft, so the repairs' buffers may still be legalized into them.
set mouth $::env(MOUTH_BLOCKAGE)
if {$mouth > 0} {
    set lower [lrange $banks 0 3]
    set band_y0 [expr {[dbu $margin_y] + [dbu $lift] + [dbu $part_height]}]
    for {set index 1} {$index < 4} {incr index} {
        set left [[lindex $lower $index-1] getBBox]
        set right [[lindex $lower $index] getBBox]
        set blockage [odb::dbBlockage_create $block [expr {[$left xMax] - [dbu $mouth]}] $band_y0 \
            [expr {[$right xMin] + [dbu $mouth]}] [$left yMin]]
        $blockage setSoft
        puts [format "floorplan: soft blockage at the band's mouth %.2f to %.2f um" \
            [microns [expr {[$left xMax] - [dbu $mouth]}]] [microns [expr {[$right xMin] + [dbu $mouth]}]]]
    }
}

# Tie off constants locally
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# Place the pins from the pin plan (scripts/pin_plan.tcl wrote it): the sample port on the west edge, the descriptor
# link and the core clock and reset at the north centre, the test ports on the east edge, and the decoder ports on
# the south edge, each partition's below its own pins in the order of the partition's decoder pins, 4.8 um apart so
# that each port buffer stands above its port
source $::env(PROJECT_ROOT)/flow/pin_plan.tcl
place_pin_plan $::env(PROJECT_ROOT)/flow/pins_vsr_top.tcl

write_stage 2_floorplan
