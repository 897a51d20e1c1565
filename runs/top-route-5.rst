top-route-5: the top rebuilt with corner parasitics, root muxes at their ports and the ECO
=========================================================================================

The top was rebuilt from its floorplan in ``build/`` with the flow of
ff7b34f to e017dc8: estimates at each corner's capacitance scale
(``RC_SCALE_ESTIMATES``), the partition's latency of 2.11 and 2.30 ns from
its views read at the slow corner's scale, the root clock muxes held in
place through the tree builder, a setup margin of 0.1 ns in the repair on
global-route parasitics, antenna rounds with a ratio margin of 20, the
scan chain script that keeps a synchronizer's first stage off every
segment's end (9c5992a), and the timing ECO as the final source. The
synthesized netlist is top-route-3's. The stages ran on 8 threads, the
detailed route and the ECO on 10. In ``runs/runs.csv`` the placement is
top-place-16 and the global route top-grt-9.

Stages
------

The root muxes stayed beside their ports::

    cts: u_clock_reset/u_core_mux/u_cell at (2280.0, 2264.2) um after the tree builder
    cts: u_clock_reset/u_dec_mux/u_cell at (2279.0, 11.3) um after the tree builder

On top-route-3 the tree builder had moved them to (2158, 1803) and (1741,
792). The partitions' decoder pins came out at 2.01 to 2.07 ns (2.5 ns on
top-route-3). The register tree did not come out earlier, because the
tree stage delays it at its root to the 2.8 ns target.

============================== ============ ============ ==========
Stage, clk_core at slow        WNS          TNS          hold, fast
============================== ============ ============ ==========
placement                      -0.496 ns    -1.8 ns      -2.605 ns
tree, after repair             -0.770 ns    -26.8 ns     +0.011 ns
global route, before repair    -1.840 ns    -266.1 ns    -0.304 ns
global route                   -0.844 ns    -31.7 ns     -0.093 ns
routed (ECO's reading)         -0.798 ns    -27.1 ns     +0.027 ns
ECO, routed and extracted      -0.751 ns    -23.8 ns     +0.046 ns
============================== ============ ============ ==========

These figures are on the scaled parasitics and so read worse than
top-route-3's flow figures at every stage (top-place-15 -0.166 ns,
top-grt-8 -0.242 ns); read the same way, top-route-3's routed top stood at
-1.007 ns. Global routing ended with no overflow. The register tree read
3.063 ns mean and 1.601 ns spread after the tree stage, against 3.072 and
1.361 ns on top-route-3.

The detailed route ended with no violation and 201 nets over the antenna
rule, 4 after three rounds. The ECO resized 18 cells, swapped pins on 26,
added 25 hold buffers, routed 211 nets again and left 1 antenna net after
its rounds. Sizing alone stopped at -0.700 ns here: the worst path has 1.3
ns of clock skew against it, its capture register in the control unit's
entry table at 2.298 ns and the launch in the error counters at 3.607 ns,
and a ``sg13g2_nand3b_1``, which has no larger size, drives 130 fF at 1.77
ns of slew.

Sign-off
--------

A first ``signoff run signoff/vsr_top.toml -j 14`` was stopped once every
timing and layout item had reported, since the pending row for crossings
had nothing left to hold::

    FAIL  crossings    7 of 8 items passed
            fail pending/*: nothing fails under the pending row vsr_top:crossings: remove the row

The row was removed, the other rows rewritten with these figures, and
``signoff run signoff/vsr_top.toml -j 12 --record`` ended::

    SIGNOFF OPEN vsr_top (not signed off): 26 passed; open: antenna, slack, clocks, electrical;
    not applicable: frozen, rebuilt, faults, record

================================ =============== ===============
Figure, sign-off                 top-route-3     top-route-5
================================ =============== ===============
setup, func slow                 -1.007 ns,      -0.751 ns,
                                 128 endpoints   41 endpoints
hold, func fast                  -0.024 ns       met
hold, shift slow                 -0.658 ns       -0.689 ns
crossings                        1 miss          pass
antenna nets                     2               1 (ratio 229.9)
slew over the limit, slow        65 pins         20 pins
capacitance over the limit, slow 3 pins          1 pin
clk_core port skew               0.616 ns        0.604 ns
clock slew, typical              337 ps          356 ps
cell area                        1,044,652 um2   1,065,615 um2
wire length                      7.19 m          7.16 m
power at the realtime workload   57.1 mW         57.6 mW
================================ =============== ===============

What is left, and why:

* Setup: the worst paths end in the control unit's entry table, whose
  registers clock up to 1.3 ns before the launching registers. The clock
  spread is the cause, and sizing on the routed database cannot make it
  up. top-route-4, the ECO on top-route-3's database, came to -0.254 ns.
* Shift hold on the decoder inputs: unchanged in cause (specification,
  Clock plan). In func the decoder pins arrive 0.46 ns earlier than on
  top-route-3. In shift both the pins (3.76 ns) and the top's register
  mean (4.34 ns) arrive about 0.47 ns later, because ``clk_scan`` now
  runs from the east edge to muxes that stand at their own ports, so the
  gap of 0.58 ns against the 1.25 ns needed is as before.
* The port registers of ``clk_core`` spread by 0.604 ns: 64 of 147 lie
  more than 0.5 ns from the mean.
* Electrical: the scan inputs still carry no port buffer (1.19 pF), and
  20 scan-input pins see up to 4.9 ns of slew at slow.

.. image:: vsr_top_route5.png
   :alt: top-route-5: partitions (grey, south), SRAMs (grey), control unit (blue), window and crossbar (orange),
         canceller (red), sample writer (teal), boundary registers (green), clock cells (black)
