Meltwater-VSR integration notes
===============================

``vsr_top`` goes into the payload ASIC as a hard block of 4,559.04 x
2,279.34 um. It holds four copies of the hardened partition
``vsr_despreader`` and 17 SRAMs, and you receive it as a set of views with
a manifest. This page gives what you need to place, supply, clock, time and
test the block that the views themselves do not show. The ports, packets
and registers are described in the interface description, and the function
in the specification.

Each figure on this page names the run that it comes from. The block's
current layout is top-eco-link-1 (``runs/top-eco-link-1.rst``), where both
levels pass sign-off; its partition and its top up to the detailed route
are rebuild-8's (``runs/rebuild-8.rst``), and its views were written by the
hand-off of that run. The clock-tree and starting utilization targets are
still missed, and the flat timing check fails on the clock spread: see the
README for the open items.

Hand-off views
--------------

``make handoff`` builds both levels and then writes every view into
``build/handoff/``, one folder per level, with ``manifest.txt`` beside
them. ``HANDOFF_RUN=name`` names the run in the manifest, which lists each
file with its size, SHA-256, the script that made it, the run and the
commit, and the checksum of the routed database that it was taken from.
``make handoff-views`` writes the views from levels that are already built.

================================== =========================================
File (per level ``L``)             Contents
================================== =========================================
``L.gds``                          layout, with the kit's cells and SRAMs and,
                                   at the top, the partitions merged in
``L.lef``                          abstract: outline, pins, and obstructions
                                   over the whole outline on every layer used
``L_slow.lib``, ``L_typ.lib``,     timing views of the ``func`` mode at
``L_fast.lib``                     1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
``L.v``, ``L.pg.v``                netlist, without and with ``VDD`` and
                                   ``VSS``; fill cells are left out
``L.slow.spef``, ``L.typ.spef``,   parasitics of the routed wires at the
``L.fast.spef``                    slow, typical and fast corners
``L.func.sdc``, ``L.shift.sdc``    constraints of both modes
================================== =========================================

Each timing view is written in a session of its own, on the parasitics
of its corner read back from ``L.slow.spef``, ``L.typ.spef`` or
``L.fast.spef``. The views carry no port driver, no port load and no
derate, and each clock starts at its port with no source latency, so you
add your own drivers, loads, on-chip variation and clock arrival. The
SRAMs have no -40 C view, so their -55 C view serves the fast corner. VDD
and VSS appear in the timing views as inputs without arcs.

The kit's extraction deck has one corner. Sign-off extracts the routed
wires once with it and scales the wire capacitance by corner, by 1.12 at
slow and 0.88 at fast, with the resistance unscaled. The hand-off does the
same from its own extraction. ``L.typ.spef`` is that extraction, and
``L.slow.spef`` and ``L.fast.spef`` differ from it only in the
``*C_UNIT`` line of their header (1.12 PF and 0.88 PF). Read each file
at its own corner only. Every session of the hand-off and of its checks
that reads these files refuses one whose unit is not its corner's.

The constraints in ``build/handoff/`` are the project's files in
``constraints/`` read on the routed level and written back. The port
budgets there are measured from the clock arrival at one register of the
level, the one nearest the mean arrival of the clock's registers at every
corner. Writing them back names that register (``-reference_pin``), so the
files need no other file. Read them with the matching netlist.

Outline and pins
----------------

The outline is 4,559.04 x 2,279.34 um (10.39 mm2) with its origin at
(0, 0), fixed at RTL freeze. The floorplan scripts hold it and every pin
(``flow/pins_vsr_top.tcl``), so a rebuild keeps them. The abstract obstructs Metal1 to TopMetal2
over the whole outline, so you cannot route across the block. Every pin
lies on the die edge.

