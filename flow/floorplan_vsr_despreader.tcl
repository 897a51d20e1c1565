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

# Size the core
# The plan's outline is 880 x 1,050 um. Keep its aspect, and keep a passage east of the symbol ring for the decoder wires.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set aspect [expr {1050.0 / 880.0}]
set site_width 0.48
set row_height 3.78
set width [expr {max(sqrt($core_area / $aspect), $ring_width + $::env(DECODER_PASSAGE))}]
set width [snap $width $site_width]
set height [snap [expr {$core_area / $width}] $row_height]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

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

# Pins on the north edge: core clock, reset, test and the top's buses
set north [get_ports {clk_core rst_core_n test_mode scan_en scan_in[*] scan_out[*] win_rd_* rep_* job_* sts_*}]
set_io_pin_constraint -pin_names $north -region top:*

# Pins on the south edge, east of the symbol ring, where the decoder wires reach the buffer channel
set south [get_ports {clk_dec rst_dec_n dec_*}]
set south_start [expr {$margin_x + $ring_width + $halo}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_start [expr {$die_width - $margin_x}]]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

write_stage 2_floorplan
