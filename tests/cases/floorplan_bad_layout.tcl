# Placed partition with a turned SRAM, a misplaced pin and a broken chain

read_db $::env(LEVEL_DIR)/5_place.odb
set block [ord::get_db_block]

# Turn the symbol ring pins down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# Move a decoder pin to the north edge
set die [$block getDieArea]
foreach pin [[$block findBTerm dec_sym_rd_en] getBPins] {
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
