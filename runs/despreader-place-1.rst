despreader-place-1: clock gates lost their test enable
======================================================

The first placement of the despreader partition with all its units, run
through ``make vsr_despreader.place`` on the RTL with ``NUM_CORR`` = 12.

Result
------

============  ==========  ==========  =============================
clock         WNS (ns)    TNS (ns)    endpoints
============  ==========  ==========  =============================
``clk_core``  +0.068      0.000       10,266
``clk_dec``   +3.006      0.000       755
============  ==========  ==========  =============================

The placed level held 54,373 cells in 777,060 um2. Fast-corner hold before
the clock tree was -0.247 ns, which the flow does not repair at this stage.

Cause and fix
-------------

The scan stage counted 5,429 scan flops where the synthesized netlist had
5,380 flops. The difference was the 49 root and correlator clock gates
(``sg13g2_slgcp_1``), whose test-enable pin is also named ``SCE``. The
stitching step tied every ``SCE`` pin to ``scan_en``, so it cut the gates'
test enable away from ``test_mode``. That is a functional change, and it
would have left the gates closed in shift.

The stitching now connects ``SCE`` only on cells that also have an ``SCD``
pin, and the scan count does the same. The next run, ``despreader-place-2``,
reports 6,096 scan flops and leaves the gates on ``test_mode``.
