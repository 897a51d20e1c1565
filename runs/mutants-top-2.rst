mutants-top-2: the design's own bench reaches the mutant bars
=============================================================

The top's mutant check passed only with the control unit's tests, which
stood in a second bench entry of ``signoff/vsr_top.toml`` and do not count
at a release. The design's own twelve runs, checked alone with a copy of
the configuration that lacked that entry (``signoff run ... --only
lock,design,bench,coverage,mutants`` at commit eae6232), missed the bar::

    FAIL  mutants      1 of 2 items passed, 1128 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
            note: survivor 3 (all): rtl/vsr_link_egress.sv:278: 'hold_index == entry_index' stuck at 0 ...
            note: survivor 15 (all): rtl/vsr_sample_writer.sv:146: '!core_reset_smp' stuck at 1, in the logic of u_writer.word_clean

Cause
-----

The two survivors beyond the four that no port shows are the ones that
``drop_race`` and ``core_release`` catch (specification, Testbench runs).
Those tests, the other two control-unit tests and the eight random starts
were outside the design's list, because that list already held twelve
runs.

Fix
---

A run can now take several tests in order (``+test=a+b``). Each test after
the first starts with all three resets asserted and reads its own vectors,
so a random start can only lead a run. The eight random starts lead eight
of the design's runs with their former seeds, and the four control-unit
tests follow the runs of the units that they exercise. Every run of the
former extra bench is now in the design's list, so the entry is removed.
The check then ran with ``make bench-top`` at commit 887181d::

    PASS  mutants      2 of 2 items passed, 1109 s

======================================= ================ ================
Check                                   before           after
======================================= ================ ================
mutants, all (26 of 30 needed)          24 of 30         26 of 30
mutants, control (14 of 20 needed)      20 of 20         20 of 20
lines covered (90% needed)              99.633%          99.674%
branches covered (90% needed)           99.046%          99.141%
twelve runs, plain build                20.0 s           23.3 s
======================================= ================ ================

The four survivors left are those that the specification argues (replica
taps' product counter, the job arbiter's flush term, the table SRAM's read
enable during writes, a clock gate's test enable). The gate-level runs
(``--only gatesim``) were not run on the new run list.
