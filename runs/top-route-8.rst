top-route-8: port buffer row, clock wire repeaters and ECO buffering, after release-1
=====================================================================================

The top was rebuilt in ``build/`` from its floorplan, three times up to the
global route and once to the GDS, with the partition's views of release-1
(rebuild-despreader-2 showed them unchanged). The stages ran on 6 to 8
threads up to the global route and on 12 from the detailed route on.

Causes taken up
---------------

From release-1's sign-off (``runs/release-1.rst``):

* ``port_buffers``: the 264 decoder ports met the partitions' pins with no
  buffer between, since the partitions stood on the core's south edge and
  no row lay below them;
* clock slew of 471 ps on 33 pins: registers hung on upper-level tree nets
  up to 1.25 mm from their buffer, and the tree builder's own repair, at
  its default length, had taken six wires;
* electrical: two drivers over their limit had no larger size, which the
  ECO's new upsizing step (top-eco-electrical-1) could not mend;
* setup -0.009 ns through an ``sg13g2_xnor2_1`` that drives 106 fF with
  1.37 ns of slew.

Fixes
-----

* Floorplan (4755ed8, 86ebb3e, 17ebf89): the partitions, banks and channel
  stand 9.66 um higher, on one row of cells along the core's south edge and
  a 5.88 um gap, within the 9.76 um the core's height left spare; the
  outline is unchanged. Placement keeps the decoder port buffers. A pair of
  TopMetal2 straps along the row joins its rails, and ``pdngen`` runs
  without its trim step. The decoder ports stand 4.8 um apart in the order
  of their partition's pins, so each port buffer stands above its port.
  Partition inputs whose top net spans under 50 um get no antenna diode.
* Tree stage (fd94209): ``repair_clock_nets -max_wire_length 400`` right
  after the tree builder, while the root gates' trees still carry clocks of
  their own::

      [INFO RSZ-0047] Found 128 long wires.
      [INFO RSZ-0048] Inserted 202 buffers in 128 nets.

* ECO (a9c5305, 338eb30): a driver over its slew or capacitance limit that
  has no larger size gets a buffer beside its pin, a partition's output
  included; an output slower than 1.0 ns at slow on a setup path within
  0.05 ns gets a buffer beside it.

The power grid
--------------

The first grid with the row failed (PDN-0179): the core's TopMetal2 straps
all lie over the partitions there, so the TopMetal1 straps below the
partitions reached no TopMetal2. With a pair of TopMetal2 straps along the
row, ``pdngen`` passed, but its grid check found 925 rail shapes without a
via (in the partition gaps, at the west edge and beside the upper banks).
Four variants were tried on the same floorplan: without the pair (PDN-0179
again), the pair by net (PDN-0179), the partitions' grid halo at 0 (check
passes; not taken, since the top's TopMetal1 straps would then end on the
partitions' edge) and the pair with ``pdngen -skip_trim`` (check passes,
no via warning; taken).

Global route, three tries
-------------------------

=========================================== =============== =============== ===============
                                            try 1           try 2           try 3
=========================================== =============== =============== ===============
rows below the partitions, gap              1, 5.88 um      2, 2.1 um       1, 5.88 um
decoder ports                               under pins      under pins      4.8 um apart
tree stage, ``clk_core`` WNS / hold at fast +0.076 / +0.089 -0.382 / +0.071 +0.076 / +0.089
global route before repair, ``clk_core``    -4.697 ns       -3.169 ns       -3.000 ns
after repair, ``clk_core`` WNS              -0.652 ns       -1.098 ns       -0.733 ns
after repair, ``clk_dec`` WNS               +0.593 ns       -10.603 ns      +0.712 ns
overflow                                    4 gcells        723 gcells      none
=========================================== =============== =============== ===============

Try 1 overflowed by one track in four gcells of the band below the
partitions, where each partition's 66 port buffers and their diodes spread
up to 130 um either side of its 64 um of decoder pins; the antenna step's
incremental route then stopped (GRT-0232). Try 2's two rows left 2.1 um
between the cells and the partitions' pins, and the router took decoder
nets over the partitions, up to 0.97 pF. Try 3 routed with no overflow and
went on to the detailed route.

For comparison, release-1's floorplan with this commit's tree and ECO
changes ran to the global route in a scratch checkout (not on main):
``clk_core`` -0.563 ns and hold -0.034 ns after the repair, insertion
3.916 ns mean and 1.405 ns spread at slow.

Detailed route and ECO
----------------------

Try 3 was routed on 12 threads from 01:03 (commit 17ebf89). The first pass
ended with no DRC violation (59,265 at the first iteration, 0 at the 13th),
and three antenna rounds took the antenna nets from 207 to 26 and 4; the
stage ended at 02:52 with those 4 nets left. The routed database, on the
flow's own extraction::

    report: 9_eco_before clk_core wns -0.637 tns -22.917 endpoints 15729
    report: 9_eco_before clk_dec wns 0.790 tns 0.000 endpoints 276
    report: 9_eco_before hold at fast -0.028
    report: 9_eco_before 60397 cells, 1098460 um2

