# Clock tree synthesis and the repairs that follow it

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl
read_stage 5_place
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)

# The placement stages take the partitions' own tree latency off their clock pins (ideal_block_latency). That
# latency stands in for the tree and overrides the propagated arrival at the pin, so it goes before the tree is built:
# left on, the repairs below saw each partition launch at -1.54 ns instead of about +1.4 ns, and hold repair put ten
# delay cells on every partition output into a boundary register (top-cts-2).
if {[info exists ::env(BLOCK_CLOCK_LATENCY)]} {
    foreach {pin latency} $::env(BLOCK_CLOCK_LATENCY) {
        set pins [get_pins -quiet u_part*/$pin]
        if {[llength $pins] > 0} {
            unset_clock_latency $pins
        }
    }
}

set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Put the root clock muxes named by CLOCK_MUX_AT_PORT beside their clocks' ports
# The decoder clock enters at the south edge, next to its partition pins, but placement put its mux in the north band
# with the other clock cells, so the chains to the pins ran 2.3 mm up and back down and the pins came out at 2.8 to
# 3.5 ns (top-grt-4).
set port_muxes {}
if {[info exists ::env(CLOCK_MUX_AT_PORT)]} {
    foreach clock $::env(CLOCK_MUX_AT_PORT) {
        set port [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
        foreach iterm [[clock_root $clock] getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [$port getBBox]
                [$iterm getInst] setLocation [$box xMin] [$box yMin]
                lappend port_muxes [$iterm getInst]
                puts "cts: [[$iterm getInst] getName] moved beside port [$port getName]"
            }
        }
    }
    detailed_placement
}
# Move the clock gates to their registers before the tree is built (flow/clocks.tcl, move_gates_to_sinks)
if {[info exists ::env(CLOCK_GATES_TO_SINKS)] && $::env(CLOCK_GATES_TO_SINKS)} {
    set root_gate_patterns [expr {[info exists ::env(CLOCK_ROOT_GATES)] ? $::env(CLOCK_ROOT_GATES) : {}}]
    if {[move_gates_to_sinks $root_gate_patterns] > 0} {
        detailed_placement
    }
}
# The tree builder moves its roots' drivers: it put the core clock mux 480 um from its port and the decoder clock's
# 780 um from its own, and the port and mux then took 0.81 ns (probe in top-grt-7). They are fixed while it runs.
foreach mux $port_muxes {
    $mux setPlacementStatus FIRM
}

# Take the SRAM and partition clock pins off their nets, so that the builder balances the registers alone. They
# are hung back at their own budgets below.
set macro_pins [detach_macro_clock_pins]

# Build the trees
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks at most. A level that sets
# CLOCK_TREE_BALANCE to 0 gets no delay to balance its gates' trees with the free registers: at the top, with 333 gates
# at the leaves of a seven-level tree, the balanced register tree came out at 3.64 ns against the level's 3.0 ns.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_BALANCE)] && !$::env(CLOCK_TREE_BALANCE)} {
    set tree_options {-delay_buffer_derate 0 -no_insertion_delay}
}

# The global router drops a clock net's spacing rule where it meets congestion and then starts its iterations
# again, which kept the top's route from ending. With CLOCK_NDR = none the tree is built without the rule.
if {[info exists ::env(CLOCK_NDR)]} {
    lappend tree_options -apply_ndr $::env(CLOCK_NDR)
}
set distance [expr {[info exists ::env(CLOCK_BUFFER_DISTANCE)] ? $::env(CLOCK_BUFFER_DISTANCE) : 100}]

# Take the root clock gates named by CLOCK_ROOT_GATES off their clock before the tree is built, to be hung by hand
# below. Each gate's output carries a clock of its own meanwhile, so that the builder gives it a tree of its own.
set gates {}
if {[info exists ::env(CLOCK_ROOT_GATES)]} {
    set gates [detach_root_gates $::env(CLOCK_ROOT_GATES)]
    foreach gate_name $gates {
        create_clock -name root_gate_[llength [get_clocks -quiet root_gate_*]] -period 8.333 [get_pins $gate_name/GCLK]
    }
}
set buffers [chain_setting CLOCK_TREE_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $distance -buf_list $buffers -root_buf [lindex $buffers end] \
    -repair_clock_nets {*}$tree_options
# Repeaters on clock wires longer than CLOCK_MAX_WIRE (um), while the root gates' trees still carry clocks of their own
# The builder hangs some registers on upper-level nets that span up to 2.5 mm, and the builder's own repair, at its
# default length, took six wires: on release-1's routed top 33 clock pins missed sign-off's 150 ps at typical, up to
# 565 ps at slow on a boundary register 1.25 mm from its level-3 buffer.
if {[info exists ::env(CLOCK_MAX_WIRE)]} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
}
if {[llength $gates] > 0} {
    delete_clock [get_clocks root_gate_*]
}
foreach mux $port_muxes {
    puts [format "cts: %s at (%.1f, %.1f) um after the tree builder" [$mux getName] \
        [microns [lindex [$mux getLocation] 0]] [microns [lindex [$mux getLocation] 1]]]
    $mux setPlacementStatus PLACED
}
split_clock_fanout 8

