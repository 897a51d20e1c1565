# Global routing, repairs on its parasitics, antenna repair and filler cells

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
read_stage 6_cts 1
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Route globally
# For a diagnosis, GRT_DIAGNOSE routes with a short congestion search, lets overflow stand, reports it and stops
# without writing the stage.
pin_access
if {[info exists ::env(GRT_DIAGNOSE)]} {
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/7_grt_congestion.rpt \
        -verbose
    estimate_parasitics -global_routing
    report_stage 7_grt_diagnose
    write_db $::env(LEVEL_DIR)/7_grt_diagnose.odb
    exit
}
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_grt_before_repair

# Repair on global-route parasitics, then legalize and route the touched nets again
# The SRAM data outputs allow 64 fF and came out 10 to 20% over it once routed, so capacitance keeps 40% margin.
repair_design -slew_margin 20 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 30 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_timing.rpt

# Antennas, with margin, since the detailed router's wires differ from the guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Filler cells, without decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_grt
report_tree 7_grt
report_macro_clocks
write_guides $::env(LEVEL_DIR)/7_grt.guide
write_stage 7_grt
