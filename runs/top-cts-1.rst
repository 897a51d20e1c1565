top-cts-1: scan through the partitions, the top's clock tree, and a global route that does not converge
===========================================================================================================

``vsr_top`` placed again (top-place-6) and taken through the clock tree
stage, with the partition views of despreader-route-2 (its LEF equals
that of despreader-route-3 but for the obstruction outlines). 6 to 7
threads beside the partition's runs.

Placement
---------

The eight chains now run from ``scan_in[k]`` through top flops, through
chain ``k mod 2`` of partition ``k / 2`` and back through top flops to
``scan_out[k]``, with 14 lockup latches: one behind each partition, one
ahead of each of the four partitions that a top segment enters, and one
where chains 1 and 3 change from ``clk_smp`` and ``clk_dec`` to
``clk_core``. The even chains hold 4,911 cells and the odd ones 2,068 to
2,070. Every signal port is buffered (202 output buffers). Before the tree
the partitions' clock pins carry minus their own insertion (1.54 ns
``clk_core``, 0.56 ns ``clk_dec``), so the top is placed as the tree will
balance it. In the functional mode the scan ports take 1.0 ns budgets,
since the earlier 3.7 ns left no time for the 4 mm from the east edge to
partition 0.

::

    5_place clk_core wns -0.742 tns -69.165 endpoints 14533
    5_place hold_fast 0.459
    5_place cells 67118 cell_area 991811

The worst paths run from the free-entry search through ingress, dispatch
and the job arbiter into the boundary registers, about 40 cells deep.

Clock tree
----------

The SRAM and partition clock pins are taken off before the tree is built.
A partition's ``clk_core`` pin goes back on its root gate, whose other
loads are the boundary registers, and its ``clk_dec`` pin hangs at the same
latency. The first attempt hung the root gates' clock inputs at the root
instead, which left 224 boundary registers on an unbuffered gate output
(7.5 ns at the partition pins); that attempt was stopped.

======================= ========== ========== ============
Clock, placement est.   mean, slow spread     mean, fast
======================= ========== ========== ============
``clk_core``            3.380 ns   1.443 ns   1.529 ns
``clk_smp`` (padded)    3.394 ns   0.362 ns   1.481 ns
``clk_dec`` (padded)    2.864 ns   0.361 ns   1.497 ns
======================= ========== ========== ============

The partition pins came out at 2.37 to 2.73 ns (slow), and the SRAM pins
0.56 to 1.03 ns ahead of the registers. The repairs added 5,409 hold
buffers.

::

    6_cts clk_core wns -1.055 tns -158.820 endpoints 14535
    6_cts clk_smp wns 14.557 tns 0.000 endpoints 893
    6_cts clk_dec wns 0.723 tns 0.000 endpoints 275
    6_cts hold_fast 0.375
    6_cts cells 74650 cell_area 1127430

The worst path runs from ``g_boundary[0].u_boundary/rep_valid_q`` to the
canceller's ``replica_sum``: the launching register sits on a partition's
gated branch at 3.869 ns, the capturing one on the canceller's at
2.940 ns. The 1.44 ns spread between the gated branches, not the logic,
is most of the miss.

Global route
------------

With Metal2 to Metal5 reduced by 0.65, 0.5, 0.15 and 0.15, the router was
still removing overflow after 20 extra iterations (about 25 minutes), and
the run was stopped. With the top's reductions lowered to 0.4, 0.3 and
0.15, and a diagnosis run that lets overflow stand (``make
vsr_top.grt-diagnose``), it was again still iterating when this record was
written. No congestion map was obtained, and the top is not routed.

Next
----

Balance the gated branches (partitions, canceller, banks) against each
other before repair, route the congestion diagnosis to its map, and look
at the bank channel and the gaps between the lower banks first.
