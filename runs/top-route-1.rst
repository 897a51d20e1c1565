top-route-1: the top routed for the first time
==============================================

``make vsr_top.route`` from an empty build folder, on the partition of
despreader-route-4, 12 threads, with the flow of commit 941ea0e. Against
top-cts-6 and top-grt-3, which had the same floorplan, the flow changed in
four places, each from a fault that top-grt-3 showed:

- flow/place.tcl frees ``clk_scan`` from its case analysis while ports are
  buffered and repaired, so the scan clock gets its port buffer and repair
  like any input (5.6 to 6.0 ns of slew at the clock muxes before);
- flow/clocks.tcl drives the root gates' chains through one buffer per
  group of up to 8 chains behind ``gate_clk_root``, which had 18 loads
  against the library's fanout limit of 8; it now has 3;
- flow/hold.tcl puts delay cells (``sg13g2_dlygate4sd3_1``) in front of
  the hold endpoints that ``repair_timing -hold`` leaves, where setup has
  more than 1.5 ns to spare. flow/grt.tcl calls it at the top after the
  resizer's hold repair;
- the stage reports' hold figure is the worst over every path group.

Clock tree
----------

::

    report: 6_cts clk_core wns -0.087 tns -0.731 endpoints 14527
    report: 6_cts clk_smp wns 14.518 tns 0.000 endpoints 893
    report: 6_cts clk_dec wns 2.227 tns 0.000 endpoints 275
    report: 6_cts hold at fast -0.330
    report: 6_cts 69092 cells, 1028788 um2
    tree: 6_cts clk_core slow registers 6509 insertion_mean 3.185 min 2.459 max 4.086 spread 1.626
    clocks: u_part0/clk_core at 1.867 ns, its boundary registers 1.812 ns later through 1 cells
    clocks: u_part3/clk_core at 1.829 ns, its boundary registers 2.032 ns later through 1 cells

The tree stage's hold repair put in 703 buffers (815 endpoints). The
electrical report no longer lists the scan clock or the root gates'
buffer. It still lists the tree builder's first-level buffers with 16 loads
(``clkbuf_0_*`` of the sample clock and of the window's bank and reader
clocks), the core clock mux with 11, and ``u_writer/input_sample[0]``'s
scan input at 9.9 ns of slew: the scan inputs are held by case analysis
in ``func`` too, and so had neither port buffer nor repair.

Global route
------------

The first route ended with no overflow, as in top-grt-3. The repairs on
its parasitics: 393 buffers and 11 resized cells for slew and
capacitance, setup from -1.311 to -0.026 ns, and a hold repair that found
191 endpoints and made only 4 resizes and 1 buffer (-0.394 to -0.355 ns).
The delay cells then took the 27 endpoints still below the 0.1 ns margin,
in two rounds (27 cells, then 5), and left none. The whole
second route also ended with no overflow:

::

    Metal2          595497        228791           38.42%             0 /  0 /  0
    Metal3          953592        460033           48.24%             0 /  0 /  0
    Metal4          839952        105043           12.51%             0 /  0 /  0
    Metal5         1122272        324645           28.93%             0 /  0 /  0
    TopMetal1         168044          3079            1.83%             0 /  0 /  0
    Total          3679357       1121591           30.48%             0 /  0 /  0
    report: 7_grt clk_core wns -0.602 tns -22.344 endpoints 14527
    report: 7_grt clk_smp wns 14.467 tns 0.000 endpoints 893
    report: 7_grt clk_dec wns 1.859 tns 0.000 endpoints 275
    report: 7_grt hold at fast -0.050
    report: 7_grt 70903 cells, 1046176 um2
    tree: 7_grt clk_core slow registers 6509 insertion_mean 3.536 min 2.741 max 4.451 spread 1.710

The decoder inputs are left out of this session's hold figure
(flow/grt.tcl). Against top-grt-3 (-2.246 ns, -0.363 ns), setup is 1.6 ns
better and hold at the boundary is met on these parasitics. The worst
setup path again runs from a boundary register of partition 1, clocked at
4.416 ns, into the canceller's ``replica_sum`` (captured at 3.099 ns),
through a ``nand2_2`` that the second route left with 0.286 pF and
1.4 ns of slew; the repairs were made on the first route's wires.
Antenna repair: 461 violations, 714 jumpers on 440 nets and 142 diodes,
none left.

Why the boundary registers are late
-----------------------------------

The tree stage delays each partition's boundary registers behind its
partition's clock pin by ``BLOCK_CLOCK_LATENCY`` (1.54 ns) plus 0.15 ns,
in steps of a whole delay cell, about 1 ns at the slow corner. Partition 3
came out at 2.03 ns against 1.69 ns, and a repair buffer the route stage
put after that delay cell (``wire41160``, 0.27 ns) made it 2.48 ns. At the
fast corner that is 1.66 ns behind the pin, while the partition's own
clock-to-output arc there is 0.83 ns: hence the hold misses on partition
outputs into boundary registers (-0.48 ns on ``rep_data_q[59]`` before the
delay cells), and the late launch of the boundary registers into the
canceller. The partition's real mean insertion is 2.237 ns
(despreader-route-4), so 1.54 ns is itself a figure of the earlier,
faulty report. Finer steps at the end of the boundary padding and a drive
that needs no repair buffer are the change this calls for in the tree
stage; it was not made in this run.

Detailed route
--------------

``flow/drt.tcl``, 12 threads, from 23:51 to 02:28 (2 h 37 min). The first
pass went from 64,588 violations (Metal2 spacing 7,671 and shorts the most)
to none in 16 iterations, 72 minutes. Two of those iterations took 17
minutes between them on one thread, for a few tiles of Metal5 shorts in
the control unit's north band.
Antenna repair then took three rounds, each followed by a detailed route
over the whole die:

