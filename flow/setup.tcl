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

proc read_stage {stage} {
    read_db $::env(LEVEL_DIR)/$stage.odb
    read_sdc $::env(FUNC_SDC)
    # Free the scan enable, so that repair buffers its net. The resizer leaves nets under case analysis alone.
    unset_case_analysis [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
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
