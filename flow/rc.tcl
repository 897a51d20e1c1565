# Wire and via parasitics of the estimates
# A level that sets RC_SCALE_ESTIMATES has every call below applied to each corner of the session with its
# capacitance scaled as sign-off scales its extraction (flow/corner_rc.tcl), so that the slow corner's estimates
# carry 12% more wire capacitance than nominal. A level without it gets the same figures at every corner, as before.

source $::env(PROJECT_ROOT)/flow/corner_rc.tcl
if {[info exists ::env(RC_SCALE_ESTIMATES)] && $::env(RC_SCALE_ESTIMATES)} {
    foreach command {set_layer_rc set_wire_rc} {
        if {[info commands ::corner_rc_real_$command] eq ""} {
            rename ::$command ::corner_rc_real_$command
            proc ::$command {args} "corner_rc_call ::corner_rc_real_$command {*}\$args"
        }
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Metal5 capacitance fitted to the extracted top
# Against the top's routed and extracted nets, a least-squares fit of each net's capacitance to its global-route
# length per layer gave 0.224 fF/um on Metal5 where the platform has 0.086, and within 20% of the platform on the
# other layers (runs/rc-calibration). Long nets climb to Metal5, so their delay was read low before routing.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.24E-04

# Via resistance from the technology LEF
# The platform's figures are a tenth of the LEF's, which is what extraction uses.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Signal wires before global routing, per um of Steiner length
# Fitted to the same extraction, the top's signal nets came out 1.21 times the platform's estimate (median).
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.10E-04

# Clock wires before global routing, as a level sets them in ohm and fF per um
if {[info exists ::env(CLOCK_WIRE_RC)]} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
}
