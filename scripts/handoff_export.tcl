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
# Extraction leaves the timing graph unannotated, so the timing views read this file back in sessions of their own.
set rc_corner $::env(HANDOFF_RC_CORNER)
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $out/$level.$rc_corner.spef.tmp
file rename -force $out/$level.$rc_corner.spef.tmp $out/$level.$rc_corner.spef
puts "handoff: $level: wrote $level.$rc_corner.spef with [file tail $::env(HANDOFF_RC_RULES)]"
