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

![Top level, routed (top-eco-link-1): the four partitions (grey) along the south edge above a row of decoder port buffers, the partition band above them with the boundary registers (green), the two bank rows with the window crossbar (orange) and canceller (red) between them, the control unit (blue) in the north band and down the bank gaps, the sample writer (teal) on the west edge, clock cells in black](runs/vsr_top_eco_link1.png)

The current layout is top-eco-link-1 (`runs/top-eco-link-1.rst`): the
partition and the top up to its detailed route are rebuild-8's
(`runs/rebuild-8.rst`), rebuilt from synthesis from an empty build folder,
and the top's ECO rounds ran again with its `clk_core` port budgets counted
from the chip's mean register arrival, the partitions' registers included.
Both levels end `SIGNOFF PASS`, the partition with 30 checks and the top
with 30. Of the project's own checks, the scan shift and reset
simulations, the hold-buffer area (6.20% in total) and idle power pass,
and flat setup and hold are met in both modes at every corner. The top's
clock tree (4.133 ns latest against 3.0 ns, 1.102 ns spread at slow
against 0.8 ns), the flat spread (1.339 ns at slow), the starting
utilization of both levels and the top's hand-off timing view miss. Each
miss, with its cause, stands in `signoff/pending`, so the design as a
whole is not yet signed off.

Release 1.0 is commit f2b2787 (release-1, `runs/release-1.rst`). From a
clean checkout of it, with an empty build folder, both levels were
rebuilt, signed off, checked and handed off in 4 h 12 min.
top-eco-link-1 is not such a run: its top's ECO rounds ran from rebuild-8's
detailed route after the ECO's change, and the documents changed while it
ran. Every stage's inputs, as its stamp hashes them, equal the committed
files, so `make` rebuilds nothing.

## Targets and results

