# Top scan chains

# Give the smaller clocks one chain each and split the core flops over the rest, so that no chain changes clock.
set chain 0
foreach clock {clk_smp clk_dec} {
    set flops [flops_of_clock $clock]
    if {[llength $flops] > 0} {
        stitch_chain $chain $flops 60.0
        incr chain
    }
}
set flops [flops_of_clock clk_core]
set count [expr {8 - $chain}]
set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

# Cut the core flops into chains by location, so that each chain covers one part of the die
set ordered [serpentine $flops [dbu 200.0]]
for {set part 0} {$part < $count} {incr part} {
    stitch_chain $chain [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]] 60.0
    incr chain
}