====================================== ====== ========= ===================
Pins                                   Edge   Layer     Position (um)
====================================== ====== ========= ===================
``clk_smp``, ``rst_smp_n``,            west   Metal3    y 1,131.90 to
``smp_valid``, ``smp_i``, ``smp_q``                     1,147.02
``clk_core``, ``rst_core_n``           north  Metal4    x 2,279.04 to
                                                        2,280.00
``desc_in_*``, ``desc_out_*``          north  Metal4    x 2,340.48 to
                                                        2,466.24
``dec0_*``                             south  Metal4    x 612.48 to 924.48
``dec1_*``                             south  Metal4    x 1,755.84 to
                                                        2,067.84
``clk_dec``, ``rst_dec_n``             south  Metal4    x 2,279.04 to
                                                        2,280.00
``dec2_*``                             south  Metal4    x 2,899.20 to
                                                        3,211.20
``dec3_*``                             south  Metal4    x 4,042.56 to
                                                        4,354.56
``scan_out``, ``scan_in``              east   Metal3    y 10.50 to 23.10
``clk_scan``, ``test_mode``,           east   Metal3    y 1,139.46 to
``scan_en``                                             1,336.02
``VDD``, ``VSS``                       west,  TopMetal2 see `Supplies`_
                                       east
====================================== ====== ========= ===================

Each pin's exact shape is in the abstract. The four partitions sit in a row
along the south edge, unrotated, at x = 12.96, 1,156.32, 2,299.68 and
3,443.04 um and y = 21.00 um, each 1,103.52 x 1,315.44 um. Each decoder's
pins lie just below its partition, and its wires run straight to the
partition's pins through one port buffer each, in a row of cells along the
south edge. The row's east end also holds the buffers of the scan ports,
beside their pins. This is the layout from top-route-8 on. In release 1.0's
layout the partitions stood at y = 11.34 um with no cell between the
decoder pins and the partitions' pins.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 to 1.32 V over
the corners), and ground ``VSS``. It carries its grid on 31 ``VDD`` and 31
``VSS`` straps on TopMetal2, running east to west across the whole die:
30 of each 4.0 um wide at a pitch of 75.6 um (``VSS`` from y = 22.94 um,
``VDD`` from y = 60.74 um), and one of each 2.0 um wide along the row of
decoder port buffers (``VSS`` at y = 11.17 um, ``VDD`` at y = 15.17 um).
Each strap is a pin at both of its ends, and your grid must join every
strap at the west or east edge, or both.

The power of the sign-off workload is 64.27 mW at the typical corner
(the ``realtime`` run with every partition busy with cancellation at the
signed-off clock periods), of which 28.50 mW is in the SRAMs and
20.64 mW in the clock network (top-eco-link-1).

The specification's limit on static drop is 3% per rail. Since the drops
of the two levels add, it is shared as 2.0% for the top, from the strap
ends to its cells and partition pins, and 1.0% inside a partition. Both
analyses assume ideal supplies at their pins.

===================== ============ =================== ====================
Level                 Share        Worst drop           Run
===================== ============ =================== ====================
top                   2.0%         0.154%               top-eco-link-1
partition             1.0%         0.046%               top-eco-link-1
===================== ============ =================== ====================

By share, the two levels take the whole 3%, so no share is left for your
grid between the pads and the strap ends. The measured drops add up to
0.20%, which leaves 2.80% of the 3% unused. If your budget counts the
receiver's 3% from the pads, your grid may take up to 2.80% at the strap
ends, and the shares of the two levels must then be cut to what they
measure. That split has to be agreed and written into the specification
before the release.

Hold buffers and idle power
---------------------------

The specification holds hold-buffer area under 10% of the standard-cell
area and idle power at most 15% of full-load power. Both are measured on
the routed levels (top-eco-link-1). Hold buffers are every delay cell
that the flow inserts for hold. Idle power is the ``idle`` run's
window, with no burst pending, against the ``workload`` run's window at
full load, both at the typical corner on the routed netlists and
parasitics. The full-load figure counts the standard cells, the idle
figure the SRAMs as well; without them the ratios are 5.8%, 39.4% and
13.9%.

