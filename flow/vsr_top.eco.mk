# Top timing ECO settings (flow/eco.tcl), hashed by the ECO stage alone

# Shift-mode hold: endpoints below this slack (ns) in shift, each corner timed alone on the routed parasitics
# (flow/eco_shift.tcl), get delay cells in the ECO. On top-route-8's routed top, sign-off read shift hold -0.069 ns
# at the fast corner from desc_in_data[4] into u_control/u_ingress/packet[4], which the func repairs do not see; that
# session read -0.032 ns on the same path, and the margin covers the gap of 37 ps.
export ECO_SHIFT_HOLD_MARGIN = 0.05

# Three ECO rounds: each repairs on the parasitics of the round before's routed wires. On top-route-8's routed top one
# round took setup from -0.637 to -0.045 ns; its sizing had read -0.034 ns on the parasitics that it started from,
# and the nets that it routed again changed the rest. In rebuild-7 two rounds took setup from -0.488 to -0.083 and
# then -0.056 ns, with one endpoint left.
export ECO_ROUNDS = 3

# Outputs on setup paths within 0.05 ns that switch slower than this at the slow corner, in ns, and that the sizing
# leaves that slow, get a buffer beside them (flow/eco.tcl). At 1.0 ns the ECO rounds of rebuild-7 left its last
# failing path, -0.056 ns at sign-off into an entry group's clock gate enable, through an sg13g2_nor3_2, an
# sg13g2_and4_2 on 211 fF and an sg13g2_nand4_1, none of which has a larger size. Sign-off read the and4_2 at 0.99 ns
# of slew, the flow's extraction at 0.70 ns (rebuild-8, first round's routed database), and the three at 0.59 to
# 0.72 ns.
export ECO_BUFFER_SLEW = 0.6

# Core-clock port budgets counted from the chip's mean register arrival, the partitions' registers included
# (flow/link_budget.tcl): the partition's register count and mean insertion behind its clock pin come from its
# flow/block_clocks.tcl. On rebuild-8 the flat timing check missed by 0.145 ns at the ingress packet gate's enable, on
# an input budget that the top's repairs had counted from its own registers' mean, 0.418 ns earlier at slow.
export ECO_BLOCK_CLOCKS = $(PARTITION_VIEWS)/vsr_despreader.clocks.txt
export ECO_LINK_CLOCK = clk_core
export ECO_LINK_INSTANCES = u_part*
ECO_LEVEL_INPUTS = flow/link_budget.tcl $(ECO_BLOCK_CLOCKS)
