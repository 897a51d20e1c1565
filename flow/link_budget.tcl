# Port budgets of the top's core clock counted as on the chip (flow/eco.tcl)
#
# The functional constraints count each clk_core port budget from the register nearest the mean clock arrival
# (at_mean_arrival), chosen in a session of one corner. In the top's own sessions the partitions are timing views, so
# that mean is the top's registers' alone; on the chip it is taken over every core register, the partitions' included,
# and their clock comes later than the top's. The flow's sessions also hold two corners, where at_mean_arrival picks the
# register nearest the mean at both, away from it at each. On rebuild-8 the flat timing check counted the input
# budgets at slow from a partition register whose clock came 0.592 ns after the register that the top's ECO counted
# from, so the ingress packet gate's enable, +0.447 ns in the flow's last timing of the top, missed by 0.145 ns flat,
# behind an sg13g2_inv_1 at 0.82 ns of slew that no repair had reason to size. The same lead takes hold margin from the
# outputs, whose minimum budget counts from the early arrival of that later register.
#
# chip_means computes the chip's mean register arrival at each corner from the top's registers (in this session) and,
# for each partition instance, the arrival at its clock pin plus its own registers' mean insertion behind the pin
# (flow/block_clocks.tcl), weighted by register count. tighten_port_budgets takes each reference register of the
# clock's port budgets, scales its late and early arrival at each corner by the chip's mean over its own (a register
# at the mean, as a session of one corner picks it, carries the same derates), and moves the budgets by the
# difference: later maximum input delays by the late lead at the slow corner, where the flow repairs setup, and earlier
# minimum output delays by the early lead at the fast corner, where it repairs hold. A port delay has no corner, so
# one value serves both; the largest over the corners would have asked 0.34 ns more hold of every output at fast on
# rebuild-8 than the chip needs. Only the flow reads these budgets: sign-off and the project's flat timing check, which
# judges every corner, read the constraints as written.

# {corner ns}: the chip's mean register arrival of the clock
proc chip_means {clock blocks_file instance_pattern} {
    # Each partition's registers behind its pin, by corner
    if {![file readable $blocks_file]} {
        error "link_budget: $blocks_file can't be read"
    }
    set in [open $blocks_file]
    set text [read $in]
    close $in
    set block [dict create]
    foreach line [split $text "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+) (\S+) registers (\d+) insertion_mean ([-0-9.]+)$} $line -> name corner count mean]} {
            error "link_budget: $blocks_file: unparsed line: $line"
        }
        if {$name eq $clock} {
            dict set block $corner [list $count $mean]
        }
    }

    # The top's own registers
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "link_budget: $clock reaches no register of the top, or is not propagated"
    }
    set top_count [dict size $pins]

    # The partitions' clock pins
    set instances [get_cells -quiet $instance_pattern]
    if {![llength $instances]} {
        error "link_budget: no instance matches $instance_pattern"
    }
    set chip [dict create]
    dict for {corner top_mean} $means {
        if {![dict exists $block $corner]} {
            error "link_budget: $blocks_file has no $clock figures at corner $corner"
        }
        lassign [dict get $block $corner] block_count block_mean
        set top_mean [sta::time_sta_ui $top_mean]
        set sum [expr {$top_count * $top_mean}]
        set count $top_count
        foreach instance $instances {
            set pin_name [get_full_name $instance]/$clock
            set latency [pin_latency $pin_name]
            if {![dict exists $latency $clock $corner]} {
                error "link_budget: $clock does not reach $pin_name at corner $corner"
            }
            set arrival [sta::time_sta_ui [dict get $latency $clock $corner]]
            set sum [expr {$sum + $block_count * ($arrival + $block_mean)}]
            incr count $block_count
            puts [format "link_budget: %s %s pin %.3f ns, its registers' mean %.3f ns" $pin_name $corner $arrival \
                [expr {$arrival + $block_mean}]]
        }
        set chip_mean [expr {$sum / $count}]
        dict set chip $corner $chip_mean
        puts [format "link_budget: %s %s mean over the top's %d registers %.3f ns, over the chip's %d %.3f ns" \
            $clock $corner $top_count $top_mean $count $chip_mean]
    }
    return $chip
}

