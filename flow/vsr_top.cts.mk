# Top clock tree and repair settings

# Register insertion targets at the slow corner, in ns or as another clock's mean, and the SRAM clock pins' lead
export CLOCK_TREE_TARGETS = clk_core 2.9 clk_smp clk_core clk_dec clk_core
export MACRO_CLOCK_EARLY = 0.8

# Hold margin of every repair, against the gap between the flow's parasitics and sign-off's extraction
export HOLD_MARGIN = 0.1

# Distance between the tree's buffers in um. The top's register tree spans the die, and at 100 um it was 3 ns deep.
export CLOCK_BUFFER_DISTANCE = 300

# Build the tree without the double-spacing rule on its root nets
export CLOCK_NDR = none

# Hang the root clock gates by hand: the partitions' gates at their pins, the others to the registers' mean
export CLOCK_GATE_CHAINS = 1

# Clock wires run on Metal4 and above, and the tree stage estimates them on Metal5. The kit's clock estimate has
# four times Metal5's resistance, which put the 2 mm chain to partition 0 at 2.84 ns instead of 1.68 ns.
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1
export CLOCK_WIRE_LAYER = Metal5

# Chains to the partitions, gates and SRAMs: a buffer of 16 every 800 um. With a buffer of 8 every 400 um each stage
# took about 0.2 ns at the slow corner, and the 2.4 mm chain to partition 0's gate 1.4 ns (top-route-1).
export CLOCK_CHAIN_BUFFER = sg13g2_buf_16
export CLOCK_CHAIN_SPACING = 800

# The top's own clk_dec registers clock with the partitions' decoder-side registers
export CLOCK_REGISTERS_WITH_BLOCKS = clk_dec
