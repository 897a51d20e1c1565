# Timing ECO on the routed database
#
# Repairs setup, electrical rules and hold on parasitics extracted from the routed wires, puts delay cells in front
# of the hold endpoints that the resizer leaves, and routes only the nets whose pins changed. Unchanged cells are
# locked while the new cells are legalized, so the rest of the routing stands.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl
source $::env(PROJECT_ROOT)/flow/routing.tcl
# ECO_INPUT names the routed database that the round starts from, ECO_OUTPUT the one it writes, and ECO_PREFIX the
# names of the cells that it adds
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::eco_prefix $::env(ECO_PREFIX)
read_stage $input 1
routing_setup
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

set hold_margin $::env(HOLD_MARGIN)
# The longest delay cell, and at most this many of them in front of one endpoint
set delay_cell sg13g2_dlygate4sd3_1
set max_delay_cells 4

# Each net's pins and their cells' places, to find the nets that the ECO touches
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend items "port/[$bterm getName]"
    }
    return [lsort $items]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}
set cells_before [cell_count]

# Timing on the routed wires, extracted by flow/extract.tcl in a session of its own, since extraction here would
# change the wires that the router goes on from (DRT-1010 on untouched nets)
read_corner_spefs $::env(LEVEL_DIR)/$input.spef
report_stage ${output}_before

# A level with partitions repairs its core-clock port budgets as the chip's mean register arrival counts them
# (flow/link_budget.tcl). The report above, which the ECO guard compares with the final one, keeps the constraints as
# written, as the final report does.
if {[info exists ::env(ECO_BLOCK_CLOCKS)]} {
    source $::env(PROJECT_ROOT)/flow/link_budget.tcl
    set chip [chip_means $::env(ECO_LINK_CLOCK) $::env(ECO_BLOCK_CLOCKS) $::env(ECO_LINK_INSTANCES)]
    tighten_port_budgets $::env(ECO_LINK_CLOCK) $chip slow fast
    report_stage ${output}_link
}

