top-grt-2: the top's global route on top-cts-5, 390 of overflow
================================================================

The route stage (``make vsr_top.grt``) was run on the clock-tree database
of top-cts-5 with the flow as committed: bank gaps of 300 um, and route
adjustments of 0.3 on Metal2, 0.2 on Metal3 and 0.05 on Metal4 to
TopMetal1. The stage placed 1,188 diodes at the partitions' pins and
loads, routed with 30 congestion iterations, then repaired on the
global-route parasitics and rerouted the touched nets incrementally.

::

    Metal2          598831        231796           38.71%             0 /  0 /  0
    Metal3          827216        423396           51.18%             3 /  0 / 50
    Metal4          839324        154957           18.46%             1 /  1 /  2
    Metal5         1121129        348199           31.06%             3 /  0 / 338
    TopMetal1         168044          3067            1.83%             0 /  0 /  0
    Total          3554544       1161415           32.67%             7 /  1 / 390
    [INFO GRT-0018] Total wirelength: 10120874 um
    report: 7_grt_before_repair clk_core wns -5.845 tns -935.742 endpoints 14527
    report: 7_grt_before_repair clk_dec wns 2.434 tns 0.000 endpoints 275
    report: 7_grt_before_repair hold at fast 0.071

Repairs on the global-route parasitics:

::

    [INFO RSZ-0034] Found 206 slew violations.
    [INFO RSZ-0036] Found 480 capacitance violations.
    [INFO RSZ-0038] Inserted 510 buffers in 574 nets.
    [INFO RSZ-0094] Found 561 endpoints with setup violations.
           0* | ... |   -2.318 |      -99.9 |     -252.7 |    561 | u_canceller/replica_sum\[59\]$_DFFE_PN0P_/D
        final | ... |   -0.336 |       -3.6 |       -0.8 |      7 | u_canceller/replica_sum\[59\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 678 endpoints with hold violations.
            0 | ... |  -0.785 | -81.729 | g_boundary[0].u_boundary/rep_data_q[63]$_DFF_PN0_/D
        final | ... |  -0.700 | -37.176 | g_boundary[0].u_boundary/win_rd_addr_q[6]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO GRT-0012] Found 528 antenna violations.
    [INFO GRT-0012] Found 142 antenna violations.
    [INFO GRT-0015] Inserted 286 diodes.

The overflow is where top-cts-5's comparison route left it: horizontal,
on Metal5 and Metal3, in the partition band at the mouths of the bank
gaps on either side of lower banks 1 and 2 (map in top-cts-5).

Setup after repair misses by 0.336 ns on 7 endpoints in the canceller.
Hold repair ran for more than 50 minutes and inserted only 5 cells, leaving -0.700 ns
(TNS -37.2) on the partitions' outputs into the boundary registers: after
global routing the boundary registers' clocks come later than the tree
stage estimated, against the partition pins, which each have a buffer of
their own. The hold misses at the boundary and the band's overflow are the
next causes to remove. The stage was stopped in its steps after antenna
repair, before it wrote ``7_grt.odb``, so the detailed route was not
reached in this run.
