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

![Top level routed, run top-route-2: the four partitions (grey) along the south edge, the partition band above them with the boundary registers (green), the two bank rows with the window crossbar (orange) and canceller (red) in the channel between them, the control unit (blue) in the north band and down the bank gaps, the sample writer (teal) on the west edge, clock cells in black](runs/vsr_top_route2.png)

The partition is routed and signs off (`SIGNOFF PASS`, 29 checks), rebuilt
from a clean tree with the same figures (despreader-route-4). The top is
routed with no routing or antenna violation and its GDS (top-route-2), and
does not sign off (top-signoff-2): it misses setup by 2.3 ns inside its own
trees, recovery on the boundary registers' resets, and hold at partition 3's
boundary and on partition 1's decoder outputs. Its DRC (the kit's main
rules), LVS, RTL comparison, equivalence, crossings, power and IR drop
pass. The RTL is frozen (see below), with the top's size and idle power
standing as the reasons for the first change after the freeze.

## Targets and results

Figures name the run that made them; run records are in `runs/`. The builds: despreader-route-4 at commit 0eae498 (its route stage built again later on 3 threads, byte-identical), top-route-2 at 06c0d14; top-signoff-2 and checks-5 ran on those builds with the sign-off configuration and check scripts of this commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | despreader-route-4, 0eae498 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (26 checks pass; size, slack, clocks and electrical open, each in `signoff/pending`) | top-signoff-2 |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.426 ns (sign-off, worst of both modes and all corners); top -2.254 ns (sign-off, func slow, 2,076 endpoints), from the window's slot register into its reader data registers, launched 1.4 ns after the capture | despreader-route-4, top-signoff-2 |
| `clk_dec`, `clk_smp` setup | met | partition within the figure above; top `clk_smp` +14.513 ns, `clk_dec` +1.073 ns (flat) | despreader-route-4, checks-5 |
| Hold at slow, typical and fast, both modes, flat | met | partition +0.048 ns (sign-off, every mode and corner); top -0.745 ns at func slow from partition 3's outputs into its boundary registers, -0.226 ns on partition 1's decoder outputs (sign-off); flat, -0.148 ns at func slow, -0.181 ns on the decoder outputs and -0.378 ns in shift at a synchronizer of partition 3 reached along its chain | despreader-route-4, top-signoff-2, checks-5 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 1.12% (523 cells); top 2.27% (1,465 cells); 1.42% in total with four partitions | checks-5, `make hold-area` |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.237 ns mean, 2.390 ns latest at slow; top 3.930 ns mean, 5.350 ns latest at slow with the partitions' pins at 1.97 to 2.12 ns (missed); flat 5.579 ns latest at slow (missed) | despreader-route-4, top-route-2, checks-5 |
| Skew | 0.7 ns in a partition, 0.8 ns flat | partition 0.381 ns; top 2.496 ns spread at slow (missed); flat 2.630 ns at slow (missed) | despreader-route-4, top-route-2, checks-5 |
| Idle power | at most 15% of full load | 23.4% in total (missed): partition 6.4%, top 71.2%, whose control unit and sample writer run free | checks-5, `make idle-power` |
| Starting utilization | 53% partition, 52% top | 53.2% partition, 45.5% top (missed: the partition row sets the outline) | despreader-place-3, top-place-7 |
| Channels between partitions | at most 40 um | 39.84 um, all three | checks-5 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | partition within 1.0% (sign-off `ir` passes); top 0.25% on VDD and on VSS, fed over all its TopMetal2 pins | despreader-route-4, top-signoff-2 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) at both levels | despreader-route-4, top-signoff-2 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | all 12 runs pass at both levels, on RTL and on both netlists (gatesim); lines 99.6% and branches 99.1% at the top, 99.8% and 99.5% in the partition; mutants pass at both levels (top 27 of 30 and 20 of 20) | `make ci`, top-signoff-2 |
| Scan shift, 0011 flush | every chain | all 8 top chains through the partitions, and both partition chains, shift the pattern out unchanged | checks-5, `make scan-sim` |
| Partition size | about 17,000 cells; `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12, buffers and ties included; the size check (51,000 logic cells) passes | despreader-route-4 |
| Top size | about 14,000 cells; size check 42,000 logic cells | 50,484 logic cells (missed) | top-signoff-2 |

## Status

Closed: the RTL of both levels at full size, frozen at commit 748173e
with the outline 4,559.04 x 2,279.34 um (see the specification's RTL
freeze section), the reference model, the self-checking testbench with
99% line coverage, the constraints of both modes, and the flow from
synthesis to GDS with its own stages for scan, floorplan, power grid,
placement, clock trees, routing, final database and views. The partition
signs off. The top is routed with no routing or antenna violation and its
global route has no overflow (DR-11). The scan shift and four-state reset
simulations pass on both levels.

Open (every miss that a run has measured stands in `signoff/pending`):

- the top's sign-off (top-signoff-2): setup (-2.254 ns), hold at
  partition 3's boundary (-0.745 ns) and on partition 1's decoder outputs
  (-0.226 ns), recovery on the boundary registers' resets (-1.299 ns),
  electrical rules, and clock slew at one lockup latch. DRC with the kit's
  main rules, LVS, equiv, rtl, crossings, antenna, power, IR drop,
  gatesim, coverage and mutants pass. The extra DRC rules are not run on
  the top, as at a release of a design of its size;
- the top's own clock trees spread 2.5 ns at slow: the window's gated
  branches and the boundary registers are the latest, and the partitions'
  `clk_core` pins stand at 1.97 to 2.12 ns against 1.1 ns;
- no repair has run on the top's routed wires. The ECO stage
  (`make vsr_top.eco`) now runs to its end, but on top-route-1 its
  repairs made the routed timing worse (-4.729 ns against -2.711 ns),
  because the nets it adds have no parasitics in its session, and sizing
  alone could not be run (top-route-2). The final database is the route
  stage's;
- the branch `tree-balance` holds the next tree-stage changes (balanced
  partition pins of each kind, SRAM chains behind buffers of their own,
  chain 1's order), not yet run;
- the top's size (50,484 logic cells against 42,000) and idle power
  (23.4% of full load against 15%, since the control unit has no clock
  gate yet) are the reasons for the first RTL change after the freeze;
- the top's starting utilization of 45.5% against 52%: the partitions'
  row sets the outline;
- the partition's timing views that the flow writes for the top
  (flow/views.tcl) are timed without wire parasitics, and the top of
  top-route-2 was built and signed off with them: against flat timing they
  are off by up to 1.80 ns at slow (handoff-1). The hand-off's views read
  the parasitics back and match flat timing within 1.8 ps;
- the top's hand-off timing view differs from flat timing by up to 103 ps
  at the decoder ports and leaves the partitions' trees out of its
  `clk_dec` insertion (handoff-1); the integration notes give the flat
  figures.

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
database: parasitics extracted in a session of their own, repairs of
electrical rules, setup and hold, delay cells in front of the hold
endpoints that the resizer leaves, legalization of the new and resized
cells only, and a detailed route of the touched nets. The final database
comes from the route stage unless `FINAL_SOURCE=9_eco` is given. `make vsr_top.grt-diagnose` routes the clock-tree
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
