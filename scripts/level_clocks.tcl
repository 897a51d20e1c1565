# Clock insertion delay and skew of one level

set level $::env(CLOCKS_LEVEL)
set path $::env(CLOCKS_DB)
set failures {}

proc miss {text} {
    lappend ::failures $text
    puts "clocks: $::level: MISS $text"
}

# Check the inputs
foreach file [concat $path $::env(CLOCKS_SDC) $::env(CLOCKS_SLOW_LIBS) $::env(CLOCKS_FAST_LIBS)] {
    if {![file readable $file]} {
        error "clocks: $level: $file can't be read"
    }
}

# Read the database, then the timing views by corner
set_thread_count $::env(CLOCKS_THREADS)
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "clocks: $path holds [$block getName], not $level"
}
define_corners slow fast
foreach library $::env(CLOCKS_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(CLOCKS_FAST_LIBS) {
    read_liberty -corner fast $library
}

# Read the constraints with the tree taken as built
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take parasitics from the routed wires, or else estimate them from placement
set nets 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == $nets} {
    # Written and read back, since extract_parasitics does not annotate the timer: without the read, the partition's
    # insertion read 1.529 ns, its wires' load missing, against 2.237 ns (despreader-route-4)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir $::env(CLOCKS_OUT)
    write_spef $::env(CLOCKS_OUT)/$level.spef
    # Each corner at sign-off's capacitance scale (flow/corner_rc.tcl)
    source $::env(PROJECT_ROOT)/flow/corner_rc.tcl
    read_corner_spefs $::env(CLOCKS_OUT)/$level.spef
    puts "clocks: $level: [file tail $path], parasitics extracted from $routed routed nets, capacitance scaled by corner"
} elseif {$routed == 0} {
    estimate_parasitics -placement
    puts "clocks: $level: [file tail $path] is not routed, parasitics estimated from placement"
} else {
    error "clocks: $level: $routed of $nets nets are routed, so neither extraction nor estimate applies"
}

# Measure every clock's registers with the flow's own report
source $::env(PROJECT_ROOT)/flow/clocks.tcl
set ::env(LEVEL_DIR) $::env(CLOCKS_OUT)
set report $::env(CLOCKS_OUT)/reports/$level.tree.txt
file delete -force $report
report_tree $level
if {![file readable $report]} {
    error "clocks: $level: report_tree wrote no $report"
}

# Judge the core clock at both corners
set source [open $report]
set lines [split [string trim [read $source]] "\n"]
close $source
set core_clock $::env(CLOCKS_CORE_CLOCK)
set measured {}
foreach line $lines {
    if {![regexp {^(\S+) (\S+) (\S+) registers (\d+) insertion_mean (\S+) min (\S+) max (\S+) spread (\S+)$} \
        $line -> stage clock corner count mean low high spread]} {
        error "clocks: $level: unread line in $report: $line"
    }
    if {$clock ne $core_clock} continue
    lappend measured $corner
    if {$high > $::env(CLOCKS_INSERTION_LIMIT)} {
        miss "$clock insertion delay $high ns at $corner over $::env(CLOCKS_INSERTION_LIMIT) ns"
    }
    if {$spread > $::env(CLOCKS_SKEW_LIMIT)} {
        miss "$clock spread $spread ns at $corner over $::env(CLOCKS_SKEW_LIMIT) ns"
    }
}
foreach corner {slow fast} {
    if {$corner ni $measured} {
        miss "$core_clock not measured at $corner: the clock is ideal or reaches no register"
    }
}

if {[llength $failures]} {
    puts "clocks: $level: FAIL, [llength $failures] misses"
    exit 1
}
puts "clocks: $level: PASS"
