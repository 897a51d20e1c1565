top-cts-7: the restructured control unit placed, and the top's tree and reset trees on the calibrated wire model
================================================================================================================

Runs on the top with the restructured control unit (commit 01c092b, before
its timing change), in ``build/``, 8 threads: top-place-11 (synthesis to
placement), a first tree stage with the builder balancing every gate
(stopped at the tree, called top-grt-4 in the logs), and the tree stage of
top-grt-5 (commit 9aa3a80), stopped during the global route's repairs once
the timing change of the control unit had landed, so its route is not
recorded. The partition's views were those of despreader-route-6.

Placement of the restructured control unit
------------------------------------------

The control unit synthesizes to 38,184 logic cells (size check passes) but
top-place-11 missed setup by 4.461 ns, TNS -7,582 ns, over 2,399
endpoints, all through the update port into the entry registers
(``state``, ``code``, ``accept``, the entry gates) and from the free search
into the boundary registers' job data. That is the reason for the control
unit's timing change, measured in top-place-12. The top's starting
utilization outside the partitions is 43.7% (``make -f
scripts/layout_checks.mk level-floorplan``), against 45.5% before.

Tree stage
----------

Three causes from top-route-2 were taken on: the tree stage read the
core clock 0.5 to 1.0 ns early (rc-calibration), the boundary registers were
padded to the partition's insertion behind its pin and came out last at
5.8 ns, and every one of the 18 gates hung on a chain of its own, which
does not scale to the 338 gates of the new control unit.

- Only the five root gates (``u_clock_reset/u_gate_*``) are hung by hand
  (``CLOCK_ROOT_GATES``). They come off the root before the builder runs,
  under temporary clocks of their own, so the builder gives them trees.
- With the builder balancing the other 333 gates against the free
  registers, the register mean came out at 3.64 ns (top-grt-4), over the
  level's 3.0 ns before any padding. Without balancing
  (``CLOCK_TREE_BALANCE = 0``) it is 2.92 ns, and with ``sg13g2_buf_16`` in
  the upper levels 2.87 ns after two pads.
- Boundary registers go to the register mean instead of the partition's
  insertion behind the pin.
- The clock muxes stand beside their ports, buffers over the fanout limit
  get twins, and SRAM chains hang behind branch buffers.

================================ ================ ================ ================
Figure, tree stage, slow corner  top-route-2      top-route-2      top-cts-7
                                 (its own model)  (routed)         (calibrated)
================================ ================ ================ ================
``clk_core`` register mean       3.202 ns         3.930 ns         3.106 ns
``clk_core`` latest register     4.437 ns         5.350 ns         3.792 ns
``clk_core`` spread              2.037 ns         2.496 ns         1.417 ns
partitions' ``clk_core`` pins    not recorded     1.97 to 2.12 ns  2.09 to 2.26 ns
hold at fast, tree stage         -0.081 ns                         -0.991 ns
recovery, worst                  -0.053 ns        -1.299 ns        +4.469 ns
                                                  (sign-off)
================================ ================ ================ ================

The recovery figures are the tree stage's estimate of both databases
(``report_checks -path_group asynchronous``): the core reset reaches its
6,500 pins through a placed tree of ``sg13g2_buf_16`` and ``sg13g2_buf_8``
in 5.9 ns after the clock edge where the chains of small buffers took
10.5 ns. Removal at the fast corner has +0.43 ns. The worse hold comes from
the boundary registers now clocking ahead of the partitions' registers,
which the global route's hold repair covers.

Not met, and why
----------------

- The latest core register at 3.79 ns misses the level's 3.0 ns. Four
  things set it: the port and root mux (0.5 ns), a seven-level tree over the
  4.5 mm die, the write-enable gates at its leaves (a gate and a buffer on
  top of the free registers' depth) and the root gates' own trees. The
  boundary registers of the outer partitions alone take 1.0 to 1.2 ns
  behind their gates.
- The partitions' pins at 2.1 to 2.3 ns are set by the trunk: the outer
  pins lie 2.5 and 2.8 mm from the clock port, each 800 um stage takes about
  0.3 ns on the calibrated wire, and the gate and pin buffer add 0.4 ns.
  With the partition's own 1.56 ns (despreader-route-6, 1.85 ns with the
  specification's port driver) the partitions' registers sit at 3.6 to
  4.1 ns flat, within 5.1 ns, but 0.5 to 1.3 ns after the top's.
- The decoder pins came out at 5.3 to 5.6 ns: the repeaters of chains
  along the die's south edge, which has no rows under the partitions, were
  legalized into the band above. Such chains now run unrepeated from the
  mux at the port (commit 2919300), not yet run.

Not run: global routing, detailed routing and sign-off of this layout.

top-place-13 and top-grt-6: the present control unit to global route
--------------------------------------------------------------------

The top was built again at 90ffedc (the control unit's timing change and
review fixes merged) with the tree changes of commits 9aa3a80 and 2919300
and the views of despreader-route-7, through global routing on 8 threads.
The partition clock latency the placement took off the pins was still
despreader-route-6's (``BLOCK_CLOCK_LATENCY`` 1.56 and 1.74 ns, against
1.94 and 2.24 ns routed in despreader-route-7).

================================ =============== =============== ===============
Figure, slow corner              top-place-13    top-grt-6 tree  top-grt-6
                                                 stage           global route
================================ =============== =============== ===============
``clk_core`` WNS                 -2.605 ns       not recorded    -4.907 ns
``clk_core`` TNS                 -453 ns                         -722 ns
hold at fast                     -1.472 ns       -0.585 ns       -0.439 ns
``clk_core`` register mean       (ideal)         2.966 ns        3.140 ns
``clk_core`` latest register                     4.120 ns        4.502 ns
``clk_core`` spread                              1.880 ns        2.263 ns
partitions' ``clk_core`` pins                    2.25 to 2.47 ns
partitions' ``clk_dec`` pins                     2.27 to 2.43 ns
global route overflow                                            0
cells, area                      53,101,         58,033,         59,228,
                                 912,259 um2     1,047,455 um2   1,070,324 um2
================================ =============== =============== ===============

The decoder pins now come within 0.2 ns of the core pins (5.3 to 5.6 ns in
top-grt-5). The global route's worst path runs from partition 2's boundary
register ``sts_ring_wr_q[5]`` into the link's ``next_data``, and carries
four hold delay cells of 0.7 to 0.9 ns each that the hold repair put on it
(``-allow_setup_violations``), besides single-strength gates driving long
wires at over 1 ns of slew::

    0.367    3.850 v g_boundary[2].u_boundary/sts_ring_wr_q[5]$_DFF_PN0_/Q
    0.722    4.572 v hold42255/X (sg13g2_dlygate4sd3_1)
    1.778    7.578 v u_control/u_egress/_1061_/Y (sg13g2_nand3_1)
    0.860   16.074 ^ u_control/u_egress/hold42298/X (sg13g2_dlygate4sd3_1)
                   16.090 data arrival, 11.507 clock at the capture

The register tree spreads further once routed globally, since its gated
leaves are the last to be estimated on their routes. Detailed routing was
not started: with setup 4.9 ns short it would not converge to sign-off.
What the next run needs, in order: the control unit's read-port stage
(the specification's Control unit timing), hold repair that may not spend
setup on paths that cross the die, and ``BLOCK_CLOCK_LATENCY`` from
despreader-route-7 or later.
