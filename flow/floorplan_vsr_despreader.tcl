# Despreader floorplan

source $::env(PROJECT_ROOT)/flow/setup.tcl

# Read the netlist
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design vsr_despreader
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT_ROOT)/flow/rc.tcl

# Remove the synthesis buffers
remove_buffers

# Sum cell and SRAM area
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of SRAM" $cell_area $sram_area]

# Find the SRAMs
set ring [lindex [insts_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set encoded [lindex [insts_of RM_IHPSG13_2P_256x16_c2_bm_bist] 0]
set ring_width [microns [[$ring getMaster] getWidth]]
set ring_height [microns [[$ring getMaster] getHeight]]
set encoded_width [microns [[$encoded getMaster] getWidth]]
set encoded_height [microns [[$encoded getMaster] getHeight]]

# Take the frozen outline
# The outline and the pins are those of the layout handed over: 1,103.52 x 1,315.44 um, the core 10.08 and 11.34 um
# inside it. They no longer follow the netlist, so a rebuild hands over the same block, and the stage stops when the
# netlist does not fit: when the SRAMs and the decoder passage are wider than the core, or the cells and SRAMs take
# more of the core than FLOORPLAN_MAX_UTILIZATION.
set die_width 1103.52
set die_height 1315.44
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set width [expr {$die_width - 2 * $margin_x}]
set height [expr {$die_height - 2 * $margin_y}]
set used [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core used" \
    $width $height $die_width $die_height $used]
if {$ring_width + $::env(DECODER_PASSAGE) > $width} {
    error [format "floorplan: the symbol ring and the decoder passage need %.2f um, the core is %.2f um wide" \
        [expr {$ring_width + $::env(DECODER_PASSAGE)}] $width]
}
if {$ring_height + $::env(BUFFER_CHANNEL) + $encoded_height > $height} {
    error "floorplan: the SRAMs and the buffer channel are taller than the core"
}
if {$used > $::env(FLOORPLAN_MAX_UTILIZATION)} {
    error [format "floorplan: the netlist takes %.1f%% of the frozen core, more than %s%%" $used \
        $::env(FLOORPLAN_MAX_UTILIZATION)]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(PROJECT_ROOT)/flow/tracks.tcl

# Place the symbol ring at the south-west corner, pins up
set channel $::env(BUFFER_CHANNEL)
place_macro -macro_name [$ring getName] -location [list $margin_x $margin_y] -orientation MX -exact
$ring setPlacementStatus FIRM

# Place the re-encoded buffer above it at the west, pins down
set encoded_y [expr {$margin_y + $ring_height + $channel}]
place_macro -macro_name [$encoded getName] -location [list $margin_x $encoded_y] -orientation R0 -exact
$encoded setPlacementStatus FIRM

# Cut rows under the SRAMs and their halos
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells off the SRAM pin edges
set keepout $::env(PIN_KEEPOUT)
foreach {inst side} [list $ring top $encoded bottom] {
    set box [$inst getBBox]
    if {$side eq "top"} {
        set y0 [$box yMax]
        set y1 [expr {$y0 + [dbu $keepout]}]
    } else {
        set y1 [$box yMin]
        set y0 [expr {$y1 - [dbu $keepout]}]
    }
    set x0 [expr {[$box xMin] - [dbu $halo]}]
    set x1 [expr {[$box xMax] + [dbu $halo]}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Tie off constants locally
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# Place the pins from the pin plan: clock, reset, test and the top's buses on the north edge, the decoder ports on
# the south edge east of the symbol ring (scripts/pin_plan.tcl wrote the plan)
source $::env(PROJECT_ROOT)/flow/pin_plan.tcl
place_pin_plan $::env(PROJECT_ROOT)/flow/pins_vsr_despreader.tcl

write_stage 2_floorplan
