# Detailed routing

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt 1
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10

# Antennas the router left, each round repaired and routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/8_route_antennas.txt
write_stage 8_route
