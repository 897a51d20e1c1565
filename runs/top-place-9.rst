top-place-9: partition bus pins spread along the whole edge, tried and set aside
===============================================================================

top-grt-1 left its overflow over lower bank 1, and each partition's 365
bus pins then stood within 280 um of its north edge. This trial spread
them: the partition was floorplanned again with its pins at least 2.8 um
apart (``place_pins -min_distance 2.8``), which puts the north pins from
10.6 to 1,090.6 um, and placed.

::

    report: 5_place clk_core wns 1.144 tns 0.000 endpoints 9998
    report: 5_place clk_dec wns 2.884 tns 0.000 endpoints 757
    report: 5_place hold at fast 0.345
    report: 5_place 47299 cells, 712319 um2

The partition's own placement met with more margin than before. The top
was then floorplanned and placed with the routed partition's abstract of
despreader-route-3, its pin rectangles moved to the new positions, and
with every other setting of top-place-7. Its timing views were those of
despreader-route-3, whose arcs do not depend on where the pins stand.

::

    report: 5_place clk_core wns -0.027 tns -0.073 endpoints 14533
    report: 5_place 65701 cells, 963452 um2

The short diagnosis route (three iterations at placement) gave 2,998 of
overflow against 1,796 with the pins gathered, with less wire (8,918,150
um against 9,254,865).

.. image:: vsr_top_congestion_place9.png

The overflow stays over lower bank 1. In both placements the nets that
cross that bank's area are mostly the window crossbar's, the top's repair
buffers', the job arbiter's and the boundary registers', with the
configuration's lag values to the partitions: traffic between the
channel and the band, and between the north band and the band, that
meets near the die's centre. The partitions' buses are a part of it, not
the cause, so the spreading was not taken into the flow, and the
partition stays as signed off.
