# Global routing, repairs on its parasitics, antenna repair and filler cells

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl
source $::env(PROJECT_ROOT)/flow/routing.tcl
read_stage 6_cts 1
routing_setup

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Put a diode beside each hardened partition input and beside each top gate that a partition output drives
# The partition's abstract carries no antenna figures, so the router and check_antennas can't see the gates that a
# top wire reaches inside it, nor the partition's long wire ahead of a top gate.
if {[llength [insts_of vsr_despreader]] > 0} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach part [insts_of vsr_despreader] {
        foreach iterm [$part getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            set places {}
            if {[$iterm isInputSignal]} {
                # An input whose top net spans under DIODE_MIN_SPAN (um, half-perimeter) gets none: the decoder
                # inputs' port buffers stand about 20 um below their pins, and their diodes crowded the rows there.
                set span [$net getTermBBox]
                if {[info exists ::env(DIODE_MIN_SPAN)] && [$span dx] + [$span dy] < [dbu $::env(DIODE_MIN_SPAN)]} {
                    continue
                }
                set box [$iterm getBBox]
                lappend places [list [$box xMin] [$box yMax]]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            }
            foreach place $places {
                set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr diodes
            }
        }
    }
    puts "grt: $diodes diodes at the partitions' pins and loads"
    global_connect
    detailed_placement
}

# Route globally
# For a diagnosis, GRT_DIAGNOSE routes with a short congestion search and lets overflow stand, without the clock
# nets' spacing rules, whose removal would restart the search. It writes the report and the macro outlines for
# flow/congestion_map.py and stops without writing the stage.
pin_access
if {[info exists ::env(GRT_DIAGNOSE)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $reports/7_grt_congestion.rpt \
        -verbose
    set outlines [open $reports/7_grt_outlines.txt w]
    set die [[ord::get_db_block] getDieArea]
    puts $outlines "die 0 0 [microns [$die xMax]] [microns [$die yMax]]"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $outlines [format "%s %.2f %.2f %.2f %.2f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    close $outlines
    exit
}
global_route -congestion_iterations $::grt_iterations {*}$::grt_allow_congestion \
    -congestion_report_file $reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_grt_before_repair

# Repair on global-route parasitics, then legalize and route the touched nets again
# The SRAM data outputs allow 64 fF and came out 10 to 20% over it once routed, so capacitance keeps 40% margin.
# test_mode is freed here too, as in placement and the tree stage.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 40
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::grt_allow_congestion -congestion_report_file $reports/7_grt_congestion_design.rpt
estimate_parasitics -global_routing
# A level may repair setup here to a margin (GRT_SETUP_MARGIN, in ns) for what detailed routing adds.
set grt_setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0.0}]
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_last_gasp
# A decoder input reaches its partition's pin through its port buffer alone, in the rows below the partition
# (flow/floorplan_vsr_top.tcl), which leave little room for hold buffers. When these nets carried no cell at all, an
# unrepairable decoder endpoint stopped the resizer's whole hold repair: in top-grt-3 it stopped at
# u_part3/dec_enc_wr_addr[5] with 343 endpoints failing and no buffer inserted. This session's hold repair therefore
# leaves the top's decoder inputs to the tree stage's repair. The exception is not in the constraints: the stages after
# this one, and sign-off, time those paths in full.
if {$::env(LEVEL) eq "vsr_top"} {
    set_false_path -hold -from [get_ports -filter "direction == input" dec*]
}
keep_reset_trunks 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 30 {*}$::env(HOLD_REPAIR_ARGS)
if {$::env(LEVEL) eq "vsr_top"} {
    # The resizer made no hold repair here in top-grt-3, so what it leaves gets delay cells by script
    insert_hold_delays grt_hold $::env(HOLD_MARGIN) sg13g2_dlygate4sd3_1 4 1.5
    # At the top the incremental route after the repairs left two gcells one track over (top-grt-3), and the detailed
    # router refuses congested guides (DRT-0352). The whole design is routed again with the congestion search.
    detailed_placement
    global_route -congestion_iterations $::grt_iterations {*}$::grt_allow_congestion \
        -congestion_report_file $reports/7_grt_congestion_timing.rpt -verbose
} else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$::grt_allow_congestion -congestion_report_file $reports/7_grt_congestion_timing.rpt
}
keep_reset_trunks 0

# Report on the global route's parasitics before the antenna repair
# Once repair_antennas has put jumpers on the routes, the router's routes can no longer be read for parasitics
# (EST-0005 at the top in top-grt-3), so the stage's figures come from here, without the diodes.
estimate_parasitics -global_routing
report_stage 7_grt
report_tree 7_grt
report_macro_clocks
write_guides $::env(LEVEL_DIR)/7_grt.guide

# Antennas, with margin, since the detailed router's wires differ from the guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Filler cells, without decap cells
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_stage 7_grt
