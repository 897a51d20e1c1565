rebuild-despreader-2: the partition rebuilt after changes to shared stage scripts
=================================================================================

The stage scripts that both levels share changed for top-route-8:
``flow/place.tcl`` (the decoder port buffers are kept), ``flow/cts.tcl``
(clock wire repeaters, only where a level sets ``CLOCK_MAX_WIRE``),
``flow/grt.tcl`` (no antenna diode at partition inputs whose net spans
under ``DIODE_MIN_SPAN``) and ``flow/eco.tcl`` (buffers for electrical
violators whose driver has no larger size, and for slow outputs on
near-critical setup paths where a level sets ``ECO_BUFFER_SLEW``). The
partition sets none of those variables and holds no partition of its own,
so each change leaves its stages as they were; but a stage reruns when
its inputs' content changes, so ``make vsr_despreader`` rebuilt it four
times in ``build/``:

* from placement onward on 8 threads, after the changes of 4755ed8,
  fd94209 and a9c5305;
* from the global route onward on 6 threads, after 86ebb3e;
* from the ECO onward on 3 threads, after 338eb30 and again after ac4101d.

Every build ended with the same final report as release-1's partition::

    report: final clk_core wns 0.758 tns 0.000 endpoints 9998
    report: final clk_dec wns 0.975 tns 0.000 endpoints 757
    report: final hold at fast 0.168
    report: final 53479 cells, 816901 um2

The abstract and the three timing views came out byte for byte the same as
release-1's (SHA-256 of ``vsr_despreader.lef`` and
``vsr_despreader_{slow,typ,fast}.lib``); the parasitics files written with
them differ. The top's stages, whose stamps count the abstract and the
timing views, therefore had no new partition inputs.

``signoff run signoff/vsr_despreader.toml`` ran on the first, second and
fourth builds (``-j 6``, ``-j 4``, ``-j 3``; the run on the third was
stopped when the ECO script changed again), and each ended::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 18 figures that release-1 recorded for the partition (``runs/signoff.csv``)
are equal in the second and fourth runs' ``report.json``, among them
``setup_slack_ns`` 0.381, ``hold_slack_ns`` 0.021, ``cell_area_um2``
816,901 and ``power_mw`` 6.783. The ``--release`` run was not repeated.
