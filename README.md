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

![Placed top level, run top-place-5](runs/vsr_top_place.png)

The design is not signed off. Both levels are synthesized at full size and
placed on the designed floorplan at 8.333 ns; clock trees, routing, GDS and
the sign-off run are the next step.

## Targets and results

Figures name the run that made them; run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.508 ns, top +0.043 ns WNS at placement, ideal clocks | despreader-place-4 (87b7a22), top-place-5 (748173e) |
| `clk_dec`, `clk_smp` setup | met | partition `clk_dec` +2.899 ns; top `clk_dec` +4.293, `clk_smp` +16.796 ns at placement | same runs |
| Hold at slow, typical and fast, both modes, flat | met | not run (no clock tree); fast-corner hold before the tree: partition -0.251 ns, top +0.292 ns | same runs |
| Hold buffers under 10% of standard-cell area | per level and total | not run | |
| Core insertion delay, skew | 3.0 ns per level, 5.1 ns flat; 0.7 / 0.8 ns | not run | |
| Idle power | at most 15% of full load | not run | |
| Starting utilization | 53% partition, 52% top | 53.2% partition, 46.5% top (missed) | despreader-place-3, top-place-5 |
| Channels between partitions | at most 40 um | 40 um | top-place-5 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | not run | |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) | `signoff run --only bench`, 748173e |
| Bench on the RTL | every run passes | 12 of 12 runs at both levels | `signoff run --only bench`, 34cb02f |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 20 of 20; partition 26 of 30 and 18 of 20 | `signoff run --only mutants`, 34cb02f |
| Partition size | about 17,000 cells; `NUM_CORR` 12 to 24 | 41,399 cells at `NUM_CORR` = 12 (buffers and ties aside) | first synthesis, 6689f9d |
| Top size | about 14,000 cells | 50,699 cells (buffers and ties aside) | synthesis of top-place-5 |

## Status

Closed: the RTL of both levels at full size, the reference model, the
self-checking testbench (all runs pass on the RTL at both levels), the
constraints of both modes, and the flow through placement with scan flops,
clock gates and the power grid.

Open (the items that a run has measured stand in `signoff/pending`):

- the top's starting utilization of 46.5% against 52%;
- both levels are two to three times the cell estimates; the scheduler's
  per-entry state is the largest single cost;
- scan chains do not yet pass through the partitions, and no lockup latch is
  placed;
- clock trees, routing, GDS, sign-off, flat timing, hold-buffer area, idle
  power and IR drop have not been run.

## Using the repository

The test command is

    make ci

which runs the model's self-check, regenerates the test vectors and requires
them unchanged, runs `signoff run --only lock,design,bench,mutants` at both
levels, takes the partition through global placement with its flow gate,
runs `signoff run --early` on both levels and the floorplan check. `make`
builds both levels through placement; `make vsr_despreader.<stage>` and
`make vsr_top.<stage>` run single stages (`synth`, `floorplan`, `scan`,
`pdn`, `place`, `views`, `image`). Results go to `build/`.

Tools the project needs, all installed on the build machine:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`;
- Verilator 5 and KLayout;
- the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`);
- Python 3 with NumPy for the model and the vector generator.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated vectors, with the generator |
| `model/` | reference model and its self-check |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review |
