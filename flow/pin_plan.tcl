# Pin plan placement

# Place every port from the plan's 'pin' lines (name, layer, rectangle in um), and stop when a port has no line, a
# line names no port or a placed pin differs from its line
proc place_pin_plan {plan} {
    set block [ord::get_db_block]

    # Read the plan
    set ::pin_plan {}
    proc ::pin {name layer x0 y0 x1 y1} {
        if {[dict exists $::pin_plan $name]} {
            error "pin plan: $name is planned twice"
        }
        dict set ::pin_plan $name [list $layer $x0 $y0 $x1 $y1]
    }
    source $plan
    rename ::pin {}

    # Match plan and ports
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach name [dict keys $::pin_plan] {
        if {[lsearch -exact $ports $name] < 0} {
            error "pin plan: $name names no port of [$block getName]"
        }
    }

    # Place the pins
    foreach name $ports {
        if {![dict exists $::pin_plan $name]} {
            error "pin plan: port $name has no pin in $plan"
        }
        lassign [dict get $::pin_plan $name] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
    }

    # Read every pin back against its line
    foreach bterm [$block getBTerms] {
        lassign [dict get $::pin_plan [$bterm getName]] layer x0 y0 x1 y1
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set placed [list [[$box getTechLayer] getName] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$placed ne $found || [llength [$bterm getBPins]] != 1} {
            error "pin plan: [$bterm getName] placed at $found, planned at $placed"
        }
    }
    puts "pin plan: [llength $ports] pins placed from $plan"
}
