# Synthesis hook of the top (SYNTH_CANONICALIZE_TCL): keep every state register in the RTL's encoding.
# The stock script extracts state machines and recodes them one-hot. The top's rtl check (top-signoff-1) then
# left 1,044 registers unproved against the RTL, in the blocks that read such state (the egress's report_state,
# the expiry scan's scan_state): the netlist held state registers that the RTL lacks. An fsm_encoding of "none"
# on every wire keeps fsm_detect from taking any register as a state machine.
setattr -set fsm_encoding "\"none\"" w:*
