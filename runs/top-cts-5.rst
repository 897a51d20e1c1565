top-cts-5: bank gaps of 300 um
==============================

In top-cts-4 the overflow that the route could not clear lay over lower
bank 1 and in the band under it, mostly vertical (478 of 695 in
top-cts-3), where the buses between the band and the bank channel cross
the lower bank row. Over a bank only TopMetal1 runs upright (about 255
usable tracks over 784 um), while a gap offers Metal2 and Metal4 over its
whole width. The bank rows had 460 um free at each end, so the three gaps
between the banks of each row were widened from 160 to 300 um
(``BANK_GAP``), leaving 250 um at each end. The die is unchanged.

The run went from the floorplan through the tree with the flow as in
top-cts-4:

::

    report: 5_place clk_core wns -0.675 tns -12.116 endpoints 14527
    report: 5_place 66013 cells, 965870 um2
    [INFO RSZ-0032] Inserted 681 hold buffers.
    report: 6_cts clk_core wns -0.583 tns -10.354 endpoints 14527
    report: 6_cts clk_dec wns 2.717 tns 0.000 endpoints 275
    report: 6_cts hold at fast 0.427
    report: 6_cts 68645 cells, 1019671 um2
    tree: 6_cts clk_core slow registers 6509 insertion_mean 3.131 min 2.491 max 4.362 spread 1.870

The same two global routes as in top-cts-4:

==================================== ========= ========== ================ ===============
Route of top-cts-5                   overflow  wire (mm)  ``clk_core`` WNS  ``clk_core``
                                                          and TNS (ns)     latest register
==================================== ========= ========== ================ ===============
A: the stage as in top-cts-3         959       11.12      -5.182, -4,078   8.599 ns
B: lower upper-layer adjustments     390       10.12      -5.845, -936     5.420 ns
==================================== ========= ========== ================ ===============

::

    Metal2          598831        231796           38.71%             0 /  0 /  0
    Metal3          827216        423396           51.18%             3 /  0 / 50
    Metal4          839324        154957           18.46%             1 /  1 /  2
    Metal5         1121129        348199           31.06%             3 /  0 / 338
    TopMetal1         168044          3067            1.83%             0 /  0 /  0
    Total          3554544       1161415           32.67%             7 /  1 / 390
    report: diag_WB hold at fast 0.071

.. image:: vsr_top_congestion_cts5.png

With B, the overflow over the banks is gone. What is left (390, 338 of it
on Metal5) is horizontal, in the band at the mouths of the gaps on either
side of lower banks 1 and 2, where the traffic that rises through the gaps
turns along the band. The wider gaps and the B adjustments went into the
flow, and the route stage was run on this database (top-grt-2).

The clock tree still spreads 1.87 ns at the slow corner after the tree
(the placement estimate), and 2.58 ns on the B route; the partitions'
``clk_core`` pins stand 1.45 to 1.99 ns from the port.