# Repairs
# The fillers come out first, so that new cells find room.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock pins over 0.18 ns of slew at the slow corner, on the routed wires: the buffer that drives them takes the next
# size. Sign-off holds clock pins to 150 ps at the typical corner, about 200 ps at slow, and on the tree stage's
# estimates a leaf net 200 um from its five registers came out at 156 ps once routed (despreader-route-10, first
# sign-off). The tree builder does not see routed wires, so this is the first stage that can. With buffers set, a
# driver that has no larger size (a buffer of 16, a clock gate) gets a buffer of 8 for each group of its slow pins
# within 100 um of each other, placed at the group's middle, which then drives that group alone: on
# top-route-8 all 24 slow pins hung behind buffers of 16 whose leaf nets reached a few registers far from the rest
# (the tree builder clusters by count), and sign-off read 297 ps at typical on 15 of them. A single buffer for two
# lockup latches 1,143 um apart, at their middle, left one at 155 ps (rebuild-3).
set clock_group_um 100.0
proc repair_clock_slew {target buffers} {
    set slow_pins [dict create]
    set over 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $target} continue
        incr over
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict lappend slow_pins [get_full_name $driver] $pin
        }
    }
    set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set upsized 0
    set buffered 0
    dict for {name pins} $slow_pins {
        set driver [get_pins $name]
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[dict exists $next_size $master]} {
            # The resized cell keeps its net, and so the routed parasitics read above.
            replace_cell $cell [dict get $next_size $master]
            incr upsized
            continue
        }
        if {!$buffers} {
            puts "eco: [llength $pins] clock pins over $target ns behind $name ($master), left: no clock buffer in the last round"
            continue
        }

        # Group the slow pins by place, each group around the first pin that no earlier group takes
        set groups {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $::clock_group_um} {
                    lset groups $index 2 [concat $members [list [list $pin $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }

        foreach group $groups {
            set members [lindex $group 2]
            set group_pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                lassign $member pin x y
                lappend group_pins $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            set buffer ${::eco_prefix}_clock_$buffered
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group_pins -location [list $x $y] \
                -buffer_name $buffer -net_name ${buffer}_net
            puts [format "eco: %d clock pins over %.2f ns behind %s (%s): buffered by %s at (%.1f, %.1f)" \
                [llength $group_pins] $target $name $master $buffer $x $y]
            incr buffered
        }
    }
    puts "eco: $over clock pins over $target ns at slow; $upsized of their drivers upsized, $buffered buffered"
}
# A buffer's new nets carry no routed parasitics in this session, so the hold repair below reads its registers' clock
# without the wire: in a trial second round on top-route-8 a buffer of 8 put 0.5 ns on a clock gate's far register,
# and that register missed hold by 0.06 ns at fast once routed. Clock buffers therefore go in only where another
# round follows (ECO_CLOCK_BUFFERS), which then repairs on their routed wires.
repair_clock_slew 0.18 [expr {[info exists ::env(ECO_CLOCK_BUFFERS)] && $::env(ECO_CLOCK_BUFFERS) eq "1"}]

# Pins over their slew or capacitance limit on the routed wires: the cell that drives each takes the next size of its
# family. No stage before this one sees the routed wires. On release-1's routed top this took sign-off's slew and
# capacitance misses at slow from 12 pins to 3 (two drivers have no larger size, and the flow's extraction reads the
# third just under its limit), and setup from -0.009 to -0.020 ns (top-eco-electrical-1).
proc repair_electrical {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

    # Collect the drivers of the pins that the report names
    set found 0
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        incr found
        # Bus pins are found by their name as printed, pins of cells with brackets in their names with the brackets
        # escaped
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {[llength $pin] != 1 || $pin eq "NULL"} {
            if {[llength [get_ports -quiet $name]] == 0} {
                error "eco: $name, over its limit, is neither a pin nor a port"
            }
            puts "eco: port $name is over its limit, left"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    if {$found != $expected} {
        error "eco: the electrical report names $found pins, the violation counts say $expected"
    }

    # Upsize each driver within its cell family, or buffer its net where it has no larger size
    set upsized 0
    set buffered 0
    dict for {name driver} $drivers {
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set larger ""
        if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} {
            foreach candidate {2 4 8 16} {
                if {$candidate > $size && [llength [get_lib_cells -quiet */${family}_$candidate]] > 0} {
                    set larger ${family}_$candidate
                    break
                }
            }
        }
        if {$larger eq ""} {
            # An SRAM data input at 2.73 ns behind an o21ai_1 and a nor2_2 at 312 fF were left here on a copy of
            # release-1's routed top (top-eco-electrical-1). A partition's output is buffered at its pin.
            buffer_driver $driver sg13g2_buf_8 "has no larger size"
            incr buffered
            continue
        }
        replace_cell $cell $larger
        puts "eco: [get_full_name $cell] $master -> $larger"
        incr upsized
    }
    puts "eco: $found pins over their slew or capacitance limit; $upsized of their drivers upsized, $buffered buffered"
}

# Put a buffer beside an output pin, driving all that the pin drove: beside its cell, or for a macro's pin beside the
# pin itself. The buffer's input net and the shortened output net carry no routed parasitics in this session; both
# are routed and extracted with the touched nets. On top-route-8 a partition output over its limit stopped the stage
# when the buffer was placed by the driving cell.
set eco_buffers 0
proc buffer_driver {driver buffer_cell reason} {
    global eco_buffers
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
    } else {
        set box [$inst getBBox]
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $driver] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name ${::eco_prefix}_buffer_$eco_buffers -net_name ${::eco_prefix}_buffer_${eco_buffers}_net
    puts "eco: [get_full_name $driver] ([get_property [get_lib_cells -of_objects $cell] name]) $reason: buffered by\
        ${::eco_prefix}_buffer_$eco_buffers ($buffer_cell)"
    incr eco_buffers
}
repair_electrical

