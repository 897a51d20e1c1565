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

![Top level of release-1, routed: the four partitions (grey) along the south edge, the partition band above them with the boundary registers (green), the two bank rows with the window crossbar (orange) and canceller (red) between them, the control unit (blue) in the north band and down the bank gaps, the sample writer (teal) on the west edge, clock cells in black](runs/vsr_top_release1.png)

Release 1.0 is commit f2b2787. From a clean checkout of it, with an empty
build folder, both levels were rebuilt, signed off, checked and handed
off in 4 h 12 min (release-1, `runs/release-1.rst`); two own checks ran again
after fixes to the checks themselves. The partition passes
sign-off and the release bars (`SIGNOFF PASS`, 30 checks). The top is
routed with DRC, LVS and antenna clean, and its sign-off ends
`SIGNOFF OPEN` with 28 checks passing and three open: setup misses by 9 ps at one endpoint, 9 pins exceed
the slew limit and 3 the capacitance limit, the decoder ports carry no
buffer, and the clock slew is 471 ps against 150 ps. Its release run
(`signoff run --release`) ends `SIGNOFF FAIL`, with slack, clocks and electrical failing, as the release bars allow no open item. Every miss, with its cause,
stands in `signoff/pending`.

After the release, top-route-8 (`runs/top-route-8.rst`, commits 4755ed8
to ac4101d) rebuilt the top with a row of decoder port buffers between the
south core edge and the partitions, repeaters on clock wires over 400 um
and two new ECO steps, and fixed a blind spot of the hand-off arc check.
Its routed database, signed off without the ECO, ends `SIGNOFF FAIL`
with 26 checks passing (DRC, LVS, grid and IR drop among them), slack,
clocks and electrical open, the antenna check failed on 4 nets that the
route stage left, and the record check failed, since its figures are not
release-1's. It passes `port_buffers` and brings the clock slew from 471
to 297 ps. The ECO then made setup worse (-0.637 to -1.017 ns) and its
guard rejected it, so a `make` of this commit stops at the top's final
stage. Release-1 remains the last top with every stage of the flow.

## Targets and results