# {corner {late_ns early_ns}}: how much later the register nearest the chip's mean is clocked than the reference pin,
# at its late and at its early arrival
proc reference_leads {clock pin_name chip} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "link_budget: reference pin $pin_name is no pin of the design"
    }
    set vertex [lindex [$pin vertices] 0]
    set leads [dict create]
    dict for {corner chip_mean} $chip {
        set times {}
        foreach side {max min} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key key_clock key_corner
                if {$key_clock eq $clock && $key_corner eq $corner} {
                    dict set times $side [sta::time_sta_ui $time]
                }
            }
        }
        if {![dict exists $times max] || ![dict exists $times min]} {
            error "link_budget: $clock does not reach the reference pin $pin_name at corner $corner"
        }
        set late [dict get $times max]
        set early [dict get $times min]
        set mid [expr {($late + $early) / 2}]
        set late_chip [expr {$late / $mid * $chip_mean}]
        set early_chip [expr {$early / $mid * $chip_mean}]
        puts [format "link_budget: %s %s reference %s late %.3f early %.3f; at the chip's mean late %.3f early %.3f" \
            $clock $corner $pin_name $late $early $late_chip $early_chip]
        dict set leads $corner [list [expr {$late_chip - $late}] [expr {$early_chip - $early}]]
    }
    return $leads
}

# Tighten the port budgets that count from a reference register of the clock (a -reference_pin) to the chip's mean
# arrival {corner ns}: later maximum inputs by the reference's late lead at the setup corner, earlier minimum outputs by
# its early lead at the hold corner, where the lead is positive. The budgets are read back from the constraints as the
# session holds them.
proc tighten_port_budgets {clock chip setup_corner hold_corner} {
    set file [file join $::env(LEVEL_DIR) reports link_budget.[pid].sdc]
    write_sdc -no_timestamp $file
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    file delete $file
    set leads [dict create]
    set changed 0
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay ([-0-9.e]+) (.*)$} $line -> direction value rest]} continue
        if {![regexp {\-reference_pin} $rest]} continue
        if {![regexp {^-clock \[get_clocks \{([^\}]+)\}\] ((?:-(?:rise|fall|min|max|add_delay) )*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $rest -> line_clock flags pin_name port_name]} {
            error "link_budget: unparsed port delay: $line"
        }
        if {$line_clock ne $clock} continue
        if {![dict exists $leads $pin_name]} {
            dict set leads $pin_name [reference_leads $clock $pin_name $chip]
        }
        set late_lead [lindex [dict get $leads $pin_name $setup_corner] 0]
        set early_lead [lindex [dict get $leads $pin_name $hold_corner] 1]
        set words [lsearch -all -inline -not -exact [split [string trim $flags] " "] -add_delay]
        # A delay without -max or -min serves both.
        set max [expr {"-max" in $words || "-min" ni $words}]
        set min [expr {"-min" in $words || "-max" ni $words}]
        set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
        if {$direction eq "input" && $max && $late_lead > 0} {
            set value [expr {$value + $late_lead}]
            set side -max
        } elseif {$direction eq "output" && $min && $early_lead > 0} {
            set value [expr {$value - $early_lead}]
            set side -min
        } else {
            continue
        }
        # The same clock, edge and reference pin: the port's delay of that side is replaced, not added.
        set_${direction}_delay -clock [get_clocks $clock] -reference_pin [sta::find_pin $pin_name] {*}$words $side \
            $value [get_ports $port_name]
        incr changed
    }
    if {![dict size $leads]} {
        error "link_budget: no port budget of $clock counts from a reference pin"
    }
    dict for {pin_name corners} $leads {
        puts [format "link_budget: %s budgets from %s: inputs %.3f ns later (%s), outputs' minimum %.3f ns earlier (%s)" \
            $clock $pin_name [lindex [dict get $corners $setup_corner] 0] $setup_corner \
            [lindex [dict get $corners $hold_corner] 1] $hold_corner]
    }
    puts "link_budget: $changed port budgets of $clock tightened"
    return $changed
}
