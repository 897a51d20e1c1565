# Parasitics of one timing corner

source $::env(PROJECT_ROOT)/flow/corner_rc.tcl

# Refuse a parasitics file whose capacitance unit is not its corner's scale
# The three corners' files differ in that one header line, so a file taken at the wrong corner would time without error.
proc handoff_corner_spef {path corner} {
    set scale [corner_rc_scale $corner]
    set source [open $path]
    set unit ""
    for {set count 0} {$count < 40 && [gets $source line] >= 0} {incr count} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} break
    }
    close $source
    if {$unit eq ""} {
        error "handoff: [file tail $path] has no *C_UNIT line in its header"
    }
    if {![string is double -strict $unit] || abs($unit - $scale) > 1e-6} {
        error "handoff: [file tail $path] has a capacitance unit of $unit pF, not the $scale pF of the $corner corner"
    }
    return $path
}
