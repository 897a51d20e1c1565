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

![Top level, routed (top-eco-rounds-1): the four partitions (grey) along the south edge above a row of decoder port buffers, the partition band above them with the boundary registers (green), the two bank rows with the window crossbar (orange) and canceller (red) between them, the control unit (blue) in the north band and down the bank gaps, the sample writer (teal) on the west edge, clock cells in black](runs/vsr_top_eco1.png)

Both levels sign off at commit 3b8e22c (top-eco-rounds-1,
`runs/top-eco-rounds-1.rst`). The partition ends `SIGNOFF PASS` with 29
checks, the top `SIGNOFF PASS` with 31, and `signoff run --release` passes
on both. The top was rebuilt from top-route-8's detailed route on, with
a timing ECO in two rounds. Three of the project's own checks still miss:
the top's clock tree (4.686 ns latest against 3.0 ns, 1.865 ns spread
against 0.8 ns), flat timing (that spread, and shift hold -0.417 ns inside
partition 1), and idle power (15.2% in total against 15%). The top's own
timing view also misses the hand-off arc check at the decoder ports. Each
miss, with its cause, stands in `signoff/pending`, so the design as a
whole is not yet signed off.

Release 1.0 is commit f2b2787 (release-1, `runs/release-1.rst`). From a
clean checkout of it, with an empty build folder, both levels were
rebuilt, signed off, checked and handed off in 4 h 12 min. There the
partition passed and the top ended `SIGNOFF OPEN` (setup -9 ps, slew,
capacitance, port buffers and clock slew). Every one of those top misses
is closed at 3b8e22c. No clean-checkout release run was made at 3b8e22c.

## Targets and results

