rebuild-despreader-1: the partition rebuilt from a clean checkout and signed off
==============================================================================

A fresh clone of 849eb7f, with no ``build/`` folder, ran
``NUM_CORES=4 SIGNOFF_JOBS=3 make signoff-vsr_despreader``: synthesis,
every layout stage, the GDS, the abstract and the three timing views, then
``signoff run signoff/vsr_despreader.toml -j 3``. It started at 07:17 and
ended at 08:45, 1 h 28 min in all, of which the sign-off took about
35 minutes (2,108 s to its last check). The tree-stage changes of
77c882c were not run on the partition: each new step is off unless the
level sets its variable, and the partition sets none, so its stamps were
written again without a rerun.

The run ended::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` holds 96 figures. Compared one by one with those of the
recorded sign-off of despreader-route-9 (e017dc8), 95 are equal and one
differs: the RTL simulation's run time (24.7 s recorded, 19.7 s here).
Among the equal figures are setup, every hold slack (worst +0.019 ns, in
``shift`` at fast), the clock arrivals (``clk_core`` 2.113 ns mean at
slow), the skew (0.588 ns), the clock slew (134 ps), the cell area
(807,579 um2), the IR drop, the DRC count (0), coverage and mutants. The
global route's report lines of both builds are the same as well::

    report: 7_grt clk_core wns 0.043 tns 0.000 endpoints 9998
    report: 7_grt clk_dec wns 3.144 tns 0.000 endpoints 757
    report: 7_grt hold at fast 0.196

The recorded run counts 29 passes, this one 30: ``record`` is not
applicable to a ``--record`` run and passes on a plain one.

What this does not show: the top was not rebuilt from the clean checkout.
Its flow takes about four hours after the partition's views and its
sign-off another 25 minutes, so a whole ``make signoff`` from a clean
checkout, with the own checks, runs for about six and a half hours, longer
than a working session here allows between landings.

``signoff run signoff/vsr_despreader.toml --release -j 3`` then ran on the
same build, in a folder of its own, and ended::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

So the partition passes the release bars as rebuilt from 849eb7f. No
release was made, since the top does not sign off.
