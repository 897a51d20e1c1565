top-cts-6: a 140 um partition band with soft blockages at the bank gaps' mouths
==============================================================================

What top-grt-2 left (390 of overflow, 338 of it on Metal5) lay in the
partition band, within 60 um of a lower bank's corner, where the partition
buses turn from the band into the gaps between the lower banks. The
partitions' top-edge pins sit 400 to 700 um from each partition's west
edge, which puts those of partitions 1 and 2 under the middle of lower banks
1 and 2. Two changes went into the floorplan, and one into the route stage:

- ``BUS_BAND`` 100 to 140 um, taken from ``NORTH_BAND`` (120 to 80 um), so
  that the die (4559.04 x 2279.34 um) and the starting utilization (45.5%)
  are unchanged;
- ``MOUTH_BLOCKAGE`` = 60: a soft placement blockage over the band at each
  of the three gaps between lower banks, from 60 um under the bank on one
  side to 60 um under the bank on the other (flow/floorplan_vsr_top.tcl);
- the top's Metal3 route adjustment 0.2 to 0.1 (flow/grt_layers.tcl).

Before the run, three 30- and 60-iteration routes on the top-cts-5 database
(the route stage's script stopped after its first route, kept out of the
repository) showed that the Metal3 adjustment alone took the overflow from
390 to 185, that 60 iterations gave 180, and that clock nets allowed on
Metal3 gave 37 but a latest register 1.1 ns later (5.92 ns) on the
global-route parasitics, since the kit's Metal3 has 2.3 times Metal5's
resistance per micron in the flow's figures. Clocks stayed on Metal4 to
TopMetal1.

Run A is the committed flow. Run B is the same without the blockages
(``MOUTH_BLOCKAGE=0``), in a trial build folder, to show what each change
gave. Both went from the floorplan through the tree stage.

::

    A  report: 5_place clk_core wns 0.033 tns 0.000 endpoints 14527
    A  report: 5_place 66450 cells, 974104 um2
    A  [INFO RSZ-0032] Inserted 791 hold buffers.
    A  report: 6_cts clk_core wns -0.121 tns -0.239 endpoints 14527
    A  report: 6_cts clk_dec wns 2.166 tns 0.000 endpoints 275
    A  report: 6_cts 69172 cells, 1029725 um2
    A  tree: 6_cts clk_core slow registers 6509 insertion_mean 3.202 min 2.466 max 4.023 spread 1.557
    B  report: 5_place clk_core wns -0.957 tns -19.130 endpoints 14527
    B  report: 6_cts clk_core wns -0.957 tns -20.842 endpoints 14527
    B  tree: 6_cts clk_core slow registers 6509 insertion_mean 3.093 min 2.425 max 4.000 spread 1.575

The first global route of each, 30 iterations, the route stage's settings:

========================= ========= ========== ================ ================
Route                     overflow  wire (mm)  ``clk_core``     ``clk_core``
                                               WNS (ns)         latest register
========================= ========= ========== ================ ================
top-cts-5, band 100 um    185       9.78       -4.730           4.825 ns
B, band 140 um            186       10.39      -3.656           5.406 ns
A, band 140 + blockages   0         9.64       -2.710           4.537 ns
========================= ========= ========== ================ ================

::

    A  Metal3          953592        459615           48.20%             0 /  0 /  0
    A  Metal5         1122272        321329           28.63%             0 /  0 /  0
    A  Total          3679357       1116911           30.36%             0 /  0 /  0
    B  Metal3          953592        469308           49.21%             2 /  0 / 55
    B  Metal5         1122272        333112           29.68%             3 /  0 / 131

.. image:: vsr_top_congestion_cts6b.png

Run B's overflow (map above) is where top-grt-2's was, at the corners of
lower bank 1, so the taller band alone gave nothing measurable. The soft
blockages did: with the mouths free of cells, the band carries only the
partition buses there, and A's route ends with no overflow. The band's
cells now sit in clusters over the partitions' pin rows (picture below).
The placement's slack also moved, from -0.957 ns (B) to +0.033 ns (A), on
the control unit's expiry scan; that path is a loop through a 256-entry
compare, and how near it comes to the period varies from one placement to
the next.

.. image:: vsr_top_cts6.png

The clock tree is as far from its budget as before: 1.557 ns of spread at
the slow corner on the placement estimate and 1.816 ns on A's global
route, with the latest registers the boundary registers of partitions 0
and 3 (4.54 ns). A's database went on to the route stage (top-grt-3).
