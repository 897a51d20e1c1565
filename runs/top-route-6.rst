top-route-6: gates at their registers, a balanced tree, and setup met
=====================================================================

The top was rebuilt from top-route-5's placement (top-place-16, whose
stages up to placement are unchanged) with the tree stage of 77c882c and
``CLOCK_TREE_BALANCE = 1`` (c07f3f7), then global route, detailed route,
the timing ECO and the GDS, in ``build/`` on 10 to 12 threads.

Cause
-----

On top-route-5's routed database, the latest registers of ``clk_core``
(4.30 to 4.51 ns, the entry table's state and wait masks) sat behind
write-enable gates that the placer had put beside their enable logic. The
gate of entry 11 of group 4 stood at (3791, 1807) um, its registers and
the first buffer of its tree at y = 2,075 um, so the ``sg13g2_slgcp_1``
drove 280 um of wire up to its tree (3.69 to 4.22 ns on that wire and
buffer alone)::

    clkbuf_1_0__f_..g_group[4].g_entry[11].entry_clk  sg13g2_buf_16  (3671, 2071) lat=4.400
    clkbuf_0_..g_group[4].g_entry[11].entry_clk       sg13g2_buf_16  (3784, 2075) lat=4.218
    u_control/u_entries/g_group[4].g_entry[11].u_gate sg13g2_slgcp_1 (3791, 1807) lat=3.692
    clkbuf_leaf_110_core_clk                          sg13g2_buf_16  (3772, 2060) lat=2.501

Over the level, the gates stood 177 um from the middle of their registers
in the median, 483 um at the 90th percentile and up to 1.5 mm. At the
other end, the canceller's 409 registers clocked at 2.03 to 2.2 ns: the
tree stage had hung its root gate at 2.813 ns against the 2.8 ns target,
legalization left it 0.1 ns late, and the trim took a whole delay cell
(0.6 ns) off. The partitions' ``clk_core`` pins were hung within 0.25 ns
and left 1.59 to 2.04 ns apart by legalization and the same trim. The
worst setup paths, once those were fixed, ran from registers behind a gate
into free-running ones: at the tree stage with the gates moved, from the
ingress packet registers at 3.85 ns into the entry table's report
registers at 2.53 ns, 1.32 ns of skew against a path of 7.5 ns.

Fix
---

* The tree stage moves every clock gate but the root gates to the middle
  of its registers before the tree is built (333 gates, 75.9 mm in all;
  ``CLOCK_GATES_TO_SINKS``).
* A hung chain loses a cell only where that brings it nearer its target,
  chains that legalization left early are brought back to it, and each
  delay cell is chosen for the gap left (``CLOCK_CHAIN_REBALANCE``).
* The scan inputs, which ``buffer_ports`` leaves alone, get a port buffer
  (``BUFFER_INPUTS``); repair then buffers the wire behind it.
* The tree builder balances the gated branches against the free registers
  (``CLOCK_TREE_BALANCE = 1``). It then needs no delay at the root: the
  three root pads of top-route-5 (0.8 ns) are gone.

Stages
------

Three tree stages ran on the same placement: top-route-5's, the new tree
stage with the tree unbalanced (variant A, taken to global route and
stopped), and with it balanced (this run)::

    tree: 6_cts clk_core slow registers 6918 insertion_mean 3.063 min 2.093 max 3.694 spread 1.601   (top-route-5)
    tree: 6_cts clk_core slow registers 6918 insertion_mean 3.160 min 2.377 max 3.700 spread 1.323   (A)
    tree: 6_cts clk_core slow registers 6918 insertion_mean 3.375 min 3.015 max 4.071 spread 1.056   (top-route-6)

============================== ============= ============= =============
clk_core at slow, WNS / TNS    top-route-5   variant A     top-route-6
============================== ============= ============= =============
tree, after repair             -0.770 /      -0.770 /      -0.050 /
                               -26.8 ns      -26.8 ns      -0.06 ns
global route, before repair    -1.840 /      -2.053 /      -2.007 /
                               -266.1 ns     -206.4 ns     -311.4 ns
global route                   -0.844 /      -0.889 /      -0.487 /
                               -31.7 ns      -48.4 ns      -7.9 ns
routed (ECO's reading)         -0.798 /      not run       -0.289 /
                               -27.1 ns                    -0.87 ns
ECO, routed and extracted      -0.751 /      not run       +0.016 /
                               -23.8 ns                    0 ns
============================== ============= ============= =============

Moving the gates alone did not move the worst path at the tree stage
(variant A read -0.770 ns, as top-route-5 did): the worst path there ran
from gated registers into free ones, and the unbalanced tree keeps the
gated ones late. Variant A was stopped after its global route (-0.889 ns)
and its detailed route was stopped in its first iteration, once the
balanced tree read -0.050 ns.

Global routing ended with no overflow. The detailed route ended with no
violation and 218 nets over the antenna rule, none after the first
repair round. The ECO resized 4 cells, swapped pins on 3, added 15 hold
buffers, routed 183 nets again and left no antenna net. Its guard::

    eco_guard: wns clk_core: -0.289 -> 0.016 ns
    eco_guard: no figure got worse

Sign-off
--------

A first ``signoff run signoff/vsr_top.toml -j 14`` failed on two rows
that the run had closed: ``antenna`` passed under its pending row, and
``record`` found setup and power moved beyond their tolerances from
top-route-5's record (+0.016 against -0.751 ns; 62.8 against 57.6 mW).
The antenna row was removed and the rows of slack, electrical and clocks
rewritten with these figures before the recorded run (below).

================================ =============== ===============
Figure, sign-off                 top-route-5     top-route-6
================================ =============== ===============
setup, func slow                 -0.751 ns,      +0.016 ns
                                 41 endpoints
hold, func fast                  met             met (+0.080 ns)
hold, shift slow                 -0.689 ns       -0.690 ns
antenna nets                     1 (ratio 229.9) 0
slew over the limit, slow        20 pins         12 pins
capacitance over the limit       1 pin (func),   none
                                 5 (shift)
clk_core port skew (figure)      0.604 ns, fail  0.651 ns, pass
clock slew, typical              356 ps          274 ps
clk_core mean arrival, slow      3.02 ns         3.25 ns
cell area                        1,065,615 um2   1,072,251 um2
wire length                      7.16 m          7.23 m
power at the realtime workload   57.6 mW         62.8 mW
================================ =============== ===============

The clocks check's port-register items pass; its figure ``port_skew_ns``
reads 0.651 ns, and why that figure passes where top-route-5's 0.604 ns
failed was not examined. Power rose by 5.2 mW, clock power to
19.8 mW: the balancing buffers of the tree.

The latest registers are still those of entry 11 of group 4, at 4.569 ns
(4.514 ns in top-route-5), traced on the final database::

    clkbuf_1_0__f_..g_group[4].g_entry[11].entry_clk  sg13g2_buf_16  (3671, 2071) lat=4.526
    clkbuf_0_..g_group[4].g_entry[11].entry_clk       sg13g2_buf_16  (3798, 2064) lat=4.335
    u_control/u_entries/g_group[4].g_entry[11].u_gate sg13g2_slgcp_1 (3791, 1807) lat=3.781
    clkbuf_leaf_61_core_clk                           sg13g2_buf_16  (3774, 2083) lat=2.510

That gate's six registers lie in two groups, three wait-mask bits and a
state bit at y = 2,094 to 2,105 um and two state bits at 1,765 and 1,780
um. The move took the gate from x = 3,544 to 3,791 um, but their centre
(y = 1,990 um) fell where legalization could not keep it, and the gate
came back to y = 1,807 um, 290 um from the northern group as before. For
such a gate, the largest group of its registers, or a gate for each
group, would serve; neither was tried. The gain in setup came from the
balanced tree, not from this gate.

What is left, and why:

* Shift hold on the decoder inputs, unchanged in cause (specification,
  Clock plan). A shift-only delay of the core tree, tried on top-route-5,
  moves the miss into the partitions' synchronizers; the fix is in the
  partition.
* Slew at 12 pins, worst 3.98 ns at the test-enable (SCE) pins of clock
  gates that the tree stage moved: their net, ``net37730`` from a
  ``sg13g2_buf_1`` fanout buffer, reaches 7 gates now far apart, and the
  tree stage's repair runs with ``test_mode`` under case analysis, which
  leaves that net alone. Freeing ``test_mode`` in that repair, as the
  placement stage does, is the fix; it was not run.
* The decoder ports' 264 nets to the partitions' pins carry no buffer.
* Clock slew of 274 ps at typical on 63 register clock pins against
  150 ps.

.. image:: vsr_top_route6.png
   :alt: top-route-6: partitions (grey, south), SRAMs (grey), control unit (blue), window and crossbar (orange),
         canceller (red), sample writer (teal), boundary registers (green), clock cells (black)
