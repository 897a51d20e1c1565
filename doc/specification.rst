Meltwater-VSR specification
===========================

Meltwater-VSR is one of the two spread-spectrum burst receivers of a LEO
IoT payload's baseband ASIC, one for each uplink carrier. The uplink is
asynchronous spread-spectrum Aloha at 3.84 Mchip/s with QPSK and spreading
factors 16, 64 and 256. The receiver keeps the samples of the last 8,192
chips in a window, despreads the bursts that the preamble detector
announces, hands soft symbols to the FEC decoder, and subtracts the
replicas of decoded bursts from the window. Short low-factor bursts are
despread and cancelled first, which clears the long high-factor bursts
beneath them.

The design is built in IHP SG13G2 at 120 MHz as a top level, ``vsr_top``,
holding four copies of one hardened partition, ``vsr_despreader``
(instances ``u_part0`` to ``u_part3``), and 17 SRAMs. Ports, packets and
registers are in the interface description; this page gives the
function, the arithmetic, the structure and the physical plan.

Data flow
---------

#. The sample writer packs the down-converter's samples, two per chip, four
   to a 64-bit word, and writes them into the window, eight single-port
   512x64 banks at the top.
#. ``BURST`` packets on the descriptor link enter the 256-entry descriptor
   table. The scheduler hands bursts to the partitions' correlators, low
   factors first.
#. Each partition sweeps the window one word per cycle through the bank
   crossbar, interpolates a quarter-chip grid, and runs ``NUM_CORR``
   correlators, each with its own Gold-code generator.
#. Soft symbols enter the partition's 256-entry ring, a 256x32 two-port
   SRAM that the decoder reads on ``clk_dec``.
#. The decoder writes the re-encoded symbols of a decoded burst into the
   partition's 256x16 two-port SRAM and sends ``CANCEL`` with the complex
   gain that it estimated. The partition's replica generator rebuilds the
   chip waveform through a root-raised-cosine filter, and the top's
   canceller subtracts the sum of the partitions' replicas from the window
   by read-modify-write.

Window and bank schedule
------------------------

The window holds 16,384 samples as 4,096 words. Sample ``j`` (0 to 3) of
word ``w`` is stream sample ``4w + j`` and lies in bits
``[16j+15:16j]``, with I in the upper byte and Q in the lower byte.
Samples ``4w`` and ``4w + 2`` are on time for chips ``2w`` and ``2w + 1``;
samples ``4w + 1`` and ``4w + 3`` are half a chip later. Word ``w`` lies in
bank ``w[2:0]`` at row ``w[11:3]``.

A free-running 3-bit slot counter ``t`` gives bank ``b`` to slot
``(b - t) mod 8`` at each SRAM edge, so a requester in slot ``s`` reaches
bank ``(s + t) mod 8`` and a sequential reader gets one word per cycle
after waiting at most seven cycles.

==== ==================== =========
Slot Requester            Access
==== ==================== =========
0-3  partitions 0 to 3    read
4    canceller            read
5    sample writer        write
6    none                 none
7    canceller            write
==== ==================== =========

Bank read data is registered at the bank, then in the crossbar's
register for the consumer slot. The canceller's pipeline is SRAM read at
edge ``t``, bank register, crossbar register, subtract and saturate, write
register, and SRAM write at edge ``t + 5``, which is slot 7 of the same
bank. The schedule reserves the slot, so a read-modify-write takes exactly
five cycles and never stalls. Every write is a whole word.

Signal processing
-----------------

This section is exact: the reference model and the RTL compute the same
bits. ``sat_n(x)`` clamps ``x`` to a signed ``n``-bit range, ``>>>`` is an
arithmetic shift right (rounding towards minus infinity), and I and Q are
computed alike and separately.

Interpolator
~~~~~~~~~~~~

With ``x[n]`` the window samples, the half-sample point after ``x[n]`` is

.. code-block:: text

   mid(n) = sat_8((9 * (x[n] + x[n+1]) - (x[n-1] + x[n+2]) + 8) >>> 4)

