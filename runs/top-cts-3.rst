top-cts-3: the partitions' ideal latency left on through the tree stage's repairs
==================================================================================

Cause
-----

After top-cts-2, 4,249 of the top's 4,615 hold buffers sat in the boundary
modules, and the band above the partitions held 197,238 um2 of cells after
the tree against 120,953 um2 after placement. Tracing the delay chains in
the clock-tree database showed where they went:

=========================================================== ======= ===========
Chain, from the partition pin or register to the endpoint    chains  delay cells
=========================================================== ======= ===========
partition ``rep_data`` into ``rep_data_q`` (D)               251     2,507
partition ``win_rd_addr`` into ``win_rd_addr_q`` (D)         39      381
partition ``sts_ring_wr`` into ``sts_ring_wr_q`` (D)         36      358
partition ``sts_fin_index`` into ``sts_fin_index_q`` (D)     24      240
=========================================================== ======= ===========

On the finished database one such path, partition 1's ``rep_data[5]`` into
its boundary register, had 2.768 ns of hold slack at the fast corner with
its ten delay cells, so +0.47 ns without them. The placement stages set the
partitions' own tree latency (``BLOCK_CLOCK_LATENCY``, 1.54 ns) as a
negative latency on the partitions' clock pins, so that the top is placed
as the tree will balance it. The tree stage read the placed database
through the same procedure, and that latency stayed on after the tree was
built. OpenSTA takes a latency set on a pin in place of the propagated
arrival, so the stage's repairs saw every partition launch at -1.54 ns
rather than at about +1.4 ns (shown by reading the database that way: the
pin's arrival printed as -1.540). Hold repair then delayed every partition
output by about 2.3 ns at the fast corner, and setup repair saw the paths
into the partitions 3 ns too tight.

Fixes
-----

- The tree stage removes that latency from the partitions' clock pins
  right after reading the placed database (``flow/cts.tcl``). The stages
  after it never set it.
- Each partition origin stands on the 0.48 um track pitch with the 40 um
  gap taken down to a multiple of it (39.84 um), so no channel exceeds
  40 um (``flow/floorplan_vsr_top.tcl``).
- In the ``func`` mode the scan inputs are held low by case analysis
  rather than given a 1.0 ns budget, since a partition's timing view
  keeps its scan-in setup check whatever its scan enable (the 1.34 ns miss
  of top-cts-2). Sign-off's early run on the synthesized netlist passes
  with it (exceptions, constrained and sdc).

The placement of this run was made before the scan-input change, whose
only effect there is the timing of the scan-input paths; the tree stage
read the new constraints. The stage stamps were rewritten for it, and
synthesis came out byte-identical to the earlier one.

Results
-------

::

    report: 5_place clk_core wns -0.959 tns -10.587 endpoints 14533
    report: 5_place 65805 cells, 966017 um2
    clocks: clk_core padded by 8 buffers to a register mean of 2.868 ns (target 2.900)
    [INFO RSZ-0046] Found 760 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 720 hold buffers.
    report: 6_cts clk_core wns -0.977 tns -17.651 endpoints 14527
    report: 6_cts clk_dec wns 2.210 tns 0.000 endpoints 275
    report: 6_cts hold at fast 0.304
    report: 6_cts 68453 cells, 1020542 um2

================================= =============== ===============
Figure                            top-cts-2       top-cts-3
================================= =============== ===============
hold buffers                      4,615           720
cells in the partition band       197,238 um2     138,568 um2
``clk_core`` WNS, TNS (slow)      -1.807, -24.9   -0.977, -17.7
cells, area                       72,481          68,453, 1,020,542 um2
short diagnosis route overflow    9,723           3,890
full global route, 30 iterations  27,081          1,974
wire after the full route         13.0 mm         11.4 mm
================================= =============== ===============

The worst setup path after the tree is now the expiry scan in the control
unit (``scan_index`` through the 256-entry compare and back), which was
also the worst at placement.

The full global route (the route stage, with its 1,188 partition diodes)
ended with 1,974 of overflow, against 27,081 in top-grt-1. The stage was
stopped before its repairs: the router's detours put the clock of
partition 0's boundary registers at 8.06 ns and nets of 0.4 to 0.6 pF on
the control unit's paths, so ``clk_core`` read -10.601 ns (TNS -6,245)
and hold -1.268 ns.

::

    Metal2          532936        240834           45.19%             0 /  1 / 92
    Metal3          708444        427813           60.39%             2 /  0 / 376
    Metal4          726889        199446           27.44%             1 /  2 / 334
    Metal5          986068        400887           40.66%             4 /  1 / 895
    TopMetal1         168044         16005            9.52%             1 /  2 / 277
    Total          3122381       1284985           41.15%             8 /  6 / 1974

.. image:: vsr_top_congestion_grt3.png

What is left lies over lower bank 1 (695, of which 478 is vertical, where
only TopMetal1 crosses the bank), in the band over partition 1's north
edge (196) and at the top of the channel between partitions 1 and 2. The
nets there are the crossbar's, the canceller's, the job arbiter's and the
partitions' buses between the band and the bank channel.

Over the partitions, the short route also drew straight lines of overflow
across partitions 1 and 2. Their nets are the ``clk_dec`` chains to the
partitions' south pins: their repeaters were spread along straight lines
from the band to the pins and legalized into different channels, so two of
their wires crossed a partition sideways, where the partition's abstract
blocks every routing layer up to TopMetal1. The chains now run along the
band to the channel nearest the pin, down it, and along the die's south
edge (``chain_path`` in ``flow/clocks.tcl``), in the next run.
