mutants-top-1: the RTL as Yosys reads it failed the bench
==========================================================

The first mutant check of ``vsr_top`` (``signoff run signoff/vsr_top.toml
--only mutants``) stopped before drawing any mutant, because the unmutated
design, read by the synthesis front end, failed the workload run::

    ERROR mutants  0 of 1 items passed, 69 s
      error run: with no mutant on, run test=workload of vsr_tb does not pass
      on the RTL as Yosys reads it: BENCH FAIL workload: 352 errors, after:
      [321310 ns] ERROR ring 0 record 48 symbol 0: soft (48, -37), expected (92, -92)

Cause
-----

Soft symbols came out at about half their value, mostly in ring 0. The same
flattening script was run by hand (``read_slang``, ``proc``, ``flatten``,
``write_verilog``) and the bench was built on its output with probes on the
window path. The bank read registers held words with bits 16 to 47 at zero,
so samples 1 and 2 of every word were lost when the window was written. The
sample writer stored each sample with a variable part-select on the left
(``lanes[16*phase +: 16] <= packer_sample``), which the front end read as a
write of the lowest lane only. Verilator, reading the RTL directly, got it
right, which is why the bench passed on the RTL. The synthesized top of that
commit carries the same fault.

Fix
---

The writer now stores each lane by a constant select in a ``case`` on the
sample phase. No other left-hand variable part-select is in the RTL.

================================= ================ ================
Check                             before           after
================================= ================ ================
bench on the Yosys reading        fails 10 of 10   passes 4 of 4 run
                                                   (workload, realtime,
                                                   errors_cancel,
                                                   reset_core)
mutants, all (26 of 30 needed)    not drawn        18 of 30
mutants, control (14 of 20)       not drawn        11 of 20
================================= ================ ================

The mutant check then ran in 582 s and failed on its bars; its survivors
(replica generators and written checks of partitions 1 to 3, correlators of
high index, dispatch and egress hold comparisons, the expiry scan) call for
stronger runs. The figures are from the mutant check run on the commit
that added the constant selects.