That is 0.458 ns better than release-1's routed top before its ECO
(-1.095 ns). The final stage's tree report of the routed database reads
3.330 ns mean, 2.769 ns earliest and 4.656 ns latest at slow (1.887 ns
spread), against release-1's 3.414, 2.941, 4.251 and 1.310 ns: the latest registers are partition 3's boundary
registers, whose branch behind that partition's root gate the repeaters
lengthened, and the tree stage could not shorten it (``u_part3/clk_core
... its boundary registers at 3.641 ns through 0 cells (target 3.186)``).

The ECO ran three times:

* with a9c5305's ECO it stopped at a partition output over its limit
  (``u_part2 has 135 outputs, not one to buffer``), fixed in 338eb30;
* with 338eb30's it stopped at the slow-output step on an unbalanced bracket,
  fixed with the instance lookup in ac4101d after a dry run of both steps;
* with ac4101d's it ran through: 24 clock pins over 0.18 ns at slow, all
  behind ``sg13g2_buf_16`` drivers (left); 9 electrical pins, 2 drivers
  upsized and 2 buffered (one of them ``u_part2/sts_cancel_error``); one
  slow output buffered; hold repair; 369 nets routed again with no DRC or
  antenna violation left. Its guard then rejected the result::

      eco_guard: hold fast: -0.028 -> 0.099 ns
      eco_guard: wns clk_core: -0.637 -> -1.017 ns
      eco_guard: tns clk_core: -22.917 -> -84.007 ns
      eco_guard: the ECO left timing worse than it found it

  The new worst path starts at ``g_boundary[1].u_boundary/sts_fin_index_q[3]``,
  whose output net now carries 0.552 pF and 3.48 ns of slew. Its scan load
  (``g_boundary[2].u_boundary/job_data[24]``'s SCD) took a hold delay cell
  in the ECO, so the whole net was destroyed and routed again, and the
  incremental route brought it back the long way. The net's other load, a
  buffer 450 um away, fans out to the entry table's ``code`` registers,
  which make up most of the new TNS.

So the ECO stage, as committed, does not complete on this placement: a
``make`` stops at the guard and writes no final database for the top.

Sign-off of the routed database, without the ECO
------------------------------------------------

To see what the row, the repeaters and the routed design give at
sign-off, the final stage ran on the detailed route's database
(``make vsr_top.gds vsr_top.image FINAL_SOURCE=8_route``; the committed
flow takes the ECO's), and ``signoff run signoff/vsr_top.toml -j 12``
ran on it, after the partition's own run had passed again::

    SIGNOFF FAIL vsr_top (not signed off): 26 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults

* Passed: DRC, LVS, the grid and IR drop (0.156% on VDD, 0.127% on VSS),
  routing, placement, crossings, equivalence, gate-level simulation,
  mutants, power (66.15 mW), ``levels`` and ``goals`` among them.
  ``port_buffers``, within the electrical check, passes.
* ``electrical`` (open): 7 pins over the slew limit at slow, worst
  ``u_control/u_jobs/_1774_/A1`` at 2.951 ns against 2.507, and 2 over
  the capacitance limit, worst ``u_control/u_jobs/place30997`` at 761.6 fF
  against 600; these are the pins that the ECO upsized or buffered.
* ``clocks`` (open): clock slew 296.9 ps on 15 of 7,375 pins at typical,
  worst ``u_control/u_entries/select_high[13]`` (release-1: 471 ps on 33);
  register skew 2.146 ns.
* ``slack`` (open): setup -0.637 ns on 117 endpoints at func slow; hold
  -0.028 ns at func fast on 2 endpoints and -0.045 to -0.069 ns in shift
  on ``desc_in_data[4]`` into ``u_control/u_ingress/packet[4]``.
* ``antenna`` (failed, no pending row when the run started): the 4 nets
  that the route stage's antenna rounds left, ratios 236.40 to 336.82
  against 200.
* ``record`` (failed): cell area, power, setup slack and wire length
  differ from release-1's recorded figures; the run was not recorded,
  since the committed flow does not make this database.

The own checks, hand-off views and a ``--record`` run were not made on
this database. Layout: ``runs/vsr_top_route8.png``.

Next
----

* The ECO must not destroy the whole wire of a net whose driver and most
  loads stay: a hold cell on one load of a boundary register's net sent
  that net 0.552 pF long. Either route only the new branch, or compare
  each touched net's capacitance before and after and undo the change.
* The clock plan: partition pins about 1.1 ns after the port, so that
  boundary registers need not clock behind the partitions' insertion and
  the top's registers land within 3.0 ns.
* In ``shift``, the partitions' two clock pins at one time
  (``runs/flat-shift-trace.rst``).
