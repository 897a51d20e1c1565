# Clock arrivals, guide lengths and estimated parasitics of one stage, for the wire model's calibration

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
read_db $::env(CAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set out $::env(CAL_OUT)
file mkdir [file dirname $out]

# Parasitics: the extraction's SPEF, or an estimate under the platform's or the flow's figures
if {$::env(CAL_SPEF) ne ""} {
    read_spef $::env(CAL_SPEF)
} else {
    if {$::env(CAL_RC) eq "platform"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        if {$::env(CAL_PLATFORM_CLOCK_LAYER) ne ""} {
            set_wire_rc -clock -layer $::env(CAL_PLATFORM_CLOCK_LAYER)
        }
    } else {
        source $::env(PROJECT_ROOT)/flow/rc.tcl
    }
    estimate_parasitics -$::env(CAL_ESTIMATE) -spef_file $out.spef
}

# Slow-corner arrival at every register and macro clock pin
set handle [open $out.arrivals w]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        puts $handle "$clock [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]] register"
    }
}
foreach item [macro_clock_pins] {
    lassign $item inst_name pin
    dict for {clock corners} [pin_latency $inst_name/$pin] {
        puts $handle "$clock $inst_name/$pin [sta::time_sta_ui [dict get $corners slow]] macro"
    }
}
close $handle

# Each net's pins, span and guide length per layer
set handle [open $out.nets w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {abs([$box dx] - [$box dy])}]
    }
    puts $handle "[$net getName] [$net getSigType] [llength $xs] $span $lengths"
}
close $handle
puts "calibration: wrote $out.arrivals and $out.nets"
