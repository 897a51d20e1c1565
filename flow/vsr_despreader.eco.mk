# Partition timing ECO settings (flow/eco.tcl), hashed by the ECO stage alone

# No shift-mode hold pass: the tree stage's shift hold repair (flow/hold_shift.tcl) holds the partition's margin of
# 0.2 ns, and sign-off passes shift hold at every corner on the routed partition (rebuild-despreader-2).