# Small gated trees on smaller buffers: in rebuild-5 the entry table's 230 gates of six registers each got three
# buffers of 16, and 185 of them filled one spot of the bank channel where the detailed route stalled
if {[info exists ::env(CLOCK_SMALL_TREE_BUFFER)]} {
    shrink_small_trees $::env(CLOCK_SMALL_TREE_LOADS) $::env(CLOCK_SMALL_TREE_BUFFER)
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Delay whole trees at their roots to their register budgets. A target that names a clock is that clock's mean, so
# that the trees, which all carry clk_scan in shift mode, stay balanced.
estimate_parasitics -placement
foreach {clock target} $::env(CLOCK_TREE_TARGETS) {
    if {![string is double $target]} {
        set target [register_mean $target]
    }
    pad_tree $clock $target
}

# Hang the gates, then the SRAM and partition clock pins, at their budgets
set chains {}
if {[llength $gates] > 0} {
    set chains [attach_clock_gates $gates $macro_pins clk_core]
}
lappend chains {*}[attach_macro_clock_pins $macro_pins]

# Propagated clocks and port budgets from the built tree
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PROJECT_ROOT)/flow/rc.tcl
set_propagated_clock [all_clocks]
detailed_placement

# Shorten the chains whose pins came out late once their buffers were legalized, and with CLOCK_CHAIN_REBALANCE
# lengthen those that came out early
set chains [trim_hung $chains]
detailed_placement
if {[info exists ::env(CLOCK_CHAIN_REBALANCE)] && $::env(CLOCK_CHAIN_REBALANCE)} {
    set chains [balance_hung $chains]
    detailed_placement
}

# A clock named in CLOCK_REGISTERS_WITH_BLOCKS has its own registers delayed to the partitions' registers of that
# clock: their pins' mean latency plus the partition's insertion. The port budgets count from this level's registers,
# and the top's decoder ports reach only the partitions' decoder-side registers. With the top's seven clk_dec
# registers 1.5 ns ahead of those, the sign-off read -1.091 ns of hold on the decoder inputs where flat timing read
# -0.083 ns (top-signoff-1, checks-4).
if {[info exists ::env(CLOCK_REGISTERS_WITH_BLOCKS)]} {
    estimate_parasitics -placement
    foreach clock $::env(CLOCK_REGISTERS_WITH_BLOCKS) {
        set pins [get_pins -quiet u_part*/$clock]
        if {[llength $pins] == 0} {
            error "cts: no partition pin of $clock"
        }
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [slow_latency [get_full_name $pin]]}]
        }
        set target [expr {$sum / [llength $pins] + [dict get $::env(BLOCK_CLOCK_LATENCY) $clock]}]
        pad_registers $clock $target
    }
    detailed_placement
}
estimate_parasitics -placement
report_macro_clocks

# Buffer the inputs named by BUFFER_INPUTS at their ports, which buffer_ports leaves alone: the top's scan inputs enter
# at the east edge and ran unbuffered to their first flops or scan gates up to 4.5 mm away, 1.19 pF and 4.91 ns of
# slew at the slow corner (top-route-5). The repair below then buffers the wire behind the new cell.
if {[info exists ::env(BUFFER_INPUTS)]} {
    set core [[ord::get_db_block] getCoreArea]
    set inserted 0
    foreach port [get_ports $::env(BUFFER_INPUTS)] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {[llength [[$bterm getNet] getITerms]] == 0} continue
        set net [get_nets [string map {[ \[ ] \]} [[$bterm getNet] getName]]]
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 10.0])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 10.0])}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [microns $x] [microns $y]] \
            -buffer_name port_buffer_$inserted -net_name port_buffer_${inserted}_net
        incr inserted
    }
    puts "cts: $inserted input ports buffered"
}

# Repair setup, then hold at the fast corner
# test_mode is freed while repairing, as in placement: held by case analysis, its net was left alone after the gates
# had moved to their registers, and a buf_1 drove seven of them at 3.98 ns of slew at sign-off (top-route-6).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
keep_reset_trunks 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 30 {*}$::env(HOLD_REPAIR_ARGS)
keep_reset_trunks 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_tree 6_cts

write_stage 6_cts