================ ========================== ============================= ==========
Level            Hold buffers               Idle against full load        Verdict
================ ========================== ============================= ==========
partition        7.47% (61,089 of 817,574   5.9% (10.73 of 180.79 mW,     met
                 um2)                       all four partitions)
top alone        2.31% (24,805 of           40.5% (23.22 of 57.36 mW)     hold met,
                 1,073,403 um2)                                           idle above
                                                                          15% alone
total            6.20% (269,161 of          14.3% (33.95 of 238.15 mW)    met
                 4,343,699 um2)
================ ========================== ============================= ==========

The top level idles high because its balanced clock tree runs up to its
clock gates and its free-running registers keep toggling while no burst is
pending.

Clocks
------

======== ========== ============== ====== ===================================
Clock    Period     Source         Pin    Use
======== ========== ============== ====== ===================================
clk_core 8.333 ns   payload PLL    north  scheduler, banks, canceller,
                                          partitions
clk_smp  32.552 ns  down-converter west   sample input
clk_dec  10.000 ns  FEC decoder    south  decoder ports
clk_scan 40.000 ns  tester         east   scan shift only
======== ========== ============== ====== ===================================

The three functional clocks are asynchronous to one another, and every
crossing between them is synchronized inside the block. Hold ``clk_scan``
low outside scan test. In shift, a mux at the root of each functional
clock selects ``clk_scan``, so the functional clocks may stop.

The insertion delay from each clock port to the sinks of the whole
hierarchy, measured flat on the hand-off netlists and parasitics with an
ideal clock at the port and no derate, is below for the rising edge
(top-eco-link-1). The earliest sinks are
SRAM clock pins, which are clocked early on purpose, and the latest are
registers.

======== ======== ================ ================ ==============
Clock    Corner   Earliest sink    Latest sink      Spread
======== ======== ================ ================ ==============
clk_core slow     2.397 ns         4.327 ns         1.930 ns
clk_core typ      1.524 ns         2.762 ns         1.238 ns
clk_core fast     1.015 ns         1.865 ns         0.850 ns
clk_smp  slow     2.678 ns         3.001 ns         0.323 ns
clk_smp  typ      1.669 ns         1.867 ns         0.198 ns
clk_smp  fast     1.129 ns         1.258 ns         0.129 ns
clk_dec  slow     3.615 ns         5.007 ns         1.391 ns
clk_dec  typ      2.257 ns         3.193 ns         0.936 ns
clk_dec  fast     1.506 ns         2.202 ns         0.697 ns
======== ======== ================ ================ ==============

