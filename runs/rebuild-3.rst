rebuild-3: both levels rebuilt with the control fixes and the frozen outlines
=============================================================================

Four faults of the control unit were mended at the top: the cancel queue
now issues and reports its slots oldest first, the entry table asks the
queue for the entry's index in the cycle that takes a ``FINISH`` or
``CANCEL_DONE`` update, the ``RESTART`` carries the rings' write pointers
as the flush left them, and the ingress reads every allocated entry's
generation from the table SRAM, which ``rst_core_n`` does not clear. Both
floorplans now take a frozen outline and pin plan, and the top's tree stage
ran without the clock wire repeaters (top-grt-9). Both levels were rebuilt
from synthesis on this machine with the committed flow, on 12 threads
(``NUM_CORES=12``), in ``build/``.

Partition
---------

The partition's RTL did not change. Its floorplan with the frozen outline
and pin plan wrote the same ``2_floorplan.def`` as the sized floorplan
before it, and the level came out with release-1's figures::

    floorplan: core 1083.36 x 1292.76 um, die 1103.52 x 1315.44 um, 53.0% of the core used
    pin plan: 365 pins placed from /work/main/flow/pins_vsr_despreader.tcl
    report: final clk_core wns 0.758 tns 0.000 endpoints 9998
    report: final hold at fast 0.168
    report: final 53479 cells, 816901 um2

Top floorplan and pins
----------------------

The top's pin plan was written by ``scripts/pin_plan.tcl`` from the
floorplan that the ``place_pins`` version of the script gave. The netlist
before the control fixes gives the same 438 pins on this machine. Every
group of pins lies where the integration notes put it, except ``scan_en``,
which lies at y 1,336.02 um where they gave 1,326.78 um; the old database
is gone, so the cause was not found. The control fixes add 5,142 um2 of
cells at synthesis (643,437 against 638,295 um2 at fbd658d)::

    floorplan: core 4538.88 x 2256.66 um, die 4559.04 x 2279.34 um
    floorplan: 43.7% of the core outside the partitions is used
    pin plan: 438 pins placed from /work/main/flow/pins_vsr_top.tcl

On the netlist that placement reads (``4_pdn.odb``, after the scan twins)
the starting utilization is 58.6% in the partition and 46.5% at the top,
against the specification's 53% and 52% (floorplan check).

Top tree, routes and ECO
------------------------

The tree stage ran without the clock wire repeaters, as top-grt-9 had
tried. The tree builder's own long-wire repair put 11 buffers on 7 wires.
The detailed route took three antenna rounds (201, 26 and 3 nets) and left
2 nets over the antenna ratio, which the first ECO round's own antenna
round repaired. Figures on the flow's estimates and extraction at slow
(setup, ``clk_core``) and fast (hold):

================================ =================== ===================
Stage                            top-route-8 and     rebuild-3
                                 top-eco-rounds-1
================================ =================== ===================
tree stage, setup / hold         +0.076 / n.a. ns    +0.008 / +0.067 ns
tree stage, insertion max,       4.624 / 1.798 ns    4.015 / 1.026 ns
spread
global route, setup (TNS)        -0.733 (-39.7) ns   -0.657 (-24.4) ns
global route, hold               -0.134 ns           -0.434 ns
global route, insertion max,     4.999 / 2.102 ns    5.249 / 2.205 ns
spread
detailed route, setup (TNS)      -0.637 (-22.9) ns   -0.300 (-2.4) ns
detailed route, hold             -0.028 ns           -0.175 ns
ECO round 1, setup / hold        -0.052 / -0.065 ns  -0.013 / +0.020 ns
ECO round 2 (final), setup /     +0.029 / +0.101 ns  +0.027 / +0.100 ns
hold
final insertion mean, max,       n.a.                3.284, 4.598,
spread                                               1.743 ns
cells, area                      60,584,             59,752,
                                 1,101,334 um2       1,080,651 um2
================================ =================== ===================

Round 1 buffered 25 clock pins over 0.18 ns (14 buffers, 1 driver
upsized), put one delay cell in front of 14 shift hold endpoints, and
routed 230 nets again; one net got its old guides back. Round 2 upsized
two clock drivers and routed 20 nets again. The guard accepted both
rounds::

    eco_guard: wns clk_core: -0.300 -> 0.027 ns
    eco_guard: hold fast: 0.020 -> 0.100 ns
    final: the final database comes from 9_eco_2

