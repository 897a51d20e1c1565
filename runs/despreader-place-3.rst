despreader-place-3: first placement from a clean build
======================================================

``make ci-flow`` from an empty build folder, on the RTL released for the
first synthesis (``NUM_CORR`` = 12). It took 3 min 53 s on 8 threads,
synthesis included, and the flow gate passed in both modes.

Floorplan
---------

Synthesis gave 587,882 um2 of standard cells once the synthesis buffers were
removed, against about 336,000 um2 in the plan. With 153,787 um2 of SRAM at
the 53% starting utilization the core is 1,083.36 x 1,292.76 um, and the die
1,103.52 x 1,315.44 um, against about 880 x 1,050 um in the plan. The
re-encoded buffer and the symbol ring sit as planned, and the check script
measured a starting utilization of 53.2%.

Result
------

============  ==========  ==========  ==========
clock         WNS (ns)    TNS (ns)    endpoints
============  ==========  ==========  ==========
``clk_core``  +0.508      0.000       9,998
``clk_dec``   +2.899      0.000       755
============  ==========  ==========  ==========

The placed level holds 46,746 cells in 704,760 um2, 5,240 of them scan flops
on two chains (4,894 on ``clk_core`` and 346 on ``clk_dec``). The worst
``clk_core`` path runs from ``u_replica/phase[2]`` through the tap selection
of the replica filter to ``u_replica/u_filter/stage_sum[136]``, 17 cells deep
with 7 repair buffers. Its ``sg13g2_o21ai_1`` drives 8 loads at a slew of
1.4 ns::

    8    0.093    1.399    1.186    3.650 ^ u_replica/u_filter/_11016_/Y (sg13g2_o21ai_1)

Not run
-------

Clock tree, routing, extraction and hold repair are later stages, so the
table gives no overflow, DRC count or routed slack. Timing is at the slow
corner with ideal clocks and placement parasitics.
