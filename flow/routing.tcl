# Routing set-up and antenna rounds shared by the route, detailed-route and ECO stages

# Routing layers, with the clock nets on their own layers where the level names them, the cells that repairs may
# not use, and the global router's capacity per layer
proc routing_setup {} {
    set clock_layers {}
    if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
        set clock_layers [list -clock $::env(CLOCK_ROUTING_LAYERS)]
    }
    set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
    set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
    uplevel #0 [list source $::env(PROJECT_ROOT)/flow/grt_layers.tcl]
}

# Antennas that the detailed router left: up to three rounds of repair, each routed again, then the report. A stage
# may name a command to run ahead of each route (prepare). A level may give the repair its own options in
# ANTENNA_ROUND_ARGS; without them it repairs to the rule exactly.
proc antenna_rounds {drc_report antenna_report {prepare {}}} {
    set rounds 0
    set options [expr {[info exists ::env(ANTENNA_ROUND_ARGS)] ? $::env(ANTENNA_ROUND_ARGS) : {}}]
    while {[check_antennas] && $rounds < 3} {
        remove_fillers
        repair_antennas {*}$options
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        if {$prepare ne ""} {
            uplevel #0 $prepare
        }
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        incr rounds
    }
    check_antennas -report_file $antenna_report
}
