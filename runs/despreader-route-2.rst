despreader-route-2: padded decoder tree, and a netlist the bench rejects
===========================================================================

``vsr_despreader`` rebuilt from synthesis with the fixes of
despreader-route-1: synchronous reset budgets, scan chain 1 on
``clk_dec``, ports buffered at placement, hold margin 0.1 ns, the
database written before extraction, the ``clk_dec`` tree padded at its
root to the ``clk_core`` mean, and SRAM clock pins hung through buffer
chains sized to a 0.8 ns lead. 7 threads; detailed routing converged to
no violation.

============== ============ ============ =========== ======== ============
Stage          clk_core WNS clk_dec WNS  hold, fast  cells    cell area
============== ============ ============ =========== ======== ============
clock tree     +0.509 ns    +3.143 ns    +0.294 ns   49,848   761,836 um2
global route   +0.185 ns    +3.125 ns    +0.272 ns   50,034   764,029 um2
routed, RCX    +2.516 ns    +3.394 ns    +0.071 ns   50,054   764,138 um2
============== ============ ============ =========== ======== ============

Global route had no overflow (Metal2 71.7%, Metal3 55.6% of tracks).
The trees, by the placement estimate and after extraction:

============ ================== ==================
Clock, slow  clock tree stage   routed, RCX
============ ================== ==================
``clk_core`` 2.329 ns, 0.446    1.508 ns, 0.459
``clk_dec``  2.768 ns, 0.022    2.242 ns, 0.002
============ ================== ==================

(mean register insertion, then spread). The padding matched the two
means by the placement estimate, which overstates clock wires: the
``clk_core`` tree is mostly wire and shrank by a third once extracted,
while the pad buffers did not. In ``shift`` the two trees therefore
still differ by 0.73 ns. The SRAMs' ``clk_dec`` pins came out 0.77 to
0.86 ns ahead of their registers, their ``clk_core`` pins only 0.26 to
0.36 ns.

Sign-off
--------

The run was stopped after 13 minutes, once these results were in::

    FAIL  structure    undriven clock_pad_clk_dec_0.A; drivers that can fight on clk_dec
    FAIL  equiv        macros: B_CLK of both SRAMs differ from the synthesised netlist
    FAIL  rtl          the same two pins; 6 registers undecided
    ERROR power, ir    test=workload fails on the final netlist: ring 0 symbols read as 0
    FAIL  crossings    rst_core_n and rst_dec_n into the other domain's written-check synchronizer
    FAIL  slack        recovery func slow -0.105 ns (21 endpoints, rst_core_n);
                       setup func slow -0.233 ns (rst_dec_n into clk_core); hold shift slow -0.162 ns (6)
    FAIL  clocks       clock-pin slew at typical 154.8 ps on 4 pins (limit 150)
    FAIL  electrical   SRAM A_DOUT[10] 78.2 fF, B_DOUT[22] 72.5 fF (limit 64)
    PASS  routing, lvs, antenna, grid, placement, macros, bench, coverage, sdc, exceptions, constrained

Routing, exceptions and sdc, which failed in despreader-route-1, now pass.

The pad buffer of ``clk_dec`` took the port's own net for its input and
left the port's name on the net that it drove. The written netlist then
joined the port and the pad's output under one name, so the decoder side
of both SRAMs lost its clock in simulation. The pad stage now keeps a
port on its net and moves the loads to the pad's output instead. The
reset crossings are listed, both resets get 2.0 ns budgets, and each
reset's path into the other domain's synchronizer is bounded by one core
period. This database is not used further, and despreader-route-3
rebuilds the partition with these fixes.
