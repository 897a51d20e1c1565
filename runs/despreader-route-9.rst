despreader-route-9: shift-mode hold repair
==========================================

Built from the tree stage to GDS at commit 1f383ff, in a folder of its
own on 5 threads, and moved into ``build/``. The stages before the tree
are those of despreader-route-8. The later change of the clock root search
(d5fcb31) leaves the partition's roots where they were, which was checked
on its tree database with both versions of ``clock_root``, and the stamp
change of 167937d only renames inputs, so the folder's stamps were
rewritten for both without a rerun.

Cause
-----

despreader-route-8 missed hold by 22 ps at the fast corner in shift mode
on one synchronizer input (``u_replica/u_check/request`` to
``u_request_sync/stage1``). In shift mode both clock ports carry
``clk_scan``, so the crossing from the core to the decoder domain is timed
as a hold path on one clock. Every repair of the flow reads the func
constraints, where the crossing has no hold check, so none of them saw it.

Fix
---

``flow/hold_shift.tcl`` runs after the tree stage in a session of its own,
reads the shift constraints alone and repairs their hold with the level's
``HOLD_MARGIN`` of 0.2 ns, shift setup (40 ns period) being the only bound.
A second mode in the tree stage's own session was tried first: OpenSTA's
``set_mode`` renamed the one mode there and the shift constraints then
clashed with the func ones (a port's input delay with a reference pin), so
the separate session was kept. On this partition::

    report: 6_cts_shift_before hold at fast 0.102
    report: 6_cts_shift hold at fast 0.198
    report: 6_cts_shift 52667 cells, 804556 um2

The shift repair added 149 cells (2,433 um2). The flow's final report
reads setup +1.008 ns and hold at fast +0.093 ns in func. The ``clk_core``
tree is 2.025 ns mean at slow with a spread of 0.580 ns, ``clk_dec`` 2.258
ns mean.

Sign-off
--------

================================ ================== ==================
Figure, sign-off                 despreader-route-8 despreader-route-9
================================ ================== ==================
setup, func slow                 +0.762 ns          +0.782 ns
recovery, func slow                                 +0.330 ns
hold, func fast                  +0.070 ns (flow)   +0.090 ns
hold, shift fast                 -0.022 ns          +0.019 ns
delay cells                      3,068              3,173
cell area                        805,931 um2        807,579 um2
verdict                          SIGNOFF OPEN       SIGNOFF PASS
================================ ================== ==================

The first ``signoff run signoff/vsr_despreader.toml -j 8 --record``
passed every item of the slack check and failed only because the pending
row ``vsr_despreader:slack`` no longer had anything to hold::

    FAIL  slack        36 of 37 items passed, 122 s
            fail pending/*: nothing fails under the pending row vsr_despreader:slack: remove the row

The worst shift hold is now an input path, ``scan_in[1]`` to
``u_replica/u_check/mem_wr_data[7]`` (SCD), at +0.019 ns. The row was
removed from ``signoff/pending`` and the whole sign-off run again with
``--record`` (-j 8), which ended::

    SIGNOFF PASS vsr_despreader: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, antenna, IR drop, electrical rules, clocks, gate-level
simulation and the mutants are among the 29, with the same figures as the
first run.

Not checked
-----------

``make hold-area`` and ``make idle-power`` need the routed top as well and
were not run on this build. The delay cells take about 3,173 x 16.3 um2,
about 51,700 um2 or 6.4% of the cell area, counted from the database and
not by the hold-area check.

.. image:: vsr_despreader_route.png
   :alt: despreader-route-9 routed: correlators (blue), replica unit (orange), interpolator (red), job control
         (teal), symbol output (green), SRAMs (grey), clock cells (black)
