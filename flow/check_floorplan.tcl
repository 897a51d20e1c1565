# Floorplan and scan check

source $::env(PROJECT_ROOT)/flow/setup.tcl
set level $::env(LEVEL)
set part $::env(CHECK_PART)
set failures {}
set listed {}
set checked 0

proc expect {condition message} {
    global failures checked
    incr checked
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
    }
}

# Targets of the plan
set targets [dict create \
    vsr_despreader [dict create utilization 53 top_layer Metal5 supply_layer TopMetal1 chains 2 \
        top {clk_core rst_core_n test_mode scan_en scan_in* scan_out* win_rd_* rep_* job_* sts_*} \
        bottom {clk_dec rst_dec_n dec_*} right {} left {}] \
    vsr_top [dict create utilization 52 top_layer TopMetal1 supply_layer TopMetal2 chains 8 \
        top {desc_* clk_core rst_core_n} bottom {dec0_* dec1_* dec2_* dec3_* clk_dec rst_dec_n} \
        right {test_mode scan_en scan_in* scan_out* clk_scan} left {smp_* clk_smp rst_smp_n}]]
set target [dict get $targets $level]
set layers [ord::get_db_tech]

if {$part eq "floorplan"} {

    # Check the flow's settings
    expect {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]} \
        "signals route up to $::env(MAX_ROUTING_LAYER), not [dict get $target top_layer]"
    puts "check: signals route up to $::env(MAX_ROUTING_LAYER)"

    # Measure the starting utilization on the database that placement reads, outside the partitions at the top
    source $::env(PROJECT_ROOT)/flow/utilization.tcl
    read_db $::env(CHECK_START)
    set start [start_utilization [ord::get_db_block] vsr_despreader]
    report_start_utilization "check: [file tail $::env(CHECK_START)]:" $start
    set utilization [dict get $start percent]

    # Hold it to the frozen outline
    # The outlines are frozen, so the starting utilization follows the netlist. It may rise by at most one point over
    # the figure of the frozen outline, measured on rebuild-3's 4_pdn.odb at each level.
    set frozen [dict get {vsr_despreader 58.6 vsr_top 46.5} $level]
    puts [format "check: starting utilization %.1f%%, at most %.1f%% (frozen outline %.1f%% and one point)" \
        $utilization [expr {$frozen + 1.0}] $frozen]
    expect {$utilization <= $frozen + 1.0} \
        [format "starting utilization is %.1f%%, over the frozen outline's %.1f%% by more than one point" \
            $utilization $frozen]

    # Judge it against the specification, whose miss must be listed in signoff/pending
    set specified [dict get $target utilization]
    set key [dict get {vsr_despreader partition_utilization vsr_top top_utilization} $level]
    if {abs($utilization - $specified) <= 1.0} {
        puts "check: starting utilization meets the specification's $specified% within one point"
    } else {
        set row ""
        set in [open $::env(CHECK_PENDING)]
        foreach line [split [read $in] "\n"] {
            if {[lindex [split [string trim $line]] 0] eq $key} {
                set row $line
            }
        }
        close $in
        if {$row ne ""} {
            puts [format "check: MISS starting utilization %.1f%%, not the specification's %d%%, listed in %s as %s" \
                $utilization $specified $::env(CHECK_PENDING) $key]
            lappend listed "starting utilization ($key)"
        }
        expect {$row ne ""} [format "starting utilization %.1f%% misses the specification's %d%%, and %s lists no %s" \
            $utilization $specified $::env(CHECK_PENDING) $key]
    }

} else {

    read_db $::env(CHECK_PLACED)
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Hold each port to its interface's edge and to the routing layers
    set top_level [[$layers findLayer [dict get $target top_layer]] getRoutingLevel]
    set ports 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    expect {[[$box getTechLayer] getName] eq [dict get $target supply_layer]} \
                        "supply pin $name is on [[$box getTechLayer] getName]"
                }
            }
            continue
        }
        set box [$bterm getBBox]
        set edge ""
        if {[$box yMax] >= [$die yMax]} { set edge top }
        if {[$box yMin] <= [$die yMin]} { set edge bottom }
        if {[$box xMax] >= [$die xMax]} { set edge right }
        if {[$box xMin] <= [$die xMin]} { set edge left }
        set wanted ""
        foreach side {top bottom right left} {
            foreach pattern [dict get $target $side] {
                if {[string match $pattern $name] && $wanted eq ""} {
                    set wanted $side
                }
            }
        }
        expect {$wanted ne "" && $edge eq $wanted} "port $name is on the '$edge' edge, not the '$wanted' edge"
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                expect {[[$shape getTechLayer] getRoutingLevel] <= $top_level} \
                    "port $name is on [[$shape getTechLayer] getName], above [dict get $target top_layer]"
            }
        }
        incr ports
    }
    puts "check: $ports ports on their edges"

    # Hold the macros to their places and orientations
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [[$inst getMaster] getName] [$inst getName] $inst
        }
    }
    proc orient_of {macros master} {
        set found {}
        if {[dict exists $macros $master]} {
            dict for {name inst} [dict get $macros $master] {
                lappend found $name [$inst getOrient]
            }
        }
        return $found
    }
    if {$level eq "vsr_despreader"} {
        set ring [lindex [dict values [dict get $macros RM_IHPSG13_2P_256x32_c2_bm_bist]] 0]
        set encoded [lindex [dict values [dict get $macros RM_IHPSG13_2P_256x16_c2_bm_bist]] 0]
        expect {[$ring getOrient] eq "MX"} "the symbol ring is [$ring getOrient], not MX with its pins up"
        expect {[[$ring getBBox] yMin] == [$core yMin]} "the symbol ring is not on the south edge"
        expect {[$encoded getOrient] eq "R0"} "the re-encoded buffer is [$encoded getOrient], not R0 with its pins down"
        expect {[[$encoded getBBox] yMin] > [[$ring getBBox] yMax]} "the re-encoded buffer is not above the symbol ring"
        expect {[[$encoded getBBox] xMin] == [$core xMin]} "the re-encoded buffer is not at the west edge"
    } else {

        # Derive the partition row from the frozen core
        # The partitions stand above PORT_BUFFER_ROWS rows of decoder port buffers and a PORT_BUFFER_GAP gap, in a row
        # centred in the core. Their origins are on the site pitch and PARTITION_GAP apart, taken down to that pitch.
        set site [[lindex [$block getRows] 0] getSite]
        set pitch [$site getWidth]
        set port_row_top [expr {[$core yMin] + $::env(PORT_BUFFER_ROWS) * [$site getHeight]}]
        set part_y [expr {$port_row_top + [dbu $::env(PORT_BUFFER_GAP)]}]
        set partitions [lsort -dictionary [dict keys [dict get $macros vsr_despreader]]]
        set part_width [[[dict get $macros vsr_despreader [lindex $partitions 0]] getMaster] getWidth]
        set part_gap [expr {[dbu $::env(PARTITION_GAP)] / $pitch * $pitch}]
        set row_width [expr {4 * $part_width + 3 * $part_gap}]
        set first_x [expr {[$core xMin] + ([$core xMax] - [$core xMin] - $row_width) / 2.0}]
        set first_x [expr {int(ceil($first_x / $pitch - 1e-9)) * $pitch}]
        expect {[llength $partitions] == 4} "[llength $partitions] partitions, not 4"

        # Hold each partition to its place in the row
        set row {}
        set east_partition ""
        foreach name $partitions {
            set inst [dict get $macros vsr_despreader $name]
            set box [$inst getBBox]
            set x [expr {$first_x + [llength $row] * ($part_width + $part_gap)}]
            expect {[$inst getOrient] eq "R0"} "partition $name is [$inst getOrient], not R0"
            expect {[$box yMin] == $part_y} [format "partition %s stands at y = %.2f um, not on its row at %.2f um" \
                $name [microns [$box yMin]] [microns $part_y]]
            expect {[$box xMin] == $x} [format "partition %s stands at x = %.2f um, not at %.2f um" \
                $name [microns [$box xMin]] [microns $x]]
            if {$east_partition eq "" || [$box xMax] > $east_x} {
                set east_partition $name
                set east_x [$box xMax]
            }
            lappend row [list [$box xMin] [$box xMax]]
        }
        puts [format "check: partitions expected at y = %.2f um, x from %.2f um every %.2f um" \
            [microns $part_y] [microns $first_x] [microns [expr {$part_width + $part_gap}]]]
        set row [lsort -integer -index 0 $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            set gap [microns [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
            expect {$gap <= 40.0} [format "partitions are %.1f um apart, more than 40 um" $gap]
        }
        set lowest ""
        dict for {name inst} [dict get $macros RM_IHPSG13_1P_512x64_c2_bm_bist] {
            set bottom [[$inst getBBox] yMin]
            set lowest [expr {$lowest eq "" ? $bottom : min($lowest, $bottom)}]
        }
        dict for {name inst} [dict get $macros RM_IHPSG13_1P_512x64_c2_bm_bist] {
            set wanted [expr {[[$inst getBBox] yMin] == $lowest ? "MX" : "R0"}]
            expect {[$inst getOrient] eq $wanted} "bank $name is [$inst getOrient], not $wanted"
        }
    }
    puts "check: [llength [dict keys $macros]] macro kinds placed as planned"

    # Keep cells out of the macro halos and pin keep-outs
    set halo [dbu $::env(MACRO_HALO)]
    set keepout [dbu $::env(PIN_KEEPOUT)]
    set zones {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {[string match RM_* [$master getName]]} {
            if {[$inst getOrient] eq "MX"} {
                set y1 [expr {[$box yMax] + $keepout}]
            } else {
                set y0 [expr {[$box yMin] - $keepout}]
            }
        }
        lappend zones [list $x0 $y0 $x1 $y1 [$inst getName]]
    }

    # Name the port that a buffer joins to other logic, and the net on its other side
    # The port's net must hold the port and this buffer alone, in the port's direction, and the other net no port.
    proc port_buffer {inst} {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set input $net
            } elseif {[$iterm isOutputSignal]} {
                set output $net
            }
        }
        if {$input eq "" || $output eq "" || $input eq $output} {
            return ""
        }
        foreach {port_net far_net direction} [list $input $output INPUT $output $input OUTPUT] {
            set bterms [$port_net getBTerms]
            if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq $direction &&
                [llength [$port_net getITerms]] == 1 && [llength [$far_net getBTerms]] == 0} {
                return [list [[lindex $bterms 0] getName] $far_net]
            }
        }
        return ""
    }

    # Name the partition whose pin dec_x a buffer joins to the top's port decP_x, or none
    proc decoder_buffer_partition {inst} {
        lassign [port_buffer $inst] port far_net
        if {![regexp {^dec([0-9]+)_(.+)$} $port -> index signal]} {
            return ""
        }
        set pins {}
        foreach iterm [$far_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$pins ne [list "u_part$index/dec_$signal"]} {
            return ""
        }
        return u_part$index
    }

    # Name the scan port that a buffer joins to the top's own logic, or none
    proc scan_buffer_port {inst} {
        lassign [port_buffer $inst] port far_net
        if {![regexp {^scan_(in|out)\[[0-9]+\]$} $port]} {
            return ""
        }
        set loads 0
        foreach iterm [$far_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return ""
            }
            if {[$iterm getInst] ne $inst} {
                incr loads
            }
        }
        return [expr {$loads > 0 ? $port : ""}]
    }

    # Find the cells in the keep-outs
    # The port buffer row lies inside the partitions' halos by plan. A cell in it passes only as the buffer of one
    # decoder port below the partition that the port serves, or as the buffer of a scan port in the halo of the
    # partition at the row's east end, beside the scan pins. Every other cell there fails like any cell in a keep-out.
    set intruders 0
    set port_buffers 0
    set scan_buffers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1 name
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            set message "cell [$inst getName] lies in the keep-out of $name"
            if {$level eq "vsr_top"} {
                set in_row [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= $port_row_top}]
                set served [decoder_buffer_partition $inst]
                set scan_port [scan_buffer_port $inst]
                if {$in_row && $served eq $name} {
                    incr port_buffers
                    continue
                }
                if {$in_row && $scan_port ne "" && $name eq $east_partition} {
                    incr scan_buffers
                    continue
                }
                set port [lindex [port_buffer $inst] 0]
                if {($served ne "" || $scan_port ne "") && !$in_row} {
                    set message "port buffer [$inst getName] of $port lies in the keep-out of $name outside the port\
                        buffer row"
                } elseif {$served ne ""} {
                    set message "port buffer [$inst getName] of $port lies in the keep-out of $name, not below $served"
                } elseif {$scan_port ne ""} {
                    set message "port buffer [$inst getName] of $port lies in the keep-out of $name, not of\
                        $east_partition at the row's east end"
                }
            }
            incr intruders
            if {$intruders <= 20} {
                lappend failures $message
            }
        }
    }
    expect {$intruders == 0} "$intruders cells lie in macro keep-outs"
    if {$level eq "vsr_top"} {
        puts "check: $port_buffers decoder port buffers in the port buffer row below their partitions"
        puts "check: $scan_buffers scan port buffers in the port buffer row under the halo of $east_partition"
    }
    puts "check: $intruders cells in keep-outs"

    # Hold every decoder port to one port buffer in the row below its own partition
    # clk_dec and rst_dec_n serve all four partitions through the top's clock mux and reset synchronizer, so they are
    # no partition's decoder port and have no buffer of this kind.
    if {$level eq "vsr_top"} {
        set signals {}
        foreach mterm [[[dict get $macros vsr_despreader [lindex $partitions 0]] getMaster] getMTerms] {
            if {[regexp {^dec_(.+)$} [$mterm getName] -> signal]} {
                lappend signals $signal
            }
        }
        set wanted {}
        foreach name $partitions {
            if {![regexp {^u_part([0-9]+)$} $name -> index]} {
                lappend failures "partition $name has no index for its decoder ports"
                continue
            }
            foreach signal $signals {
                dict set wanted dec${index}_$signal $name
            }
        }
        foreach bterm [$block getBTerms] {
            if {[regexp {^dec[0-9]+_} [$bterm getName]] && ![dict exists $wanted [$bterm getName]]} {
                lappend failures "port [$bterm getName] serves no partition's decoder pin"
            }
        }
        set unbuffered 0
        dict for {port name} $wanted {
            set part_box [[dict get $macros vsr_despreader $name] getBBox]
            set bterm [$block findBTerm $port]
            set problem ""
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                set problem "port $port of $name is missing"
            } elseif {[llength [[$bterm getNet] getITerms]] != 1} {
                set problem "port $port meets [llength [[$bterm getNet] getITerms]] cell pins, not one port buffer"
            } else {
                set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
                set box [$buffer getBBox]
                if {[decoder_buffer_partition $buffer] ne $name} {
                    set problem "port $port meets [$buffer getName], which is no port buffer to $name"
                } elseif {[$box yMin] < [$core yMin] || [$box yMax] > $port_row_top ||
                    [$box xMin] < [$part_box xMin] || [$box xMax] > [$part_box xMax]} {
                    set problem [format "port buffer %s of %s stands at (%.2f, %.2f) um, not in the row below %s" \
                        [$buffer getName] $port [microns [$box xMin]] [microns [$box yMin]] $name]
                }
            }
            if {$problem ne ""} {
                incr unbuffered
                if {$unbuffered <= 20} {
                    lappend failures $problem
                }
            }
        }
        expect {[llength $signals] > 0} "the partition has no decoder pins"
        expect {$unbuffered == 0} "$unbuffered decoder ports lack one port buffer in the row below their partition"
        puts "check: [expr {[dict size $wanted] - $unbuffered}] of [dict size $wanted] decoder ports have one port\
            buffer in the row below their own partition"
    }

    # Collect the scan enable nets, from the port through its buffers
    set scan_enable_nets {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $scan_enable_nets $net]} continue
        dict set scan_enable_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }

    # Follow every scan chain from its input port to its output port, through repair buffers
    # At the top a chain enters a partition's scan input through an AND with the scan enable, and the partition's own
    # check traces the chain inside it, so the walk goes on from the same partition's scan output.
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set scan_flops [$inst getName] 0
        }
    }
    proc scan_gate {iterm} {
        if {![string match sg13g2_and2_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        foreach other [[$iterm getInst] getITerms] {
            if {$other ne $iterm && [$other isInputSignal] &&
                ([$other getNet] eq "NULL" || ![dict exists $::scan_enable_nets [$other getNet]])} {
                return 0
            }
        }
        return 1
    }
    proc buffered_loads {net depth} {
        set found {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                lappend found [list flop [$iterm getInst]]
            } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
                lappend found [list partition [$iterm getInst] $chain]
            } elseif {$depth < 20 && [$iterm isInputSignal] &&
                ([regexp {^sg13g2_(buf|dlygate|dllrq)} [$master getName]] || [scan_gate $iterm])} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set found [concat $found [buffered_loads [$output getNet] [expr {$depth + 1}]]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm]
        }
        return $found
    }
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set length 0
        set last ""
        set end ""
        set clocks {}
        set crossings {}
        while {$length <= 100000 && [llength $crossings] <= 8} {
            set next ""
            set end ""
            set entry ""
            foreach load [buffered_loads $net 0] {
                lassign $load kind object chain
                if {$kind eq "flop"} {
                    set next $object
                } elseif {$kind eq "partition"} {
                    set entry [list $object $chain]
                } elseif {$kind eq "port" && [$object getName] eq "scan_out\[$index\]"} {
                    set end $object
                }
            }
            if {$next ne ""} {
                incr length
                set last $next
                dict incr scan_flops [$next getName]
                dict set clocks [[[$next findITerm CLK] getNet] getName] 1
                set net [[$next findITerm Q] getNet]
            } elseif {$entry ne ""} {
                lassign $entry partition chain
                lappend crossings "[$partition getName] chain $chain"
                set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
                if {$net eq "NULL"} break
            } else {
                break
            }
        }
        if {$length == 0 && [llength $crossings] == 0} continue
        incr chains
        expect {$end ne ""} "chain $index does not end at scan_out\[$index\]"
        set last_name [expr {$last eq "" ? "" : [$last getName]}]
        expect {![string match *stage1* $last_name]} "chain $index ends on synchronizer stage $last_name"

        # Hold it to its partition chain, k mod 2 of partition k / 2
        if {[dict exists $macros vsr_despreader]} {
            set planned "u_part[expr {$index / 2}] chain [expr {$index % 2}]"
            set through [expr {[llength $crossings] > 0 ? [join $crossings {, }] : "no partition"}]
            expect {$crossings eq [list $planned]} "chain $index passes through $through, not $planned"
            puts "check: chain $index has $length flops on [dict size $clocks] clock nets, through $through"
        } else {
            puts "check: chain $index has $length flops on [dict size $clocks] clock nets"
        }
    }
    if {$chains > 0} {
        expect {$chains == [dict get $target chains]} "$chains scan chains, not [dict get $target chains]"
        set loose 0
        dict for {name count} $scan_flops {
            if {$count != 1} {
                incr loose
            }
        }
        expect {$loose == 0} "$loose scan flops are on no chain or on several"
    } else {
        puts "check: no scan chain stitched yet"
    }
}

# Report
foreach failure $failures {
    puts "check: FAIL $failure"
}
puts "check: $checked checks, [llength $failures] failures"
if {[llength $failures] > 0} {
    error "check: floorplan and scan targets missed"
}
if {[llength $listed] > 0} {
    puts "check: PASS, with the specification missed and listed in pending: [join $listed {, }]"
} else {
    puts "check: PASS"
}
