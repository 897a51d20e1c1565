top-eco-link-1: the top's ECO with its port budgets counted as on the chip
=============================================================================

The top's ECO rounds ran again from rebuild-8's detailed route, at commit
093c1b0, with the top's ``clk_core`` port budgets counted from the chip's
mean register arrival (``flow/link_budget.tcl``). Everything before the
ECO, and the whole partition, is rebuild-8's (``runs/rebuild-8.rst``).

The miss and its cause
----------------------

On rebuild-8 the project's flat timing check missed ``func`` setup at slow
by 0.145 ns at ``u_control/u_ingress/u_packet_gate/u_cell/GATE``, while the
top's own sign-off read +0.044 ns at its worst path. Traced flat, on
sign-off's netlists and parasitics at slow:

- The path starts at ``desc_in_valid``, whose 3.7 ns budget counts from
  the register nearest the mean clock arrival. Flat, that mean is over all
  26,616 core registers (3.839 ns), and the register chosen is
  ``u_part2/u_replica/u_taps/tap_q[1]``, clocked at 4.031 ns (late). In the
  top's ECO session the mean is over the top's 7,040 registers alone
  (3.422 ns), since the partitions are timing views there, and the session
  holds two corners, so the register chosen,
  ``u_control/u_dispatch/u_search/group_any[0]``, is the one nearest the
  mean at both and is clocked at 3.439 ns at slow. The input therefore
  arrives 0.592 ns later flat than in the flow.
- Then two hold delay cells on the input (0.594 and 0.709 ns), the input
  buffer, an ``sg13g2_nand2_1`` and an ``sg13g2_inv_1`` driving 132 fF at
  0.82 ns of slew (0.720 ns), and the gate's 0.365 ns setup at that slew.
- The clock gate's clock arrives at 2.473 ns, through six delay buffers of
  the tree.

The flow read this path at +0.447 ns on rebuild-8's final database, so no
repair had reason to size the inverter; flat it was -0.145 ns. The same
lead takes hold margin from the outputs, whose minimum budget of 0 ns
counts from that later register's early arrival: flat hold at
``desc_out_data[15]`` was +0.084 ns at fast, against +0.27 ns in the flow.

The change
----------

- ``flow/block_clocks.tcl``, the partition's new ``clocks`` stage, writes
  each clock's register count and mean insertion behind the partition's
  pin at slow and fast (``clk_core``: 4,894 registers, 1.588 and
  0.688 ns), on its routed parasitics with no port driver.
- ``flow/link_budget.tcl`` computes the chip's mean at each corner from the
  top's registers and each partition's pin arrival plus that mean
  (3.826 ns at slow, 1.642 ns at fast, against 3.840 and 1.645 ns flat),
  scales the reference register's late and early arrival to it, and moves
  every ``clk_core`` port budget that counts from that register: the
  maximum input delays 0.572 ns later (late lead at slow), the minimum
  output delays 0.185 ns earlier (early lead at fast). On rebuild-8's final
  database the flow then read -0.130 ns at the packet gate (flat -0.145 ns)
  and +0.09 ns of hold at ``desc_out_data[15]`` (flat +0.084 ns).
- ``flow/eco.tcl`` applies it after the report that the ECO guard
  compares, so the guard, like sign-off, judges the constraints as written.

The partition's ECO stage, whose stamp hashes ``flow/eco.tcl``, ran again
and wrote the same ECO database, final database, netlist, abstract and
timing views byte for byte; its GDS was written again, so the partition
was signed off again on it.

ECO rounds
----------

======================= ================= ===================================
Round                   setup / hold      note
======================= ================= ===================================
start (detailed route)  -0.488 / +0.051   rebuild-8's; -0.488 ns also with
                                          the moved budgets (TNS -5.208 to
                                          -5.329 ns)
1                       +0.041 / +0.079   32 slow outputs listed, 30
                                          buffered; 26 clock buffers; the
                                          packet gate's inverter now an
                                          ``sg13g2_inv_2``
2                       +0.028 / +0.100
3 (final)               +0.044 / +0.100   the guard accepts every round
======================= ================= ===================================

Setup and hold are the flow's extraction at slow and fast with the
constraints as written; with the moved budgets each round read the same
worst setup. Final top: 61,281 cells, 1,073,403 um2 of standard cells.

Sign-off
--------

The partition, on its GDS as this run wrote it::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

setup +0.614 ns, hold +0.151 ns, 817,574 um2, power 6.782 mW, as on
rebuild-8.

The top, with ``--record``::

    SIGNOFF PASS vsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

setup +0.044 ns (func, slow), hold +0.095 ns (shift, typical), clock slew
137.1 ps at typical, power 64.27 mW (20.64 mW in the clock network,
28.50 mW in the SRAMs), 44,114 synthesized and 39,632 logic cells, static
drop 0.154%; 99.7% of lines and 99.2% of branches covered; 86.7% of the
mutants caught (26 of 30; the survivors in ``vsr_replica_taps``,
``vsr_job_arbiter``, ``vsr_sram_table`` and ``vsr_clock_gate`` that
sign-off lists) and 100% of the control unit's. The bench runs took 60 s
in all, over the 40 s at which sign-off notes that gate-level simulation
and mutants slow down.

Own checks
----------

``make -k scan-sim reset-sim hold-area level-clocks level-floorplan``:

- Scan shift through every chain of both levels, and the reset
  simulation: pass.
- Hold buffers: partition 7.47%, top 2.31% (24,805 of 1,073,403 um2),
  6.20% in total with four partitions: pass.
- Level clocks: the partition passes; the top misses, ``clk_core`` latest
  4.133 ns and spread 1.102 ns at slow (0.505 ns at fast), rebuild-8's
  tree.
- Floorplan: the channels (39.84 um) pass; starting utilization misses,
  58.6% and 46.7%, rebuild-8's floorplan.

``make -k idle-power flat-timing``:

- Idle power: 14.3% in total (33.95 of 238.15 mW), partition 5.9%, the
  top alone 40.5%: pass.
- Flat timing: setup met in both modes at every corner, ``func`` worst
  +0.044 ns at slow at ``u_control/u_cancels/lead_partition[0]``, the
  top's own worst path. A session of the same netlists and parasitics
  reads the packet gate's enable at +0.216 ns at slow (its inverter
  0.435 ns at 0.42 ns of slew, the gate's setup 0.265 ns). Hold met in both
  modes at every corner: ``func`` +0.106 / +0.095 / +0.098 ns at slow,
  typical and fast, ``shift`` +0.106 / +0.095 / +0.088 ns; no recovery or
  removal miss. The ``clk_core`` spread is 1.339, 0.885 and 0.627 ns at
  slow, typical and fast, latest 4.369 ns, as on rebuild-8: the check
  fails on the spread alone, listed under ``top_clock_tree`` and
  ``flat_timing``.

``make handoff-views`` and ``make handoff-check`` with
``HANDOFF_RUN=top-eco-link-1`` (the partition's views named as
rebuild-8's build), and ``make handoff-check-bad``:

- Layout, ports and constraints pass at both levels; the partition's arcs
  pass at every corner (largest difference 1.6 ps).
- The top's arcs miss at every corner (1,010, 1,005 and 992 figures at
  slow, typical and fast), up to 98.7 ps at slow at the decoder outputs,
  69.9 ps at the decoder inputs and 1.953 ns on the ``clk_core`` latency
  arcs: fail, listed.