The grid of word ``N`` has eight points, one every quarter chip from chip
time ``2N``: ``g[2j] = x[4N + j]`` and ``g[2j + 1] = mid(4N + j)`` for
``j`` = 0 to 3. ``g[1]`` needs the last sample of word ``N - 1`` and
``g[7]`` the first two samples of word ``N + 1``, so a sweep reads one
word before and one word after the words whose grid it uses.

Chip selection
~~~~~~~~~~~~~~

A burst with extended start chip ``C`` and phase ``f`` takes its chip
``k`` from chip time ``T = C + k``: word ``N = T >> 1``, grid point
``4 * (T & 1) + f[3:2]``. A word gives each burst at most two chips.

Gold codes
~~~~~~~~~~

Each burst has two 18-bit shift registers. ``x`` starts at the seed (seed
bit ``i`` in ``x[i]``) and ``y`` at all ones. For each chip, starting at
chip 0:

.. code-block:: text

   c_i = x[0] ^ y[0]
   c_q = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10]
         ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15]
   x   = {x[0] ^ x[7], x[17:1]}
   y   = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

The chip's code value is ``s_i + j s_q`` with ``s_i = 1 - 2 c_i`` and
``s_q = 1 - 2 c_q``. The code runs on across symbols.

Correlation and soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each chip with grid sample ``r`` the correlator adds ``r`` times the
conjugate code:

.. code-block:: text

   acc_i += r_i * s_i + r_q * s_q
   acc_q += r_q * s_i - r_i * s_q

After the last chip of symbol ``m`` (chip ``m * SF + SF - 1``) it writes
one soft symbol and clears both accumulators:

.. code-block:: text

   e      = floor(log2(amplitude)), or 0 for amplitude 0
   s      = max(0, log2(SF) + e - 6)
   soft_i = sat_11((acc_i + (s > 0 ? 2^(s-1) : 0)) >>> s)

The accumulators are 18 bits wide, enough for 256 chips of full-scale
samples.

Replica
~~~~~~~

The filter is a root-raised-cosine pulse with roll-off 0.22, sampled every
1/16 chip over less than four chips on each side:

.. code-block:: text

   h[j] = round(127 * rrc(j / 16) / rrc(0)),   j = -63 .. 63

with the root-raised-cosine pulse of roll-off ``b`` = 0.22, ``t`` in chips:

.. code-block:: text

   rrc(t) = (sin(pi t (1 - b)) + 4 b t cos(pi t (1 + b)))
            / (pi t (1 - (4 b t)^2))
   rrc(0) = 1 - b + 4 b / pi

Rounding is half away from zero. No tap falls on the pole at
``|t| = 1 / (4 b)``. The generated table ``vsr_rrc_rom`` holds the 127
values.

Chip ``k`` of a segment carries QPSK symbol ``d`` of its symbol ``m = k /
SF`` (``d = (1 - 2 b1) + j (1 - 2 b0)`` from the re-encoded bits) and code
``s_i + j s_q``. Their product is ``2 * rot`` with ``rot`` one of 1, j, -1
and -j. The gain ``G = gain_i + j gain_q`` multiplies each tap once, at
segment start: ``P[j] = (gain_i * h[j], gain_q * h[j])``. Sample ``n`` of
the window (chip time ``n / 2``) receives from chip ``k`` of the burst the
tap ``j = 8n - 16 (C + k) - f``, if ``|j| <= 63``:

.. code-block:: text

   rot = 1:  (P_i[j],  P_q[j])      rot = j:  (-P_q[j],  P_i[j])
   rot = -1: (-P_i[j], -P_q[j])     rot = -j: ( P_q[j], -P_i[j])

   S_i(n)   = sum over the segment's chips of the rotated tap, real part
   rep_i(n) = sat_8((S_i(n) + 64) >>> 7)

So a chip at its peak gives a replica of about ``G`` sample units. Only
the segment's own chips count, so adjacent segments add up to the whole
burst. ``rot`` follows from ``d * (s_i + j s_q) / 2``:
``rot = ((d_i s_i - d_q s_q) + j (d_i s_q + d_q s_i)) / 2``.

Cancellation
~~~~~~~~~~~~

