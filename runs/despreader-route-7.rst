despreader-route-7: the partition with the specification's port drivers and split tree buffers
================================================================================================

Built from synthesis to GDS at commit 9aa3a80 with the constraints of
83288df, in a folder of its own, on 5 threads, and moved into ``build/``.
Against despreader-route-6 the clock ports are driven by ``sg13g2_buf_2``
again, as sign-off holds every port to, and the tree stage gives every
clock buffer over the fanout limit of 8 twins beside it
(``split_clock_fanout``, 15 twins). The later change of ``flow/clocks.tcl``
in 2919300 concerns only chains along the top's south edge; the stage
outputs were touched after their stamps were rewritten for it, without a
rerun.

================================ ================== ================== ==================
Figure (slow corner)             despreader-route-4 despreader-route-6 despreader-route-7
================================ ================== ================== ==================
``clk_core`` insertion, mean     2.237 ns           1.555 ns           1.937 ns
``clk_core`` spread              0.381 ns           0.577 ns           0.566 ns
``clk_dec`` insertion, mean      2.351 ns           1.739 ns           2.244 ns
sign-off setup, worst            +0.426 ns          +0.551 ns          +0.357 ns
sign-off hold, worst             +0.048 ns          -0.022 ns          -0.008 ns
fanout over the limit            0                  8 pins             0
cell area                        759,829 um2        765,183 um2        765,259 um2
================================ ================== ================== ==================

With the specification's port driver the port alone takes 0.35 to 0.4 ns
of the insertion, so the tree itself is about 1.55 ns deep.

``signoff run signoff/vsr_despreader.toml -j 4 --record`` ended
``SIGNOFF FAIL``, 28 checks passing (drc, lvs, electrical, sdc, equiv,
gatesim, coverage and mutants among them) and one failing::

    FAIL  slack        33 of 36 items passed, 626 s
      fail hold/func/slow_1p08V_125C: -0.0055 ns, u_symbol_output/write_entry[11]$_DFF_PN0_/Q
           to u_symbol_output/u_ring/u_macro/A_DIN[11]; 1 of 10620 endpoints miss
      fail hold/shift/fast_1p32V_m40C: -0.007594 ns, u_replica/u_check/request$_DFFE_PN0P_/Q
           to u_replica/u_check/u_request_sync/stage1$_DFF_PN0_/D; 2 of 10623 endpoints miss

The repairs hold 0.1 ns of margin on the flow's parasitics, and three
endpoints came out within 8 ps of it at sign-off. The margin is now 0.2 ns
(``HOLD_MARGIN``), and the partition is built again from its tree stage as
despreader-route-8.

despreader-route-8
------------------

Built again from the tree stage with ``HOLD_MARGIN`` at 0.2 ns (commit
b9d6c1b) in a folder of its own on 5 threads, and moved into ``build/``.
The flow's final report reads setup +1.009 ns and hold at fast +0.070 ns;
the ``clk_core`` insertion is 2.013 ns mean with a 0.594 ns spread at slow.
The repairs put 3,068 delay cells (``sg13g2_dlygate4sd3_1``, 16.3 um2 each,
about 50,100 um2) into the partition, about 6.2% of its 805,931 um2 of
cells, within the 10% hold-buffer budget but five times the 523 cells of
despreader-route-4. ``make hold-area`` was not run on it.

``signoff run signoff/vsr_despreader.toml -j 10 --record`` on it passes the
func mode's hold at every corner now, and leaves one miss, open under its
pending row::

    OPEN  slack        35 of 36 items passed
      fail hold/shift/fast_1p32V_m40C: -0.021897 ns, u_replica/u_check/request$_DFFE_PN0P_/Q
           to u_replica/u_check/u_request_sync/stage1$_DFF_PN0_/D; 1 of 10623 endpoints miss

The path crosses from the core to the decoder domain through a
synchronizer, and only shift mode, where both are ``clk_scan``, times it
as hold. The flow's repairs read the func constraints alone, so the fix
is a hold repair that also reads the shift constraints, or a delay cell on
that one input. The run ended ``SIGNOFF OPEN vsr_despreader: 28 passed;
open: slack``, with setup +0.762 ns, drc and antenna passing among the 28.
