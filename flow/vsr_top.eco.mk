# Top timing ECO settings (flow/eco.tcl), hashed by the ECO stage alone

# Shift-mode hold: endpoints below this slack (ns) in shift, each corner timed alone on the routed parasitics
# (flow/eco_shift.tcl), get delay cells in the ECO. On top-route-8's routed top, sign-off read shift hold -0.069 ns
# at the fast corner from desc_in_data[4] into u_control/u_ingress/packet[4], which the func repairs do not see; that
# session read -0.032 ns on the same path, and the margin covers the gap of 37 ps.
export ECO_SHIFT_HOLD_MARGIN = 0.05

# Two ECO rounds: the second repairs on the parasitics of the first's routed wires. On top-route-8's routed top one
# round took setup from -0.637 to -0.045 ns; its sizing had read -0.034 ns on the parasitics that it started from,
# and the nets that it routed again changed the rest.
export ECO_ROUNDS = 2
