top-signoff-2: sign-off of the rebuilt top
==========================================

``signoff run signoff/vsr_top.toml`` on the top of top-route-2, 10 jobs,
with the configuration of commit 1626407 (the kit's main DRC rules). A
second full run with ``--record``, after the pending list and the crossing
entries below were brought up to date, wrote the figures to
``runs/signoff.csv``.

::

    SIGNOFF FAIL vsr_top (not signed off): 22 passed; failed: equiv, rtl, crossings, antenna, record; open: size, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The run with ``--record``, after the changes below:

::

    SIGNOFF OPEN vsr_top (not signed off): 26 passed; open: size, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

The failures of the first run were all in the configuration, not the
design:

- ``equiv``, ``rtl`` and ``antenna`` passed every item, and failed only
  because their pending rows no longer matched a miss. The rows were
  removed. ``rtl`` proved every register against the RTL in 1,045 s.
- ``crossings``: the static entry for the lockup latches into the
  partitions' scan inputs matched nothing, since the scan-enable gate now
  holds those pins low in ``func``. The entry was removed, and ``crossings``
  alone then passed (7 of 7).
- ``record``: ``runs/signoff.csv`` had no row for the top.

Against top-signoff-1:

============================ ========================== ==========================
Check                        top-signoff-1              top-signoff-2
============================ ========================== ==========================
setup, func slow             -3.646 ns, 2,520 endpoints -2.254 ns, 2,076 endpoints
hold, func slow              -1.091 ns (decoder inputs) -0.745 ns, 14 endpoints
decoder inputs' hold         -1.091 ns                  met
decoder outputs' hold        met                        -0.226 ns, 32 ports
recovery                     -0.416 ns, 12 registers    -1.299 ns, 374 registers
equiv, rtl                   fail                       pass
antenna                      1 net                      pass
clocks                       lockup slew, shift skew    lockup slew only (291 ps)
electrical, slow slew        153 pins                   123 pins
DRC (main rules), LVS        pass                       pass
mutants                      26 of 30, 20 of 20         pass (27 of 30, 20 of 20)
power, IR drop               85.2 mW, 0.20%             85.0 mW, 0.25%
============================ ========================== ==========================

The worst setup path is inside the top, from the window's ``slot[0]``
into ``u_window.g_reader_data[0].data[0]``. The hold misses in ``func``
run from partition 3's ``sts_ring_wr`` outputs into its boundary
registers, 14 endpoints at slow and 128 at fast (-0.285 ns). The recovery
misses run from the core reset synchronizer into the boundary registers'
resets, whose tree the flow does not repair against the routed wires.
The decoder outputs of partition 1 miss hold because its ``clk_dec`` pin
came out 0.6 to 0.9 ns ahead of the others' (top-route-2); their nets
carry no cell.

The mutant check caught 27 of 30 and 20 of 20. Two survivors remain, the
replica taps' product counter of partition 1 (rtl/vsr_replica_taps.sv:54)
and the job arbiter's flush term (rtl/vsr_job_arbiter.sv:84); neither is
visible at the ports under the inputs that the specification allows, so
no run catches them. The root gate's test enable was set aside by the
check's own rule for scan-mode mutants.

Not run: the ECO on this database (top-route-2). The extra DRC rules were
not run, and density was not checked.
