# Stage reports

# Worst and total negative slack of each clock's paths at the slow corner
proc clock_slack {clock} {
    set worst ""
    set total 0.0
    set paths [find_timing_paths -path_group $clock -path_delay max -scenes slow \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $paths]]
}

proc report_stage {stage} {
    set reports $::env(LEVEL_DIR)/reports
    file mkdir $reports

    # Slack by clock
    set summary [open $reports/$stage.timing.txt w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        lassign [clock_slack $name] worst total endpoints
        set line [format "%s %s wns %.3f tns %.3f endpoints %d" $stage $name $worst $total $endpoints]
        puts "report: $line"
        puts $summary $line
    }

    # Hold at the fast corner: the worst of every path group's worst path
    set hold ""
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1] {
        set slack [get_property $path slack]
        if {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
    }
    if {$hold eq ""} {
        error "report: no hold path at the fast corner"
    }
    puts $summary [format "%s hold_fast %.3f" $stage $hold]
    puts "report: $stage hold at fast [format %.3f $hold]"

    # Area and cell count, without fill
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr cells
        }
    }
    puts $summary [format "%s cells %d cell_area %.0f" $stage $cells $area]
    puts "report: $stage $cells cells, [format %.0f $area] um2"
    close $summary

    # Worst paths of each clock
    file delete $reports/$stage.paths.txt
    foreach clock [get_clocks *] {
        report_checks -path_delay max -scenes slow -path_group [get_name $clock] -group_path_count 5 \
            -fields {fanout cap slew} -digits 3 >> $reports/$stage.paths.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
}
