# Top power grid

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 3_scan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 straps and TopMetal2 straps, which carry power across the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
# One pair of TopMetal2 straps along the port buffer rows below the partitions, midway between the core's south edge
# and the partitions' grid halo (2.0 um): the core's TopMetal2 straps all lie over the partitions there, so the
# TopMetal1 straps below them reached no TopMetal2 and the rows' rails stayed unconnected (PDN-0179). Each strap has
# TopMetal2's minimum width of 2.0 um, 2.0 um apart.
set strip [expr {$::env(PORT_BUFFER_ROWS) * 3.78 + $::env(PORT_BUFFER_GAP) - 2.0}]
if {$strip < 6.0} {
    error "pdn: the port buffer rows leave $strip um below the partitions' grid halo, and their straps need 6.0"
}
add_pdn_stripe -grid core -layer TopMetal2 -width 2.0 -spacing 2.0 -pitch 75.6 -offset [expr {($strip - 6.0) / 2.0}] \
    -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps above them
define_pdn_grid -macro -name partition -cells vsr_despreader -halo 2.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Without its trim step: with the straps along the port buffer rows, the trim left the VDD rails in the partition gaps,
# at the west edge and beside the upper banks without a via to their straps (check_power_grid, 925 shapes), and every
# rail connected with the step left out. The step only shortens strap ends beyond their last via.
pdngen -skip_trim

# Check both supplies
# Cells are not legalized yet, so only the grid itself is checked here, and every cell after placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_stage 4_pdn
