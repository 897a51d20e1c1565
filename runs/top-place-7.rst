top-place-7: decoder nets off the partition gaps, root gates at the partition pins, wider bank gaps
====================================================================================================

The top's global route of top-cts-1 never cleared its overflow. A short
diagnosis route of that clock-tree database (three congestion iterations,
overflow allowed, the tree's non-default rules taken off so that the
router does not restart on each clock net) gave the congestion map below,
drawn by ``flow/congestion_map.py`` from the router's congestion report.
The report holds its first 20,000 congested gcells, so the map shows where
the overflow lies rather than all of it.

.. image:: vsr_top_congestion_before.png

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          526669        241039           45.77%             2 /  6 / 8372
    Metal3          705252        451572           64.03%            10 /  1 / 38394
    Metal4          722840        140531           19.44%             1 /  9 / 5877
    Metal5          983465        444405           45.19%             9 /  1 / 15616
    TopMetal1       167321         29331           17.53%             1 /  3 / 1227
    Total          3105547       1306878           42.08%            23 / 20 / 69486

Causes
------

Half of the mapped overflow lay over the partitions, below their decoder
pins. The decoder ports sit on the die's south edge, under the partitions,
where there are no rows. ``buffer_ports`` gave each of them a buffer, and
hold repair a delay cell, which the placer could only put in the 40 um
gaps between the partitions. Each of the 264 decoder nets then ran from
its port up to a gap and back over the partition to its pin, a few hundred
microns each way (``input41101`` of ``dec0_sym_rd_addr[3]`` sat at
1,136 x 147 um, 360 um from its port and its pin).

Three more causes were read from the map and the database:

- Partitions 1 and 2 stood 0.16 and 0.32 um off the 0.48 um track grid,
  since the 40 um gap is not a multiple of the pitch. The detailed
  router's pin access found no track through 365 pins of each
  (``DRT-0419``).
- The descriptor table sat at the north centre, under the core clock port
  and among the descriptor ports, so those ports' buffers were placed
  beyond the table's ends.
- The five root clock gates were placed beside the control unit, 1 to 3 mm
  from the partitions whose pins and boundary registers they drive.

The rest of the overflow lies where the partitions' buses (365 pins each,
clustered over 280 um of each partition's north edge) reach the bank gaps
through the band under the lower banks.

Fixes
-----

- The decoder ports' buffers are removed after ``buffer_ports`` and the
  port nets are marked ``dont_touch``, so that no top cell lands on them.
  The partition's own port registers drive and capture them. A first
  version took the buffers off every port wired straight to a partition
  pin, which also left four scan inputs unbuffered across the die. It was
  limited to the decoder ports and the placement was run again.
- Each partition origin is snapped up to the 0.48 um pitch. This made
  the channel between partitions 0 and 1 40.32 um wide, 0.32 um over the
  specification's 40 um; the others are 39.84 um. Snapping down keeps
  every channel within 40 um and is left for the next floorplan.
- The table stands 100 um west of the die's centre, and the descriptor
  ports take the same span east of the clock port.
- The band between the partitions and the lower banks grows from 40 to
  100 um and the bank gaps from 80 to 160 um. The die does not grow: the
  height had 70 um to spare and the bank row 1,160 um.
- The four partition gates are placed in the first row above each
  partition's clock pin.

Results
-------

Each step was judged by the same short route at placement, with the
partition views of despreader-route-3. The first row is the clock-tree
database, which also holds the tree and 5,409 hold buffers, so it is not
a like-for-like figure for the first fix.

================================================== =========== ============== =============
Database                                           overflow    wire (um)      ``clk_core``
================================================== =========== ============== =============
top-cts-1, after its tree                          69,486      11,462,760     -1.055 ns
ports, snap, table, band of 100 um (placement)     3,107       9,139,845      -1.537 ns
and bank gaps of 160 um                            3,024       9,227,844      -0.107 ns
and root gates at the partition pins (top-place-7) 1,796       9,254,865      -0.724 ns
================================================== =========== ============== =============

.. image:: vsr_top_congestion_place7.png

The remaining overflow lies over bank 1 and the gap between banks 1 and 2,
where the buses of partitions 1 and 2 rise. The full route's 50
iterations are left to clear it.

The setup figures at placement move between runs by up to 1.4 ns with no
change in the logic, because the worst path runs inside the expiry scan
of the control unit, about 40 cells from ``scan_index`` through the
256-entry compare and back, and its buffering depends on where the placer
puts the entry state. It is the same path in all three placements.

::

    report: 5_place clk_core wns -0.724 tns -10.647 endpoints 14533
    report: 5_place clk_smp wns 14.757 tns 0.000 endpoints 893
    report: 5_place clk_dec wns 4.258 tns 0.000 endpoints 275
    report: 5_place hold at fast 0.321
    report: 5_place 65979 cells, 969750 um2
