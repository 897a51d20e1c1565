# Parasitics by corner, as sign-off takes them
# Sign-off extracts once with the kit's rules and scales the capacitance by corner: its SPEF files carry a C_UNIT of
# 1.12 pF at the slow corner, 1 pF at the typical one and 0.88 pF at the fast one, with resistance unscaled
# (signoff help timing, corners: max RC at slow and min RC at fast, about 11% from nominal). The flow had read its one
# nominal extraction at every corner, and on top-route-3 its final report read setup at -0.356 ns where sign-off read
# -1.007 ns on the same wires (runs/top-route-4).

set ::corner_rc_scales {slow 1.12 typ 1.0 fast 0.88}

proc corner_rc_scale {corner} {
    if {![dict exists $::corner_rc_scales $corner]} {
        error "corner_rc: no capacitance scale for corner $corner"
    }
    return [dict get $::corner_rc_scales $corner]
}

# A copy of a nominal SPEF file with the capacitance unit of one corner, beside it, or the file itself at a scale of 1
proc corner_spef {spef corner} {
    set scale [corner_rc_scale $corner]
    if {$scale == 1.0} {
        return $spef
    }
    set copy [file rootname $spef].$corner.spef
    set source [open $spef]
    set target [open $copy.tmp w]
    fconfigure $source -translation binary -buffersize 4000000
    fconfigure $target -translation binary -buffersize 4000000
    set replaced 0
    set count 0
    while {[gets $source line] >= 0} {
        if {!$replaced && [incr count] <= 40 && [regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            set replaced 1
        }
        puts $target $line
        if {$replaced} break
    }
    if {!$replaced} {
        close $source
        close $target
        file delete $copy.tmp
        error "corner_rc: $spef has no '*C_UNIT 1 PF' line in its header"
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $copy.tmp $copy
    return $copy
}

# Read one nominal SPEF file into every corner of the session, each at its own capacitance scale
proc read_corner_spefs {spef args} {
    foreach corner [sta::scenes] {
        set file [corner_spef $spef $corner]
        read_spef -corner $corner {*}$args $file
        puts "corner_rc: read [file tail $file] at $corner (capacitance x[corner_rc_scale $corner])"
    }
}

# Apply a set_layer_rc or set_wire_rc call to each corner of the session, its capacitance scaled
proc corner_rc_call {command args} {
    foreach corner [sta::scenes] {
        set scaled $args
        set at [lsearch -exact $scaled -capacitance]
        if {$at >= 0} {
            lset scaled [expr {$at + 1}] [expr {[lindex $scaled [expr {$at + 1}]] * [corner_rc_scale $corner]}]
        }
        $command -corner $corner {*}$scaled
    }
}
