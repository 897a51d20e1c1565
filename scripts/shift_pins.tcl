# Partition clock pins in shift mode

# Read the stage with the shift constraints, on its own extraction where the flow wrote one
source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/clocks.tcl
set stage $::env(SHIFT_PINS_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/rc.tcl
set spef $::env(LEVEL_DIR)/$stage.spef
if {[file exists $spef]} {
    read_corner_spefs $spef
    set parasitics "$stage.spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set parts [get_cells -quiet u_part*]
if {[llength $parts] == 0} {
    error "shift_pins: no partition in $stage"
}

# Print both pins' nominal arrival and the decoder pin's lead; the partition's own sign-off takes them at one time
foreach part $parts {
    set name [get_full_name $part]
    set core [pin_latency $name/clk_core]
    set dec [pin_latency $name/clk_dec]
    foreach latencies [list $core $dec] pin [list clk_core clk_dec] {
        if {![dict exists $latencies clk_scan]} {
            error "shift_pins: clk_scan does not reach $name/$pin"
        }
    }
    foreach corner [dict keys [dict get $core clk_scan]] {
        set core_ns [sta::time_sta_ui [dict get $core clk_scan $corner]]
        set dec_ns [sta::time_sta_ui [dict get $dec clk_scan $corner]]
        puts [format "shift_pins: %s %s %s clk_core %.3f ns clk_dec %.3f ns lead %.3f ns (%s)" $stage $corner \
            $name $core_ns $dec_ns [expr {$dec_ns - $core_ns}] $parasitics]
    }
}
