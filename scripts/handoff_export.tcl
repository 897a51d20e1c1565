# Abstract, netlists and parasitics of a routed level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "handoff: the database holds [$block getName], not $level"
}
puts "handoff: $level: read $::env(HANDOFF_DB)"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "handoff: $level: wrote $level.lef"

# Write the netlists, with and without supply pins
# Fill cells have no signal pin and no function, so they are left out of both.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
puts "handoff: $level: wrote $level.v and $level.pg.v without [join $physical {, }]"

# Extract the parasitics from the routed wires
# Extraction leaves the timing graph unannotated, so the timing views read these files back in sessions of their own.
set rc_corner $::env(HANDOFF_RC_CORNER)
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
set extraction $out/$level.spef
write_spef $extraction
puts "handoff: $level: extracted the $rc_corner corner of [file tail $::env(HANDOFF_RC_RULES)]"

# Write one file per timing corner, its capacitance scaled as sign-off scales its extraction
# corner_spef hands back the extraction itself at a scale of 1, which is then copied under the corner's name.
source $::env(PROJECT_ROOT)/flow/corner_rc.tcl
foreach corner $::env(HANDOFF_CORNERS) {
    set file [corner_spef $extraction $corner]
    if {$file eq $extraction} {
        file copy -force $extraction $out/$level.$corner.spef.tmp
        file rename -force $out/$level.$corner.spef.tmp $out/$level.$corner.spef
    } elseif {$file ne "$out/$level.$corner.spef"} {
        error "handoff: $level: corner_spef wrote $file, not $level.$corner.spef"
    }
    puts "handoff: $level: wrote $level.$corner.spef, capacitance x[corner_rc_scale $corner]"
}
file delete $extraction
