top-place-8: three lower banks between the bus pins, tried and set aside
=======================================================================

top-cts-2 left its overflow over lower bank 1, where partition 1's bus
pins lie under the bank. Each partition's 365 bus pins span 280 um of its
north edge, so only three 784 um banks fit between the four pin spans.
This trial placed banks 0 to 2 in those spaces and banks 3 to 7 in the
upper row, 102.7 um apart, with every other setting of top-place-7, and
with the partitions' origins snapped down rather than up to the track
pitch.

::

    floorplan: 3 banks in the lower row, 5 in the upper row 102.7 um apart
    report: 5_place clk_core wns 0.062 tns 0.000 endpoints 14519
    report: 5_place 66731 cells, 979745 um2

The same short diagnosis route as in top-place-7 (three congestion
iterations at placement) gave 7,690 of overflow against 1,796, with
9,907,790 um of wire against 9,254,865.

.. image:: vsr_top_congestion_place8.png

The partitions' buses now rise freely, but the overflow moved to the die's
centre. Lower bank 1 and upper bank 5 stand one above the other under the
table, so the crossbar and canceller in the channel and every net between
the north band and the partitions must pass around them, and the upper
row's five banks leave gaps of only 102.7 um. Placement met ``clk_core``
(+0.062 ns against -0.724 ns), which shows that the longer detours cost
little timing but much routing.

The floorplan of top-place-7 was kept, and the three-bank row is not in
the flow. A floorplan that frees the inner partitions' pin spans needs a
bank row with room for four banks between them, which these partition and
bank sizes do not give (the spaces are 863 um, one bank each).