A segment of symbols ``first`` to ``first + count - 1`` covers chips
``c0 = C + first * SF`` up to ``c1 = c0 + count * SF`` (exclusive), and
words ``(c0 - 4) >> 1`` to ``(c1 + 3) >> 1``. The canceller runs one sweep
over the words of every partition that shows a ready segment, and for each
window sample ``x`` it writes

.. code-block:: text

   x' = sat_8(x - (rep_0 + rep_1 + rep_2 + rep_3))

where a partition outside its segment gives 0.

Despreader partition
--------------------

A partition works in sweeps. A sweep reads consecutive window words from
one before the oldest word that any of its correlators still needs, up to
one after the newest word that any of them may use. The newest usable
word is the newest written word less one, and each correlator may use
words only up to that less the lag of its factor (``LAG16``, ``LAG64``,
``LAG256``), so high-factor bursts wait while low-factor bursts in the
same span are decoded and cancelled. Every word feeds the interpolator,
whose grid is broadcast to all correlators. A correlator uses a word only
when it is the next word its burst needs; it keeps its code state,
accumulators and chip position between sweeps and idles outside its
burst.

Each correlator has a one-entry output register. A symbol collector moves
one entry per cycle from these registers into the ring. A correlator that
must write a symbol while its register is still full declines the word,
and the sweep ends early and restarts from the oldest needed word, so a
full ring or a burst of factor-16 symbols slows despreading but never
loses a symbol.

A correlator stops its burst with an abort entry and ``FINISH`` status 1
when its next word is 4,032 or more words older than the newest written
word, because that word could be overwritten before it is read.

One factor-256 symbol is 128 words, so with all correlators active a
partition despreads one symbol of each of its bursts every 128 cycles.
In real time a partition waits for samples most of the time, since the
writer adds one word every 62.5 cycles, so the rate is measured on a
full window: the testbench's workload starts ``NUM_CORR`` factor-256
bursts in each partition near the oldest end of a full window and reports
``FIGURE sf256_symbol_cycles``, the ``clk_core`` cycles between successive
complete sets of symbols while all correlators are active. The limit is
128.

The replica generator takes one cancel at a time. It checks the written
flags of the segment's re-encoded entries through a handshake with the
``clk_dec`` side, moves the segment's Gold code forward to chip ``c0`` by
repeated jumps of 256 chips and steps of two chips, and multiplies the 16
taps that the burst's phase selects by the gain. It then shows ready, and
on ``GO`` produces one replica word per cycle with no stall.

Scheduler
---------

Accepted bursts wait for a correlator. Bursts of factor 16 are started
before those of factor 64, and those before factor 256; within a factor
the order is free, as is the choice among partitions with a free
correlator. Cancels wait in a queue of eight and are served in any order,
each by the partition that despread its burst. The canceller starts a
sweep when at least one partition is ready and no sweep runs.

Reset, restart and clocking
---------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain; its assertion and release are also
synchronized into the other domains, which clear their crossing
registers synchronously. In ``test_mode`` a mux after each synchronizer
takes the reset from its pin. The interface description gives the effect
of each reset alone and the minimum length of 200 ns.

The time base lives in ``clk_smp``: the sample writer counts words there,
the count crosses with each word, and only ``rst_smp_n`` restarts it. A
core reset therefore leaves chip time intact, and the ``RESTART`` packet
names the first valid chip.

Five root clock gates (``sg13g2_slgcp_1``, test enable tied to
``test_mode``) stop the four partitions and the canceller when they have
no work. The writer, the banks, the scheduler and the link stay on, with
their wide registers gated by their enables.

Clock plan
----------

=========================================== ======================== ==========
Budget                                      Target                   Limit
=========================================== ======================== ==========
``clk_core`` port to each partition's pin,  1.1 ns, within 0.1 ns
through its root gate                       of the others
partition internal insertion                1.6 to 2.0 ns            3.0 ns
top register insertion                      2.6 to 3.0 ns            3.0 ns
flat insertion of any core register         2.6 to 3.1 ns            5.1 ns
skew                                        0.6 ns in a partition,   0.7 ns,
                                            0.7 ns flat              0.8 ns
SRAM clock pins                             0.8 ns before the
                                            registers around them
top registers on partition paths            no earlier than the
                                            partitions' mean
