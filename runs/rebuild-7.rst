rebuild-7: both levels laid out with the lead-first cancel sweep, stopped at the top's setup
==========================================================================================

Both levels were rebuilt from synthesis at commit 1305d80 on this
machine: the partition with the 0.5 ns shift hold margin on its clock
domain crossings (``SHIFT_CROSSING_HOLD_MARGIN``), the top with the
canceller's lead-first sweep and the egress word choice (a84f8d6), small
gated clock trees on buffers of 4 and the reset trunks kept out of hold
repair (3c682e6). The partition ran on 12 threads, the top on 11 up to
the global route and on 13 from the detailed route on.

Figures on the flow's estimates and extraction, setup at slow
(``clk_core``), hold at fast:

================================ =================== ===================
Stage                            rebuild-6           rebuild-7
================================ =================== ===================
tree stage, setup / hold         -0.132 / +0.082     -0.704 / +0.034
global route, setup (TNS)        -0.059 (-0.2)       -0.595 (-5.4)
global route, overflow           5                   0
detailed route, setup / hold     -0.245 / -0.251     -0.488 / +0.051
ECO round 2 (final), setup /     +0.041 / +0.097     -0.056 / +0.100
hold
final, level clocks slow: max /  4.513 / 1.702      4.133 / 1.102
spread; fast spread              0.920               0.505
================================ =================== ===================

The detailed route took about 2 h to no violation with one antenna round.

Sign-off::

    SIGNOFF PASS vsr_despreader: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL vsr_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.056411 ns (at least 0), u_clock_reset/u_core_reset/stage2$_DFF_PN0_/Q to u_control/u_entries/g_group[11].u_group_gate/u_cell/GATE; 1 of 16962 endpoints miss

The failing path leaves the core reset tree at a ``sg13g2_nand2_1``
(0.63 ns slew) and runs through two ``sg13g2_buf_1`` of fanout 7, an
``sg13g2_and4_2`` on 211 fF and an ``sg13g2_nand4_1`` into the gate's
enable; both ECO rounds left it (-0.083 ns, then -0.056 ns). The top's
record figures of this failed run were not committed. The own checks
ran and ended in error on at least one check; their results and the
hand-off views were not read before the session ended, so no flat figure
of this layout is claimed here.

The layout picture, ``vsr_top_rebuild7.png``, was drawn by the image stage
from the final database.

.. image:: vsr_top_rebuild7.png

Next: a third ECO round, or a sizing of the cells on that path, then the
top's sign-off, the own checks and the hand-off check again.
