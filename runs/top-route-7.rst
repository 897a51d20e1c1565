top-route-7: split entry gates, test_mode repaired, against despreader-route-10
==============================================================================

The top was rebuilt in ``build/`` from top-route-6's placement
(top-place-16; the partition's abstract is unchanged, so no stage up to
placement had new inputs) with the tree stage, global route, detailed
route, the timing ECO and the GDS of 681c896, on 10 threads.

The tree stage read the partition's views of despreader-route-10's second
build, before that partition's ECO. The ECO moved those views' clock tree
arcs by at most 6 ps, the ``scan_in`` hold arcs by 0.61 ns and the
``rep_data`` clock-to-output arcs by 50 ps at slow (despreader-route-10),
and the abstract not at all. The stamps of the tree stage and after were
rewritten to the final views without a rerun, and sign-off reads those
views. The ECO stage ran with the ``flow/eco.tcl`` of 681c896, which was
written while the detailed route ran, so its stamp was rewritten as well.

Cause
-----

top-route-6 left three misses with a cause in the tree stage or the
partition:

* its latest registers (4.569 ns) and most of the 63 clock pins over
  150 ps of slew sat behind entry-table gates whose six registers lay on
  both sides of a bank row, each gate and its one leaf buffer driving up
  to 700 um of wire;
* the test-enable net of the gates that the tree stage moved went
  unrepaired (3.98 ns of slew), since that stage's repair ran with
  ``test_mode`` held by case analysis;
* the decoder inputs missed shift hold by 0.690 ns, which the partition
  now covers (despreader-route-10).

Fix
---

* The tree stage splits a gate of at most 16 registers whose registers
  lie in two groups more than 150 um apart in y, before moving each gate
  to its registers (``CLOCK_GATE_SPLIT_UM``). 69 entry gates were split::

      clocks: split 69 clock gates whose registers lie in two groups over 150 um apart
      clocks: moved 401 clock gates to their registers, 99130 um in all

* The tree stage and global route free ``test_mode`` around
  ``repair_design``.
* The ECO upsizes the driver of any register clock pin over 0.18 ns at
  slow. Here it found 25 such pins, all behind ``sg13g2_buf_16`` leaf
  and wire buffers, and changed nothing.

Stages
------

::

    tree: 6_cts clk_core slow registers 6918 insertion_mean 3.375 min 3.015 max 4.071 spread 1.056   (top-route-6)
    tree: 6_cts clk_core slow registers 6918 insertion_mean 3.473 min 3.064 max 4.125 spread 1.061   (top-route-7)
    tree: final clk_core slow registers 6918 insertion_mean 3.361 min 2.873 max 4.083 spread 1.209   (top-route-7)

============================== ============= =============
clk_core at slow, WNS / TNS    top-route-6   top-route-7
============================== ============= =============
tree, after repair             -0.050 /      -0.123 /
                               -0.06 ns      -0.30 ns
global route, before repair    -2.007 /      -2.113 /
                               -311.4 ns     -328.5 ns
global route                   -0.487 /      -0.982 /
                               -7.9 ns       -13.6 ns
routed (ECO's reading)         -0.289 /      -0.854 /
                               -0.87 ns      -19.9 ns
ECO, routed and extracted      +0.016 /      +0.086 /
                               0 ns          0 ns
============================== ============= =============

The global route's repair ended worse than in top-route-6, at a canceller
path whose ``sg13g2_buf_16`` drives 1.6 mm of unrepeated wire
(``u_canceller/members[3]`` to ``replica_sum[39]``), and the routed
worst ran from a boundary register of partition 1 through a
``sg13g2_nor2_1`` that drove 178 fF at 2.26 ns of slew into the entry
table. The ECO's setup repair resized five cells and swapped pins on two,
which closed both::

    eco_guard: wns clk_core: -0.854 -> 0.086 ns
    eco_guard: hold fast: 0.015 -> 0.067 ns

The detailed route ended with no violation. Its antenna rounds left 216,
30, 3 and 1 nets; the ECO's own rounds cleared the last (3 nets after its
reroute, then none).

Sign-off
--------

Two sign-off runs read this build, each in a folder of its own.

``signoff run signoff/vsr_top.toml --only slack,electrical,clocks`` ended
with slack passing and electrical and clocks open:

* slack: setup +0.086 ns at func slow, hold +0.041 ns over both modes and
  all corners; the decoder inputs' shift hold, -0.690 ns in top-route-6,
  passes, as does func hold;
* electrical: 4 pins over the slew limit at slow, worst
  ``u_window/u_bank2`` ``A_DIN[55]`` (0.649 ns against 0.595) and
  ``u_egress/u_search/_1406_/B1`` (2.557 ns against 2.507); one pin over
  the capacitance limit, the buffer ``g_boundary[3]/place34361`` at
  634 fF against 600; and the 264 decoder ports without a port buffer
  (as in top-route-6). The test-enable slew miss of top-route-6 (3.98 ns)
  is gone;
* clocks: clock slew 492.84 ps against 150 ps at typical on 20 clock pins,
  worst at ``scan_lockup_13`` ``GATE_N``. That latch hangs on a ``clk_dec``
  net driven by an ``sg13g2_buf_16`` wire buffer at (2282, 1242) um with
  loads at x = 2313 and 3456 um, 1.2 mm apart. The clock nets are repaired
  only to the Liberty's slew, and the constraints set no clock transition
  limit, so nothing in the flow aims at the 150 ps. Not fixed.

The full ``signoff run signoff/vsr_top.toml --record`` was running when the
machine was replaced. By then every check that had ended passed, except
electrical and clocks, open with the figures above; drc, lvs and mutants
had not ended, and the run wrote no record. So top-route-7 has no full
sign-off verdict, and its build is gone with the machine.

.. image:: vsr_top_route7.png
   :alt: top-route-7: partitions (grey, south), SRAMs (grey), control unit (blue), window and crossbar (orange),
         canceller (red), sample writer (teal), boundary registers (green), clock cells (black)
