top-eco-rounds-1: the ECO in two rounds on top-route-8's routed top
====================================================================

top-route-8's routed top stood at -0.637 ns of setup at func slow, and its
ECO, rejected by its guard, had taken it to -1.017 ns, so that a ``make``
of main built no final top. This record covers the ECO changes since, two
trials on a copy of the routed database in a scratch build folder, and the
rebuild of the top from the detailed route in ``build/`` with the committed
flow. Nothing before the ECO stage was run again: the partition's views came
out the same (its ECO reran, since the stage's scripts changed), so the top's
stamps up to the detailed route held.

Cause
-----

The ECO destroys the wire of every net whose pins changed and routes it
again with an incremental global route. That route sees the routed level's
wires as congestion. In the rejected ECO a hold delay cell took the scan
load of ``g_boundary[1].u_boundary/sts_fin_index_q[3]``'s output net
(``fin_index[11]``); the net, 0.7 mm of guides before, got 3.2 mm of
guides, spanning 1.03 mm in x, and came back from the detailed router at
0.552 pF with 3.48 ns of slew at the register's output (read from the
guides in ``8_route.odb`` and ``9_eco.odb`` and from the ECO's final
report).

Fixes
-----

* Guides (23d9e89, ``flow/eco.tcl``): each touched net that the route had
  routed keeps its guides; after the incremental route, a net whose new
  guides are longer than 1.5 times the old ones and by more than 250 um
  gets its old guides back, and each pin that they do not reach (a new cell
  beside the load that it took over) gets a patch on Metal1 to Metal3 to
  the nearest old guide. 250 um of wire is about 50 fF. The partition's
  longest detour was 209 um, so its ECO is unchanged.
* Guard (23d9e89, 3b8e22c): ``flow/eco_guard.py`` exits 3 on a rejection
  and 1 on a report that it cannot read; ``flow/final.sh`` takes the final
  database from the last ECO round that the guard accepts against the start
  of every round up to it, else the round before, else the detailed route,
  and writes ``final.source``. ``make eco-guard-check`` runs the guard on
  written figures in CI (accept, reject with status 3, stop with status 1).
* Clock slew (23d9e89, 3b8e22c): a clock driver with pins over 0.18 ns of
  slew at slow and no larger size gets a buffer of 8 at the middle of those
  pins, only in a round that another round follows.
* Shift hold (66e1241): ``flow/eco_shift.tcl`` lists the endpoints below
  ``ECO_SHIFT_HOLD_MARGIN`` (0.05 ns at the top, none in the partition) in
  shift mode, one session a corner, as sign-off times them; the ECO puts
  delay cells in front of them, counting what the func hold repair has
  already added.
* Rounds (3b8e22c): ``flow/eco.sh`` runs a round from any routed stage; the
  top takes two (``ECO_ROUNDS = 2`` in ``flow/vsr_top.eco.mk``), the second
  on the first's routed wires.

Trials on a copy of the routed top
----------------------------------

Both ran in a scratch checkout with its own build folder, on a copy of
top-route-8's ``build/``; their code differs from the committed code as
stated.

Trial 1, one round, the old guides put back where the new ones were 1.5
times longer plus one gcell row (23 nets), no clock buffers and no shift
pass::

    eco: fin_index\[11\]: guides 3240.0 um against 698.4 um before, old guides put back
    eco: old guides put back on 22 nets, 26 pins patched to them
    eco_guard: wns clk_core: -0.637 -> -0.045 ns
    eco_guard: hold fast: -0.028 -> 0.099 ns

A sign-off of trial 1 (``signoff run``, not recorded) passed ``antenna``
and ``electrical``; setup missed by 0.045 ns on 3 endpoints and shift hold
by 0.016 ns at fast on ``desc_in_data[44]`` into
``u_control/u_ingress/packet[44]``, and 15 clock pins stood over 150 ps at
typical (292 ps).

Trial 2, a second round on trial 1's database with the committed round
code but clock buffers in every round: setup went from -0.045 to +0.028 ns,
and hold to -0.057 ns at fast, so the guard rejected the round and the
final stage took trial 1's. The miss sat at
``u_control/u_config/dispatch_enable``'s scan input: a clock buffer of that
round, placed at its one far register, added 0.5 ns to that register's
clock, and the round's hold repair had read the new net without its wire.
Hence clock buffers only where another round follows.

The rebuild
-----------

