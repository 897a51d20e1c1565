top-cts-4: clk_dec chains along the channels; three global routes compared
==========================================================================

The tree stage of top-cts-3 was run again on the same placement with the
``clk_dec`` chains to the partitions' south pins laid along the band, down
the channel nearest each pin and along the die's south edge
(``chain_path`` in ``flow/clocks.tcl``). Nothing else in the tree changed:

::

    clocks: u_part0/clk_dec at 1.625 ns through 2 buffers (target 1.843)
    clocks: u_part1/clk_dec at 1.639 ns through 2 buffers (target 1.836)
    clocks: u_part2/clk_dec at 2.194 ns through 2 buffers (target 1.930)
    clocks: u_part3/clk_dec at 2.306 ns through 2 buffers (target 1.836)
    report: 6_cts clk_core wns -0.977 tns -17.651 endpoints 14527
    report: 6_cts clk_dec wns 2.283 tns 0.000 endpoints 275
    report: 6_cts hold at fast 0.304

The database was then routed globally three ways, each by the route
stage's own script (diodes, pin access, 30 iterations, overflow allowed)
stopped after the first route, with its timing on the global-route
parasitics:

==================================== ========= ========== ================ ===============
Route of top-cts-4                   overflow  wire (mm)  ``clk_core`` WNS  ``clk_core``
                                                          and TNS (ns)     latest register
==================================== ========= ========== ================ ===============
A: the stage as in top-cts-3         1,708     11.40      -8.148, -3,380   6.723 ns
B: Metal2 0.3, Metal3 0.2, Metal4    466       10.68      -5.359, -1,517   5.879 ns
to TopMetal1 0.05 of adjustment
C: clock nets on Metal2 and up       1,753     11.39      -11.757, -7,178  9.026 ns
==================================== ========= ========== ================ ===============

The straight lines of overflow across partitions 1 and 2 of top-cts-3 are
gone (map of A below). Letting the clock nets use the lower layers (C)
made their detours worse, so they stay on Metal4 and above. Lower
adjustments on the upper layers (B) cut the overflow to a quarter: over
the lower banks only Metal5 and TopMetal1 can be used, and their 0.15
reduction was a margin for pin access that they hardly have there.

In every route the worst setup paths are nets that the router took round
the congestion: a crossbar gate driving 0.525 pF (5.5 ns) in B. The global
route stage repairs such nets after routing; this comparison stopped before
it.

.. image:: vsr_top_congestion_cts4.png

In A, what is left lies over lower bank 1 and in the band under it, where
the crossbar, canceller and job buses cross the bank row, which has only
160 um gaps there. The next run widens the gaps (top-cts-5).
