# Despreader clock tree and repair settings

# Register insertion targets at the slow corner, in ns or as another clock's mean, and the SRAM clock pins' lead
export CLOCK_TREE_TARGETS = clk_dec clk_core
export MACRO_CLOCK_EARLY = 0.8

# Hold margin of every repair, against the gap between the flow's parasitics and sign-off's extraction. At 0.1 ns
# three endpoints still missed by up to 8 ps in sign-off (despreader-route-7).
export HOLD_MARGIN = 0.2

# Hold repair may spend setup slack, of which the partition has 0.76 ns at sign-off (despreader-route-8)
export HOLD_REPAIR_ARGS = -allow_setup_violations

# Distance between the tree's buffers in um. At 100 um each upper level of the tree took two buffers, and register
# insertion was 2.33 ns mean at the tree stage; at 300 um it is 2.10 ns.
export CLOCK_BUFFER_DISTANCE = 300

# Shift hold margin on the paths between the clk_core and clk_dec registers, at the fast corner (flow/hold_shift.tcl).
# Flat, the top's two clk_scan trees to the partition's pins add their derates and their offset to these paths:
# 0.393 ns at slow on top-eco-groups-1 and 0.551 ns on rebuild-6, where the partition itself read +0.021 ns.
export SHIFT_CROSSING_HOLD_MARGIN = 0.5
