# Session setup

set_thread_count $::env(NUM_CORES)

# Read the physical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Read the timing views by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# With built set, the clock tree is taken as built: the SDC's port budgets then count from the registers' mean
# arrival, and clocks are propagated.
proc read_stage {stage {built 0}} {
    read_db $::env(LEVEL_DIR)/$stage.odb
    if {$built} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FUNC_SDC)
    if {$built} {
        set_propagated_clock [all_clocks]
    } else {
        ideal_block_latency
    }
    # Free the scan enable, so that repair buffers its net. The resizer leaves nets under case analysis alone.
    unset_case_analysis [get_ports scan_en]
    source $::env(PROJECT_ROOT)/flow/rc.tcl
}

# Before the tree, a partition's timing view still carries its own clock tree's latency, while the top's registers
# are ideal. Take that latency off the partitions' clock pins, so that the top is placed and repaired as the tree will
# balance it.
proc ideal_block_latency {} {
    if {![info exists ::env(BLOCK_CLOCK_LATENCY)]} return
    foreach {pin latency} $::env(BLOCK_CLOCK_LATENCY) {
        set pins [get_pins -quiet u_part*/$pin]
        if {[llength $pins] > 0} {
            set_clock_latency -[expr {$latency}] $pins
        }
    }
}

proc write_stage {stage} {
    write_db $::env(LEVEL_DIR)/$stage.tmp.odb
    file rename -force $::env(LEVEL_DIR)/$stage.tmp.odb $::env(LEVEL_DIR)/$stage.odb
    write_def $::env(LEVEL_DIR)/$stage.def
    puts "$::env(LEVEL): wrote $stage.odb"
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