# Outputs that switch slower than ECO_BUFFER_SLEW (ns, slow corner) on setup paths within the sizing's margin of
# 0.05 ns, read on the routed parasitics before the sizing: each that is still that slow after the sizing gets a buffer
# beside it, which takes the wire. On release-1's routed top the last failing path (-0.009 ns at sign-off) ran
# through an sg13g2_xnor2_1, which has one size, driving 106 fF to a buffer at the far end of its wire with 1.37 ns of
# slew and 1.11 ns of delay. The paths are chosen before the sizing, since the sizing reads the nets whose pins it
# swaps without their wires: in rebuild-8's second round it read +0.091 ns on a path into an entry group's clock gate
# enable that started at -0.083 ns and came back from the router at -0.056 ns, so chosen after it, no path was left
# to buffer on.
proc slow_outputs {slew_limit} {
    set slow {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            if {[get_property $pin slew_max] < $slew_limit} continue
            # Macros' outputs are left
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            set name [get_full_name $pin]
            if {$name ni $slow} {
                lappend slow $name
            }
        }
    }
    return $slow
}
proc buffer_slow_outputs {names slew_limit} {
    set buffered 0
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {[llength $pin] != 1 || $pin eq "NULL"} {
            error "eco: slow output $name is no longer a single pin of the design"
        }
        set slew [get_property $pin slew_max]
        if {$slew < $slew_limit} {
            puts [format "eco: %s switches in %.3f ns after the sizing, left" $name $slew]
            continue
        }
        buffer_driver $pin sg13g2_buf_4 [format "switches in %.3f ns on a setup path within 0.05 ns" $slew]
        incr buffered
    }
    puts "eco: [llength $names] slow outputs on setup paths within 0.05 ns before the sizing; $buffered buffered"
}
set slow_names {}
if {[info exists ::env(ECO_BUFFER_SLEW)]} {
    set slow_names [slow_outputs $::env(ECO_BUFFER_SLEW)]
}

# Repair setup by cell size and pin order only
# New nets carry no parasitics in this session, so buffers looked free: on top-route-3, repair_design's 159 buffers
# and the setup repair read -0.050 ns here, and -2.644 ns once routed and extracted, with long-wire buffers of one
# drive legalized away from their nets (top-route-4). Resized cells keep their nets and the routed parasitics. The
# last-gasp pass stays in: without it, sizing stopped at -0.259 ns on the same database, and with it at -0.050 ns.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "sizeup,swap"

if {[info exists ::env(ECO_BUFFER_SLEW)]} {
    buffer_slow_outputs $slow_names $::env(ECO_BUFFER_SLEW)
}

# Shift-mode hold endpoints, listed on the routed parasitics by flow/eco_shift.tcl in a session of its own: each
# gets delay cells for its shortfall to the margin. The first cell's delay is read at the fast corner in this session,
# from the func hold slack that it adds, and sets how many more the endpoint needs. Each cell costs about 1 ns of
# setup at the slow corner, so an endpoint needs 1.5 ns of func setup slack per cell; one without it is listed and
# left.
proc read_shift_hold_lists {list_files} {
    # The worst slack of each endpoint over the corners' lists, with the endpoint's func hold slack in this session
    # before the func hold repairs
    set worst [dict create]
    foreach list_file $list_files {
        set in [open $list_file]
        set lines [split [read $in] "\n"]
        close $in
        if {![string match "# Shift-mode hold endpoints*" [lindex $lines 0]]} {
            error "eco: $list_file has no header"
        }
        foreach line $lines {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "eco: $list_file: unparsed line: $line"
            }
            lassign $line name slack
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
    }
    set endpoints [dict create]
    dict for {name slack} $worst {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {[llength $pin] != 1 || $pin eq "NULL"} {
            error "eco: shift hold endpoint $name is not a pin of the design"
        }
        dict set endpoints $name [list $pin $slack [get_property $pin slack_min]]
    }
    puts "eco: [dict size $endpoints] shift-mode hold endpoints listed"
    return $endpoints
}
proc insert_shift_hold_delays {endpoints margin delay_cell max_cells reserve} {
    set inserted 0
    set left {}
    set count_endpoints 0
    dict for {name item} $endpoints {
        lassign $item pin slack listed
        incr count_endpoints
        set need [expr {$margin - $slack}]
        set setup [get_property $pin slack_max]
        set before [get_property $pin slack_min]
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        # What the func hold repairs added in front of the endpoint counts too
        set count 0
        set added 0.0
        if {[string is double -strict $listed] && [string is double -strict $before] && $before > $listed} {
            set added [expr {$before - $listed}]
        }
        while {$added < $need && $count < $max_cells} {
            if {$setup < $reserve * ($count + 1)} {
                lappend left [format "%s (setup %.3f ns)" $name $setup]
                break
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
                -buffer_name ${::eco_prefix}_shift_hold_${inserted} -net_name ${::eco_prefix}_shift_hold_net_${inserted}
            incr inserted
            incr count
            set after [get_property $pin slack_min]
            if {[string is double -strict $before] && [string is double -strict $after] && $after > $before} {
                set added [expr {$added + $after - $before}]
                set before $after
            } else {
                # No func hold path to read the delay from: one cell, whose fast delay exceeds the margin
                break
            }
        }
        puts [format "eco: shift hold %s: %.3f ns, %d delay cells adding %.3f ns at fast" $name $slack $count $added]
    }
    puts "eco: $inserted delay cells in front of $count_endpoints shift-mode hold endpoints; [llength $left] left"
    foreach item $left {
        puts "eco: shift hold left $item"
    }
}
set shift_endpoints ""
if {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)] && $::env(ECO_SHIFT_HOLD_MARGIN) ne ""} {
    set shift_endpoints [read_shift_hold_lists \
        [lmap corner {slow typ fast} {file join $reports ${output}_shift_hold.$corner.txt}]]
}