Figures come from top-eco-rounds-1 at 3b8e22c unless the row says
otherwise; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; `--release` passes (30 checks); the 18 recorded figures equal release-1's | top-eco-rounds-1 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks (DRC, LVS, antenna, IR drop, crossings, equivalence, gate-level simulation and mutants among them); `--release` passes | top-eco-rounds-1 |
| `clk_core` setup, slow corner, 5% OCV, 0.25 ns uncertainty | met after routing | partition +0.758 ns; top +0.029 ns; flat +0.029 ns; top recovery +2.843 ns | top-eco-rounds-1 |
| Hold at slow, typical and fast, both modes, flat | met | partition +0.021 ns, top +0.008 ns (shift, fast), both modes and every corner; flat met in `func`, -0.417 ns in `shift` at slow inside partition 1 (missed) | top-eco-rounds-1 |
| Hold buffers under 10% of standard-cell area | per level and total | partition 7.46% (60,942 of 816,901 um2), top 2.48% (27,359 of 1,101,334 um2), 6.21% in total with four partitions | top-eco-rounds-1 |
| Core insertion delay | 3.0 ns per level, 5.1 ns flat | partition 2.109 ns mean, 2.446 ns latest; top 3.382 ns mean, 4.686 ns latest (missed); flat 4.686 ns latest | top-eco-rounds-1 |
| Skew (spread of a clock's registers) | 0.7 ns in a partition, 0.8 ns flat | partition 0.606 ns; top and flat 1.865 ns at slow (missed), flat 1.242 ns at typical and 0.864 ns at fast | top-eco-rounds-1 |
| Clock slew | 150 ps at typical | partition 118.6 ps; top 133.4 ps | top-eco-rounds-1 |
| Idle power | at most 15% of full load | 15.2% in total (36.70 of 241.70 mW, the `idle` run's window against the `workload` run's, missed); partition 5.9%; the top level alone 42.9% (missed per level) | top-eco-rounds-1 |
| Starting utilization | 53% partition, 52% top | 53.2% partition; top 43.7% (missed: the partitions' row sets the outline; (643,123 + 1,294,000) um2 of cells and SRAMs over 10,242,709 - 5,806,457 um2); routed, 69.3% and 53.4% | despreader-place-3, top-place-11; release-1 |
| Channels between partitions | at most 40 um | 39.84 um, all three | top-eco-rounds-1 |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | top 0.155%, partition 0.045% | top-eco-rounds-1 |
| Power, sign-off workload | none | top 66.16 mW, partition 6.78 mW | top-eco-rounds-1 |
| Factor-256 symbol rate | at most 128 cycles per symbol set | 128 (`bench_sf256_symbol_cycles`) at both levels | top-eco-rounds-1 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% / 70% of mutants | every run passes at both levels; top 99.7% of lines, 99.2% of branches, 86.7% and 100% of mutants; partition 99.8%, 99.5%, 90.0% and 90.0% | top-eco-rounds-1 |
| Top size | size check 42,000 logic cells | 38,645 logic cells, 43,006 synthesized cells | top-eco-rounds-1 |
| Partition size | `NUM_CORR` 12 to 24 | 44,156 synthesized cells at `NUM_CORR` = 12; the size check passes | top-eco-rounds-1 |
| Hand-off views | checked against one another | the partition's views pass within 1.7 ps; the top's timing view misses at the decoder ports (up to 97.6 ps at slow) and on its `clk_dec` latency arcs (1.466 ns), which stop at the partitions' pins | top-eco-rounds-1 |

## Status

Closed: the sign-off of both levels and their release bars, the RTL of
both levels at full size, the reference model, the self-checking
testbench with its reset and control-unit runs, the constraints of both
modes, the flow from synthesis to GDS with the timing ECO in rounds as the
last stage of both levels, the hand-off views and their checks, and the
correlation of the flow's timing with sign-off's. A whole `make signoff`
from a clean checkout of release 1.0 ran in about four hours.

Open (every miss that a run has measured stands in `signoff/pending`):

- The top's clock tree reaches its latest register 4.686 ns after the port
  and spreads over 1.865 ns at slow, against 3.0 and 0.8 ns. The latest
  registers are partition 3's boundary registers, whose branch the tree
  stage's clock wire repeaters lengthened. The clock plan (partition pins
  about 1.1 ns after the port) was not attempted.
- Flat shift hold misses by 0.417 ns at slow inside partition 1 (0.611 ns
  on release-1). The partition's two clock pins stand within 0.02 ns at
  nominal arrival in `shift`. The top's two scan clock paths part at the
  input buffer, and the 5% derates on their 3.6 and 4.0 ns part them by
  about 0.4 ns, more than the partition's own shift hold margin on that
  path (`runs/top-eco-rounds-1.rst`).
- Idle power is 15.2% of full load in total against 15% (14.5% on
  release-1), and 42.9% for the top level alone.
- The top's starting utilization is 43.7% against 52%.
- The top's hand-off timing view misses flat timing at 1,007 figures at
  slow, by up to 97.6 ps at the decoder ports and 1.466 ns on the
  `clk_dec` latency arcs.
- The interface and the RTL differ on generations after `rst_core_n`
  alone. The RTL starts every entry again at generation 0, so a `CANCEL`
  or `DROP` from before the reset can act on a new burst that took the
  same index and generation (design review, DR-07). The specification
  must settle it, and no test covers it.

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
`route`, `eco`, `final`, `gds`, `views`, `image`); a stage reruns when the
content of its inputs changes. `eco` is the timing ECO on the routed
database, in rounds (`flow/eco.sh`; the top takes two, `ECO_ROUNDS` in
`flow/<level>.eco.mk`). A round extracts its starting database in a
session of its own and, where the level sets `ECO_SHIFT_HOLD_MARGIN`, lists
the shift-mode hold endpoints one corner a session. The ECO then upsizes
the drivers of clock pins over 0.18 ns and of pins over their slew or
capacitance limit, or buffers them where no larger size exists (a clock
driver only in a round that another round follows, a partition's output
beside its pin), repairs setup by cell size and pin order only, buffers
outputs slower than `ECO_BUFFER_SLEW` on setup paths within 0.05 ns,
repairs hold with buffers and delay cells, puts delay cells in front of the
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
prints each partition's two clock pins in `shift` at nominal arrival. `make signoff` rebuilds both levels, runs the sign-off of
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
