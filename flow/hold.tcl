# Delay cells in front of the hold endpoints that the resizer leaves
#
# repair_timing -hold made no repair at the top's boundary registers on global-route parasitics (top-grt-3), although
# their paths have over 1.8 ns of setup slack. Each endpoint still below the margin at the fast corner gets one more
# delay cell per round, beside its cell (or its partition pin), as long as it has more setup slack at the slow corner
# than the reserve, which is to exceed a delay cell's slow delay (about 1 ns for sg13g2_dlygate4sd3_1). A port, or
# a pin on a net that must not be touched, is listed and left. Returns {inserted left}.
proc insert_hold_delays {prefix margin delay_cell rounds reserve} {
    set block [ord::get_db_block]
    set inserted 0
    set left {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $margin]
        if {[llength $paths] == 0} break
        # The paths go stale once a cell is inserted, so their endpoints are read first
        set pins {}
        foreach path $paths {
            lappend pins [get_property $path endpoint]
        }
        set added 0
        foreach pin $pins {
            set name [get_full_name $pin]
            # The database escapes the brackets of generated names, so the pin is mapped, not looked up by name
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
                lappend left $name
                continue
            }
            set net [$iterm getNet]
            set setup [get_property $pin slack_max]
            if {$net eq "NULL" || [$net isDoNotTouch] || $setup < $reserve} {
                lappend left $name
                continue
            }
            set box [[$iterm getInst] getBBox]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name ${prefix}_${round}_$inserted -net_name ${prefix}_net_${round}_$inserted
            incr inserted
            incr added
        }
        puts "hold: round $round put $added delay cells in front of [llength $pins] endpoints below $margin ns"
        if {$added == 0} break
    }
    set left [lsort -unique $left]
    puts "hold: $inserted delay cells; [llength $left] endpoints left"
    foreach name [lrange $left 0 19] {
        puts "hold: left $name"
    }
    return [list $inserted $left]
}