# The resizer stops with RSZ-0060 once it reaches its buffer limit: what it leaves goes to the delay cells below.
# The top's decoder inputs are left out of hold repair in this session, as in the global-route stage (flow/grt.tcl),
# and the repair may not break setup: in a trial on the routed top that
# allowed it, setup read -0.668 ns after the setup repair and -1.229 ns once 708 hold buffers were in and legalized
# (top-route-1).
if {$::env(LEVEL) eq "vsr_top"} {
    set_false_path -hold -from [get_ports -filter "direction == input" dec*]
}
keep_reset_trunks 1
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -max_buffer_percent 10} message]} {
    puts "eco: hold repair stopped: $message"
}

# Delay cells in front of the hold endpoints that the resizer left
insert_hold_delays ${::eco_prefix}_hold $hold_margin $delay_cell $max_delay_cells 1.5

if {$shift_endpoints ne ""} {
    insert_shift_hold_delays $shift_endpoints $::env(ECO_SHIFT_HOLD_MARGIN) $delay_cell $max_delay_cells 1.5
}
keep_reset_trunks 0

# Guides of a net as {layer via_layer xmin ymin xmax ymax} lists, and their length in database units: each guide
# counts its longer side
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $guides
}
proc guide_length {guides} {
    set length 0
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return $length
}

