handoff-5-recheck: the broken-view test on handoff-5, and the arc check by data edge
====================================================================================

handoff-5 holds release-1's hand-off views (``build/handoff/``, written from
f2b2787). ``make -f scripts/handoff.mk handoff-check-bad`` had not run on
them. It ran here, on the same views, and failed::

    bad views: setup of dec_enc_wr_en raised by 100 ps, clock-to-output arc of rep_valid removed
    arcs: vsr_despreader slow bad.lib: MISS no arc in the model for output rep_valid clk_core max (flat 2.2323 ns)
    arcs: vsr_despreader slow bad.lib: MISS no arc in the model for output rep_valid clk_core min (flat 2.2142 ns)
    handoff-check-bad: the liberty case failed, but without 'MISS input dec_enc_wr_en clk_dec setup'

Cause
-----

The broken view raises the rising-edge setup requirement of the first
input that has one, ``dec_enc_wr_en``, from 0.732 to 0.832 ns at slow. The
arc check compared one figure for each port, clock and check: the worse of
the two data edges. The falling edge of that input needs 0.836 ns, so the
worse edge did not change and the raised arc passed unseen. The views of
handoff-3, on which the test was written, had the rising edge as the worse.

Fix
---

``scripts/handoff_arcs.tcl`` writes each input's setup and hold, and each
output's latest and earliest arrival, for the rising and the falling data
edge apart (``find_timing_paths -rise_from``/``-fall_from`` and
``-rise_to``/``-fall_to``), and the comparison keys them by edge
(``setup_rise``, ``max_fall`` and so on). The broken view is unchanged.

Results on handoff-5, with the fix (c6ada22)
--------------------------------------------

``make -f scripts/handoff.mk handoff-check-bad``::

    handoff-check-bad: the liberty case was rejected, as it must be
    handoff-check-bad: all 6 broken views were rejected

The six arc checks ran again on the same views. The partition passes at
every corner within the 5 ps tolerance, its largest difference -1.7 ps
(``rep_data[0]``, latest arrival, rising, slow). The top fails as it did
with one figure a port, now with each miss counted for both edges:

======= ====== ========================================================= ======================
corner  misses decoder ports, largest difference                          clock tree arcs
======= ====== ========================================================= ======================
slow    1,060  +85.1 ps input setup, -86.8 ps output, both edges alike      -1,964.4 ps (``clk_core``)
typ     1,060  +54.5 ps, -56.1 ps                                          -1,267.5 ps
fast    1,076  +33.2 ps, -34.7 ps                                          -864.9 ps
======= ====== ========================================================= ======================

The layout, port and constraint checks were not run again here; their
handoff-5 results stand in ``runs/release-1.rst``.
