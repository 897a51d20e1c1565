# Outline and pins of a routed level

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set out [open $::env(HANDOFF_OUT) w]
set die [$block getDieArea]
puts $out [format "outline %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]

# Write every pin shape with its net's direction and use
set shapes 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] \
                [$term getSigType] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
            incr shapes
        }
    }
}
close $out
puts "pins: [$block getName]: [llength [$block getBTerms]] pins, $shapes shapes written to $::env(HANDOFF_OUT)"