Without the repeaters the tree reads 0.4 ns shorter at its latest
register than top-route-8's at the tree stage, and the final level 0.088
ns shorter and 0.122 ns narrower than top-eco-rounds-1's, but the global
route's estimate of the long clock wires still put its latest registers
past 5 ns, and the level still misses the specification's 3.0 ns and
0.8 ns.

Sign-off
--------

The partition's sign-off ran again after the testbench gained the tests
of the four faults and the two tests for mutants that had survived
(``interpolator_limits`` and ``cancel_dec_reset``)::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its 20 recorded figures equal those of release-1 (setup +0.758 ns, hold
+0.021 ns in shift at fast, clock slew 118.59 ps, 816,901 um2, 6.782 mW).
Its mutants rose from 27 to 28 of 30 and from 18 to 19 of 20 in control
logic.

The top's sign-off passed every check but two::

    fail slew/func/typ_1p20V_25C: 155.27 ps (at most 150), scan_lockup_13/GATE_N; 1 of 7458 pins over
    fail power_mw: 63.611, recorded as 66.158 (within 1.32)

The power figure differs from top-eco-rounds-1's record because the
layout is new. A second run with ``--record`` wrote rebuild-3's figures to
``runs/signoff.csv``; that run ended `SIGNOFF OPEN vsr_top: 29 passed; open: clocks`. The slew miss stands in
``signoff/pending`` as ``vsr_top:clocks``. The lockup latch hangs on
``eco_clock_13``, the buffer of 8 that the first ECO round placed at the
middle of two slow pins far apart; the second round upsized it to a
buffer of 16, which left the latch at 0.206 ns on the flow's extraction at
slow, and a last round adds no clock buffer. The next fix is to buffer
slow clock pins by place rather than at their middle.

================================ =================== ===================
Figure (sign-off)                top-eco-rounds-1    rebuild-3
================================ =================== ===================
setup, func slow                 +0.029 ns           +0.027 ns
hold, worst (shift fast)         +0.008 ns           +0.097 ns
recovery, func slow              +2.843 ns           +3.217 ns
clock slew at typical            133.4 ps            155.3 ps (1 pin)
IR drop                          0.155%              0.155%
power, ``realtime`` run          66.16 mW            63.61 mW
logic cells (size check)         38,645              38,868
top mutants                      26 of 30, 20 of 20  26 of 30, 20 of 20
================================ =================== ===================

Own checks
----------

``make -j3 checks`` ran on the sign-off's netlists and parasitics of both
levels::

    SCAN PASS (partition and top)
    RESET PASS
    hold: total, partition x 4: 16391 hold buffers, 267658.5 um2 of 4348255.0 um2 standard-cell area in 273668 cells, 6.16% (limit 10%)
    total            idle  33.7323 mW of full-load cells  237.6307 mW:  14.2% (13.8% without SRAMs), over the plan
    clocks: vsr_top: MISS clk_core insertion delay 4.598 ns at slow over 3.0 ns
    flat: func slow_1p08V_125C: MISS clk_core setup slack -0.136 ns at u_control/u_egress/desc_out_data[35]$_DFF_PN0_/D
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.394 ns at u_part1/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    floorplan: vsr_despreader: MISS starting utilization 58.6%, not the specification's 53%
    floorplan: vsr_top: MISS starting utilization 46.5%, not the specification's 52%

The hold-buffer count now takes every delay cell that the flow inserts
for hold: the top's 1,463 are 1,460 repair cells, 2 from the global
route's pass and 1 from the ECO's shift pass (2.21%, against 2.48% on
top-eco-rounds-1 under the old count). Idle power passes at 14.2% in total
(top-eco-rounds-1: 15.2%), with the top level alone at 40.4% (42.9%), as
top-grt-9 expected from the tree without clock wire repeaters.

The flat setup miss is new: top-eco-rounds-1 met flat setup. The top's
sign-off, which times the partitions by their views, reads +0.027 ns at
its worst path, so the egress path's flat delay differs from what the
partition views give; it was not traced in this run.

Not run
-------

The hand-off views and their checks (``make handoff``,
``handoff-check``) and a ``--release`` run of either level were not made
for rebuild-3. The ECO fix for the slew miss was not tried.
