checks-1: the own checks on the routed partition and the top after its tree
===============================================================================

The project's checks (``make checks``) on the partition of
despreader-route-3 and on the top of top-cts-1. The top has no routed
database yet, so each check was pointed at its clock-tree database
(``6_cts.odb``, and a netlist written from it) with the make variables
``TOP_NETLIST``, ``TOP_ODB``, ``HOLD_TOP_DB``, ``CLOCKS_TOP_DB`` and
``FLOORPLAN_TOP_DB``. Top figures therefore rest on the placement
estimate of the parasitics.

================== ================================================= ========
Check              Result                                            Verdict
================== ================================================= ========
scan shift         partition chains of 4,894 and 346 flops; top      pass
                   chains of 4,910 (even) and 2,068 (odd) flops
                   with 1 to 3 lockup latches, 0011 after a fill of
                   ones, every bit out after exactly the chain length
hold-buffer area   partition 523 cells, 1.12%; top 5,409 cells,      pass
                   7.83%; total with four partitions 2.94% (10%)
tree, partition    ``clk_core`` 1.529 ns mean, 1.675 ns latest,      pass
                   0.403 ns spread at slow
tree, top          ``clk_core`` latest 4.269 ns (3.0), spread        miss
                   1.384 ns (0.8)
floorplan          channels 40.00 um between partitions, 40.00 um    pass
                   to the lower banks, 80 um between banks
idle power         partition 6.4%, top 64.8%, total 24.8% (15%)      miss
reset, four-state  Icarus cannot parse the RTL                       fails
flat timing        not run: it reads sign-off's netlists and
                   parasitics of both levels, and the top has none
================== ================================================= ========

Idle power
----------

::

    vsr_despreader   idle   9.9103 mW of full-load cells  155.8347 mW:   6.4%
    vsr_top          idle  46.4913 mW of full-load cells   71.7453 mW:  64.8%
    total            idle  56.4016 mW of full-load cells  227.5800 mW:  24.8%, over the limit

Against the top's placed netlist the same script gave 9.1% in total and
27.6% at the top. Once the top has its tree, its idle power is dominated
by what runs free: all 4,050 registers of the control unit, the bank
clocks, the writer, and the clock tree and 5,409 hold buffers behind
them. Of the top's 27,926 registers (the partitions' included), 6,217
run free. The architecture gates the link FIFOs and the scheduler storage
by their writes, and the control unit has no clock gate yet. This is a
design miss, not a measurement one, and it belongs with the control unit's
restructuring.

Bad inputs
----------

Each check was seen to reject its bad case from ``tests/cases`` when it
was written: a chain with a flop held out of shift (``SCAN FAIL chain 0
length 4894, 4926 of 4959 bits differ``), hold buffers at 12% of the area
(``hold buffers take 12.78%``), a register behind ten extra buffers
(``MISS clk_core spread 1.191 ns``), a partition moved 20 um
(``MISS channel u_part2 to u_part3 is 60.00 um``), a partition netlist of
ports only and a missing SPEF for flat timing, and the workload's activity
given as idle (``POWER FAIL total idle power is 102.9%``). The reset
check's bad case stops at the same parse failure as the good one, so it
is not yet shown to catch an X.

Four-state reset
----------------

Icarus 13 rejects a struct literal with member names
(``vsr_link_ingress.sv``), packed-array local parameters
(``vsr_replica_code.sv``), and, behind those, element writes indexed by a
loop variable (``vsr_interpolator.sv``, ``vsr_replica_filter.sv``). The
check stays in and fails until those forms are rewritten.