Figures come from release-1 at f2b2787 unless the row says otherwise; run
records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks; `--release` passes; the 18 recorded figures equal despreader-route-10's | release-1 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 checks pass (DRC, LVS, antenna, IR drop, crossings, equivalence, gate-level simulation and mutants among them); slack, clocks and electrical open; `--release` fails on those three | release-1 |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.758 ns; top -0.009 ns at one endpoint (missed); recovery +0.381 ns and +2.861 ns | release-1 |
| Hold at slow, typical and fast, both modes, flat | met | partition +0.021 ns, top +0.049 ns, both modes and every corner; flat met in `func`, -0.611 ns in `shift` at slow inside a partition (missed) | release-1 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 7.46% (60,942 of 816,901 um2), top 1.97% (21,131 of 1,074,299 um2), 6.10% in total with four partitions | release-1 |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.109 ns mean, 2.446 ns latest; top 3.414 ns mean, 4.251 ns latest (missed); flat 4.261 ns latest | release-1 |
| Skew (spread of a clock's registers) | 0.7 ns in a partition, 0.8 ns flat | partition 0.606 ns; top 1.310 ns and flat 1.320 ns at slow (missed), flat 0.867 ns at typical | release-1 |
| Clock slew | 150 ps at typical | partition 118.6 ps; top 471 ps (missed) | release-1 |
| Idle power | at most 15% of full load | 14.5% in total (34.54 of 238.17 mW, the `idle` run's window against the `workload` run's); partition 5.9%; the top level alone 41.8% (missed per level) | release-1 |
| Starting utilization | 53% partition, 52% top | 53.2% partition; top 43.7% (missed: the partitions' row sets the outline; (643,123 + 1,294,000) um2 of cells and SRAMs over 10,242,709 - 5,806,457 um2); routed, 69.3% and 53.4% | despreader-place-3, top-place-11; release-1 |
| Channels between partitions | at most 40 um | 39.84 um, all three | release-1 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | top 0.156%, partition 0.045% | release-1 |
| Power, sign-off workload | none | top 64.43 mW, partition 6.78 mW | release-1 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) at both levels | release-1 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | every run passes at both levels; top 99.7% of lines, 99.2% of branches, 86.7% and 100% of mutants; partition 99.8%, 99.5%, 90.0% | release-1 |
| Top size | size check 42,000 logic cells | 38,645 logic cells, 43,006 synthesized cells | release-1 |
| Partition size | `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12; the size check passes | release-1 |
| Hand-off views | checked against one another | the partition's views pass within 1.7 ps; the top's timing view misses at the decoder ports (up to 86.8 ps at slow) and on its clock tree arcs (1.96 ns), which stop at the partitions' pins | handoff-5 (release-1) |

## Status

Closed: the partition's sign-off and its release bars, the RTL of both
levels at full size, the reference model, the self-checking testbench
with its reset and control-unit runs, the constraints of both modes, the
flow from synthesis to GDS with the timing ECO as the last stage of both
levels (the top's ECO is open again on top-route-8, below), the hand-off
views and their checks, and the correlation of the flow's timing with
sign-off's. A whole `make signoff` from a clean checkout of release 1.0
ran in about four hours.

Open (every miss that a run has measured stands in `signoff/pending`):

- the top's ECO on top-route-8's routed database: it upsized or buffered
  every electrical violator and reached hold +0.099 ns, but a net that it
  routed again after a hold delay cell took one of its loads came back at
  0.552 pF, setup went from -0.637 to -1.017 ns, and its guard rejected
  the stage; a `make` of this commit therefore writes no final top;
- top setup: -0.637 ns on top-route-8's routed database (117 endpoints),
  where boundary registers clock at about 4.2 ns, behind their
  partition's insertion, and the entry table's registers at about 3.0 ns;
  release-1 reached -0.009 ns with its ECO;
- the top's clock tree: on top-route-8, 4.656 ns latest and 1.887 ns
  spread against 3.0 and 0.8 ns (release-1: 4.251 and 1.310 ns), the
  latest being partition 3's boundary registers; clock slew 297 ps on 15
  pins against 150 ps (release-1: 471 ps on 33);
- electrical on top-route-8 without the ECO: 7 slew and 2 capacitance
  pins, and 4 nets over the antenna rule that the route stage's three
  rounds left; `port_buffers` passes. Hold without the ECO: -0.028 ns in
  `func` at fast and -0.069 ns in `shift` at `desc_in_data[4]`;
- flat shift hold, -0.611 ns inside partition 1 on release-1: traced
  (`runs/flat-shift-trace.rst`); in `shift` the scan clock reaches
  partition 1's `clk_dec` pin 0.594 ns after its `clk_core` pin, since
  the decoder chains' delay cells balance the two only in `func`;
- idle power of the top level alone, 41.8% of its full load, while the total of 14.5% passes;
- the top's starting utilization of 43.7% against 52%;
- the top's hand-off timing view against flat timing (handoff-5, 1,060 misses at slow with each data edge counted; decoder ports up to 86.8 ps, clock tree arcs up to 1.96 ns short); no views were written for top-route-8;
- the interface and the RTL differ on generations after `rst_core_n`
  alone: the RTL starts every entry again at generation 0, so a `CANCEL`
  or `DROP` from before the reset can act on a new burst that took the
  same index and generation (design review, DR-07). The specification
  must settle it; no test covers it.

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
database: parasitics extracted in a session of their own, the drivers of
clock pins over 0.18 ns and of pins over their slew or capacitance limit
upsized, or buffered beside the driving pin where no larger size exists (a
partition's output included), setup repaired by cell size and pin order only (so that every net keeps its routed
parasitics), outputs slower than `ECO_BUFFER_SLEW` on setup paths within
0.05 ns buffered beside their driver, hold repair with buffers beside the endpoints and delay cells
where the resizer stops, legalization of the new and resized cells only,
and a detailed route of the touched nets. Both levels' final databases come
from it (`FINAL_SOURCE` chooses), and the final stage fails when any clock's setup or the hold figure came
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
