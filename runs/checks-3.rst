checks-3: layout checks on the clock tree of top-cts-5
======================================================

The hold-area, clock-tree and floorplan checks were run on the
clock-tree database of top-cts-5 (``HOLD_TOP_DB``, ``CLOCKS_TOP_DB`` and
``FLOORPLAN_TOP_DB`` pointed at a copy of its ``6_cts.odb``), with the
partition's final database of despreader-route-3. The top is not routed,
so its parasitics are estimated from placement with the kit's clock-wire
figures. Flat timing, the scan shift simulation and idle power need the
routed top and were not run.

================================= =============================================== ========
Check                             Figure                                          Verdict
================================= =============================================== ========
hold area (``hold-area``)         partition 1.12%, top 1.09% (681 cells),         pass
                                  total 1.12%
clock tree (``level-clocks``)     top insertion 5.567 ns latest, spread 2.671 ns  miss
                                  at slow, 1.510 ns at fast
floorplan (``level-floorplan``)   channels 39.84 um, all three; cells and SRAMs   pass
                                  52.2% of the core less the partitions
================================= =============================================== ========

::

    hold: vsr_top: 681 hold buffers, 11120.5 um2 of 1019671.0 um2 standard-cell area in 68645 cells, 1.09% (limit 10%)
    hold: total, partition x 4: 2773 hold buffers, 45282.0 um2 of 4058987.0 um2 standard-cell area in 267721 cells, 1.12% (limit 10%)
    floorplan: vsr_top: channel u_part0 to u_part1 39.84 um (at most 40 um)
    floorplan: vsr_top: cells and SRAMs over the core less partitions: 52.2% (start 52%)
    tree: vsr_top clk_core slow registers 6509 insertion_mean 3.735 min 2.895 max 5.567 spread 2.671
    clocks: vsr_top: MISS clk_core insertion delay 5.567 ns at slow over 3.0 ns

The hold-buffer area fell from 6.93% (checks-2, top-cts-2) to 1.09% once
the tree stage's repairs stopped seeing the partitions' ideal latency
(top-cts-3). The channel miss of checks-2 is gone with the origins on the
track pitch. The utilization figure here is measured after the tree, with
its buffers; the starting figure of 45.5% (synthesized cells before scan)
is the one the floorplan was sized from.

The clock figures read the tree with the kit's clock-wire resistance; the
flow's own estimate on Metal5 gives 4.362 ns latest and 1.870 ns of spread
(top-cts-5). Both miss the limits, and the routed figures decide.
