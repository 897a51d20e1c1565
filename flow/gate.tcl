# Flow gate on a placed level

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(LEVEL_DIR)/5_place.odb
set failures {}

# Read one mode's constraints and keep the tool's messages
set mode $::env(GATE_MODE)
utl::teeStringBegin
read_sdc $::env([string toupper $mode]_SDC)
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|Warning|Error|ERROR} $line]} {
        lappend failures "$mode: $line"
    }
}
puts "gate: $mode constraints read and checked"

# Hold every macro inside the core, on the grid and apart from the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "gate: [llength $macros] macros checked"

# Check that every cell and macro reaches both supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# Report
foreach failure $failures {
    puts "gate: FAIL $failure"
}
if {[llength $failures] > 0} {
    error "gate: [llength $failures] failures"
}
puts "gate: PASS"
