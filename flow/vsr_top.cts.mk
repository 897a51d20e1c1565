# Top clock tree and repair settings

# Register insertion targets at the slow corner, in ns or as another clock's mean, and the SRAM clock pins' lead
export CLOCK_TREE_TARGETS = clk_core 2.7 clk_smp clk_core clk_dec clk_core
export MACRO_CLOCK_EARLY = 0.8

# Hold margin of every repair, against the gap between the flow's parasitics and sign-off's extraction
export HOLD_MARGIN = 0.1