=========================================== ======================== ==========

At the top, the tree builder balances only the free-running registers,
and the root clock gates are hung from the root afterwards by buffer
chains, repeated every 400 um. A partition's gate stands above the
partition's clock pin and drives it through one buffer. Its boundary
registers are delayed behind the gate by the partition's own insertion, so
they clock no earlier than the partition's registers, and the four pins
are brought to the latest of them. In top-route-1 that delay came out at
1.67 to 2.03 ns at the slow corner after the tree, against the 1.69 ns
asked, since the padding steps by whole delay cells, and it grew to
2.48 ns for partition 3 once the route stage had buffered the padded net.
That makes the boundary registers the latest launch into the canceller and
the latest capture of the partitions' outputs (top-route-1). The other gates are hung so that their
registers meet the free registers' mean. The outer partitions' pins lie
2 mm of wire from the north-centre clock port, which the 1.1 ns port-to-pin
target does not allow for: run top-route-1 puts the four pins at 1.82 to
2.07 ns at the slow corner after its tree. The partitions' own insertion,
read from their routed parasitics, is 2.237 ns for ``clk_core`` and
2.351 ns for ``clk_dec`` at the slow corner (despreader-route-4), within
the 3.0 ns limit but over the 1.6 to 2.0 ns target. The ``clk_dec`` pins lie on the partitions'
south edges, and no wire can cross a partition, so their chains run along
the band, down the channel between partitions nearest each pin and along
the die's south edge.

The SRAM clocks run early so that the 6.4 ns bank access at the slow
corner keeps its margin and most of the SRAMs' input hold (up to 1.05 ns
on data at the slow corner) is covered without delay cells. In ``shift``
a clock mux at the root of each of ``clk_core``, ``clk_smp`` and
``clk_dec`` selects ``clk_scan``. Eight scan chains run from
``scan_in[k]`` through the top's registers, through chain ``k mod 2`` of
partition ``k / 2``, and back through the top to ``scan_out[k]``, with a
lockup latch (``sg13g2_dllrq_1``) wherever a chain changes level or clock
domain. No chain ends on a synchronizer's first stage.

Floorplan
---------

The die is a 2:1 rectangle. The four partitions sit in a row along the
south edge, 39.84 um apart (the 40 um of the plan taken down to the
0.48 um track pitch) and all in orientation R0, so each partition's
decoder ports lie just above the top's ``decP_*`` pins. The banks, the
table and the canceller fill the band above them. Each partition's origin
is on the 0.48 um track pitch, so that its pins lie on the top's tracks.
The decoder ports connect straight to the partition's pins, with no top
cell between them, because any such cell could only be placed in a
partition gap.

=========================== ===============================================
Region                      Contents
=========================== ===============================================
partition                   256x32 ring buffer at the south edge turned MX
                            (pins up), 256x16 re-encoded buffer above it at
                            the west (pins down), decoder-side registers in
                            the channel between them; job control and
                            interpolator at the north edge; correlators in
                            the middle; symbol output and replica generator
                            beside the buffer channel
top, partition band         boundary registers and the partitions' root
                            clock gates, each gate above its partition's
                            clock pin (140 um high); no cell placed by the
                            global placer at the mouths of the bank gaps
top, lower bank row         banks 0 to 3, MX (pins up), above the partitions,
                            300 um apart
top, bank channel           bank registers, crossbar, canceller; the sample
                            writer at the west end beside the sample pins
top, upper bank row         banks 4 to 7, R0 (pins down) into the channel
top, north band             descriptor table 100 um west of the centre,
                            scheduler, descriptor link
=========================== ===============================================

