rebuild-6: the top laid out with the lead-first cancel sweep, the egress word choice and small gated trees of buffers of 4
==========================================================================================================================

This layout takes the two RTL changes of rebuild-5 (``runs/rebuild-5.rst``)
with their tests, and one flow change at the tree stage, all in a working
checkout that is not part of this tree:

- The canceller starts a sweep only with the partition of the oldest open
  cancel, and other ready segments join it only within 512 words of that
  cancel's segment, so each sweep completes the oldest open cancel and
  covers at most 3,074 words (specification, Scheduling). ``cancel_spread``
  and ``cancel_pairs`` fail on the RTL before the change (longest waits of
  37,031 and 37,525 cycles, the second with 26 wrong soft symbols) and pass
  on it (13,479 and 2,752 cycles).
- The link egress chooses its output word from the load conditions
  without the open output, so ``desc_out_ready`` reaches only the output
  gate's enable and the flags.
- The tree stage resizes the buffers of every small gated tree, a clock
  gate with at most 16 registers behind buffers alone, to buffers of 4
  (settings ``CLOCK_SMALL_TREE_BUFFER`` and ``CLOCK_SMALL_TREE_LOADS`` of
  the top's tree stage, and a procedure ``shrink_small_trees`` in the
  tree stage's clock script, both in that checkout).
- The global route's antenna repair takes the top's allowed overflow, as
  in rebuild-5.

Why the tree stage changed
--------------------------

rebuild-5's detailed route stalled with 1,289 of its 1,291 violations in
one spot of the bank channel, x 3,496 to 3,778 um and y 1,719 to 1,816 um,
which the tree stage had filled with 185 buffers of 16. The tree builder
gives every clock net a root buffer and builds each level with its
characterization buffer, the last of ``CLOCK_TREE_BUFFERS`` (its log
reads ``Root buffer is sg13g2_buf_16``, ``Sink buffer is sg13g2_buf_16``).
Each of the entry table's 230 gates clocks six registers, and each got
three buffers of 16: a root and two branches. The clock gates move to
their registers' middle before the tree is built, and the entry
registers of several groups lie around that spot.

The resize was first measured on rebuild-5's tree database: 244 gated
trees qualify, with 742 buffers (33,657 um2 as buffers of 16, 10,770 um2
as buffers of 4). On the placement estimate at slow, the registers of the
entry table clock 0.021 ns later on average (from 0.039 ns earlier to
0.151 ns later), and the level's ``clk_core`` mean moves by 0.008 ns.
Buffers of 8 would have kept 17,502 um2.

Stages
------

The top's stages from the tree stage on ran on 10 threads
(``NUM_CORES=10``) from rebuild-5's placement, which the change does not
touch; its synthesis and placement are rebuild-5's. Figures come from the
flow's estimates, setup at slow (``clk_core``) and hold at fast, with
areas in um2 and lengths in um:

================================ ============ ============ ============
Stage                            rebuild-3    rebuild-5    rebuild-6
================================ ============ ============ ============
tree stage, setup / hold         +0.008 /     -0.131 /     -0.132 /
                                 +0.067       +0.082       +0.082
tree stage, standard-cell area   1,049,418    1,064,100    1,041,654
tree stage, insertion max /      4.015 /      4.506 /      4.508 /
spread at slow                   1.026        1.468        1.470
global route, setup (TNS)        -0.657       -1.170       -0.059
                                 (-24.4)      (-52.7)      (-0.2)
global route, hold               -0.434       -0.302       -0.418
global route, overflow           0            5            5
global route, wirelength (um)    8,527,939    9,002,620    8,827,077
global route, insertion max /    5.249 /      4.873 /      4.896 /
spread at slow                   2.205        1.715        1.741
global route, spread at fast     1.336        0.917        0.968
================================ ============ ============ ============

The level holds 2,274 buffers of 16 after the tree stage, against 3,015
on rebuild-5. In the channel spot (300 by 100 um at x 3,496 to 3,778 um and
y 1,719 to 1,816 um) the tree stage left 45 buffers of 16 and 118 of 4
(3,754 um2), where rebuild-5's tree stage left 167 buffers of 16 (7,575
um2). The cells there fill 85% of the box with 6,460 pins after the tree
stage; rebuild-3's, which routed, filled it to 89% with 6,157 pins.

