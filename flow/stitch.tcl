# Scan chain stitching by location

# Order one chain's flops in a serpentine through horizontal bands, so that each link stays short.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Free a port's net from whatever drives it now, usually the RTL's tie-off
proc free_output {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy $driver
            }
        }
    }
    return $net
}

# Stitch one chain from scan_in[index] to scan_out[index]
proc stitch_chain {index flops band} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set ordered [serpentine $flops [dbu $band]]

    # Keep a synchronizer's first stage off the chain's end, where the tester would capture a metastable value.
    for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $ordered $position]
        if {![string match *stage1* [$inst getName]]} {
            set ordered [concat [lreplace $ordered $position $position] [list $inst]]
            break
        }
    }

    set previous [$scan_in getNet]
    foreach inst $ordered {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Hand the last flop's output to the scan output port
    set port_net [free_output $scan_out]
    $scan_out disconnect
    if {[llength [$port_net getITerms]] > 0} {
        error "scan: scan_out\[$index\] also feeds logic"
    }
    odb::dbNet_destroy $port_net
    $scan_out connect $previous
    puts "scan: chain $index has [llength $ordered] flops"
}

# Connect every scan enable to the port
proc connect_scan_enable {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCE]
        # Clock gates have an SCE pin too, which stays on test_mode
        if {$pin ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            $pin disconnect
            $pin connect $enable
        }
    }
}

# Flops of one clock, by the functional mode's clocks
proc flops_of_clock {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Fail on any scan flop left out of the chains
proc check_stitched {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SCD]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            incr loose
            puts "scan: [$inst getName] is on no chain"
        }
    }
    if {$loose > 0} {
        error "scan: $loose flops are on no chain"
    }
}