# The incremental global route sees the routed level's wires as congestion and may take a touched net far out of its
# way. On top-route-8 a boundary register's output, whose scan load a hold cell had taken, got 3.2 mm of guides for
# 0.7 mm before, came back from the detailed router at 0.552 pF, and took setup from -0.637 to -1.017 ns. A net whose
# new guides are longer than its old ones by more than the factor and by more than the extra length (um) gets its old
# guides back. A pin that they do not reach (a new cell beside the load that it took over) gets a patch: the box
# spanning the pin's gcell and the nearest old guide, on Metal2 and Metal3, with that guide's layer stacked down to
# them at its end. The detailed router then routes the net as before, with its changed pins, on the congestion that it
# sees itself.
proc gcell_box {x y} {
    set grid [[ord::get_db_block] getGCellGrid]
    set box {}
    foreach value [list $x $y] origins [list [$grid getGridX] [$grid getGridY]] {
        set low [lindex $origins 0]
        set high [lindex $origins end]
        foreach origin $origins {
            if {$origin <= $value} {
                set low $origin
            } else {
                set high $origin
                break
            }
        }
        if {$high <= $low} {
            set high [expr {$low + ([lindex $origins 1] - [lindex $origins 0])}]
        }
        lappend box $low $high
    }
    lassign $box x0 x1 y0 y1
    return [list $x0 $y0 $x1 $y1]
}
proc restore_detoured_guides {old_guides factor extra} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set layers {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        lappend layers [$tech findLayer $name]
    }
    set dbu [$block getDbUnitsPerMicron]
    set restored 0
    set patched 0
    dict for {name guides} $old_guides {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set old_length [guide_length $guides]
        set new_length [guide_length [guide_list $net]]
        if {$new_length <= $factor * $old_length || $new_length - $old_length <= $extra * $dbu} continue
        puts [format "eco: %s: guides %.1f um against %.1f um before, old guides put back" $name \
            [expr {$new_length / double($dbu)}] [expr {$old_length / double($dbu)}]]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr restored
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest {}
            set distance -1
            foreach guide $guides {
                lassign $guide layer via x0 y0 x1 y1
                set cx [expr {min(max($px, $x0), $x1 - 1)}]
                set cy [expr {min(max($py, $y0), $y1 - 1)}]
                set d [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$distance < 0 || $d < $distance} {
                    set distance $d
                    set nearest [list $layer $cx $cy]
                }
            }
            set home [gcell_box $px $py]
            lassign $nearest layer cx cy
            set end [gcell_box $cx $cy]
            if {$distance == 0 && [$layer getRoutingLevel] <= 3} continue
            # Metal1 at the pin, Metal2 and Metal3 from the pin to the old guide, and the guide's layer stacked down
            lassign $home hx0 hy0 hx1 hy1
            lassign $end ex0 ey0 ex1 ey1
            set span [odb::new_Rect [expr {min($hx0, $ex0)}] [expr {min($hy0, $ey0)}] \
                [expr {max($hx1, $ex1)}] [expr {max($hy1, $ey1)}]]
            odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 0] [odb::new_Rect {*}$home] 0
            foreach level {2 3} {
                odb::dbGuide_create $net [lindex $layers [expr {$level - 1}]] [lindex $layers [expr {$level - 1}]] $span 0
            }
            for {set level 4} {$level <= [$layer getRoutingLevel]} {incr level} {
                set stacked [lindex $layers [expr {$level - 1}]]
                odb::dbGuide_create $net $stacked $stacked [odb::new_Rect {*}$end] 0
            }
            incr patched
        }
    }
    puts "eco: old guides put back on $restored nets, $patched pins patched to them"
}

# Legalize the new and resized cells only: the others are locked meanwhile
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco: locked $locked unchanged cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# With ECO_REPORT_ONLY set, report the repaired design on the routed parasitics and stop before routing: a quick
# reading of what the ECO can reach, which writes no stage
if {[info exists ::env(ECO_REPORT_ONLY)]} {
    report_stage ${output}_placed
    exit
}

# Route the touched nets again. Each net that the route stage had routed keeps its guides, to be put back below where
# the incremental global route takes it far out of its way.
set touched 0
set old_guides [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[dict exists $before $name]} {
        dict set old_guides $name [guide_list $net]
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
set cells_after [cell_count]
puts "eco: $touched nets to route again; cells $cells_before -> $cells_after"
global_route -end_incremental {*}$::grt_allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
# A detour of 250 um of wire is about 50 fF, 0.1 to 0.3 ns behind a small driver. On top-route-8's routed top, 9 of
# the 369 touched nets came out further out of their way than that, up to 2.5 mm; in the partition's ECO the longest
# detour was 209 um (rebuild-despreader-3), so its guides stand as the incremental route made them.
restore_detoured_guides $old_guides 1.5 250
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas the router left, each round repaired and routed again. The incremental global routes here only guide the
# touched nets and the diodes, since every other net keeps its detailed wires, and on the routed top they end with
# congestion, which the router then refuses (DRT-0352, in the first antenna round of the trials on top-route-1). The
# detailed router decides, so the guides are taken as they are.
proc accept_guides {} {
    grt::set_allow_congestion 1
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        set congested {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend congested $guide
            }
        }
        foreach guide $congested {
            odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    puts "eco: $cleared congested guides taken as they are"
}
antenna_rounds $reports/${output}_drc.rpt $reports/${output}_antennas.txt accept_guides
write_stage $output
