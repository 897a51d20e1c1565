despreader-route-6: the partition with its tree buffers 300 um apart and views with wire loads
================================================================================================

Built from synthesis to GDS at commit ffbb0f4 in a folder of its own, then
moved into ``build/``. Against despreader-route-4 it has four changes:

- the tree builder places its buffers 300 um apart instead of 100 um
  (``CLOCK_BUFFER_DISTANCE``), which took one buffer out of each upper level
  of the tree;
- the outputs are constrained for 0.650 pF, the largest load that a
  partition output drives at the top (0.629 pF on ``rep_data[10]`` of
  partition 0, top-signoff-2), so their drivers are sized for the top's
  nets;
- the clock ports were driven by ``sg13g2_buf_16`` and ``sg13g2_buf_8`` in the
  constraints, as the top drives them;
- the flow's wire model (``flow/rc.tcl``, rc-calibration) and views written
  on their extraction read back, without the port loads.

Results
-------

======================================== ================== ==================
Figure (slow corner)                     despreader-route-4 despreader-route-6
======================================== ================== ==================
``clk_core`` insertion, mean             2.237 ns           1.555 ns
``clk_core`` spread (max - min)          0.381 ns           0.577 ns
``clk_dec`` insertion, mean              2.351 ns           1.739 ns
tree stage's ``clk_core`` mean           2.334 ns           1.752 ns
flow setup, ``clk_core``                 +0.685 ns          +0.855 ns
flow hold, fast                          +0.057 ns          -0.003 ns
cells, area                              44,156 synth.      50,313, 765,183 um2
======================================== ================== ==================

The tree's insertion drop comes about equally from the buffer distance
(2.33 to 2.10 ns at the tree stage) and from the stronger clock port driver
(2.10 to 1.75 ns). The tree stage now reads 0.2 ns above the routed tree.

Sign-off
--------

``signoff run signoff/vsr_despreader.toml -j 4 --record`` did not pass:

- ``sdc``: the clock ports' drivers are easier than the specification's
  ``sg13g2_buf_2``, which sign-off holds every port to. The drivers are back
  at ``sg13g2_buf_2`` in commit 83288df, which puts the port's 0.3 ns back
  into the partition's own insertion;
- ``electrical``: 8 buffers at the head of gated trees drive 16 loads
  against the fanout limit of 8 (``clkbuf_0_g_corr[*].u_correlator/
  advance_clk``). With its buffers 300 um apart the builder no longer splits
  them; the tree stage now gives each such buffer twins beside it
  (``split_clock_fanout``, commit 9aa3a80);
- ``slack``: hold -0.022 ns at the slow corner on one SRAM data input
  (``u_symbol_output/u_ring`` ``A_DIN[31]``), 1 of 10,620 endpoints.

Every other check that had finished when this record was written passed:
lock, design, size, structure, equiv, placement, parasitics, corners,
crossings, grid, lvs, antenna, bench, power, routing, exceptions,
constrained, clocks, coverage, ir and rtl.

The partition is built again with these fixes as despreader-route-7.
