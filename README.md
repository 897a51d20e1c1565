# Meltwater-VSR

Meltwater-VSR is the spread-spectrum burst receiver of a LEO IoT payload's
baseband ASIC. It keeps the last 8,192 chips of samples in eight SRAM banks,
despreads the bursts that the preamble detector announces (QPSK, spreading
factors 16, 64 and 256) in four hardened `vsr_despreader` partitions, hands
soft symbols to the FEC decoder, and subtracts the replicas of decoded bursts
from the window. It is built in IHP SG13G2 at 120 MHz as the top level
`vsr_top` with four partitions and 17 SRAMs. The specification is in
`doc/specification.rst`, the ports, packets and registers in
`doc/interface.rst`, what chip integration needs in `doc/integration.rst`,
and the review of the plan in `doc/design_review.rst`.

![Top level routed, run top-route-6: the four partitions (grey) along the south edge, the partition band above them with the boundary registers (green), the two bank rows with the window crossbar (orange) and canceller (red) between them, the control unit (blue) in the north band and down the bank gaps, the sample writer (teal) on the west edge, clock cells in black](runs/vsr_top_route6.png)

The partition signs off: `SIGNOFF PASS` with 29 checks, DRC and LVS
among them (despreader-route-9). The top's control unit was restructured
after the RTL freeze for size and idle power, then for timing, fixed after
its review, and given a pipeline stage on its entry table's read port. The
top synthesizes to 38,645 logic cells (the size check passes), is routed
with DRC, LVS and antenna clean, and ends `SIGNOFF OPEN` with 27 checks
passing (top-route-6): setup is met (+0.016 ns at the slow corner), but
the decoder inputs miss shift hold by up to 0.690 ns, 12 pins exceed the
slew limit, the decoder ports carry no buffer and the clock slew misses
its limit. Each miss, with its cause, stands in `signoff/pending`
and in the run record. Release 1.0 has not been made.

## Targets and results

