# Top clock tree and repair settings

# Register insertion targets at the slow corner, in ns or as another clock's mean, and the SRAM clock pins' lead
# The core registers' mean stands 0.2 ns inside the level's 3.0 ns, the latest register's usual lead on the mean.
export CLOCK_TREE_TARGETS = clk_core 2.8 clk_smp clk_core clk_dec clk_core
export MACRO_CLOCK_EARLY = 0.8

# Hold margin of every repair, against the gap between the flow's parasitics and sign-off's extraction
export HOLD_MARGIN = 0.1

# Hold repair may not spend setup slack here. Allowed to, it put four delay cells of 0.7 to 0.9 ns on the boundary
# registers' paths into the link egress, which then missed setup by 4.9 ns at global route (top-grt-6).
export HOLD_REPAIR_ARGS =

# Distance between the tree's buffers in um. The top's register tree spans the die, and at 100 um it was 3 ns deep.
export CLOCK_BUFFER_DISTANCE = 300

# No clock wire repeaters (CLOCK_MAX_WIRE) after the tree builder. At 400 um they put 202 buffers on 128 clock wires and
# lengthened partition 3's boundary-register branch to the latest of the level; without them the global route read
# 4.413 ns latest and 1.481 ns spread against 4.999 and 2.102 ns, and -0.389 ns setup against -0.733 ns (top-grt-9).
# The far clock pins' slew falls to the ECO's clock buffers.

# Build the tree without the double-spacing rule on its root nets
export CLOCK_NDR = none

# Hang the root clock gates by hand: the partitions' gates at their pins, the canceller's to the registers' mean.
# The builder balances the other gates with the registers.
export CLOCK_ROOT_GATES = u_clock_reset/u_gate_*

# Clock wires run on Metal4 and above
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1

# Chains to the partitions, gates and SRAMs: a buffer of 16 every 800 um. With a buffer of 8 every 400 um each stage
# took about 0.2 ns at the slow corner, and the 2.4 mm chain to partition 0's gate 1.4 ns (top-route-1).
export CLOCK_CHAIN_BUFFER = sg13g2_buf_16
export CLOCK_CHAIN_SPACING = 800

# The top's own clk_dec registers clock with the partitions' decoder-side registers
export CLOCK_REGISTERS_WITH_BLOCKS = clk_dec

# SRAM chains hang behind strong buffers at the root, up to 8 on each: on the root itself the nine SRAM chains gave
# the core clock mux 11 loads against the library's fanout limit of 8 (top-route-1)
export CLOCK_MACRO_BRANCH = 8

# Clock wire estimate of the tree stage, in ohm and fF per um of span: the top's routed and extracted clock chains
# (top-route-2), where the tree stage had used Metal5's figures and read the chains' wires at half their capacitance
export CLOCK_WIRE_RC = 0.82 0.207

# Build the register tree with delay to balance the write-enable gates' trees against the free registers. Without it
# the gated registers clocked up to 1.3 ns after the free ones: at the tree stage on top-route-5's placement the worst
# path ran from the ingress packet registers (3.85 ns, behind their gate) into the entry table's report registers
# (2.53 ns), -0.770 ns in all. Balanced, the tree needs no delay at its root, its registers' mean rises from 3.16 to
# 3.38 ns, the spread falls from 1.32 to 1.06 ns, and setup at the tree stage reads -0.050 ns (top-route-6).
export CLOCK_TREE_BALANCE = 1

# Tree buffers, the last also at the root: with buf_16 for the long upper levels the register tree came out 0.2 ns
# earlier at the tree stage than with buf_8 (scratch trial on top-place-11)
export CLOCK_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Root clock muxes beside their ports
export CLOCK_MUX_AT_PORT = clk_core clk_smp clk_dec

# Move the clock gates, the root gates aside, to the middle of their registers before the tree is built: placed beside
# their enable logic, the entry table's gates drove 280 um of wire back to their registers, the latest of the level at
# 4.5 ns once routed against a mean of 3.0 ns (top-route-5)
export CLOCK_GATES_TO_SINKS = 1

# Split a gate of at most 16 registers in two where its registers lie in two groups more than 150 um apart in y, before
# the move (flow/clocks.tcl, split_gate): 69 of the entry table's gates straddled a bank row in top-route-6
export CLOCK_GATE_SPLIT_UM = 150
export CLOCK_GATE_SPLIT_LOADS = 16

# Trim a hung chain only where that brings it nearer its target, and bring chains that legalization left early back
# to it: in top-route-5 the trim took the canceller's registers 0.6 ns under their target, and the partitions'
# clk_core pins spread over 0.45 ns
export CLOCK_CHAIN_REBALANCE = 1

# Inputs that buffer_ports leaves unbuffered, buffered at the tree stage (flow/cts.tcl)
export BUFFER_INPUTS = scan_in[*]

# Small gated trees, a gate of at most 16 registers behind buffers alone, on buffers of 4 (flow/clocks.tcl,
# shrink_small_trees): in rebuild-5 the entry table's gates of six registers each got a root and two branches of 16,
# and 185 of those filled the bank channel spot where the detailed route stalled
export CLOCK_SMALL_TREE_BUFFER = sg13g2_buf_4
export CLOCK_SMALL_TREE_LOADS = 16

# Hold delays for the reset trees' removal paths on their leaf nets, never on a trunk (flow/hold.tcl,
# keep_reset_trunks): in rebuild-6 one delay cell on the core reset's trunk delayed every branch, and recovery into the
# partitions' registers missed flat by 0.142 ns
export RESET_TRUNK_KEEP = 1