===== ============= ======= ============================== ==========
Round antenna nets  diodes  violations, first to last      minutes
===== ============= ======= ============================== ==========
1     241           525     18,853 to 0 in 13 iterations   about 65
2     43            92      3,656 to 0 in 6 iterations     about 10
3     14            28      1,278 to 0 in 7 iterations     about 8
===== ============= ======= ============================== ==========

One net was left over its antenna ratio after the third round, the last
the stage allows: ``part_rep_data[122]`` into the hold delay cell
``hold41767`` in front of a boundary register of partition 1 (Metal3,
210.03 against 200). The stage wrote ``8_route.odb`` with no routing
violation.

On the flow's extraction, read back for every corner (flow/final.tcl):

::

    report: final clk_core wns -2.711 tns -779.428 endpoints 14527
    report: final clk_smp wns 14.506 tns 0.000 endpoints 893
    report: final clk_dec wns 1.823 tns 0.000 endpoints 275
    report: final hold at fast -0.700
    report: final 71690 cells, 1050460 um2
    tree: final clk_core slow registers 6509 insertion_mean 3.954 min 3.000 max 5.848 spread 2.848
    tree: final clk_core fast registers 6509 insertion_mean 1.683 min 1.267 max 2.521 spread 1.254
    clocks: u_part0/clk_core clk_core slow latency 2.533 register_mean 3.954 early 1.421
    clocks: u_part2/clk_core clk_core slow latency 1.909 register_mean 3.954 early 2.045

The worst setup path runs from a boundary register of partition 3, clocked
at 5.805 ns, into the control unit's entry table (captured at 3.713 ns).
Of its 8.4 ns of data path, 5.1 ns lie in three cells that drive long
routed nets: a ``nor3_2`` on 0.302 pF (2.95 ns of slew), an ``inv_4`` on
0.420 pF and a ``buf_2`` on 0.256 pF. The placement's estimates put
these nets far shorter, and no repair has seen the routed wires yet.
Against the estimates of the route stage, the routed clock tree is
0.4 ns later on average and 1.4 ns later at its latest register, the
boundary registers of partition 3.

What the ECO could reach was read without routing: flow/eco.tcl with
``ECO_REPORT_ONLY`` on a copy of this database, 2 threads, which reports
after the repairs and the legalization and writes no stage. New and
changed nets have no extracted parasitics there, so the figures are an
estimate:

::

    report: 9_eco_before clk_core wns -2.711 tns -779.428 endpoints 14527
    [INFO RSZ-0038] Inserted 213 buffers in 361 nets.
        final |       0 |     562 |        0 |      0 |   256 |    +0.0% |   -0.668 |      -13.5 |      -17.7 |     75 | u_control/u_jobs/tail\[27\]$_DFFE_PN1P_/D
    [INFO RSZ-0032] Inserted 708 hold buffers.
    hold: round 1 put 0 delay cells in front of 136 endpoints below 0.1 ns
    report: 9_eco_placed clk_core wns -1.229 tns -26.832 endpoints 14527
    report: 9_eco_placed hold at fast -0.700

Electrical repair and 562 upsized cells took setup from -2.711 to
-0.668 ns. The hold repair, which was allowed to break setup, then put in
708 buffers, and setup read -1.229 ns once they were legalized. All 136
endpoints left below the hold margin are decoder inputs at the
partitions' pins, whose nets carry no cell. The ECO stage now leaves the
decoder inputs out of its hold repair and no longer lets that repair
break setup.

The stage as committed was then run in full on the same copy, 12 threads,
from 03:34:

::

    [INFO RSZ-0038] Inserted 213 buffers in 361 nets.
    [INFO RSZ-0051] Resized 562 instances: 562 up, 0 up match, 0 down, 0 VT
        final |       0 |     592 |            0 |    +0.1% |   0.100 |   0.000 | g_boundary[0].u_boundary/sts_cancel_error_q$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 592 hold buffers.
    hold: 0 delay cells; 0 endpoints left
    eco: locked 71195 unchanged cells
    eco: 3199 nets to route again; cells 71703 -> 72626
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 27142.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 160 net violations.
    [INFO GRT-0015] Inserted 291 diodes.
    [ERROR DRT-0352] Input route guides are congested.

Setup repair reached -0.668 ns, and hold repair met its margin on every
endpoint but the decoder inputs without breaking setup. The detailed route
of the 3,199 touched nets ended with no violation after 19 iterations,
29 minutes. The first antenna round then stopped the stage: the router
refused the guides (DRT-0352), which the incremental global route had
left congested (GRT-0115) on a database whose other nets carry no global
route. No ``9_eco.odb`` was written. The stage's antenna rounds need
guides that the router accepts, for instance a whole global route of the
loaded design before the incremental one; that is the change for the
next run.

Two things call for the next run, and neither was made in this one:

- the timing ECO on this database (flow/eco.tcl), for the long nets'
  slew and capacitance, setup and the hold that the extraction shows,
  once its antenna rounds get guides that the router accepts;
- in the tree stage, a boundary delay padded in finer steps and driven
  strongly enough that no repair buffer goes on it, with
  ``BLOCK_CLOCK_LATENCY`` read again from despreader-route-4 and the
  boundary paths' hold on both sides weighed, not the partition's mean
  alone.

The layout picture (runs/vsr_top_route1.png): the four partitions in grey
along the south edge, the partition band above them with the boundary
registers (green), the two bank rows with the window crossbar (orange) and
canceller (red) in the channel between them, the control unit (blue) in
the north band and down the bank gaps, the sample writer (teal) on the
west edge, clock cells in black.