Over registers alone, with sign-off's parasitics and 5% on-chip variation,
``clk_core`` reaches its latest register 4.369 ns after the port and its
registers spread over 1.339 ns at the slow corner (0.885 ns at typical,
0.627 ns at fast), against the specification's 5.1 ns and 0.8 ns
(top-eco-link-1, the project's flat timing check). The spread is missed
and stands in the pending list.

The top's timing view carries these delays as its clock tree path arcs,
but they end at the partitions' clock pins and leave out the partitions'
own trees (see `Checks of the views`_): at slow the view's latest
``clk_core`` sink is 1.953 ns early and its earliest ``clk_dec`` sink
1.452 ns off. Take the insertion delays from the table above, not from the
view.

Port timing
-----------

The block's constraints hold these budgets at its pins, as external delays
measured from the clock arrival at the registers that serve the ports. The
chip must meet the complement. Inputs are characterized with an
``sg13g2_buf_2`` driver and outputs with a 20 fF load.

=================================== ======== ============ ========= =========
Interface                           Mode     Clock        Input     Output
=================================== ======== ============ ========= =========
samples (``smp_*``)                 func     clk_smp      14.0 ns
descriptor link (``desc_*``)        func     clk_core     3.7 ns    3.7 ns
decoder ``P`` (``decP_*``)          func     clk_dec      5.0 ns    4.5 ns
scan out (``scan_out``)             func     clk_core               1.0 ns
scan (``scan_in``, ``scan_out``)    shift    clk_scan     10.0 ns   10.0 ns
functional ports                    shift    clk_scan     as func   as func
=================================== ======== ============ ========= =========

Minimum delays are 0 ns throughout. In ``func`` the scan inputs are held
low by case analysis, and ``scan_out`` toggles with the chains' last
registers. Each reset is timed only to its synchronizer, within one period
of its clock.

The budgets count from the register nearest the mean clock arrival over
the registers. In the top's own constraints that mean is over the top's
registers, since the partitions are timing views there; on the chip it is
over every core register, and the partitions' registers are clocked later:
the ``clk_core`` mean is 3.840 ns over all 26,616 against 3.422 ns over the
top's 7,040 at slow, and 1.645 against 1.490 ns at fast (top-eco-link-1,
the project's flat timing check). The layout meets the budgets counted
both ways: its last timing repairs count them from the chip's mean, and
flat timing is met at every corner. Count your side of each budget from the
chip's mean.

Because the budgets count from the registers, and those registers clock
2 to 5 ns after the port, your launching and capturing registers must be
clocked as late as the block's registers, or the hold at the pins fails.
At the pins themselves, with an ideal clock at the clock port, no derate
and the 20 fF load, the block needed the following on release-1's
hand-off netlists and parasitics (handoff-5; not measured again on
top-eco-rounds-1 or later, whose decoder ports gained port buffers; setup is worst at slow, hold at fast, and a
negative setup means the data may arrive after the clock edge at the pin):

=========================== ============ ============ ============ ============
Interface                   Setup, slow  Hold, slow   Hold, fast   Clock to out
                                                                   slow / fast
=========================== ============ ============ ============ ============
``smp_*``                   0.307 ns     0.311 ns     0.117 ns
``desc_in_*``,              0.050 ns     2.581 ns     1.158 ns
``desc_out_ready``
``desc_out_*``,                                                    4.575 /
``desc_in_ready``                                                  1.743 ns
``decP_*`` inputs           -1.163 ns    1.945 ns     0.789 ns
``decP_sym_rd_data``                                               5.646 /
                                                                   2.105 ns
=========================== ============ ============ ============ ============

Resets
------

Each reset is asynchronous, active low, and may be asserted at any time,
alone or with the others. The block releases each reset through a
two-stage synchronizer in its own domain. While ``test_mode`` is high the
tester must hold all three resets high.

=============== ========= ===================================================
Reset           Minimum   What it clears
                low time
=============== ========= ===================================================
``rst_core_n``  200 ns    the descriptor table, link, scheduler, canceller,
                          the partitions' ``clk_core`` logic and ring
                          pointers, and the core side of the sample FIFO;
                          the sample side of the FIFO is cleared through a
                          synchronizer on ``clk_smp``
``rst_smp_n``   200 ns    the sample writer and time base; the core side of
                          the sample FIFO through a synchronizer on
                          ``clk_core``, and every burst and cancel in flight
``rst_dec_n``   200 ns    the decoder-side registers and the written flags of
                          every re-encoded entry
=============== ========= ===================================================

The 200 ns covers the slowest crossing. The sample side of the sample FIFO
clears its write pointer only once a core reset has crossed its two-stage
synchronizer on ``clk_smp``, which takes up to three ``clk_smp`` periods
(97.7 ns) from the assertion. The core side must still be in reset by
then, so that it reads no word that was queued before the reset, and
200 ns gives twice that time. The root clock gates of the
partitions and the canceller are held open during the core reset and for
16 ``clk_core`` cycles after it, so the partitions' own synchronizers and
pipelines clear even when their clocks were stopped. The effect of each
reset at the ports is given in the interface description.

Scan
----

Scan test runs in the ``shift`` mode: ``test_mode`` and ``scan_en`` high,
the three resets held high, the functional clocks held low and
``clk_scan`` at up to 25 MHz. In ``test_mode`` the root muxes clock every
register from ``clk_scan``, the root clock gates are open, and each reset
synchronizer is bypassed, so a shifted pattern never resets a chain.

Chain ``k`` (0 to 7) runs from ``scan_in[k]`` through a segment of the
top's registers, through chain ``k mod 2`` of partition ``k / 2``, and
back through the top to ``scan_out[k]``. A lockup latch sits wherever a
chain changes level or clock domain, and each partition's scan inputs are
gated by ``scan_en``, so they read 0 outside shift.

========== ============= ==================================================
Chains     Length        Partition chain
========== ============= ==================================================
0, 2, 4, 6 4,910 flops   chain 0 (``clk_core`` registers)
1, 3, 5, 7 2,168 to      chain 1 (``clk_dec`` registers)
           2,171 flops
========== ============= ==================================================

The lengths come from the scan shift simulation of release-1, which shifted
a 0011 pattern through every chain of the routed netlists and got it out
unchanged; 28,321 scan flops lie on the chains. A full load takes 4,910
shifts, 196.4 us at 25 MHz. Only the shift is constrained: the capture
cycle on the functional clocks has no constraint mode of its own yet.

SRAM test pins
--------------

All 17 SRAMs are the kit's macros behind wrappers. None is reachable from
a test pin of the block.

=================================== ========== ======================================
Macro                               Count      Pins tied
=================================== ========== ======================================
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 8          ``A_BIST_EN``, ``A_BIST_CLK``,
(window banks)                                 ``A_BIST_MEN``, ``A_BIST_WEN``,
                                               ``A_BIST_REN`` and the BIST address,
                                               data and mask low; ``A_DLY`` high;
                                               ``A_BM`` all ones
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 1          as the banks
(descriptor table)
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 4, one per both ports as the banks (``A_*``
(soft-symbol rings)                 partition  and ``B_*``)
``RM_IHPSG13_2P_256x16_c2_bm_bist`` 4, one per both ports as the banks
(re-encoded buffers)                partition
=================================== ========== ======================================

The memories are therefore not tested by BIST, and the scan chains stop at
their pins. A memory test of this block needs functional patterns through
the descriptor link and the decoder ports.

The partitions' own views
-------------------------

``build/handoff/vsr_despreader/`` holds the same set of views for the
partition. You need them only to time the hierarchy yourself, flat or with
the partition as a block. The top's own views already contain the
partitions.

Two limits of the partition's timing view matter when you use it:

- It is written for a clock with no slew at its clock pins. With slew, the
  partition's own tree is slower: 0.3 ns of slew at both clock pins moves
  its insertion by about 154 ps at the slow corner, which the view's fixed
  checks cannot follow. At the top, the slew at the partitions' ``clk_dec``
  pins makes the decoder ports' arcs of the top's view differ from flat
  timing by up to 97.6 ps at slow (see below).
- The views that the flow wrote for its own use up to despreader-route-4
  (``make vsr_despreader``, under ``build/vsr_despreader/views/``) were timed
  without any wire parasitics: the flow extracted the wires in the same
  session, and the extraction does not annotate the timing graph. From
  despreader-route-6 on, the flow reads its extraction back before it
  writes them, as the hand-off does. Against flat timing of the
  same netlist and parasitics, that view of despreader-route-4 is off by up
  to 1.80 ns on setup arcs, 0.32 ns on hold arcs and 1.28 ns on
  clock-to-output arcs at slow, and its ``clk_core`` pin capacitance is
  19 fF against 132 fF. The top of top-route-2 was built and signed off
  (top-signoff-2) with that view. The hand-off's partition views read the
  parasitics back and match flat timing within 2 ps.

Checks of the views
-------------------

``make handoff-check`` holds the views against one another, and
``make handoff-check-bad`` runs each check on a broken copy of the
partition's views, which it must reject. Results on the views of
top-eco-link-1:

====================== ============================== ==============================
Check                  Partition                      Top
====================== ============================== ==============================
abstract against       PASS: outline, pins and pin    PASS: outline, pins and pin
database and GDS       shapes alike, every pin        shapes alike, every pin
                       labelled on its shapes         labelled on its shapes
pins in every view     PASS: alike in the abstract,   PASS: alike in the abstract,
                       three timing views and both    three timing views and both
                       netlists                       netlists
boundary arcs, slow,   PASS at each corner, largest   FAIL at each corner: 1,010 of
typ and fast           difference 1.6 ps              1,699 figures miss at slow,
                                                      1,005 at typ, 992 at fast; the
                                                      decoder ports differ by up
                                                      to 98.7 ps at slow (66.3 ps
                                                      at typ, 43.0 ps at fast),
                                                      and the latency arcs by up
                                                      to 1.953 ns (``clk_core``)
                                                      and 1.452 ns (``clk_dec``)
constraints read back  PASS, both modes               PASS, both modes
broken views           all six rejected               (run on the partition only)
====================== ============================== ==============================

The two misses of the top's view come from the way a hierarchical view is
written, not from the top's netlist or parasitics. The top's view holds
each partition through the partition's view, whose checks assume no clock
slew at its clock pins, and the ``clk_dec`` pins of the partitions see the
slew of the top's long clock chains along the south edge; partition 3's
decoder ports differ most. The view's clock tree path arcs end at the
partitions' clock pins, so the sinks inside the partitions are left out:
the latest ``clk_core`` sinks by up to 1.953 ns at slow, the earliest
``clk_dec`` sinks by up to 1.452 ns. Until this is repaired, time the
decoder ports and the insertion delays from the flat figures on this page,
or flat from the netlists and parasitics.

The boundary-arc check times each level twice at each corner under the
same conditions: flat, from its netlists and that corner's parasitics (the
top's with its four partitions' netlists and parasitics), and through its
timing view of that corner alone, instantiated in a wrapper. Both sides take the mode's clocks, with an
ideal clock and zero slew at the ports, zero input delay, the 20 fF load,
no derate and every clock asynchronous to the others. The flat side also
takes the mode's case analysis and false paths, which the view already
holds. For each input and clock, the setup and hold requirement, for each
output and clock, the latest and earliest arrival, and for each clock its
earliest and latest sink must agree within 5 ps.

