top-grt-3: the top's global route with no overflow
==================================================

The route stage (``make vsr_top.grt``) on the clock-tree database of
top-cts-6 (140 um band, soft blockages at the bank gaps' mouths, Metal3
adjustment 0.1). Its first route, 30 congestion iterations of which it used
17, ends with no overflow on any layer (DR-11):

::

    Metal2          595497        228720           38.41%             0 /  0 /  0
    Metal3          953592        459615           48.20%             0 /  0 /  0
    Metal4          839952        103880           12.37%             0 /  0 /  0
    Metal5         1122272        321329           28.63%             0 /  0 /  0
    TopMetal1         168044          3367            2.00%             0 /  0 /  0
    Total          3679357       1116911           30.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9638200 um
    report: 7_grt_before_repair clk_core wns -2.710 tns -395.167 endpoints 14527
    report: 7_grt_before_repair clk_dec wns 1.494 tns 0.000 endpoints 275

Repairs on the global-route parasitics:

::

    [INFO RSZ-0034] Found 180 slew violations.
    [INFO RSZ-0036] Found 378 capacitance violations.
    [INFO RSZ-0038] Inserted 402 buffers in 523 nets.
           0* | ... |   -1.214 |      -19.9 |     -250.5 |   1209 | u_canceller/replica_sum\[79\]$_DFFE_PN0P_/D
        final | ... |   -0.516 |      -12.0 |       -5.7 |     35 | u_control/u_jobs/tail\[25\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 343 endpoints with hold violations.
            0 | ... |  -0.652 | -78.292 | u_part3/dec_enc_wr_addr[5]
        final | ... |  -0.652 | -76.760 | u_part3/dec_enc_wr_addr[5]

Three faults of the stage showed in this run, and each has a change in
flow/grt.tcl:

1. Hold repair inserted nothing. Its worst endpoint was a decoder input at
   a partition pin, whose net from the port has no cell and is kept
   untouched, and the resizer then made no repair anywhere (top-grt-2
   inserted 5 cells in 50 minutes the same way). The stage's hold repair now
   leaves the top's decoder inputs out, in its own session only. Run again
   that way, it still inserted nothing, against 207 endpoints led by
   boundary registers of partition 3 (-0.370 ns), whose paths have over
   1.8 ns of setup slack. That is recorded as a miss of this run; a scripted
   repair is the next step.
2. The incremental route after the repairs left two gcells one track over
   (GRT-0115), and the detailed router refused the guides (DRT-0352,
   "Input route guides are congested"). At the top the stage now routes the
   whole design again after the repairs, with the congestion search.
3. After antenna repair (472 violations, 715 jumpers on 438 nets, 166
   diodes, 0 left) the router's routes could not be read for parasitics
   (EST-0005), and the stage stopped before writing its database. The
   stage's report now comes before the antenna repair.

After the repairs and the incremental route of the second attempt, on the
global-route parasitics:

::

    report: 7_grt clk_core wns -0.518 tns -6.864 endpoints 14527
    report: 7_grt clk_dec wns 1.494 tns 0.000 endpoints 275
    report: 7_grt 70939 cells, 1046470 um2
    tree: 7_grt clk_core slow registers 6509 insertion_mean 3.546 min 2.721 max 4.537 spread 1.815

The third attempt, with the stage as committed, is the one whose database
went on. Its second whole route also ended with no overflow, after 14
congestion iterations:

::

    Metal5         1122272        326839           29.12%             0 /  0 /  0
    Total          3679357       1118917           30.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9631101 um
    report: 7_grt clk_core wns -2.246 tns -17.514 endpoints 14527
    report: 7_grt clk_smp wns 14.471 tns 0.000 endpoints 893
    report: 7_grt clk_dec wns 1.792 tns 0.000 endpoints 275
    report: 7_grt 70939 cells, 1046470 um2
    tree: 7_grt clk_core slow registers 6509 insertion_mean 3.543 min 2.712 max 4.599 spread 1.887
    [INFO GRT-0302] Inserted 697 jumpers for 443 nets.
    [INFO GRT-0015] Inserted 173 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Routing everything again after the repairs cost setup: the worst path,
from a boundary register of partition 0 into the canceller's
``replica_sum``, now has a 0.27 pF net behind ``u_canceller/_6590_`` (an
xnor2_1 with 3.4 ns of slew), which the repairs, made on the first route,
never saw, and it misses by 2.246 ns. The launching boundary register is
clocked 1.42 ns after the capturing canceller register. The next worst
paths run from the ingress packet register to the job queue's tail pointer
(-0.70 ns). These are left to a repair on the routed database. The electrical report lists the scan
clock's net into the three clock muxes at 5.6 to 6.0 ns of slew: it is held
at 0 by case analysis in ``func``, and so it was never buffered; in
``shift`` it is the clock. The chains' root buffer drives 18 chains against
the library's fanout limit of 8. Both are open in the pending list.