``make vsr_despreader.gds vsr_despreader.views`` (4 threads) and
``make vsr_top.gds vsr_top.image`` (8 threads) at 3b8e22c, from the
detailed route of top-route-8 on. Round 1::

    eco: 24 clock pins over 0.18 ns at slow; 0 of their drivers upsized, 8 buffered
    eco: 9 pins over their slew or capacitance limit; 2 of their drivers upsized, 2 buffered
    eco: 1 slow outputs on setup paths within 0.05 ns buffered
    eco: 12 delay cells in front of 28 shift-mode hold endpoints; 1 left
    eco: 412 nets to route again; cells 60410 -> 60547
    eco: old guides put back on 6 nets, 4 pins patched to them

The one shift endpoint left, ``u_control/u_egress/out_is_read``, read
+0.045 ns (under the margin, over zero) and had 1.131 ns of func setup
slack against the 1.5 ns that a delay cell needs. Round 2::

    eco: 0 clock pins over 0.18 ns at slow; 0 of their drivers upsized, 0 buffered
    eco: 0 pins over their slew or capacitance limit; 0 of their drivers upsized, 0 buffered
    eco: 34 nets to route again; cells 60582 -> 60594

No antenna violation was left after either round's repair (16 nets, then
1, before the repairs). The flow's own extraction, in ns:

================================ ============ ============ ============
                                 detailed     round 1      round 2
                                 route        (9_eco)      (9_eco_2,
                                                           final)
================================ ============ ============ ============
``clk_core`` setup WNS           -0.637       -0.052       +0.029
``clk_core`` setup TNS           -22.917      -0.154       0.000
``clk_dec`` setup WNS            +0.790       +0.784       +0.784
hold at fast                     -0.028       -0.065       +0.101
cells                            60,397       60,569       60,584
cell area (um2)                  1,098,460    1,101,112    1,101,334
================================ ============ ============ ============

The first two columns are the rounds' ``_before`` reports, on the
extraction of the stage that each round starts from. The final stage took
round 2 (``final: the final database comes from 9_eco_2``). Its tree
report at slow: ``clk_core`` 3.382 ns mean, 2.821 ns earliest, 4.686 ns
latest, 1.865 ns spread.

Shift-mode clock pins
---------------------

