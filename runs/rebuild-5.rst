rebuild-5: the top laid out with the lead-first cancel sweep and the egress word choice, stopped in the detailed route
======================================================================================================================

Two RTL changes at the top were laid out together in a working checkout
that is not part of this tree, with the committed flow otherwise:

- The canceller starts a sweep only with the partition of the oldest open
  cancel, and other ready segments join it only within 512 words of that
  cancel's segment. Every sweep then completes the oldest open cancel and
  covers at most 3,074 words, so eight sweeps take at most 28,000 cycles
  against the window's margin of 32,000. Two bench tests cover it:
  ``cancel_spread`` and ``cancel_pairs``. Each fails on this tree's RTL
  (longest waits of 37,031 and 37,525 cycles, the second with 26 wrong
  soft symbols) and passes on the change (13,479 and 2,752 cycles).
- The link egress chooses its output word from the load conditions
  without the open output, so ``desc_out_ready`` reaches only the output
  gate's enable and the flags. That removes the word mux from the flat
  setup miss of top-eco-groups-1.

The partition's RTL did not change. Neither layout reached the ECO, so
neither is signed off, and this tree keeps top-eco-groups-1's layout and
RTL.

rebuild-4
---------

The first layout had the canceller change alone. It reached the detailed
route with no overflow, setup at -0.381 ns (TNS -12.0) and hold at
-0.170 ns. Its detailed route converged slowly, in violations after each pass::

    62,041, 27,602, 26,210, 4,493, 3,177, 2,914, 2,867, 2,748, 2,571

These are mostly Metal2 shorts and spacing, at about 33 minutes a pass.
rebuild-3 had 42 after its eighth pass. The run was stopped at the end of that
session.

rebuild-5
---------

The second layout took both changes and was synthesized again. The top's
stages ran on 8 threads (``NUM_CORES=8``) up to the global route and on
10 for the detailed route. Figures come from the flow's estimates, setup
at slow (``clk_core``) and hold at fast, with areas in um2 and lengths in
um:

================================ ============ ============ ============
Stage                            rebuild-3    rebuild-4    rebuild-5
================================ ============ ============ ============
synthesis, area with SRAMs       1,979,062    1,988,201    1,988,212
placement, setup (TNS)           -0.778       -0.507       -0.600
                                 (-2.7)       (-2.0)       (-2.1)
placement, HPWL (um)             5,959,993    6,071,169    6,053,805
tree stage, setup / hold         +0.008 /     -0.133 /     -0.131 /
                                 +0.067       +0.080       +0.082
global route, setup (TNS)        -0.657       -0.381       -1.170
                                 (-24.4)      (-12.0)      (-52.7)
global route, hold               -0.434       -0.170       -0.302
global route, overflow           0            0            5
global route, wirelength (um)    8,527,939    8,953,344    9,002,620
global route, insertion max /    5.249 /      4.641 /      4.873 /
spread at slow                   2.205        1.206        1.715
global route, spread at fast     1.336        0.679        0.917
================================ ============ ============ ============

The placement's wirelength is 1.6% over rebuild-3's and the global
route's 5.6%. Between the partitions and the lower bank row the top's
cells take 176,000 um2, against 156,000 um2 on rebuild-3. No single unit
accounts for the difference: the sample writer took 5,200 um2 more of that
band, partitions 2 and 3's boundary registers 6,200 um2 and the control
unit 2,900 um2. The canceller grew by 6,762 um2 at synthesis (65,701
against 58,939 um2), for the selection of the lead segment and the
17-bit comparisons with it, the only logic that it gained. Its area in
the bank channel rose by 12,800 um2.

After the timing repairs, the global route's final pass left five gcells
one track over, on Metal3 and Metal5 at x 3,200 um and y 1,397 to 1,440 um.
That is between partition 2 and the east end of bank 2. The route itself
allows that overflow, which it leaves to the detailed router. The antenna
repair's own reroute did not allow it, and the stage stopped in the
repair's second round::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The change therefore gives ``repair_antennas`` the same
``-allow_congestion`` as the top's global routes (``flow/grt.tcl``). The
partition's routes take no such option, so the option leaves the
partition's commands unchanged. Its stages from the global route on ran
again with the option in place and wrote the same route and final DEF,
the same abstract and a GDS that differs in its time stamps only. Its
sign-off passed on that build::

    SIGNOFF PASS vsr_despreader: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the option the top's global route wrote its stage with the figures
above. The antenna repair found 455, 51, 17, 5, 5, 2 and 0 violations in
turn.

The detailed route again converged slowly, in violations after each pass::

    62,086, 26,796, 25,436, 3,582, 1,949, 1,794, 1,665, 1,633, 1,616,
    1,571, 1,291

The route's report after its eleventh pass (``8_route_drc.rpt-10.rpt``)
puts 1,289 of the 1,291 violations in one spot of the bank channel, x
3,496 to 3,778 um and y 1,719 to 1,816 um. That is where the gap between
banks 2 and 3 meets the channel above bank 3. The nets are the entry
table's state, the free search's mask and the dispatcher's. The eleventh
pass kept one thread busy for most of its 25 minutes. The violations are
Metal2 shorts (403) and spacing (203), and shorts on Metal3 (227),
Metal5 (198) and Metal4 (157).

Cells fill that part of the channel to 92% to 94% of its area in 100 um
bins after the global route, with up to 2,307 pins in one bin. The
placement left it at 55% to 62%, and the tree stage fills it. In the 300
by 100 um at x 3,500 to 3,800 um and y 1,700 to 1,800 um the tree stage
places 185 clock buffers of 16 (8,392 um2), and the spot then holds 57
clock gates where the placement left one, beside 761 logic cells of
15,731 um2. The level holds 3,015 buffers of 16 after the tree stage,
against 275 after placement. rebuild-3's tree put 171 buffers of 16 in
the same spot, filled it to 83% to 94% and routed, so the margin there
was already thin.

The next layout should keep the tree's large buffers out of that spot,
for example with smaller leaf buffers in the channel or room reserved for
the tree. The tree stage's settings (``flow/vsr_top.cts.mk``) are the
top's own, so the top would be rebuilt from the tree stage. Neither was
tried.

Flat timing on top-eco-groups-1
-------------------------------

The flat session of the own check was rerun on top-eco-groups-1's
sign-off netlists and parasitics at slow, with reports of each port
group's worst path. Only ``desc_out_ready`` misses: -0.138 ns into
``desc_out_data[35]`` and -0.10 ns into the output gate's enable
(``u_control/u_egress/u_out_gate``), whose clock comes 0.6 ns before the
output registers'. ``desc_in_valid`` has +0.915 ns, ``desc_in_data``
+1.750 ns, and every link output more than 3.5 ns. The egress change
takes the word mux off the first path. The enable's logic keeps its form,
and whether it meets flat setup was not measured, since no layout of the
change was routed.

Shift mode at the global route
------------------------------

On the global route's placement estimate, partition 2's ``clk_dec`` pin
comes 0.240 ns at slow (0.121 ns at fast) after its ``clk_core`` pin in
``shift``, against 0.069 and 0.042 ns on rebuild-3 at the same stage.
top-eco-groups-1's flat shift hold miss lies on a path from the
partition's ``clk_core`` registers to its ``clk_dec`` registers. On that
layout the pins of partition 2 were 0.02 ns apart at fast, and the miss
was -0.170 ns, so this layout would likely miss by more.

Not run
-------

The detailed route of rebuild-5 was still running at this record and
stopped with the session, so no ECO, sign-off, own check or hand-off view
was made for either layout. The canceller's wider comparisons were not
traced as a cause of the channel's density.