Figures name the run that made them; run records are in `runs/`. The
builds: despreader-route-9 at commit 1f383ff, its final stage and views
written again at ff7b34f and signed off again at e017dc8, and rebuilt
from a clean checkout of 849eb7f with the same figures
(rebuild-despreader-1); the top's placement top-place-16, global route
top-grt-11 and routed top-route-6 with its ECO at c07f3f7, signed off at
37c424e; top-route-5 (global route top-grt-9) from ff7b34f to e017dc8,
signed off at 01a4699; top-route-4
(top-route-3's database with the ECO) at e017dc8; top-route-3 at d5fcb31;
top-signoff-2 (the top before the control unit's change) at 06c0d14.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; rebuilt from a clean checkout, `SIGNOFF PASS` with 30 checks and with `--release` | despreader-route-9, e017dc8; rebuild-despreader-1, 849eb7f |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass (DRC, LVS, antenna, IR drop, crossings, gate-level simulation and mutants among them); slack (shift hold only), clocks and electrical open | top-route-6, 37c424e |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.782 ns, top +0.016 ns (sign-off) | despreader-route-9, top-route-6 |
| Hold at slow, typical and fast, both modes, flat | met | partition met in both modes at every corner, worst +0.019 ns (sign-off); top met in func, -0.690 ns in shift on 136 decoder inputs (sign-off); flat met in func, -0.464 ns in shift at slow at a decoder-side register behind those inputs | despreader-route-9, top-route-6, checks-8 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 6.41% (51,781 of 807,579 um2), top 2.33% (24,935 of 1,072,251 um2), 5.39% in total with four partitions | checks-8 (despreader-route-9, top-route-6) |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.113 ns mean, 2.440 ns latest; top 3.246 ns mean, 4.569 ns latest (missed); flat 4.569 ns latest | checks-8 (despreader-route-9, top-route-6) |
| Skew (spread of a clock's registers) | 0.7 ns in a partition, 0.8 ns flat | partition 0.588 ns; top and flat 1.789 ns at slow (missed), flat 1.081 ns at typical; within 0.8 ns flat at fast | checks-8 |
| Idle power | at most 15% of full load | 14.0% in total (33.0 of 236.2 mW); partition 5.9%, the top level alone 40.1% | checks-8 |
| Starting utilization | 53% partition, 52% top | 53.2% partition; top 43.7% (missed: the partitions' row sets the outline; (643,123 + 1,294,000) um2 of cells and SRAMs over 10,242,709 - 5,806,457 um2) | despreader-place-3, top-place-11 |
| Channels between partitions | at most 40 um | 39.84 um, all three | top-place-11 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | sign-off `ir` passes at both levels | despreader-route-9, top-route-6 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) at both levels | despreader-route-7, `make bench-top` at the merge of the bench runs |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | every run passes at both levels; the top's own bench covers 99.7% of lines and 99.1% of branches and catches 26 of 30 mutants and 20 of 20 in control logic | `make bench-top` at 887181d (mutants-top-2); sign-off's bench, coverage and mutant checks pass again on the extended reset runs (top-route-5 and top-route-6, despreader-route-9 at e017dc8) |
| Top size | size check 42,000 logic cells | 38,645 logic cells, 43,006 synthesized cells | top-place-15's netlist, `signoff run --only size` |
| Partition size | `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12; the size check passes | despreader-route-7 |

## Status

Closed: the partition's sign-off (despreader-route-9), the RTL of both
levels at full size, the reference model, the self-checking testbench
with its reset and control-unit runs (each reset alone in mid-traffic,
at its minimum length from a random start, and across every cycle of a
transfer between clocks), the constraints of both modes, the flow from
synthesis to GDS with the timing ECO as the top's last stage, the
hand-off views and their checks (`make handoff`, handoff-3), and the
correlation of the flow's timing with sign-off's: every stage now reads
parasitics at each corner's capacitance scale, and the flow's final
reports equal sign-off's figures on the same databases (top-route-4).
The top's scan chains no longer end a segment on a synchronizer's first
stage, its func hold is met, and since top-route-6 its setup is met at
every corner and its antenna rule holds: the tree stage balances the
write-enable gates' trees against the free registers, and moves the gates
to their registers first. The partition rebuilt from a clean checkout gives its recorded
figures and passes `signoff run --release` (rebuild-despreader-1).

Open (every miss that a run has measured stands in `signoff/pending`):

- shift hold on the decoder inputs, -0.690 ns (top-route-6): in `shift`
  every clock is `clk_scan`, the ports' budgets count from the top's
  register mean, and the partitions' decoder-side registers clock later
  than that by more than the path. A shift-only delay of the core tree
  was tried and moves the miss into the partitions' synchronizers
  (specification, Clock plan); the fix lies in the partition. The same
  nets fail the port-buffer rule, since no row lies under the partitions
  to hold a buffer;
- the top's clock tree: register insertion 4.57 ns latest and 1.79 ns
  spread against 3.0 and 0.8 ns, and 274 ps of clock slew at typical on
  63 register pins (checks-8, top-route-6);
- slew at 12 pins, worst 3.98 ns on the test-enable net of clock gates
  that the tree stage moved, which that stage's repair leaves alone while
  `test_mode` is held by case analysis (the fix is named in the run
  record and was not run);
- flat setup at slow, -0.117 ns at an egress register where the top's
  sign-off reads +0.016 ns (checks-8; the path was not traced);
- idle power of the top level alone, 40.1% of its full load, while the
  total of 14.0% passes (checks-8);
- the top's starting utilization of 43.7% against 52%;
- the top's hand-off timing view against flat timing (handoff-3: 530
  misses at slow, decoder ports up to 81.7 ps);
- release 1.0: the top does not sign off, and a whole `make signoff` from
  a clean checkout takes about six and a half hours (rebuild-despreader-1).

## Using the repository

The test command is

    make ci

which runs the model's self-check, regenerates the test vectors and requires
them unchanged, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the partition through global placement with its flow
gate, runs `signoff run --early` on both levels and the floorplan check.

`make` builds both levels to GDS, the partition first with its abstract and
timing views. `make vsr_despreader.<stage>` and `make vsr_top.<stage>` run
single stages (`synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `image`); a stage reruns when the
content of its inputs changes. `eco` is the timing ECO on the routed
database: parasitics extracted in a session of their own, setup repaired
by cell size and pin order only (so that every net keeps its routed
parasitics), hold repair with buffers beside the endpoints and delay cells
where the resizer stops, legalization of the new and resized cells only,
and a detailed route of the touched nets. The top's final database comes
from it, the partition's from the route stage (`FINAL_SOURCE` chooses),
and the final stage fails when any clock's setup or the hold figure came
out worse than the ECO found it. Every stage reads parasitics at each
corner's capacitance scale, as sign-off extracts them (1.12 at slow, 0.88
at fast; `flow/corner_rc.tcl`). `make vsr_top.grt-diagnose` routes the clock-tree
database globally with a short congestion search, lets overflow stand and
draws `build/vsr_top/7_grt_congestion.png` from the router's report. `make signoff` rebuilds both levels, runs the sign-off of
each and then `make checks`: the scan shift simulation, the four-state reset
simulation, idle against full-load power, flat timing, hold-buffer area,
clock-tree figures and floorplan figures. `make checks-bad` runs each of
those checks on a bad input that it must reject. `make handoff` builds both levels and writes
their hand-off views into `build/handoff/` with a manifest of checksums:
GDS, abstract, Liberty at slow, typical and fast, netlists with and
without supplies, parasitics and the constraints of both modes
(`HANDOFF_RUN=name` names the run). `make handoff-check` holds the views
against one another and against flat timing, and `make handoff-check-bad`
runs those checks on broken views that they must reject. Results go to
`build/`.

Tools the project needs, all installed on the build machine:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`;
- Verilator 5, Icarus Verilog and KLayout;
- the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`);
- Python 3 with NumPy for the model and the vector generator.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors, with the generator |
| `model/` | reference model and its self-check |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, layout and clock-tree settings, and the Tcl stages |
| `scripts/` | the project's own checks on the routed levels, and the ROM generator |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, integration notes, design review |
