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
