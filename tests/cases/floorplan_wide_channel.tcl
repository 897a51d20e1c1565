# Top with its east partition moved 20 um away from its neighbour

read_db $::env(FLOORPLAN_TOP_DB)
set block [ord::get_db_block]

# Find the east partition
set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vsr_despreader"} continue
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
        set east $inst
    }
}
if {$east eq ""} {
    error "case: no partition found"
}

# Move it east
set shift [expr {20 * [$block getDbUnitsPerMicron]}]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus FIRM
puts "case: moved [$east getName] 20 um east"

write_db $::env(FLOORPLAN_BAD_DB)
puts "case: wrote $::env(FLOORPLAN_BAD_DB)"