Each partition brings its buses out over 280 um of its north edge (365
pins), and they reach the bank channel through the gaps between the lower
banks and over the banks, where only TopMetal1 runs upright. The partition
band and the bank gaps are therefore wider than first planned (140 and
300 um, against 40 and 80 um), and the north band is 80 um. The table
stands west of the centre so that no port lies above it. Runs top-place-7,
top-cts-2 and top-cts-3 to top-cts-6 give the congestion figures: with
160 um gaps the global route kept overflow over lower bank 1, which covers
partition 1's bus pins; with 300 um gaps what was left lay in the band at
the gaps' mouths, where the buses turn up into the gaps. Soft placement
blockages over the band at each mouth, reaching 60 um under the banks on
either side, keep the placer's cells out of those crossings, and the route
then ends with no overflow (top-cts-6, top-grt-3); the taller band alone
did not change it. On this floorplan the top's detailed route ends with
no violation (top-route-1). A lower row
of three banks between the pin spans, with five banks above, was tried in
top-place-8 and came out worse, because it walls off the die's centre.

Every SRAM pin is on the macro's bottom edge on Metal2, and each pin edge
faces the logic that uses it. Partitions route signals up to Metal5, which
runs horizontally, and carry their grid on Metal5 and TopMetal1 with
supply pins on TopMetal1; Metal5 stripes over their SRAMs reach the
macros' Metal4 supply pins. The top routes signals up to TopMetal1 and
carries power on TopMetal2, joining each partition from TopMetal2. The
static drop of 3% per rail is shared as 2.0% at the top and 1.0% in a
partition, since the drops add.

Pins by interface:

=================== ======================================= =============
Interface           Ports                                   Edge
=================== ======================================= =============
samples             ``smp_valid``, ``smp_i``, ``smp_q``,    west
                    ``clk_smp``, ``rst_smp_n``
descriptor link     ``desc_*``, ``clk_core``,               north
                    ``rst_core_n`` (centre)
decoder ``P``       ``decP_*``                              south, below
                                                            partition P
decoder clock       ``clk_dec``, ``rst_dec_n``              south centre
test                ``test_mode``, ``scan_en``,             east
                    ``scan_in``, ``scan_out``, ``clk_scan``
=================== ======================================= =============

Sizes
-----

Cells are counted on the first synthesis of each level, buffers and ties
aside. ``NUM_CORR`` is the only sizing parameter. A trial mapping of the
partition to the slow library, before the flow existed, gave 31,526 cells
at 12 correlators, 36,663 at 16 and 46,626 at 24: a correlator with its
Gold-code generator and output register costs about 1,240 cells, and the
replica generator alone about 11,500. Even the smallest allowed setting
therefore leaves the partition above the estimate of 17,000 cells.
``NUM_CORR`` is therefore set to 12, the value nearest the estimate, and the
receiver holds 48 bursts at once.

========= ========== ============ =====================================
Level     Estimate   Synthesized  Synthesis
========= ========== ============ =====================================
partition 17,000     41,399       first synthesis, ``NUM_CORR`` = 12
top       14,000     50,699       synthesis of run top-place-5
========= ========== ============ =====================================

The partition's standard cells take 587,882 um2 after synthesis against
about 336,000 um2 in the plan, so at 53% starting utilization its core is
1,083.36 x 1,292.76 um and its die 1,103.52 x 1,315.44 um. Four partitions
with 40 um channels make the top 4,559.04 x 2,279.34 um (10.39 mm2); the
channels were later taken down to 39.84 um on the track pitch, inside the
same outline. The
top's largest unit is the scheduler, whose per-entry flags and their
parallel updates take about 29,000 cells against the 5,500 planned for the
scheduler and the link together.

RTL freeze
----------

The RTL is frozen as it stands in commit 748173e, the last commit that
changed ``rtl/``. The outline is 4,559.04 x 2,279.34 um (10.39 mm2): the
row of four partitions of 1,103.52 x 1,315.44 um with 40 um channels sets
the width, and the 2:1 aspect the height. At this outline the top's
starting utilization outside the partitions is 45.5%, against the 52%
target, since the partitions' row sets the outline and not the top's
cells. A smaller top would leave the outline as it is.

From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and names it. Two reasons stand at the freeze, each in
``signoff/pending``: the top's size (50,699 logic cells against the size
check's 42,000) and idle power (23.5% of full load against 15% on the
routed levels, run checks-4), both from the control unit. A restructured control unit with
write-enabled clock gates on its storage is the change that they call for.
It stands on the branch ``control-rework``, where its bench passes, and
is not yet taken in, because its mutant figures fall short of the bar
and its new paths are not yet timed.