Figures come from the run that each row names (top-eco-link-1,
`runs/top-eco-link-1.rst`, and rebuild-8, whose floorplan and partition it
keeps); run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, on rebuild-8's partition layout | top-eco-link-1 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (DRC, LVS, antenna, IR drop, crossings, equivalence, gate-level simulation and mutants among them) | top-eco-link-1 |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.614 ns; top +0.044 ns; flat +0.044 ns at the top's worst path, and +0.216 ns at the worst link port path, into the ingress packet gate's enable | top-eco-link-1 |
| Hold at slow, typical and fast, both modes, flat | met | partition +0.151 ns, top +0.095 ns (shift, typical), both modes and every corner; flat met in both modes at every corner, worst +0.095 ns in `func` (typical, `u_control/u_cancels/done_first[4]`) and +0.088 ns in `shift` (fast, `desc_out_data[12]`); no recovery or removal miss | top-eco-link-1 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 7.47% (61,089 of 817,574 um2), top 2.31% (24,805 of 1,073,403 um2), 6.20% in total with four partitions, counting every delay cell that the flow inserts for hold | top-eco-link-1 |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.424 ns latest; top 3.422 ns mean, 4.133 ns latest (missed); flat 4.369 ns latest, inside partition 0 | top-eco-link-1 |
| Skew (spread of a clock's registers) | 0.7 ns in a partition, 0.8 ns flat | partition 0.595 ns at slow; top 1.102 ns at slow and 0.505 ns at fast; flat 1.339 ns at slow, 0.885 ns at typical and 0.627 ns at fast (missed at slow and typical) | top-eco-link-1 |
| Clock slew | 150 ps at typical | partition 116.1 ps; top 137.1 ps | top-eco-link-1 |
| Idle power | at most 15% of full load | 14.3% in total (33.95 of 238.15 mW, the `idle` run's window against the `workload` run's); partition 5.9%; the top level alone 40.5% | top-eco-link-1 |
| Starting utilization | 53% partition, 52% top | on the netlist that placement reads: partition 58.6%, top 46.7% outside the partitions (both missed: the outlines are frozen, and the scan flops replace the plain ones after the floorplan) | rebuild-8 |
| Channels between partitions | at most 40 um | 39.84 um, all three | rebuild-8 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | top 0.154%, partition 0.046% | top-eco-link-1 |
| Power, sign-off workload | none | top 64.27 mW, partition 6.78 mW | top-eco-link-1 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`), timed over the symbol sets that complete while every correlator is active | top-eco-link-1 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | every run passes at both levels; top 99.7% of lines, 99.2% of branches, 86.7% and 100% of mutants; partition 99.8%, 99.5%, 93.3% and 95.0% | top-eco-link-1 |
| Top size | size check 42,000 logic cells | 39,632 logic cells, 44,114 synthesized cells | top-eco-link-1 |
| Partition size | `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12; the size check passes | rebuild-8 |
| Hand-off views | checked against one another | the partition's views pass at every corner; the top's timing view misses at the decoder ports (up to 98.7 ps at slow) and on its clock latency arcs (up to 1.953 ns at slow, `clk_core`); layout, ports and constraints pass at both levels | top-eco-link-1 |

## Status

Closed: the RTL of both levels at full size, with the control unit's
cancel order, entry freeing, ring pointers in `RESTART` and generations
across `rst_core_n` mended and tested; the reference model; the
self-checking testbench with its reset, control-unit and fault runs; the
constraints of both modes; the flow from synthesis to GDS with frozen
outlines and pin plans and the timing ECO in rounds as the last stage of
both levels; the sign-off of both levels; the hand-off views and their
checks; and the correlation of the
flow's timing with sign-off's. A whole `make signoff` from a clean
checkout of release 1.0 ran in about four hours.

Open (every miss that a run has measured stands in `signoff/pending`):

- The top's clock tree reaches its latest register 4.133 ns after the port
  and spreads over 1.102 ns at slow, against 3.0 and 0.8 ns; flat, the
  spread is 1.339 ns at slow and 0.885 ns at typical (top-eco-link-1),
  which fails the flat timing check. The clock plan (partition pins about
  1.1 ns after the port) was not attempted.
- Starting utilization, on the netlist that placement reads, is 58.6% in
  the partition against 53% and 46.7% at the top against 52% (rebuild-8). The
  outlines are frozen, and the scan flops replace the plain ones after
  the floorplan.
- The top's timing view misses the hand-off arc check at the decoder
  ports, by up to 98.7 ps at slow, and on its clock latency arcs, by up
  to 1.953 ns at slow on `clk_core` (top-eco-link-1).

## Using the repository

The test command is

    make ci

which runs the model's self-check, regenerates the test vectors and requires
them unchanged, runs the ECO guard on written figures, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, takes the partition through global placement with its flow
gate, runs `signoff run --early` on both levels and the floorplan check.

`make` builds both levels to GDS, the partition first with its abstract and
timing views. `make vsr_despreader.<stage>` and `make vsr_top.<stage>` run
single stages (`synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `clocks`, `image`); a stage reruns when the
content of its inputs changes. `eco` is the timing ECO on the routed
database, in rounds (`flow/eco.sh`; the top takes three, `ECO_ROUNDS` in
`flow/<level>.eco.mk`). A round extracts its starting database in a
session of its own and, where the level sets `ECO_SHIFT_HOLD_MARGIN`, lists
the shift-mode hold endpoints one corner a session. At the top the ECO
first counts the `clk_core` port budgets as the chip does
(`flow/link_budget.tcl`): from the register nearest the mean clock arrival
over every core register, the partitions' included, which the partition's
`clocks` stage gives behind its clock pin (`flow/block_clocks.tcl`); its
repairs then see each input that much later and each output's minimum that
much earlier, while its guard, sign-off and the flat timing check read the
constraints as written. The ECO then upsizes
the drivers of clock pins over 0.18 ns and of pins over their slew or
capacitance limit, or buffers them where no larger size exists (a clock
driver only in a round that another round follows, a partition's output
beside its pin), lists the outputs slower than `ECO_BUFFER_SLEW` on setup
paths within 0.05 ns, repairs setup by cell size and pin order only,
buffers each listed output that the sizing leaves that slow, repairs hold with buffers and delay cells, puts delay cells in front of the
listed shift endpoints, legalizes only the new and resized cells, and routes
the touched nets again. A touched net whose incremental global route comes
out over 1.5 times and over 250 um longer than its old guides gets the old
guides back. The final stage (`flow/final.sh`) takes the last round whose
figures its guard (`flow/eco_guard.py`) finds no worse than at the start
of every round up to it, else the round before, else the detailed route,
and names its source in `build/<level>/final.source`; `FINAL_SOURCE`
chooses another. Every stage reads parasitics at each corner's capacitance
scale, as sign-off extracts them (1.12 at slow, 0.88 at fast;
`flow/corner_rc.tcl`). `make vsr_top.grt-diagnose` routes the clock-tree
database globally with a short congestion search, lets overflow stand and
draws `build/vsr_top/7_grt_congestion.png` from the router's report.
`make vsr_top.script SCRIPT=scripts/shift_pins.tcl SHIFT_PINS_STAGE=final`
prints each partition's two clock pins in `shift` at nominal arrival.
The floorplan stage places every pin from the level's pin plan
(`flow/pins_<level>.tcl`), which `scripts/pin_plan.tcl` writes from a
floorplan database (`make vsr_top.script SCRIPT=scripts/pin_plan.tcl
PIN_PLAN_ODB=... PIN_PLAN_OUT=...`), and stops when the netlist does not
fit the frozen outline. `make signoff` rebuilds both levels, runs the sign-off of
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