The global route's final pass left five gcells one track over
(``7_grt_congestion_timing.rpt`` names two, at x 2,441 and 3,197 um, y
1,368 to 1,462 um, between the partitions and bank 2), as on rebuild-5.
The detailed route was started on it, since the router leaves that
overflow to the detailed router and setup stood at -0.059 ns.

Detailed route
--------------

The detailed route ran from 18:28 to 21:42 on 10 threads. Its first route
reached no violation after 17 passes, in violations after each pass::

    60,083, 24,752, 23,935, 2,158, 766, 464, 302, 135, 107, 92, 61, 43, 31,
    30, 30, 30, 0

rebuild-5 had 1,291 after eleven passes, with 1,289 of them in the channel
spot. The antenna rounds then found 193, 26 and 2 nets over the antenna
ratio and routed the repaired nets again each time (22, 12 and 4 passes
to no violation), and the last check found none. The first route took about
67 minutes; the second antenna round's passes at 96, 83 and 83
violations kept one thread busy for about 35 minutes. On the flow's extraction the routed top reads::

    report: 9_eco_before clk_core wns -0.245 tns -0.637 endpoints 15863
    report: 9_eco_before hold at fast -0.251
    report: 9_eco_before 61260 cells, 1080649 um2

ECO rounds
----------

Round 1 found 207 clock pins over 0.18 ns at slow on the routed wires,
against 25 on rebuild-3. It upsized 62 of their drivers and placed 18
buffers of 8 by group; six more drivers over their slew or capacitance
limit were upsized or buffered. It put 32 delay cells in front of 86
shift-mode hold endpoints, most of them at partition 2's boundary
registers (down to -0.252 ns at fast before the round), and routed 546
nets again (rebuild-3: 230). 74 of them came out over 1.5 times and over
250 um longer than their old guides, most of them boundary registers'
``job_lag`` nets at 3 to 5 times, and got their old guides back. Its detailed route
took 13 passes to no violation from 6,251 (rebuild-3: 5 passes from 1,874),
and two antenna rounds routed again after it. Round 2 upsized six clock
drivers and routed 40 nets again. The guard accepted both rounds::

    eco_guard: wns clk_core: -0.245 -> 0.009 ns
    eco_guard: hold fast: -0.251 -> 0.063 ns
    eco_guard: wns clk_core: 0.009 -> 0.041 ns
    eco_guard: hold fast: 0.063 -> 0.097 ns
    final: the final database comes from 9_eco_2

================================ =================== ===================
Stage (flow extraction)          top-eco-groups-1    rebuild-6
================================ =================== ===================
detailed route, setup (TNS) /    -0.300 (-2.4) /     -0.245 (-0.6) /
hold                             -0.175 ns           -0.251 ns
ECO round 1, setup / hold        -0.006 / +0.059 ns  +0.009 / +0.063 ns
ECO round 2 (final), setup /     +0.038 / +0.099 ns  +0.041 / +0.097 ns
hold
level clocks, mean / max /     3.286 / 4.623 /     3.495 / 4.513 /
spread at slow                   1.765 ns            1.702 ns
level clocks, spread at fast            1.043 ns            0.920 ns
cells, area                      59,747,             61,520,
                                 1,080,689 um2       1,085,247 um2
================================ =================== ===================

The layout picture, ``vsr_top_rebuild6.png``, was drawn by the image stage
from the final database:

.. image:: vsr_top_rebuild6.png

Sign-off
--------