``scripts/shift_pins.tcl`` (new) reads a stage with the shift constraints
and prints each partition's two clock pins, at their nominal arrival
without the derates. On the final database, on its extraction, the
``clk_dec`` pins stand -0.175 to +0.016 ns from the ``clk_core`` pins at
slow and -0.119 to -0.040 ns at fast; a flat session on sign-off's
netlists and parasitics read the same for partition 1 (4.098 and
4.117 ns at the partition's first clock buffers). The own checks below
show that this balance is not enough.

Sign-off
--------

The partition first, ``signoff run signoff/vsr_despreader.toml -j 4
--record`` on the rebuilt partition::

    SIGNOFF PASS vsr_despreader: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 18 figures went into ``runs/signoff.csv`` unchanged. Then the top,
``signoff run signoff/vsr_top.toml -j 12 --record``, with the pending rows
of top-route-8 still in place::

    SIGNOFF FAIL vsr_top (not signed off): 26 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Each of the five failed only on its pending row (``nothing fails under the
pending row vsr_top:slack: remove the row``), and the run wrote the top's
18 figures into ``runs/signoff.csv``. The five rows were removed, and the
run was repeated (``-j 8``)::

    SIGNOFF PASS vsr_top: 31 passed; not applicable: frozen, rebuilt, faults

========================================= ================= =================
Figure (sign-off)                         top-route-8,      this run
                                          no ECO
========================================= ================= =================
setup, func slow                          -0.637 ns         +0.029 ns
hold, worst of both modes and corners     -0.069 ns         +0.008 ns
clock slew at typical                     296.9 ps, 15 pins 133.4 ps, none
slew / capacitance pins over the limit    7 / 2             0 / 0
antenna nets over the rule                4                 0
power, sign-off workload                  66.15 mW          66.16 mW
cell area                                 1,098,500 um2     1,101,334 um2
IR drop                                   0.156%            0.155%
========================================= ================= =================

The worst setup path runs from ``g_boundary[2].u_boundary/rep_valid_q``
into ``u_control``'s canceller input ``u_canceller/replica_sum[37]``. The
worst hold, +0.008 ns in shift at fast, is ``desc_out_ready`` into
``u_control/u_egress/out_is_read``, the one shift endpoint that the ECO
left (the flow read +0.045 ns there, 37 ps more than sign-off, as at
``packet[4]`` before). Register skew stays at 2.089 ns at slow; the
``clocks`` check judges port skew (0.312 ns at most against 0.5) and
slew, and the level's 0.8 ns and 3.0 ns stand in the own checks.

Layout: ``runs/vsr_top_eco1.png``.

The release bars, each level in a folder of its own:
``signoff run signoff/vsr_top.toml -j 6 --release`` ended
``SIGNOFF PASS vsr_top: 31 passed``, and
``signoff run signoff/vsr_despreader.toml -j 4 --release`` ended
``SIGNOFF PASS vsr_despreader: 30 passed``.

Own checks
----------

``make -k -j 3 scan-sim reset-sim idle-power flat-timing hold-area
level-clocks level-floorplan NUM_CORES=3`` on the sign-off outputs of both
levels:

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
scan shift simulation          every chain of both levels flushes           PASS
four-state reset simulation    no control output unknown after reset        PASS
hold-buffer area               partition 7.46% (60,942 of 816,901 um2);     PASS
                               top 2.48% (27,359 of 1,101,334 um2, 1,676
                               cells); 6.21% in total with four partitions
                               (limit 10%)
idle against full-load power   partition 5.9%, top 42.9% (25.97 of 60.49    FAIL
                               mW), total 15.2% (36.70 of 241.70 mW)
                               against 15%
level clocks                   partition passes; top ``clk_core`` 4.686 ns  FAIL
                               latest against 3.0, spread 1.865 ns at slow
                               and 0.864 ns at fast against 0.8
floorplan                      both levels                                  PASS
flat timing                    func setup +0.029 ns and hold met at every   FAIL
                               corner; spread 1.865 ns at slow; shift hold
                               -0.417 ns at slow inside partition 1
============================== ============================================ =========

The idle power of the top level alone rose from 23.81 mW on release-1 to
25.97 mW, and the total crossed the 15% limit by 0.2 points; top-route-8's
202 repeaters on the clock wires toggle in idle too. The flat shift miss,
traced in a flat session on the same netlists and parasitics::

    clk_scan -> input35387 0.29 -> u_core_mux 2.28 -> u_gate_part1 3.68 -> gate_clk_2_pin 3.86 -> launch 5.38
    clk_scan -> input35387 0.32 -> u_dec_mux 2.25 -> block_clk_1_* 4.30 -> 12 clock_pad_clk_dec -> capture 6.74
    data 0.58 ns; hold time 0.24 ns; reconvergence pessimism 0.17 ns; slack -0.42 ns

The two pins stand within 0.02 ns at nominal arrival, but the two paths
part at the scan clock's input buffer, and the early and late derates of
5% on the 3.6 and 4.0 ns between there and the pins part them by about
0.4 ns. Inside the partition the ``clk_dec`` tree, padded to the
``clk_core`` registers' mean, runs 2.44 ns from the pin against 1.52 ns
for this register's ``clk_core`` branch; the partition's own sign-off,
with both pins at one ideal time, holds this endpoint by +0.200 ns at slow
and +0.021 ns at fast. The fix belongs to the partition (a shift-mode hold
margin on its ``clk_core`` to ``clk_dec`` paths that covers the top's
derates) or to the top's scan clock (one trunk to both muxes), and needs a
rebuild of both levels; it was not made.

``make -k checks-bad NUM_CORES=4`` on the same build: every check
rejected its bad input::

    SCAN FAIL chain 0 length 4894, 4926 of 4959 bits differ, first after edge 4894
    RESET FAIL desc_out_valid is x at 465.000 ns, 261.900 ns after release
    POWER FAIL total idle power is 112.7% of full-load standard-cell power, over the limit of 15%
    flat: the black-box case failed, as it must
    flat: the case without partition parasitics failed, as it must
    hold: the bad case failed, as it must
    clocks: the bad case failed, as it must
    floorplan: the bad case failed, as it must

Hand-off
--------

``make handoff-views HANDOFF_RUN=top-eco-rounds-1`` wrote both levels'
views, and ``make handoff-check`` held them against one another: 11 of
the 14 checks pass. The top's timing view misses the boundary-arc check at
every corner (1,007 misses at slow, 996 at typical, 974 at fast), up to
97.6 ps at the decoder outputs and 69.4 ps at the decoder inputs at slow,
and 1.466 ns on the ``clk_dec`` latency arcs, as on handoff-5; the
partition's views pass within 1.7 ps. ``make handoff-check-bad`` ended
``handoff-check-bad: all 6 broken views were rejected``.

Not run
-------

A ``make signoff`` from a clean checkout was not run at this commit: the
top's stages up to the detailed route come from top-route-8's run (17ebf89,
detailed route on 12 threads), whose stage scripts have not changed since.
No stage before the ECO was changed to close the misses above.
