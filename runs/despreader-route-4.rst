despreader-route-4: the partition rebuilt from a clean tree, and its clock figures read again
==============================================================================================

``make vsr_despreader`` from an empty ``build/`` on a newly set up build
machine, 12 threads, at commit 0eae498 (the flow as in despreader-route-3).
Synthesis to GDS, views and picture took 24 minutes; detailed routing 13 of
them. ``signoff run signoff/vsr_despreader.toml -j 3`` on the result ended::

    SIGNOFF PASS vsr_despreader: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

with the same figures as despreader-route-3 (setup +0.426 ns, hold
+0.048 ns, 759,829 um2 of cells), so the ``record`` check, which compares
them with ``runs/signoff.csv``, passed too.

Repeatability
-------------

The flow's scripts then changed for the top (flow/hold.tcl, flow/grt.tcl,
flow/place.tcl, flow/clocks.tcl, flow/report.tcl and flow/final.tcl; each
change either takes effect only at the top or only changes a printed
figure). The partition was built again from its route stage, this time on
3 threads. The detailed router went through the same violation counts in
every iteration and the same three antenna rounds (9 nets, then 1, then
0), and the results compare equal byte for byte: ``8_route.def``,
``final.def``, ``final.v``, the abstract and the three timing views. The
SPEF differs only in its date line, and the GDS in its time stamps. The
stage databases are therefore reproducible from committed files, whatever
the thread count.

Clock figures read again
------------------------

``flow/final.tcl`` extracted the routed wires in its own session with
several corners loaded and reported from there. Timing on that extraction
differs from timing on the same parasitics written out and read back, and
the read-back figures are the ones near sign-off's (setup +0.685 ns
against sign-off's +0.426 ns, where the session read +2.547 ns). Why the
two differ was not found; the stage now writes the SPEF and reads it back
before it reports. On the same layout:

======================================== ================ ================
Figure (slow corner unless stated)       before           read back
======================================== ================ ================
``clk_core`` WNS                         +2.547 ns        +0.685 ns
hold, fast corner, worst of all groups   -0.146 ns        +0.057 ns
``clk_core`` register insertion, mean    1.529 ns         2.237 ns
``clk_core`` spread (max - min)          0.403 ns         0.381 ns
``clk_dec`` register insertion, mean     2.066 ns         2.351 ns
SRAM ``clk_core`` pins ahead             0.372 ns         0.441, 0.470 ns
SRAM ``clk_dec`` pins ahead              1.055, 1.148 ns  1.095, 1.227 ns
======================================== ================ ================

The sign-off figures (setup +0.426 ns, hold +0.048 ns) come from
sign-off's own extraction and are unchanged. What changes is the clock
plan's reading of the partition:

- the internal insertion of 2.237 ns misses the plan's 1.6 to 2.0 ns but
  stays within the 3.0 ns limit;
- ``clk_dec`` runs 0.11 ns behind ``clk_core``, not 0.54 ns as first
  read;
- the top's ``BLOCK_CLOCK_LATENCY`` (``clk_core 1.54``), taken from the
  earlier figure, is 0.7 ns short of the partition's mean. The top's tree
  stage uses it to delay the boundary registers behind each partition's
  pin; see top-route-1.

The "hold at fast" line of the stage reports took only the first path
group's worst path before this run; it now takes the worst of every group.
