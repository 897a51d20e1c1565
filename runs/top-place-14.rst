top-place-14: the entry table's read port registered
====================================================

top-place-12 and top-place-13 missed setup behind the entry table's read
port. Its 256-way multiplexer ran from the read select through about 6 ns
of gates and then into the update port's decisions, the expiry scan, the
report builder and the ingress in the same cycle. top-place-13 ended at
-2.605 ns WNS and -453 ns TNS.

Commit 9439379 registers the read select with its index decoded into group
and line, puts the multiplexer straight into a read register and moves
every reader a cycle later (specification, Read port stage). The top was
synthesized and placed with the flow's settings unchanged, on 4 threads,
with the partition views of the build folder. The first pass still
missed on 36 endpoints, every one of them in the read select or the
expiry scan's state, all reached from the ingress's packet register
through the egress's staging logic, whose ``CANCEL_DONE`` update asked for
its read in the staging cycle::

    report: 5_place clk_core wns -0.321 tns -8.216 endpoints 15660
    -0.321 u_control/u_entries/select_high[15]$_DFF_PN0_/D <- u_control/u_ingress/packet[62]$_DFF_PN0_/Q
    -0.263 u_control/u_scan/scan_state[2]$_DFFE_PN0P_/D <- u_control/u_ingress/packet[62]$_DFF_PN0_/Q

Commit 3beb361 lets that update ask from its register a cycle later. The
second pass, which is top-place-14, meets setup on every clock::

    report: 5_place clk_core wns 0.094 tns 0.000 endpoints 15660
    report: 5_place clk_smp wns 14.939 tns 0.000 endpoints 899
    report: 5_place clk_dec wns 0.826 tns 0.000 endpoints 276
    report: 5_place hold at fast -2.004
    report: 5_place 51787 cells, 888840 um2

The worst ``clk_core`` paths run from the ingress's packet register into
the error counters and from the core reset synchronizer into the
partitions' ``rst_core_n`` pins, both at +0.094 ns. The read port's own
stage comes next, from a decoded select register through the multiplexer
into the read register::

    0.808    0.808 v u_control/u_entries/select_low[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
             7.612 v u_control/u_entries/report_accept$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
             7.712   data required time
             0.099   slack (MET)

================================ ============== ============== ==============
Figure, slow corner              top-place-13   top-place-14   top-place-14
                                                first pass
================================ ============== ============== ==============
``clk_core`` WNS                 -2.605 ns      -0.321 ns      +0.094 ns
``clk_core`` TNS                 -453 ns        -8.216 ns      0.000 ns
failing ``clk_core`` endpoints   not recorded   36             0
``clk_dec`` WNS                  not recorded   1.332 ns       0.826 ns
hold at fast                     -1.472 ns      -2.004 ns      -2.004 ns
cells                            53,101         52,913         51,787
area                             912,259 um2    904,823 um2    888,840 um2
================================ ============== ============== ==============

The synthesized netlist of top-place-14 holds 43,019 cells, of which
38,658 are not buffers or ties, against the size check's 42,000. That
count was taken by cell name from the netlist, and the size check was
not run on it. The failing endpoints of the first pass were counted on
its placed database with estimated parasitics at the slow corner.

Not checked: the clock tree, hold repair, global and detailed routing,
idle power and gate-level simulation were not run on this placement. The
multiplexer's 0.1 ns of slack at ideal clocks may not survive the clock
tree. The hold figure is the one before hold repair. ``clk_dec`` WNS
fell from 1.332 to 0.826 ns between the two passes, and its paths were
not looked into.
