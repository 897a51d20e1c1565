# Meltwater-VSR

Meltwater-VSR is the spread-spectrum burst receiver of a LEO IoT payload's
baseband ASIC. It keeps the last 8,192 chips of samples in eight SRAM banks,
despreads the bursts that the preamble detector announces (QPSK, spreading
factors 16, 64 and 256) in four hardened `vsr_despreader` partitions, hands
soft symbols to the FEC decoder, and subtracts the replicas of decoded bursts
from the window. It is built in IHP SG13G2 at 120 MHz as the top level
`vsr_top` with four partitions and 17 SRAMs. The specification is in
`doc/specification.rst`, the ports, packets and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Top level after its clock tree, run top-cts-2 (before the 300 um bank gaps of top-cts-5): control unit (blue) in the north band, window crossbar (orange) and canceller (teal) between the bank rows, boundary registers (red) in the band above the partitions, sample writer (green), SRAMs and the four partitions in grey](runs/vsr_top_cts.png)

The partition is routed and signs off (`SIGNOFF PASS`); the top does not
yet. After its clock tree the top misses setup by 0.58 ns in the control
unit's expiry scan (top-cts-5), and its 30-iteration global route leaves
390 of overflow at the mouths of the bank gaps, against 27,081 in
top-grt-1. The RTL is frozen (see below), with the top's size and idle
power standing as the reasons for the first change after the freeze.

## Targets and results

Figures name the run that made them; run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | despreader-route-3 |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.426 ns (sign-off, worst of both modes and all corners); top -0.583 ns after the clock tree, in the control unit's expiry scan, and -0.336 ns after the global route's repairs, in the canceller | despreader-route-3, top-cts-5, top-grt-2 |
| `clk_dec`, `clk_smp` setup | met | partition within the figure above; top `clk_dec` +2.717 ns, `clk_smp` +14.559 ns after the clock tree | same runs |
| Hold at slow, typical and fast, both modes, flat | met | partition +0.048 ns (sign-off, every mode and corner); scan shift through all chains passes without delays; top -0.700 ns at fast after the global route's repairs, on partition outputs into boundary registers; flat timing not run | despreader-route-3, checks-1, top-grt-2 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 1.12% (523 cells, 8,540 um2); top 1.09% (681 cells) after its clock tree, against 6.93% in top-cts-2, whose repairs saw the partitions launch 3 ns early; 1.12% in total | despreader-route-3, checks-3 on top-cts-5, `make hold-area` |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 1.529 ns mean, 1.675 ns latest at slow; top 3.735 ns mean, 5.567 ns latest at slow with the partitions' pins at 1.45 to 1.99 ns (placement estimate with the kit's clock-wire figures, missed); flat not run | despreader-route-3, checks-3 on top-cts-5, `make level-clocks` |
| Skew | 0.7 ns in a partition, 0.8 ns flat | partition 0.403 ns; top 2.671 ns spread at slow (same estimate, missed) | despreader-route-3, checks-3 |
| Idle power | at most 15% of full load | 24.8% in total (missed): partition 6.4%, top 64.8% with its clock tree, whose control unit runs free | checks-1, `make idle-power` |
| Starting utilization | 53% partition, 52% top | 53.2% partition, 45.5% top (missed: the partition row sets the outline) | despreader-place-3, top-place-7 |
| Channels between partitions | at most 40 um | 39.84 um, all three (origins on the track pitch) | checks-3 on top-cts-5 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | partition within 1.0% (sign-off `ir` passes); top not run | despreader-route-3 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) | despreader-route-3 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | all 12 runs pass at both levels; lines 99.6% and branches 99.1% at the top, 99.8% and 99.5% in the partition; mutants pass at both levels | `make ci`, fc3d372 |
| Partition size | about 17,000 cells; `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12, buffers and ties included; the size check (51,000 logic cells) passes | despreader-route-3 |
| Top size | about 14,000 cells; size check 42,000 logic cells | 50,699 logic cells (missed) | synthesis of top-place-6 |

## Status

Closed: the RTL of both levels at full size, frozen at commit 748173e
with the outline 4,559.04 x 2,279.34 um (see the specification's RTL
freeze section), the reference model, the self-checking testbench with
99% line coverage, the constraints of both modes, and the flow from
synthesis to GDS with its own stages for scan, floorplan, power grid,
placement, clock trees, routing, final database and views. The partition
signs off. The four-state reset simulation passes on the top.

Open (the items that a run has measured stand in `signoff/pending`):

- the top's global route (top-grt-2) ends with 390 of overflow, 338 of it
  on Metal5, in the partition band at the mouths of the bank gaps, where
  the traffic that rises through the gaps turns along the band (DR-11).
  With 160 um gaps it sat over lower bank 1 (27,081 in top-grt-1, 1,974 in
  top-cts-3 once the tree stage's hold buffers were gone); 300 um gaps and
  smaller route margins on the upper layers brought it to 390
  (top-cts-4, top-cts-5). The top has no detailed route yet, so no
  sign-off run, no flat timing and no scan or idle-power simulation;
- setup after the global route's repairs is -0.336 ns on 7 endpoints in the
  canceller (top-grt-2), and -0.583 ns after the tree in the control unit's
  expiry scan (top-cts-5);
- the top's clock tree: insertion 5.567 ns latest and 2.671 ns of spread
  at the slow corner in the clock check with the kit's clock-wire figures
  (checks-3; 4.362 ns and 1.870 ns with the flow's Metal5 estimate), and
  the partitions' `clk_core` pins 1.45 to 1.99 ns from the port against
  1.1 ns, since 2 mm of wire lies between the north-centre port and the
  outer partitions;
- the top's size (50,699 logic cells against 42,000) and idle power
  (24.8% of full load against 15%, since the control unit has no clock
  gate yet) are the reasons for the first RTL change after the freeze;
- the top's starting utilization of 45.5% against 52%: the partitions'
  row sets the outline;
- the partition's `clk_dec` tree is 0.54 ns later than `clk_core` after
  extraction.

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
`route`, `final`, `gds`, `views`, `image`); a stage reruns when the content of
its inputs changes. `make vsr_top.grt-diagnose` routes the clock-tree
database globally with a short congestion search, lets overflow stand and
draws `build/vsr_top/7_grt_congestion.png` from the router's report. `make signoff` rebuilds both levels, runs the sign-off of
each and then `make checks`: the scan shift simulation, the four-state reset
simulation, idle against full-load power, flat timing, hold-buffer area,
clock-tree figures and floorplan figures. `make checks-bad` runs each of
those checks on a bad input that it must reject. `make handoff` collects the
GDS, abstract, Liberty, netlist, SPEF and constraints of both levels in
`build/handoff/`. Results go to `build/`.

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
| `doc/` | specification, interface, design review |
