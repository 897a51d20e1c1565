# Detailed routing

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/routing.tcl
read_stage 7_grt 1
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10

# Antennas the router left, each round repaired and routed again
antenna_rounds $reports/8_route_drc.rpt $reports/8_route_antennas.txt
write_stage 8_route
