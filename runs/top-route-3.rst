top-route-3: the top with the read port stage, routed and signed off
====================================================================

top-grt-8 (see its record) was moved into ``build/`` and routed in detail
on 13 threads with ``flow/drt.tcl``, from 22:27 to 00:22, then taken
through ``flow/final.tcl``, the GDS and the layout picture. The move had
started ``make`` on the build folder, which reran the floorplan, scan and
power-grid stages from the same inputs before it was stopped, because the
stage stamps then named the partition's views by their absolute path
(fixed in 167937d). The placed, tree, global-route and routed databases
are those of top-grt-8's own chain, and the stamps were rewritten for the
present flow without a rerun.

Routing
-------

The router ended its first pass with no violation. Antenna repair then
took three rounds, each with a detailed route again, and left two nets
over the rule::

    [INFO ANT-0002] Found 2 net violations.
    report: final clk_core wns -0.356 tns -0.391 endpoints 15660
    report: final hold at fast -0.052
    report: final 58258 cells, 1044652 um2
    tree: final clk_core slow registers 6918 insertion_mean 3.073 min 2.254 max 3.554 spread 1.300

The wire length is 7.19 m with 502,475 vias. The ECO stage was not run.

Sign-off
--------

``signoff run signoff/vsr_top.toml -j 13 --record`` took 23 minutes and
ended ``SIGNOFF FAIL``: 25 checks pass, DRC, LVS, IR drop, gate-level
simulation, mutants, recovery and removal among them; crossings and
antenna fail; slack, clocks and electrical fail under the pending rows of
top-signoff-2, whose figures they replace::

    FAIL  crossings    6 of 7 items passed
            fail reset/rst_core_n: rst_dec_n to u_clock_reset.u_dec_reset.stage1: stage 1 of 2 (u_clock_reset.u_dec_reset.stage1)
                 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6, u_clock_reset.u_dec_reset.stage2
    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: clknet_1_1_2_dec_clk on Metal2 (ratio 578.08, at most 200.00),
                 smp_q[6] on Metal2 (ratio 397.37, at most 200.00)
            fail setup/func/slow_1p08V_125C: -1.007 ns, u_control/u_jobs/blank_count[9]$_DFFE_PN0P_/Q to
                 u_control/u_entries/g_group[5].u_group_gate/u_cell/GATE; 128 of 16649 endpoints miss, by 34.9 ns in all
            fail hold/shift/slow_1p08V_125C: -0.658 ns, dec0_enc_wr_data[7] to u_part0/dec_enc_wr_data[7]; 137 of 16648 endpoints miss

================================ =============== ===============
Figure, sign-off                 top-signoff-2   top-route-3
================================ =============== ===============
setup, func slow                 -2.254 ns,      -1.007 ns,
                                 2,076 endpoints 128 endpoints
recovery, func slow              -1.299 ns       met
hold, func                       -0.745 ns slow  -0.024 ns fast,
                                                 2 endpoints
hold, shift slow                 not recorded    -0.658 ns, 137 endpoints
slew over the limit, slow        123 pins        65 pins
capacitance over the limit, slow 40 pins         3 pins
clock slew                       291 ps          337 ps at typical
synthesized cells                55,737          43,006
cell area                        1,059,460 um2   1,044,652 um2
wire length                      8.21 m          7.19 m
power at the realtime workload   85.0 mW         57.1 mW
================================ =============== ===============

The pending rows were then written for these misses, with two new rows
for crossings and antenna, and the sign-off was run again in full with
``--record``, which ended::

    SIGNOFF OPEN vsr_top (not signed off): 25 passed; open: crossings, antenna, slack, clocks, electrical;
    not applicable: frozen, rebuilt, faults, record

Causes and next steps, each of them for the next build:

* Setup: the failing paths run through single-strength gates and
  placement buffers driving 0.15 to 0.24 pF at 0.8 to 1.2 ns of slew,
  which the flow's final report reads at -0.356 ns and sign-off's
  extraction at -1.007 ns. The routed wires have had no repair, since the ECO stage was
  not run.
* Shift hold on the decoder inputs: the nets from the decoder ports to
  the partitions' pins carry no cell, by the flow's choice, and every hold
  repair leaves them out, while in shift the partitions' decoder-side
  registers clock about 1.2 ns after the top's mean. The same nets fail
  ``port_buffers`` (272 ports). A buffer on each of them, repaired for
  hold, answers both.
* Crossings: the chain script now keeps a synchronizer's first stage off
  the end of every segment (9c5992a); this build predates it.
* Antenna: three rounds of repair left two nets. More rounds, or the ECO
  stage's repair, are needed.
* Clocks: the port registers of ``clk_core`` spread by 0.616 ns against
  0.5 ns, and 28 boundary register clock pins see 337 ps of slew at the
  typical corner.

.. image:: vsr_top_route3.png
   :alt: top-route-3: partitions (grey, south), SRAMs (grey), control unit (blue), window and crossbar (orange),
         canceller (red), sample writer (teal), boundary registers (green), clock cells (black)
