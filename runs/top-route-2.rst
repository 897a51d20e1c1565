top-route-2: the top rebuilt with the RTL's state encoding, gated partition scan inputs and a reworked tree stage
==================================================================================================================

The top from synthesis to detailed route at commit 06c0d14, on the partition
of despreader-route-4, in a build folder of its own: synthesis and the
stages up to global route on 8 threads, detailed route on 10. Against
top-route-1 the flow changed in four places, each from a fault that
top-route-1 or top-signoff-1 showed.

Synthesis and the logic checks
------------------------------

Synthesis ran with ``fsm_encoding`` set to ``none`` on every wire
(flow/synth_keep_encoding.tcl), so no state machine was re-encoded:
``u_control.u_scan.scan_state`` and ``u_control.u_egress.report_state``
keep their three RTL bits, where the stock script had made five one-hot
bits of each. The netlist has 55,737 cells (55,974 before) and 6,948
flip-flops (6,952).

Each partition scan input is now driven through an ``sg13g2_and2_1`` whose
other input is ``scan_en`` (flow/chains_vsr_top.tcl), so outside shift the
pin reads 0 as in the RTL.

Run on the placed database of this build, with a configuration that named
it as the final database, the two logic checks that failed in
top-signoff-1 both passed:

::

    PASS  equiv        6 of 6 items passed, 19 s
    PASS  rtl          6 of 6 items passed, 114 s

In top-signoff-1 they had taken 769 and 874 seconds to fail.

Tree stage
----------

Three changes in flow/clocks.tcl and flow/cts.tcl:

- the boundary registers' tree is driven by a ``buf_8`` of its own behind
  the partition's root gate, and delayed in front of it by long delay
  cells, short ones and buffers until its mean is within 0.05 ns of the
  partition's insertion after the partition pin;
- ``BLOCK_CLOCK_LATENCY`` is 2.24 ns (``clk_core``) and 2.35 ns
  (``clk_dec``), the partition's read-back figures of despreader-route-4;
- chains to the gates, partitions and SRAMs repeat with ``buf_16`` every
  800 um, in place of ``buf_8`` every 400 um;
- the top's seven ``clk_dec`` registers are delayed to the partitions'
  ``clk_dec`` pins' mean plus 2.35 ns.

::

    clocks: u_part0/clk_core at 1.532 ns, its boundary registers 2.277 ns later through 5 cells (target 2.240)
    clocks: u_part1/clk_core at 1.344 ns, its boundary registers 2.287 ns later through 7 cells (target 2.240)
    clocks: u_part2/clk_core at 1.315 ns, its boundary registers 2.260 ns later through 6 cells (target 2.240)
    clocks: u_part3/clk_core at 1.505 ns, its boundary registers 2.276 ns later through 5 cells (target 2.240)
    clocks: clk_dec registers delayed by 4 cells to a mean of 3.625 ns (target 3.602)
    report: 6_cts clk_core wns -1.025 tns -20.387 endpoints 14519
    report: 6_cts clk_dec wns -1.836 tns -1.836 endpoints 277
    report: 6_cts hold at fast -0.081

===================================== ================ ================
Tree stage, slow corner               top-route-1      top-route-2
===================================== ================ ================
partitions' ``clk_core`` pins         1.45 to 1.87 ns  1.32 to 1.53 ns
  (before they are balanced)
boundary registers after their pin    1.67 to 2.03 ns  2.26 to 2.29 ns
  (target)                            (1.69)           (2.24)
``clk_core`` register mean, latest    3.185, 4.086 ns  3.202, 4.437 ns
setup, ``clk_core``                   -0.087 ns        -1.025 ns
hold at fast                          -0.330 ns        -0.081 ns
hold buffers put in by the stage      703              1,192
===================================== ================ ================

The worst setup path at the tree stage runs from the expiry scan's
``scan_index`` through the entry table's flags back into the scan's
``expire_index`` (8.65 ns of data path), which top-route-1 did not list:
with the state kept in three bits, the scan's next-state logic is deeper.

The ``clk_dec`` figure is a path that only the flow sees. The top's
segment of chain 1 now ends on the sample flops, so its lockup latch is
clocked on ``clk_smp`` and launches into partition 0's decoder chain, a
pair of clocks that no constraint relates. The flow frees ``scan_en`` for
its repairs, and so times this path; sign-off holds ``scan_en`` low in
``func``, where the new gate blocks it. A later change of the chain
script, on main from c3363ec, keeps a core flop last ahead of partition 0
instead; it was not run on this build.

Global route
------------

Both whole routes ended with no overflow:

::

    Metal2          595497        225766           37.91%             0 /  0 /  0
    Metal3          953592        457116           47.94%             0 /  0 /  0
    Metal4          839952        108745           12.95%             0 /  0 /  0
    Metal5         1122272        326026           29.05%             0 /  0 /  0
    TopMetal1         168044          2418            1.44%             0 /  0 /  0
    Total          3679357       1120071           30.44%             0 /  0 /  0
    report: 7_grt clk_core wns -1.062 tns -42.374 endpoints 14519
    report: 7_grt clk_dec wns -2.012 tns -2.012 endpoints 277
    report: 7_grt hold at fast -0.143
    report: 7_grt 71321 cells, 1054863 um2
    tree: 7_grt clk_core slow registers 6505 insertion_mean 3.569 min 2.702 max 4.891 spread 2.189

