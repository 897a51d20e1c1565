despreader-eco-1: the timing ECO stage tried on the routed partition
======================================================================

A trial of flow/eco.tcl, on a copy of the partition's routed database
(despreader-route-4) in a trial build folder, 2 threads, with the hold
margin set to 0.25 ns and then to 0.08 ns on the command line (the flow's
is 0.1 ns). The partition's worst hold on the flow's parasitics is
+0.057 ns, so both give the stage something to repair. The partition's
own flow does not run this stage, and its sign-off database is not this
one.

Two faults showed, and each has a change in the stage:

1. With a hold margin of 0.25 ns the resizer stopped at its buffer limit
   (RSZ-0060, 4,979 buffers) and the stage ended there. The stage now
   catches that stop and goes on to its delay cells.
2. Parasitics extracted in the ECO session changed the routed wires that
   the detailed router then starts from, and it stopped with DRT-1010
   (non-orthogonal wires) on nets the ECO never touched. Extraction now
   runs in a session of its own (flow/extract.tcl), and the ECO reads the
   SPEF that it writes.

With a hold margin of 0.08 ns, on the stage as it then stood:

::

    report: 9_eco_before clk_core wns 0.685 tns 0.000 endpoints 9998
    report: 9_eco_before hold at fast 0.057
    [INFO RSZ-0035] Found 13 fanout violations.
    [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: locked 49769 unchanged cells
    eco: 35 nets to route again; cells 49771 -> 49789
    [INFO DRT-0199]   Number of violations = 1343.
    [INFO DRT-0199]   Number of violations = 1147.
    [INFO DRT-0199]   Number of violations = 1146.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    vsr_despreader: wrote 9_eco.odb

The 18 new cells were legalized with every other cell locked, 35 nets were
routed again, and the detailed router, which reruns its passes over the
whole partition, ended with no violation and no antenna fault after 11
minutes. The 13 fanout violations are nets whose antenna diodes, added
after the route stage's repairs, count as loads.

What this trial did not show: the delay cells of flow/hold.tcl (the
resizer left no endpoint), setup repair (none was needed), the freeing of
the scan inputs for repair_design (added after it), and a run on the top,
whose detailed route passes take about an hour (top-route-1). The stage
has not yet been run on the top.
