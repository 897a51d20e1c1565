# Power of one level from a simulated window

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(POWER_SRAMS) {
    read_lef $sram_dir/lef/$macro.lef
}
foreach lef $::env(POWER_BLOCK_LEFS) {
    read_lef $lef
}

# Read the typical corner, where power is judged
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(POWER_SRAMS) {
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
foreach lib $::env(POWER_BLOCK_LIBS) {
    read_liberty $lib
}

read_db $::env(POWER_ODB)

# Take parasitics from a SPEF, else extract them from the routed wires, else estimate them from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} elseif {$routed > 0} {
    # Write the extraction and read it back, since extract_parasitics does not annotate the timer
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(POWER_VCD)] [file rootname [file tail $::env(POWER_ODB)]].spef]
    write_spef $spef
    read_spef $spef
    puts "power: parasitics extracted from $routed routed nets"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement, because no net is routed"
}
set propagate [expr {$::env(POWER_SPEF) ne "" || $routed > 0}]

# Read the edges of each clock port in the window
set edges [dict create]
set handle [open $::env(POWER_VCD).clocks]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "duration_ns"} {
        set duration [lindex $line 1]
    } else {
        dict set edges "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
}
close $handle

# Report each simulated copy of the level, with SRAMs and hardened blocks apart
set srams [get_cells -quiet -filter "ref_name =~ RM_*" *]
set blocks [get_cells -quiet -filter "ref_name == vsr_despreader" *]
puts "power: [llength [get_cells *]] instances, [llength $srams] SRAMs, [llength $blocks] hardened blocks"
foreach scope $::env(POWER_SCOPES) report $::env(POWER_REPORTS) {
    puts "power: activity of $scope from $::env(POWER_VCD)"
    read_sdc $::env(POWER_SDC)
    read_vcd -scope $scope $::env(POWER_VCD)

    # Match each clock to its simulated edges. The power engine gives every pin that a clock reaches without a gate
    # the clock's own rate, whatever the dump shows. A clock that the simulation shows stopped (a partition's
    # clk_core behind its root gate while idle) is removed, and one gated at the root for part of the window takes
    # the mean period of its edges there.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $edges "$scope $name"]} {
            error "power: the dump has no port $name under $scope"
        }
        set count [dict get $edges "$scope $name"]
        set period [get_property $clock period]
        set expected [expr {2.0 * $duration / $period}]
        if {$count == 0} {
            puts "power: $name is stopped under $scope, so its clock is removed"
            delete_clock $clock
        } elseif {abs($count - $expected) > 0.01 * $expected} {
            set mean [expr {2.0 * $duration / $count}]
            puts "power: $name has $count edges under $scope against [format %.0f $expected] at $period ns,\
                so its clock takes the mean period [format %.3f $mean] ns"
            create_clock -name $name -period $mean [get_ports $name]
        } else {
            puts "power: $name has $count edges under $scope, as its period gives"
        }
    }
    if {$propagate && [llength [all_clocks]] > 0} {
        set_propagated_clock [all_clocks]
    }
    report_activity_annotation > $report.annotation
    report_power -digits 6 > $report.rpt
    foreach {group cells} [list sram $srams block $blocks] {
        set file [open $report.$group w]
        close $file
        if {[llength $cells] > 0} {
            report_power -digits 6 -instances $cells > $report.$group
        }
    }
    puts "power: wrote $report.rpt"
}