The partition's stages from the tree stage on ran again in a copy of its
build folder with the changed tree scripts, on 4 threads. The resize
applies only where ``CLOCK_SMALL_TREE_BUFFER`` is set, which the partition
does not set, and the copy wrote the same tree, route, ECO and final DEF,
the same netlist, abstract and Liberty views as the build held (whose
final DEF is rebuild-3's), and SPEF and GDS files that differ from the
build's in their time stamps only. The copy's files then
replaced the build's, and the partition's sign-off ran again::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off ran with ``--record`` on its final database, on 8
threads beside the own checks and the hand-off, and passed every check::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` wrote its figures to the working checkout's
``runs/signoff.csv``; this tree's file keeps top-eco-groups-1's.

================================ =================== ===================
Figure (sign-off)                top-eco-groups-1    rebuild-6
================================ =================== ===================
setup, func slow                 +0.039 ns           +0.041 ns
hold, worst (shift fast)         +0.097 ns           +0.097 ns
clock slew at typical            136.0 ps            146.4 ps
IR drop                          0.155%              0.142%
power, ``realtime`` run          63.61 mW            64.28 mW
clock network power              20.43 mW            21.19 mW
logic cells (size check)         38,868              39,616
synthesized cells                43,192              44,033
top mutants                      26 of 30, 20 of 20  26 of 30, 20 of 20
lines, branches                  99.7%, 99.2%        99.7%, 99.2%
cells, area                      59,747,             61,520,
                                 1,080,689 um2       1,085,247 um2
================================ =================== ===================

The four surviving mutants are those that the specification lists
(numbers 14, 16, 22 and 28 of the draw).

Own checks
----------

``make -j3 checks`` ran on the sign-off's netlists and parasitics of both
levels beside the top's sign-off (``NUM_CORES=4``)::

    SCAN PASS (partition and top)
    hold: total, partition x 4: 16946 hold buffers, 276721.4 um2 of 4352850.8 um2 standard-cell area in 275436 cells, 6.36% (limit 10%)
    clocks: vsr_top: MISS clk_core insertion delay 4.513 ns at slow over 3.0 ns
    clocks: vsr_top: MISS clk_core spread 1.702 ns at slow over 0.8 ns
    clocks: vsr_top: MISS clk_core spread 0.920 ns at fast over 0.8 ns
    flat: func slow_1p08V_125C: MISS asynchronous recovery slack -0.142 ns at u_part0/g_corr[8].u_correlator/accumulator_i[14]$_DFF_PN0_/RESET_B
    flat: func slow_1p08V_125C: MISS clk_core spread 1.702 ns over 0.8 ns
    flat: func typ_1p20V_25C: MISS clk_core spread 1.219 ns over 0.8 ns
    flat: func fast_1p32V_m40C: MISS clk_core spread 0.920 ns over 0.8 ns
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.551 ns at u_part2/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    flat: shift typ_1p20V_25C: MISS clk_scan hold slack -0.338 ns at u_part2/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    flat: shift fast_1p32V_m40C: MISS clk_scan hold slack -0.253 ns at u_part2/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    floorplan: vsr_despreader: MISS starting utilization 58.6%, not the specification's 53%
    floorplan: vsr_top: MISS starting utilization 46.6%, not the specification's 52%

The level checks (clocks, floorplan) and the flat check end in FAIL on
these misses. The scan shift and reset simulations, hold-buffer area and
idle power pass::

    RESET PASS
    total            idle  34.7311 mW of full-load cells  239.0417 mW:  14.5% (14.1% without SRAMs), over the plan
    POWER PASS

top-eco-groups-1 read 14.2% (33.73 of 237.66 mW) and 6.16% of hold
buffers; the top alone now idles at 41.2% (24.00 of 58.29 mW) and holds
3.04% of hold buffers (32,953 of 1,085,247 um2).

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran with
``HANDOFF_RUN=rebuild-6``. Layout and ports pass at both levels, and the
partition's timing views pass at every corner. The top's timing view
misses as on top-eco-groups-1, at slow by up to 120.6 ps at the decoder
outputs (top-eco-groups-1: 93.7 ps), 91.5 ps at the decoder inputs (65.2
ps) and 1.467 ns on the ``clk_dec`` latency arcs (1.466 ns)::

    arcs: vsr_top slow vsr_top_slow.lib: FAIL, 1019 misses
    arcs: vsr_top typ vsr_top_typ.lib: FAIL, 1004 misses
    arcs: vsr_top fast vsr_top_fast.lib: FAIL, 976 misses

The constraints read back in both modes at both levels pass.

The flow's SPEF of the final top and the hand-off's SPEF of the top name
two nets of a clock gate cloned before the tree stage, ``clonenet_1_u_control/u_scan/word_clk``
and ``clone_1_u_control/u_scan/u_word_gate/u_cell``, with their slashes
unescaped, and OpenSTA reads them as hierarchical names and finds no such
net (``STA-1650``, 20 times in the final stage's log, 90 times in the
hand-off's). Those two nets go without parasitics in the flow's timing and
in the hand-off views' checks. top-eco-groups-1's final stage logged
none. Sign-off's own extraction annotates every loaded net (the flat
check's sessions say so).

Flat figures against top-eco-groups-1
-------------------------------------

================================ =================== ===================
Flat figure                      top-eco-groups-1    rebuild-6
================================ =================== ===================
``func`` setup at slow           -0.138 ns           +0.041 ns, in the
                                                     canceller
``func`` setup at typical, fast  met                 +1.795, +2.719 ns
``clk_core`` spread at slow      1.765 ns            1.702 ns
``clk_core`` spread at typical   1.324 ns            1.219 ns
``clk_core`` spread at fast      1.043 ns            0.920 ns
``shift`` hold at slow           -0.393 ns           -0.551 ns
``shift`` hold at typical        -0.212 ns           -0.338 ns
``shift`` hold at fast           -0.170 ns           -0.253 ns
``func`` recovery at slow        met                 -0.142 ns
================================ =================== ===================

The link ports no longer limit flat setup: the egress's output gate
enable has +1.795 ns at typical, and the worst flat path at slow is the
canceller's own, at the top's sign-off figure. The spread at typical is
back under top-eco-rounds-1's 1.242 ns; at fast it stays over its 0.864
ns.

The shift hold miss grew at partition 2. In ``shift`` at the final stage
(``scripts/shift_pins.tcl``, flow extraction), partition 2's ``clk_dec``
pin comes 0.124 ns after its ``clk_core`` pin at slow and 0.056 ns at
fast, while the other three partitions' ``clk_dec`` pins come 0.083 to
0.163 ns before theirs. The miss lies on the partition's path from a
``clk_core`` register to a ``clk_dec`` register, so a late ``clk_dec``
pin takes from its hold directly. rebuild-5's global route had already
shown the lag (0.240 ns at slow).

The recovery miss is new. One flat session at slow with the path in full
(the own check's session, with a full path report on that endpoint) shows
the core reset leaving ``u_clock_reset/u_core_reset/stage2`` at 3.538 ns
and reaching partition 0's correlator register at 11.217 ns. The top's
reset tree carries one hold delay cell on its trunk,
``hold40322`` (``sg13g2_dlygate4sd3_1``, 0.982 ns at slow), ahead of the
branch to the partitions, and the partition's own reset fanout of buffers
of 1 adds 4.6 ns with slews up to 1.05 ns. The delay cell carries the
resizer's hold repair name; which removal endpoint it was inserted for was
not traced. On the trunk it delays every branch, those that need no
removal margin included.

What this layout leaves
-----------------------

The layout meets what it was made for: every cancel is served within the
window's margin (``cancel_spread`` and ``cancel_pairs`` pass on its RTL),
the detailed route ends clean, and flat setup is met at every corner.
It also misses two flat figures that top-eco-groups-1 met or missed by
less: shift hold, now down to -0.551 ns at slow, and recovery, -0.142 ns.
A layout that adds a flat miss does not repair the one before it, so this
layout and its RTL are not taken into this tree, which keeps
top-eco-groups-1's layout and RTL. The next layout needs, in the same
round:

- hold delay for the reset tree's removal paths on the branches that need
  it, not on the trunk that feeds the partitions;
- partition 2's ``clk_dec`` pin in ``shift`` no later than its
  ``clk_core`` pin, as the other three are.

Not run
-------

The top's synthesis, floorplan and placement were not run again for this
layout; they are rebuild-5's, from the same RTL. A ``--release`` run of
either level, ``make checks-bad`` and ``make handoff-check-bad`` were not
run. The flat path of the shift hold miss was not traced beyond the
partition pins' arrivals.
