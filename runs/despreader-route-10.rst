despreader-route-10: decoder-input hold budget in shift, and clock slew on the routed wires
=========================================================================================

Rebuilt in ``build/`` from the tree stage to GDS, on 12 to 14 threads and
then 5 for the ECO, from despreader-route-9's placement: the stages before
the tree have the same inputs (their stamps were unchanged), and the tree
stage reran because its stamp now counts the shift constraints. Three
builds were made; the third is despreader-route-10.

Cause
-----

In ``shift`` every clock is ``clk_scan``. The top launches the decoder
inputs at its own registers' mean, and they reach the partition's pins with
no cell, while the partition's decoder-side registers clock later than that
mean by more than the path: the top missed hold on the 136 decoder inputs
by 0.690 ns at slow and 0.262 ns at fast (top-route-6). Delaying the top's
core tree in ``shift`` only moves the miss into the partition's answer
synchronizer (specification, Clock plan), so the partition has to hold
the inputs against an earlier launch than its own constraints assumed
(``-min 0.0`` against its register mean).

Fix
---

* ``constraints/vsr_despreader.shift.sdc`` gives the decoder inputs a
  minimum input delay of -0.7 ns against the partition's mean, and the
  shift-mode hold repair after the tree stage (``flow/hold_shift.tcl``)
  puts delay cells on them. The tree stage's stamp now counts the shift
  constraints, which it did not.
* ``flow/cts.tcl`` and ``flow/grt.tcl`` free ``test_mode`` from case
  analysis around ``repair_design``, as placement does, so that its net is
  repaired where the tree stage has moved the gates it feeds (the top's
  slew miss of top-route-6).
* The timing ECO (``flow/eco.tcl``) upsizes the buffer in front of any
  register clock pin over 0.18 ns of slew at slow on the routed
  parasitics, and the partition's final database now comes from the ECO
  stage, as the top's does.

The three builds:

========================= ================= ================= =================
Figure (flow, slow/fast)  budget -1.8 ns    budget -0.7 ns    -0.7 ns with ECO
========================= ================= ================= =================
shift hold before repair  -1.524 ns (fast)  -0.424 ns (fast)  same build
shift hold cells          421               251               251
clk_core setup, global    -0.909 ns         -0.055 ns
route before repair
clk_dec setup, global     -3.410 ns         +0.942 ns
route before repair
clk_core setup, final     -0.097 ns         +0.775 ns         +0.758 ns
clk_dec setup, final      +0.034 ns         +0.975 ns         +0.975 ns
hold at fast, final       +0.120 ns         +0.106 ns         +0.168 ns
cell area, final          810,021 um2       809,466 um2       816,901 um2
========================= ================= ================= =================

The first budget was too large: the repair sets its delay at the fast
corner, and the same cells give about two and a half to four times as
much at slow, 6.5 ns on the decoder inputs against 3.1 ns of func setup.
The second was signed off (below) and failed only the clock slew at the
typical corner, 155.84 ps against 150 ps on five registers of one
correlator, ``g_corr[8].u_correlator/accumulator_q[*]``, whose leaf buffer
(``sg13g2_buf_8``) stands 200 um from them: 133.72 ps on despreader-route-9
with the same tree, 0.02 pF less wire once routed. The ECO's new step
found them::

    eco: 5 clock pins over 0.18 ns at slow; 1 of their drivers upsized
    eco: locked 53024 unchanged cells
    eco: 902 nets to route again; cells 53027 -> 53481

and its hold repair added 454 cells on the routed parasitics, to the
0.2 ns margin that the earlier stages reach only on estimated wires.
Its guard::

    eco_guard: wns clk_core: 0.775 -> 0.758 ns
    eco_guard: wns clk_dec: 0.975 -> 0.975 ns

The view's hold time at a decoder input (``dec_enc_wr_data[7]``) fell
from 1.225 to -0.598 ns at slow and from 0.496 to -0.277 ns at fast
against despreader-route-9. Between the second and the third build, the
views' arcs moved by at most 0.606 ns on the ``scan_in`` hold arcs (the
ECO's hold cells), 50 ps on ``rep_data`` clock-to-output at slow, and
6 ps on the clock tree paths; the abstract is unchanged.

Sign-off
--------

The second build's ``signoff run signoff/vsr_despreader.toml -j 5
--record`` ended ``SIGNOFF FAIL`` with 28 passed, failing only
``clocks``::

    fail slew/func/typ_1p20V_25C 155.84 ps (at most 150), g_corr[8].u_correlator/accumulator_q[10]$_DFF_PN0_/CLK; 5 of 5240 pins over

The third, with the same command::

    PASS  clocks       13 of 13 items passed
    SIGNOFF PASS vsr_despreader: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ================== ===================
Figure, sign-off                 despreader-route-9 despreader-route-10
================================ ================== ===================
setup, func slow                 +0.782 ns          +0.758 ns
recovery, func slow              +0.330 ns          +0.381 ns
hold, func fast                  +0.090 ns          +0.168 ns
hold, shift slow                                    +0.200 ns
hold, shift fast                 +0.019 ns          +0.021 ns
clock slew, typical              133.72 ps          118.59 ps
``clk_core`` mean, slow (flow)   2.113 ns           2.109 ns
``clk_core`` spread, slow (flow) 0.588 ns           0.606 ns
``clk_dec`` mean, slow (flow)    2.299 ns           2.421 ns
cell area                        807,579 um2        816,901 um2
verdict                          SIGNOFF PASS       SIGNOFF PASS
================================ ================== ===================

The worst shift hold is inside the partition, ``u_replica/u_check/
request_entries[3]`` to ``scan_left[3]``. The hold-buffer share and the
flat timing with the top stand in checks-9.

.. image:: vsr_despreader_route10.png
   :alt: despreader-route-10 routed: correlators (blue), replica unit (orange), interpolator (red), job control
         (teal), symbol output (green), SRAMs (grey), clock cells (black)
