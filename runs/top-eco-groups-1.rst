top-eco-groups-1: the top's ECO rounds again, with a clock buffer for each group of slow pins
=============================================================================================

rebuild-3's top missed sign-off's clock slew on one lockup latch,
``scan_lockup_13``, at 155.27 ps at typical against 150 ps. The tree's
buffer of 16 ``wire37786`` drove two lockup latches 1,143 um apart
(``scan_lockup_10`` at x 2,311 um beside it, ``scan_lockup_13`` at x
3,455 um), and the first ECO round put one buffer of 8 for both at their
middle, x 2,881 um, which left each latch at the end of 570 um of wire.
The second round upsized it to a buffer of 16, and the last round adds no
clock buffer, so the far latch kept its long wire.

The ECO now groups a driver's slow clock pins by place: a pin joins the
first group whose first pin lies within 100 um of it (Manhattan), and
each group gets its own buffer of 8 at its middle (``flow/eco.tcl``,
``repair_clock_slew``). A far pin then gets a buffer beside it, and the
long wire moves to that buffer's input. Nothing else changed. Both ECO rounds and the final,
GDS and picture stages ran again on rebuild-3's routed top, on 8 threads
(``NUM_CORES=8``). The partition's ECO stage ran again too, since its
stamp hashes ``flow/eco.tcl``; its single round adds no clock buffer, and
it wrote the same ``final.odb`` (the GDS differs in its time stamps only).

ECO rounds
----------

Round 1 found the same 25 slow clock pins as rebuild-3 and now placed 21
buffers for them, against 14; the two latches got ``eco_clock_19`` at
(3,458.4, 1,358.9) and ``eco_clock_20`` at (2,315.0, 1,355.1) um. The
rest of round 1 matches rebuild-3's: two drivers over their slew or
capacitance limits upsized, two slow outputs buffered, one delay cell for
14 shift hold endpoints, 237 nets routed again. Round 2 found no clock pin
over 0.18 ns::

    eco: 0 clock pins over 0.18 ns at slow; 0 of their drivers upsized, 0 buffered
    eco_guard: wns clk_core: -0.300 -> 0.038 ns
    eco_guard: hold fast: 0.059 -> 0.099 ns
    final: the final database comes from 9_eco_2

================================ =================== ===================
Stage (flow extraction)          rebuild-3           top-eco-groups-1
================================ =================== ===================
detailed route, setup / hold     -0.300 / -0.175 ns  -0.300 / -0.175 ns
ECO round 1, setup / hold        -0.013 / +0.020 ns  -0.006 / +0.059 ns
ECO round 2 (final), setup /     +0.027 / +0.100 ns  +0.038 / +0.099 ns
hold
final insertion max, spread      4.598 / 1.743 ns    4.623 / 1.765 ns
at slow
cells, area                      59,752,             59,747,
                                 1,080,651 um2       1,080,689 um2
================================ =================== ===================

Sign-off
--------

The partition's sign-off ran again on the rewritten GDS and passed::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's first run passed every check and found the pending row of the
clock slew empty::

    FAIL  clocks       13 of 14 items passed, 968 s
            fail pending/*: nothing fails under the pending row vsr_top:clocks: remove the row
    PASS  record       20 of 20 items passed, 0 s

With the row removed, a run with ``--record`` wrote this layout's figures
to ``runs/signoff.csv``::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ =================== ===================
Figure (sign-off)                rebuild-3           top-eco-groups-1
================================ =================== ===================
setup, func slow                 +0.027 ns           +0.039 ns
hold, worst (shift fast)         +0.097 ns           +0.097 ns
clock slew at typical            155.3 ps (1 pin     136.0 ps
                                 over)
IR drop                          0.155%              0.155%
power, ``realtime`` run          63.61 mW            63.61 mW
logic cells (size check)         38,868              38,868
top mutants                      26 of 30, 20 of 20  26 of 30, 20 of 20
================================ =================== ===================

Own checks
----------

``make -j3 checks`` ran on the first sign-off run's netlists and
parasitics of both levels::

    SCAN PASS (partition and top)
    RESET PASS
    hold: total, partition x 4: 16391 hold buffers, 267658.5 um2 of 4348293.1 um2 standard-cell area in 273663 cells, 6.16% (limit 10%)
    total            idle  33.7306 mW of full-load cells  237.6578 mW:  14.2% (13.8% without SRAMs), over the plan
    clocks: vsr_top: MISS clk_core insertion delay 4.623 ns at slow over 3.0 ns
    clocks: vsr_top: MISS clk_core spread 1.765 ns at slow over 0.8 ns
    flat: func slow_1p08V_125C: MISS clk_core setup slack -0.138 ns at u_control/u_egress/desc_out_data[35]$_DFF_PN0_/D
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.393 ns at u_part1/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    floorplan: vsr_despreader: MISS starting utilization 58.6%, not the specification's 53%
    floorplan: vsr_top: MISS starting utilization 46.5%, not the specification's 52%

Against rebuild-3, the tree's latest register comes 0.025 ns later and
its spread is 0.022 ns wider at slow.

The flat setup miss was traced on rebuild-3's sign-off netlists (one
flat session at slow with a full path report). The path starts at the
input ``desc_out_ready``, whose 3.7 ns budget counts from the clock's
mean arrival. The flat session takes that mean over all 26,577 registers
of the chip (3.719 ns at slow on this layout), the partitions' included,
and the top's sign-off over the top's 7,001 registers (3.286 ns). The
egress register's clock comes early against the flat mean, so its path
has less time flat, and the two hold delay cells on the input (0.58 and
0.63 ns at slow) are in that path.
The path meets the top's own sign-off; the flat miss follows from the
tree's spread.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran with
``HANDOFF_RUN=top-eco-groups-1``. Layout, ports and constraints pass at
both levels, and the partition's timing views pass at every corner
within 1.7 ps. The top's timing view misses as on top-eco-rounds-1::

    arcs: vsr_top slow vsr_top_slow.lib: FAIL, 1023 misses
    arcs: vsr_top typ vsr_top_typ.lib: FAIL, 1004 misses
    arcs: vsr_top fast vsr_top_fast.lib: FAIL, 980 misses
    arcs: vsr_top slow vsr_top_slow.lib: latency clk_dec rise min: 1 over the tolerance, largest -1466.0 ps

The largest data-arc differences at slow are 93.7 ps at the decoder
outputs and 65.2 ps at the decoder inputs.

Not run
-------

The flow was not rerun from synthesis; the top's routed database is
rebuild-3's. A ``--release`` run of either level was not made.