After the repairs, four endpoints missed setup, the worst being the
flow-only scan path above. The worst real path runs from the canceller's
``members[0]`` into ``replica_sum[59]`` (-1.062 ns), then from partition
2's boundary register ``sts_ring_wr_q[2]`` into the ingress (-0.673 ns),
launched at 4.73 ns against a capture at 3.33 ns. On the global routes
the partitions' ``clk_core`` pins came out at 1.88 to 1.95 ns, and their
``clk_dec`` pins at 1.31 to 2.02 ns: a chain is no shorter than its path,
and the ``clk_dec`` pins were hung each at its own partition's ``clk_core``
latency, not balanced with one another. The decoder outputs of partition 1
(``dec1_sym_rd_data``, 20 endpoints) were left below the hold margin,
since their nets carry no cell. A later change of the tree stage, on
main from ffbb0f4, brings each kind of partition pin to the latest of its
kind.

Detailed route
--------------

``flow/drt.tcl`` on 10 threads, from 05:53 to 08:10 (2 h 17 min). The
first pass went from 66,376 violations to none, and three antenna rounds
followed:

===== ============= ======= ============================
Round antenna nets  diodes  violations, first to last
===== ============= ======= ============================
1     264           598     20,784 to 0
2     41            91      to 0
3     4             7       to 0
===== ============= ======= ============================

No antenna net was left (top-route-1 left one at a ratio of 210), and the
stage wrote ``8_route.odb`` with no routing violation. The final database
comes from it (``FINAL_SOURCE`` = ``8_route``), with the flow's
extraction read back for every corner:

::

    report: final clk_core wns -1.566 tns -343.897 endpoints 14519
    report: final clk_dec wns -1.951 tns -1.951 endpoints 277
    report: final hold at fast -0.311
    report: final 72165 cells, 1059457 um2
    tree: final clk_core slow registers 6505 insertion_mean 3.930 min 2.855 max 5.350 spread 2.496
    tree: final clk_dec slow registers 7 insertion_mean 3.647 min 3.254 max 3.882 spread 0.628

======================================= ================ ================
Final database, flow's extraction, slow top-route-1      top-route-2
======================================= ================ ================
setup, ``clk_core``                     -2.711 ns        -1.566 ns
total negative slack                    -779.4 ns        -343.9 ns
hold at fast                            -0.700 ns        -0.311 ns
``clk_core`` register mean, latest      3.954, 5.848 ns  3.930, 5.350 ns
partitions' ``clk_core`` pins           1.91 to 2.53 ns  1.97 to 2.12 ns
partitions' ``clk_dec`` pins            not balanced     1.03 to 1.89 ns
cells, area                             71,690,          72,165,
                                        1,050,460 um2    1,059,457 um2
antenna nets over the ratio             1                0
======================================= ================ ================

The boundary registers no longer lead the worst paths. The three worst now
lie inside the top: the window's ``slot[0]`` into the reader data
registers (launched at 4.27 ns, captured at 2.90 ns), the ingress's
``packet[54]`` into ``entry_stage``, and the expiry scan path of the tree
stage. The first two are skew between the top's own trees: the register
tree spreads 2.5 ns, and the window's gated branches are hung to the
free-running mean in whole cells at the tree stage, which the routed
wires then move. The ``clk_dec`` figure is the flow-only scan path
described above.

The timing ECO
--------------

The ECO stage was run three times on a copy of top-route-1's routed
database, 4 threads each, while this build routed:

1. With the antenna rounds' guides taken as they are (``accept_guides`` in
   flow/eco.tcl, which clears the congested flag that the incremental
   global routes leave), the stage ran to its end for the first time:
   3,199 touched nets routed to 0 violations, three antenna rounds (160,
   12 and 3 nets) and ``9_eco.odb`` with no antenna violation.
2. Its final database read worse than the one it started from:
   setup -4.729 ns and TNS -1,687 ns against -2.711 and -779, hold -0.723
   ns. The repairs had read -0.668 ns before routing. The session holds
   the routed SPEF, so a net that a repair adds has no parasitics, and the
   resizer takes its wire as zero: a fanout buffer of ``repair_design``
   (``sg13g2_buf_1``) was left driving 0.726 pF with 4.55 ns of slew, and
   a hold delay cell sat on the path to the boundary's ``job_data``.
3. Sizing alone, without buffers, could not be run. With an incremental
   global route open, the resizer stopped on a net whose global route it
   could not rebuild (RSZ-0074), also after a whole global route; without
   one, a pin swap and then a resize crashed in the global router's
   callback (signal 11 in ``GlobalRouter::addDirtyNet``). Mixing the
   placement estimate with the SPEF is refused (EST-0104).

The ECO was therefore not run on this build, and the stage keeps only the
guide fix. A repair on the routed top needs parasitics for the nets it
adds; this is open.

Not run or not checked here: the later tree-stage and chain changes
(balanced partition pins, SRAM chains behind buffers, chain 1's order,
on main from ffbb0f4 and c3363ec); the ECO on this
build.
