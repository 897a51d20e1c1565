top-grt-1: the top's full global route ends with overflow, and the timing falls apart
=====================================================================================

The clock-tree database of top-cts-2 was routed globally by the flow's
stage, with the overflow allowed to stand after 30 iterations so that the
detailed router could be tried on it. The stage first placed 1,188 diodes
at the partitions' pins and at the top gates that the partitions drive.
The route took 35 minutes, and the stage was stopped at the start of its
repairs.

::

    grt: 1188 diodes at the partitions' pins and loads
    Metal2          532936        282910           53.09%             1 /  5 / 3853
    Metal3          706406        473144           66.98%             8 /  2 / 13365
    Metal4          727071        232945           32.04%             1 /  7 / 3819
    Metal5          984938        422668           42.91%            10 /  2 / 3972
    TopMetal1       167861         25567           15.23%             1 /  6 / 2072
    Total          3119212       1437234           46.08%            21 / 22 / 27081
    [INFO GRT-0018] Total wirelength: 13041986 um
    report: 7_grt_before_repair clk_core wns -20.366 tns -8260.920 endpoints 14533
    report: 7_grt_before_repair hold at fast -3.648

The router's 30 iterations spread the overflow into detours (13.0 mm of
wire against 10.0 mm in the short route), and nets that left the
congested band by a detour put ``clk_core`` 20 ns behind. A detailed route
of this database was not started.

Which setting adds to the overflow was read from the short diagnosis
route (three iterations) of the same database:

=================================================== ==========
Short route of top-cts-2                            overflow
=================================================== ==========
as in top-cts-2                                     9,723
clock nets held to Metal4 and above                 9,913
the stage's own diagnosis, with diodes and pin access 18,177
=================================================== ==========

The clock layers cost little, while the diodes nearly double the
overflow: they are placed beside the partitions' pins, in the band where
the buses already crowd, and legalizing them pushes the boundary logic
aside. Both maps show the same two places: over lower bank 1, which covers
partition 1's bus pins, and over the east end of lower bank 2, beside
partition 2's.

.. image:: vsr_top_congestion_grt1.png

Next
----

Spreading the partitions' bus pins along their whole edge was tried next
(top-place-9) and did not move the overflow. The diodes need room of
their own in the partition band, or a place inside the partition at its
pins.