The tolerance comes from the margin that the chip level relies on. The
smallest margin in the block's timing is the 50 ps hold uncertainty of each
clock. A tenth of it, 5 ps, is allowed for the error of a view, so that
using the view instead of flat timing costs you at most a tenth of that
margin. Under the check's conditions a faithful view differs from flat
timing in two ways only: its values are rounded to 0.01 ps, and each
clock-to-output delay is a table over load, which sta interpolates linearly
between its first two points, 1 fF and 93.6 fF, where the 20 fF load and
the pin's own wire lie. The table's points do not bound that interpolation
error, so the check measures it. A larger difference shows a view that you
cannot use within the margin.

What was not checked
--------------------

- The boundary arcs were compared in ``func`` only; there is no timing
  view of the ``shift`` mode.
- The timing views at the pins were compared with zero clock slew and the
  20 fF load only. With slew at the partitions' clock pins the
  partition's view is off, as above.
- The constraints written back were read on their netlists without an
  error or a warning, but their timing was not compared with that of the
  project's own files.
- The abstract was compared with the database and the GDS for its outline,
  pins and pin labels. Its obstructions, antenna data and the GDS's other
  layers were not compared.
- The netlists were compared with the abstract and the timing views for
  their ports only. Their logic is the routed database's; equivalence with
  the RTL was checked by sign-off on top-signoff-2.
- The parasitics come from the flow's extraction, which sign-off does not
  use: sign-off extracts again in its own run.
- No view was read by a tool other than OpenROAD, OpenSTA and KLayout.
