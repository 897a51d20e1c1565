rebuild-8: both levels rebuilt, the top's last setup path buffered in the ECO
==============================================================================

Both levels were rebuilt from synthesis on this machine from an empty build
folder: the partition on 12 threads, the top on 11 up to the global route
and on 13 for the detailed route, at commit 66b4fe3, whose RTL, constraints
and flow up to the detailed route are those of rebuild-7. Every stage up to
the detailed route repeated rebuild-7's figures to the last digit:
partition final setup +0.703 ns (``clk_core``) and hold +0.175 ns; top
placement -0.589 ns, tree stage -0.704 ns, global route -0.595 ns (TNS
-5.39 ns, no overflow), detailed route -0.488 ns with hold +0.051 ns and
no violation after one antenna round.

ECO, first pass (commit 66b4fe3: three rounds, slow outputs chosen after
the sizing)
------------------------------------------------------------------------

======================= ================= ===================================
Round                   setup / hold      note
======================= ================= ===================================
1                       -0.083 / +0.076   as rebuild-7
2                       -0.056 / +0.100   as rebuild-7; the sizing swapped
                                          pins on three cells of the last
                                          path and read +0.091 ns
3                       -0.080 / +0.100   rejected by the ECO guard (TNS
                                          -0.056 to -0.080 ns)
======================= ================= ===================================

So the final database came from round 2, the layout of rebuild-7, and the
top would have failed sign-off as rebuild-7 did. The last path, from the
core reset synchronizer into the clock gate of entry group 11, read on the
first round's routed database with the flow's extraction: ``nand2_1`` at
0.634 ns of slew, ``nor3_2`` at 0.721 ns, ``and4_2`` at 0.699 ns on
212 fF, ``nand4_1`` at 0.592 ns, with the gate's clock 0.96 ns earlier than
the synchronizer's. None of the three logic cells has a larger size. The
ECO chose its slow outputs among the paths within 0.05 ns after the
sizing, whose pin swaps it read without their wires, so it saw this path
at +0.091 ns and buffered nothing.

ECO, second pass (commit 19e6aad: slow outputs chosen before the sizing)
------------------------------------------------------------------------

The ECO rounds ran again from the same detailed route, in a second
checkout whose build folder held copies of both levels up to that point.
The slow outputs are now listed on the routed parasitics before the sizing
(``ECO_BUFFER_SLEW`` = 0.6 ns) and buffered where the sizing leaves them
that slow.

======================= ================= ===================================
Round                   setup / hold      note
======================= ================= ===================================
1                       +0.041 / +0.092   31 slow outputs listed on 39
                                          paths, 30 buffered, the ``and4_2``
                                          among them; 26 clock buffers;
                                          348 nets routed again
2                       +0.028 / +0.100   no slow output listed; 28 nets
3 (final)               +0.044 / +0.100   2 nets; the guard accepts it
======================= ================= ===================================

The partition's ECO stage, whose stamp hashes ``flow/eco.tcl``, also ran
again in that checkout and wrote the same final database, netlist, abstract
and timing views byte for byte; its GDS differs only in its time stamps.
The top's levels and the partition's stamps were then moved into
``build/``, where the partition keeps the GDS that its sign-off read, and
the top's GDS stage ran again on it. ``make`` rebuilds nothing after that.

Final top: 61,277 cells, 1,073,336 um2 of standard cells.

Sign-off
--------

Top, with ``--record``::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

setup +0.044 ns (func, slow), hold +0.095 ns (shift, typical), clock slew
137.1 ps at typical, power 64.26 mW, 44,114 synthesized and 39,632 logic
cells, 61,277 placed cells, static drop 0.154%; 99.7% of lines and 99.2%
of branches covered; 86.7% of the mutants caught (26 of 30; survivors in
``vsr_replica_taps``, ``vsr_job_arbiter``, ``vsr_sram_table`` and
``vsr_clock_gate``, as sign-off lists them) and 100% of the control
unit's. The record now holds these figures; the top's figures in it
before were those of top-eco-groups-1, whose synthesized netlist was of the
RTL before the lead-first sweep (43,192 cells).

The partition's sign-off ran on this build's partition before the ECO
change::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

setup +0.614 ns, hold +0.151 ns, 817,574 um2, power 6.782 mW, the figures
recorded in ``runs/signoff.csv``.

Own checks
----------

``make -k scan-sim reset-sim hold-area level-clocks level-floorplan`` on
the routed levels:

- Scan shift through every chain of both levels, and the reset
  simulation: pass.
- Hold buffers: partition 7.47% (61,089 of 817,574 um2), top 2.30%
  (24,739 of 1,073,336 um2), 6.20% in total with four partitions: pass.
- Level clocks, on the flow's extraction of the routed levels: the
  partition passes (``clk_core`` latest 2.424 ns, spread 0.595 ns at
  slow); the top misses, ``clk_core`` latest 4.133 ns against 3.0 ns and
  spread 1.102 ns at slow against 0.8 ns (0.505 ns at fast), the tree of
  rebuild-7.
- Floorplan: the channels (39.84 um) pass; starting utilization misses at
  both levels, 58.6% in the partition and 46.7% at the top.

``make -k idle-power flat-timing`` and ``make handoff-check`` (views
written with ``HANDOFF_RUN=rebuild-8``):

- Idle power: 14.3% in total (33.95 of 238.14 mW), partition 5.9%, the
  top alone 40.5%: pass.
- Flat timing: func setup -0.145 ns at slow at
  ``u_control/u_ingress/u_packet_gate/u_cell/GATE`` (not traced); flat
  ``clk_core`` spread 1.339 ns at slow and 0.885 ns at typical (0.627 ns
  at fast), latest 4.369 ns; hold met in both modes at every corner
  (worst +0.084 ns func, +0.074 ns shift, at fast): fail, listed.
- Hand-off views: layout, ports and constraints pass at both levels, the
  partition's arcs pass; the top's arcs miss (1,010 at slow), up to
  98.7 ps at the decoder ports and 1.953 ns on the ``clk_core`` latency
  arcs at slow: fail, listed.

The layout picture, ``vsr_top_rebuild8.png``, was drawn by the image stage
from the final database.

.. image:: vsr_top_rebuild8.png
