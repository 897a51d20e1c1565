# Broken placed layout

read_db $::env(LEVEL_DIR)/5_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

if {$::env(LEVEL) eq "vsr_despreader"} {

    # Turn the symbol ring pins down
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setPlacementStatus FIRM
        }
    }
    set decoder_pin dec_sym_rd_en

} else {

    # Drop partition 1 off its row by one cell row
    # Lowered rather than lifted, its halo takes in no cell that the placer put above it, so the keep-outs report only
    # the cell moved below.
    set site [[lindex [$block getRows] 0] getSite]
    set partition [$block findInst u_part1]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation $x [expr {$y - [$site getHeight]}]
    $partition setPlacementStatus FIRM
    puts "case: lowered u_part1 by [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}] um"

    # Move partition 2's scan gate into the port buffer row below partition 2
    set gate [$block findInst scan_gate_4]
    set below [[$block findInst u_part2] getBBox]
    set x [expr {([$below xMin] + [$below xMax]) / 2 / [$site getWidth] * [$site getWidth]}]
    $gate setPlacementStatus PLACED
    $gate setLocation $x [[$block getCoreArea] yMin]
    puts "case: moved scan_gate_4 into the port buffer row below u_part2"

    proc port_buffer_of {block port} {
        return [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    }
    proc move {inst x y} {
        set micron [expr {double([[$inst getBlock] getDbUnitsPerMicron])}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        puts [format "case: moved %s to (%.2f, %.2f) um" [$inst getName] [expr {$x / $micron}] [expr {$y / $micron}]]
    }
    set row_height [$site getHeight]

    # Lift the buffer of scan_out[0] out of the row, still under partition 3's halo
    set buffer [port_buffer_of $block {scan_out[0]}]
    lassign [$buffer getLocation] x y
    move $buffer $x [expr {$y + $row_height}]

    # Slide the buffer of scan_out[1] along the row under partition 2
    set buffer [port_buffer_of $block {scan_out[1]}]
    set x [expr {[$below xMax] - 100 * [$site getWidth]}]
    move $buffer $x [lindex [$buffer getLocation] 1]

    # Slide a decoder 1 buffer along the row under partition 0
    set buffer [port_buffer_of $block dec1_sym_rd_en]
    lassign [$buffer getLocation] x y
    set shift [expr {[[[$block findInst u_part1] getBBox] xMin] - [[[$block findInst u_part0] getBBox] xMin]}]
    move $buffer [expr {$x - $shift}] $y

    # Lift a decoder 2 buffer to the first row above partition 2's halo, clear of every keep-out
    set buffer [port_buffer_of $block dec2_enc_wr_en]
    set core_y [[$block getCoreArea] yMin]
    set above [expr {[$below yMax] + $::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
    set y [expr {$core_y + int(ceil(double($above - $core_y) / $row_height)) * $row_height}]
    move $buffer [lindex [$buffer getLocation] 0] $y

    set decoder_pin dec0_sym_rd_en
}

# Move a decoder pin to the north edge
foreach pin [[$block findBTerm $decoder_pin] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMin] + 20000}] [expr {[$die yMax] - $height}] \
        [expr {[$die xMin] + 20000 + $width}] [$die yMax]
}

# Cut a chain at one flop
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL"} {
        $data disconnect
        break
    }
}

write_db $::env(LEVEL_DIR)/bad_case.odb
puts "case: wrote bad_case.odb"
