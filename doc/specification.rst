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
word before and one word after the words whose grid it uses. Where
``x[n]`` is the oldest valid sample, ``x[n-1]`` is the bank's old content
and undefined.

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
over the words of the ready segments that it takes together (Scheduling),
and for each window sample ``x`` it writes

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

Control unit
------------

The control unit holds the descriptor table, the link's ingress and
egress, the scheduler, the cancel queue and the registers, all on
``clk_core``. Every job leaves the control unit from one job register,
which holds the job word of the cycle and its partition, so that the long
wire to the partitions' boundary registers has a cycle of its own.

Scheduling
~~~~~~~~~~

Accepted bursts wait for a correlator. Bursts of factor 16 are started
before those of factor 64, and those before factor 256; within a factor
the order is free, as is the choice among partitions with a free
correlator. Cancels wait in a queue of eight, each for the partition that
despread its burst. The oldest cancel whose partition is free is issued
first, and completed cancels are reported oldest first, so a cancel waits
behind at most the seven cancels accepted before it. The canceller starts
a sweep only with the partition of the oldest running cancel, once that
partition is ready and no sweep runs. Another ready partition joins the
sweep when its segment lies within 512 words of the lead segment on either
side. A segment spans at most 2,050 words with the neighbours that the
interpolator reads, so a sweep covers at most 2,050 + 2 x 512 = 3,074
words.

The order bounds a cancel's service against the window's margin. A
``CANCEL`` is accepted only while its first word is at most 3,584 words
old, so its words stay in the window for 512 more words, which the writer
takes 32,000 cycles to write at the rated sample rate.

Every sweep completes its lead, the oldest running cancel. Until a cancel
is swept, each lead is that cancel or one accepted before it, because a
waiting cancel's partition holds a running cancel that is older still:
the queue issues the oldest cancel whose partition is free. With at most
seven cancels ahead of it, a cancel is swept in the eighth sweep after its
acceptance at the latest. A sweep ends at most 3,510 cycles after its
lead's issue, and a lead is issued at the latest once the sweep before it
has ended and the table SRAM and the job register have served it:

====================================================== ======
Step                                                   Cycles
====================================================== ======
Written check and code advance (255 jumps, 127 steps)     400
Ready status through two registers                          2
Planning, and the ``GO`` in the slot of the first word     14
``GO`` to the first window read                            15
Window reads, one a cycle                               3,074
Last read to its write-back                                 5
====================================================== ======

Eight sweeps take at most 28,080 cycles. That leaves 3,920 cycles of the
margin, 490 for each sweep, for the status of the sweep before and for
the issue's waits.

A ``CANCEL`` whose burst still waits for a correlator is refused as a
cancel rejection, because no partition holds the burst to serve it. The
other checks of a ``CANCEL`` are listed in the interface description
(``COMMAND``).

Descriptor table
~~~~~~~~~~~~~~~~

An entry's fixed fields are one word of the 256x64 table SRAM. The
ingress writes the word when it accepts a ``BURST``, and the dispatcher
writes the partition back before it asks for the burst's job, straight
from the read data or, when the SRAM is taken in that cycle, from its own
copy of the word. Every other user reads the word through one SRAM port,
on which the ingress always wins and the others take turns.

=========== ======= ====================================================
Field       Bits    Contents
=========== ======= ====================================================
seed        [63:46] Gold-code seed
factor      [45:44] spreading factor code
start       [43:26] start chip, extended to 18 bits
phase       [25:22] fractional chip phase
amplitude   [21:14] amplitude
length      [13:6]  symbols
generation  [5:2]   generation, one more than at the entry's last use
partition   [1:0]   partition that despreads the burst
=========== ======= ====================================================

The entry's state is kept in registers. Only the bits that a search
needs are read in parallel, and every other read goes through one read
port of one entry per cycle.

============== ==== ======================================================
State          Bits Written by
============== ==== ======================================================
used           1    the update port, through the entry's own clock gate
closing        1    the update port (a ``DROP`` or last segment was taken)
waiting        3    the update port, one bit per factor
sent           1    the update port (``FINISH`` has been sent)
accept         1    set with the entry, cleared the cycle after its
                    ``ACCEPT`` is staged
finish code    2    set by partition status to the status plus one, with
                    up to four partitions in one cycle; cleared or set to
                    3 (dropped while waiting) by the update port
============== ==== ======================================================

An entry waits while a waiting bit is set, is reported once ``sent`` is
set, has its ``FINISH`` pending while its finish code is not 0, and is
otherwise running. The three searches take the lowest set bit of the
free mask (``used`` clear), of the waiting bits of the lowest factor that
has any, and of the report mask (``accept``, or a finish code without
``sent``). Each search is a two-stage pipeline of sixteen groups of
sixteen, and it is clocked only in the two cycles after the table changes
and once after reset.

Update port
~~~~~~~~~~~

An ingress or report update is decided in the cycle that the port takes
it, from the entry as the read port shows it, and is written at the end of
the next cycle from the update register. That register holds the new word
and the finish code with the entry's index decoded into one of sixteen
groups and one of sixteen lines, so that every entry register and clock
gate is driven from registers through a few gates. A dispatch needs no
read and is written from its own register in any cycle in which the update
register is empty. A flush writes every entry in its own cycle and empties
the update register. The port takes its sources in this order, and an
update that loses waits in a register of one entry.

============ ============================ =========================================
Update       Source, when taken           Effect
============ ============================ =========================================
flush        first cycle of a time        every entry free, every finish code and
             restart                      accept flag cleared
allocate     ingress, the cycle that      used, the factor's waiting bit, accept,
             writes the table word        finish code 0
drop         ingress, last check cycle    closing; a waiting entry gets finish
                                          code 3; a reported entry with no cancel
                                          and no pending ``EXPIRED`` is freed
close        ingress, last segment taken  closing
finish sent  egress, the cycle after      sent; the entry is freed if it is
             staging or the one after     closing and had no cancel at staging
cancel done  egress, the cycle that its   the entry is freed if it is sent and
             entry's read arrives, the    closing and has no other cancel
             third after staging or
             later
expired      egress, as finish sent       the entry is freed
dispatch     dispatcher, the cycle after  waiting bits cleared
             its job or later, with the
             update register empty
============ ============================ =========================================

The ingress claims the port in the cycle after its table access, where a
``BURST`` allocates and a ``CANCEL`` or ``DROP`` reads its entry, and in
the last check cycle of a ``CANCEL`` or ``DROP``, whether it updates an
entry then or not. The claim comes
from a register of its own. The ingress claims at most every other cycle,
so a ``FINISH`` or ``EXPIRED`` update is taken at most one cycle after the
earliest. A ``CANCEL_DONE`` update asks for its entry's read once it waits
in its register and is taken in the cycle that the read arrives. When the
ingress claims that cycle, the update reads its entry again. The egress
stages no packet that updates an entry while an update waits for the port,
because the port holds only one. The egress and the dispatcher start
their settle time only once their update has been written, and the
dispatcher keeps its lock on the entry until then, so that no search or
ingress check sees the entry before it. Updates that depend on the entry
(drop, finish sent, cancel done) decide on its ``closing`` and ``sent``
bits as they are in the cycle that takes them. A drop or close takes them
from the ingress's read, and a cancel done from its own read (see Read
port). A finish sent takes the ``closing`` bit that the table keeps for the
report builder's entry. That bit is loaded by the builder's read and
follows every later write to the entry, so a ``FINISH`` frees its entry as
early as a read in the taking cycle would. An entry whose update waits in
the update register reads as already written, and the free mask shows it
too, so the free search keeps its latency after an allocation.
The waiting and report masks show the update a cycle later, which the
dispatcher's settle time after a ``DROP`` of a waiting burst covers with a
third cycle. That settle time never shortens one already running, because
the running one may still belong to a held dispatch update.

The used count (``TABLE_USED``) counts the ingress's allocations and frees
in the cycle that takes them, so a register read right after a packet sees
it, and the report updates' frees when they are written.

Read port
~~~~~~~~~

The read port is a pipeline of three cycles. A read is granted in the
first, and its entry index is registered decoded into one of sixteen
groups and one of sixteen lines. In the second the entry's word, accept
flag and finish code are multiplexed from that select into the read
register. The reader uses the register in the third. The read register
takes an entry whose update waits in the update register as already
written. In the third cycle the word is shown with the update register's
entry once more, so a reader of the word sees the entry as a read in that
cycle would. The accept flag and finish code are kept as they were read,
since the readers that use them only register them.

The port grants, in this order, the ingress, the update port's
``CANCEL_DONE`` updates, the report builder and the expiry scan. The
ingress asks a cycle ahead of each use. In the cycle that a ``CANCEL`` or
``DROP`` issues its table read, it asks for the entry state that its
second check cycle uses, and in its first check cycle, for the entry that
its last check cycle updates. It uses the port in at most two cycles of
the four that a ``CANCEL`` or ``DROP`` takes, so a stream of ``DROP``
packets delays a report by a few cycles.

The report builder asks for the entry's state from the cycle before its
table word arrives, so its state is read in the cycle that the word
arrives and is kept two cycles after the grant. When the port is taken,
the builder keeps the word and asks again in the next cycle. Its read
stays below the ``CANCEL_DONE`` update, which must be taken to let the
egress stage its next report.

The expiry scan asks for one entry at a time, and only while some entry
is in use, and checks it two cycles after the grant. It steps at most one
entry in three cycles. For a candidate (``sent``, not closing, no cancel
and not held by the ingress) it reads the table word, forms the margin of
the burst's last word against the newest written word in the next cycle,
and decides with a second read of the entry's state.

Partition status is taken only from partitions with no ``FLUSH`` pending
and outside the eight cycles after one has left the job register, so it
always names a running entry.

Cancel queue
~~~~~~~~~~~~

Each of the eight slots keeps an accepted cancel's index, generation,
first symbol, count, entry, gains and partition. The issue reads the
table word and keeps its seed, factor, start and phase, and takes the
other fields of ``CANCEL_A`` and ``CANCEL_B`` from the slot, which stays
unchanged until the cancel completes. Each partition's segment (first and
last word) is registered when its cancel is issued.

Clock gates
~~~~~~~~~~~

Every register group of the control unit and the sample writer that has
work only with a packet, a burst, a cancel or a sample word is clocked
through a write-enabled gate (``vsr_clock_gate``, test enable tied to
``test_mode``). Gates whose registers have reset values that matter stay
open while their reset is asserted.

=========================== ==================================================
Registers                   Gate enable
=========================== ==================================================
entry word                  a write to the entry, one gate per entry
accept flags, finish codes  any update, accept clear or status in the group
                            of sixteen entries
search pipelines            the two cycles after a table change, and reset
table read data             a table read
ingress packet              a packet taken
time-base bounds            a word written
egress packets              the entry read, a staged packet, a register read,
                            an output load
update register             an update taken, or one held
read select                 a read granted
read register               a read selected
job word                    a job granted
error counts                a count from the previous cycle, or a take
registers                   a register write
cancel slots                the cancel's acceptance, one gate per slot
cancel segments             the cancel's issue, one gate per partition
cancel issue, done          the table read of the issue, a completed cancel
                            held for its report
dispatcher and scan words   their table reads
sample registers            a sample, a sample in the input register
sample lanes, word count    the lane's sample, a sample word
writer data, time base      a word taken from the crossing, a word written
bank rows                   the bank's request
=========================== ==================================================

The bank read-data registers and the crossbar registers were gated by
their reads and hits already, and the canceller by its root gate.

Where the interface leaves an order or a latency free, the control unit
uses that freedom as follows. A report waits a cycle longer while an
ingress claim holds the port, and a report whose state read loses the
read port keeps its table word and reads the entry's state again in a
later cycle. The next report starts a cycle
later after a report update, since the update is written a cycle after it
is taken. A dispatch starts later while the update register is full. The
expiry scan pauses while the table is empty and while the read port is
taken, so ``EXPIRED`` reports have no fixed latency. A job reaches its
partition a cycle after its grant, through the job register, and an
error is counted a cycle after its packet. The read port's stage adds
the following latencies (see Read port stage). An ``ACCEPT`` or ``FINISH`` is staged a cycle
later, because the entry's state reaches the builder two cycles after its
read is granted. A ``CANCEL_DONE`` update is taken no earlier than the
third cycle after its packet is staged, so the entry that it frees is free
at least two cycles later. The egress stages no ``CANCEL_DONE``, ``ACCEPT``,
``FINISH`` or ``EXPIRED`` while a report update waits for the port, and the
expiry scan steps at most one entry in three cycles. Every latency that the
interface gives exactly, of ``desc_in_ready``, the lags and the partition
ports, is unchanged, and so is the dispatch rate of one burst in 8
cycles while no other user holds the table.

Testbench runs
~~~~~~~~~~~~~~

The races of the control unit have tests of their own, with vectors from
``tests/cases/gen_cases.py``.

Where a run bounds a report latency, the bound is twice the latency that
the same run measures on a quiet link, plus two cycles for packets of
other classes that can leave first. The ingress takes the update port in
at most every other cycle, and the read port in at most two cycles of the
four that a ``DROP`` takes, so a report must run at no less than half its
quiet speed.

================= ==================================== ====================================
Test              Case                                 Passes when
================= ==================================== ====================================
``dispatch_once`` With ``CONTROL`` at 0, two           entry 0's symbol enters the ring
                  one-symbol bursts take entries 0     once, and each burst has one
                  and 1. ``CONTROL`` is set to 1 and   ``FINISH``
                  a ``DROP`` of entry 1 is sent 0 to
                  7 cycles after the write is taken.
``drop_stream``   Entry 0 is dropped and taken again   the ``ACCEPT`` of entry 0 leaves
                  while entry 1 waits, and 32          within the bound, and no gap
                  ``DROP`` packets of entry 1 follow   between ``FINISH`` packets during
                  back to back from 0 to 11 cycles     the stream exceeds twice the
                  after the ``BURST``. Then 48 bursts  largest gap before it plus two
                  end while ``desc_out_ready`` is      cycles
                  low, and 40 ``DROP`` packets of
                  them follow once eight ``FINISH``
                  packets have left.
``drop_race``     A one-symbol burst ends while an     the entry is freed (``TABLE_USED``
                  ``ERROR`` and a ``RING`` packet      reads 0, and the next burst takes
                  hold the link, and the link is       entry 0), and at least one
                  released from 6 cycles before its    ``FINISH`` leaves after its ``DROP``
                  ``DROP`` is taken to 1 cycle after.  and later after the release than
                                                       in the first trial
``cancel_reread`` A despread one-symbol burst has a    the entry is freed after each
                  zero-gain ``CANCEL`` running and     ``CANCEL_DONE`` (``TABLE_USED``
                  its ``DROP`` taken. A stream of 32   reads 0), the stale ``DROP``
                  stale ``DROP`` packets covers the    packets are counted, and the port
                  cancel's end behind a held link,     rules give at least one trial in
                  which is released at 8 points one    which the update's entry read
                  cycle apart.                         arrives in a cycle that the
                                                       ingress claims
``core_release``  ``rst_core_n`` alone, released at    ``RESTART`` names the oldest
                  40 points 13 ns apart across one     valid word (interface
                  sample word, at the real-time        description, Time base), checked
                  sample period                        as a word whose samples were all
                                                       taken after the release, at most
                                                       three words later, and
                                                       ``CHIP_TIME`` agrees
``random_start``  Every register and memory starts     only ``RESTART`` leaves, and the
                  random, with every reset low from    registers read their reset values
                  time 0 (eight seeds),
                  and 400 sample words arrive with
                  no command. With ``+minimum``, one
                  reset or all three rise at exactly
                  200 ns and the others at 400 ns.
================= ==================================== ====================================

``drop_race`` releases the link before the ``DROP`` is taken as well as
after it, unlike the ``aging`` run, so the ``FINISH`` is staged in the
first cycles of the ``DROP``, and it catches a lost hold comparison in
the egress.
``core_release`` catches a sample writer that keeps a word whose first
sample was taken in a core reset.

The aimed cycles of these tests are held at the ports, since the bench
does not look inside the design. ``drop_race`` measures, in its first
trial, the edges from the link's release to the ``FINISH``, and fails
unless a later ``FINISH`` leaves after its ``DROP`` and later than that,
so that it waited for the ``DROP``'s check. ``cancel_reread`` replays
the read port's rules of this section on the edges that took each
``DROP`` and the ``CANCEL_DONE``, and fails when no trial needs a second
read. In ``errors_table`` every ``EXPIRED`` behind a held link must leave
as the third packet after the release, at most two edges after the second
``ERROR``, which a decision taken after the release cannot meet.
``dispatch_once`` has no port that shows the dispatcher's settle time,
so its window is not asserted.

The tests below check rules of the cancel queue, the entry table and the
restarts that every order of events must keep.

=================== ==================================== ====================================
Test                Case                                 Passes when
=================== ==================================== ====================================
``cancel_order``    Ten factor-16 bursts of 30 to 40     each partition's ``CANCEL_DONE``
                    symbols are despread in one          packets leave in the order of their
                    partition. Eight zero-gain           ``CANCEL`` packets, and no cancel
                    whole-burst ``CANCEL`` packets are   waits more than eight times the
                    kept outstanding on it, a new one    longest service of the run
                    sent as each ``CANCEL_DONE``
                    arrives, 20 in all.
``cancel_free``     A four-symbol burst is cancelled in  the ``BURST`` takes another index
                    two segments. The first              while the last segment waits, the
                    ``CANCEL_DONE`` waits behind two     last ``CANCEL_DONE`` names the old
                    ``ERROR`` packets on a held link,    index and generation, and the entry
                    and the last segment's ``CANCEL`` is is freed after it
                    taken 0 to 6 cycles after the
                    link's release, a ``BURST`` 16
                    cycles after it.
``ring_restart``    ``rst_smp_n`` at 16 steps 10 ns      each ``RESTART`` pointer lies
                    apart before the ``RING`` packet     between the last ``RING`` pointer
                    that reports a three-symbol burst's  and the ring's free entries, the
                    last entry, then with 48 bursts      entries before it belong to the
                    despreading in four partitions       ended bursts and those after it to
                    while ``desc_out_ready`` is low.     new ones, and some step and every
                                                         ring of the held link have entries
                                                         that only the ``RESTART`` reports
``core_generation`` A burst takes index 0,               the new burst takes index 0 with one
                    ``rst_core_n`` is held low for       more generation than the old, the
                    250 ns (200 ns in three more         ``DROP`` is counted as a stale
                    trials), and while                   reference, and the new burst ends
                    ``desc_out_ready`` is low a new      with ``FINISH`` status 0
                    ``BURST`` and a ``DROP`` with the
                    old generation are sent.
``cancel_pairs``    A full window of 24 running and 24   every cancel ends within 32,000
                    old factor-16 bursts, eight cancels  cycles with status 0, and every
                    outstanding so that the sweeps of    soft symbol matches the model on
                    partitions 1 and 2 and of 0 and 3    the samples as written
                    would alternate, and a cancel of
                    gain (40, 40) whose first word is
                    3,579 words old, at the rated
                    sample rate.
``cancel_spread``   Eight cancels over the four          every cancel ends within 32,000
                    partitions at both ends of the       cycles with status 0, before the
                    window, sent so that pairs of ready  writer reaches its first word
                    segments span it, at the rated
                    sample rate.
=================== ==================================== ====================================

``cancel_order``'s bound holds for every order that serves a partition's
cancels oldest first. A cancel then waits behind at most seven older ones,
so at most eight ``CANCEL_DONE`` packets of its partition leave from its
``CANCEL`` to its own, and each interval between them is one cancel's
service. In ``cancel_free`` a ``CANCEL`` taken before the first
``CANCEL_DONE`` is staged holds it back until the ``CANCEL``'s check
ends, so the steps start at the link's release.

Two more tests reach limits of the partition's datapath and of its
written check.

======================= ==================================== ====================================
Test                    Case                                 Passes when
======================= ==================================== ====================================
``interpolator_limits`` A factor-16 burst of gain 150 drives every probe's soft symbols match
                        the half-sample points up to and     the reference model
                        beyond both clamps, and four
                        zero-gain probes of amplitude 1
                        take the mid grid points (phases 4,
                        7, 12 and 15).
``cancel_dec_reset``    ``rst_dec_n`` is pulsed 100, 130,    each cancel ends with
                        160 and 190 cycles after a           ``CANCEL_DONE`` status 0
                        one-entry zero-gain ``CANCEL`` is
                        taken.
======================= ==================================== ====================================

With amplitude 1 a probe's soft symbol is the exact sum of the grid
points that it takes, so a clamp that acts a few steps early changes it.
The generator refuses vectors in which a probe takes fewer than 16
half-sample points within 8 of a clamp, or fewer than 16 beyond one. In
``cancel_dec_reset`` the written check of one entry has passed 100 cycles
after the ``CANCEL`` is taken, and the 32 tap products of 8 cycles each
keep the cancel from ready until after the last pulse, so every pulse
meets a passed check whose cancel still prepares.

Every run also checks three rules wherever its traffic reaches them. On
each ``CANCEL_DONE``, no cancel of the same partition whose ``CANCEL`` was
taken earlier may still be open, and a cancel with status 0 must end
before the writer has passed its first word. Across every reset, power-up
aside, each entry's next use must take one more generation than its last.
After a restart of the time base alone, the ring entries up to the
``RESTART``'s pointers are read as entries of the bursts that the restart
ended.

Sign-off allows twelve runs, so these tests share runs of the design's
bench with the tests of the units that they exercise. A run of several
tests (``+test=random_start+reset_core+core_release+core_generation``)
takes them in order. Each test after the first starts with all three
resets asserted and with its own vectors, so only the first test of a run
sees the simulator's initial values.

======================================================================== =========================
Run (``+test=``)                                                         Random start
======================================================================== =========================
``workload``                                                             no
``realtime``                                                             no
``idle``                                                                 no
``random_start+reset_core+core_release+core_generation``                 seed 5, ``+minimum=core``
``random_start+reset_smp+ring_restart``                                  seed 9, ``+minimum=smp``
``random_start+reset_dec+interpolator_limits+cancel_dec_reset``          seed 14, ``+minimum=dec``
``random_start+reset_all``                                               seed 17, ``+minimum=all``
``random_start+errors_table``                                            seed 19
``random_start+errors_cancel+cancel_reread+cancel_order+cancel_spread``  seed 20
``random_start+errors_link+drop_stream+cancel_free``                     seed 21
``random_start+cancels+dispatch_once+cancel_pairs``                      seed 39
``aging+drop_race``                                                      no
======================================================================== =========================

A random start (``+verilator+rand+reset+2 +verilator+seed+N``) fills every
register, memory and testbench variable with values drawn from the seed,
while every reset is low from time 0. The values depend on the build as
well as on the seed. The eight seeds are those that let a packet out
before any command in at least one of the plain, coverage and mutant
builds of commit c3363ec, which had the fault of design review DR-21.

Reset tests
~~~~~~~~~~~

The resets are tested against the interface description's reset rules
by the runs below. Every pulse that a test sets is exactly the 200 ns
minimum, except where the table says otherwise.

================================= ===========================================================
Case                              Test and step
================================= ===========================================================
``rst_core_n`` alone in traffic,  ``reset_core``: bursts in flight, a register read queued
then a packet in the first cycle  across the reset is taken at the first edge at which
it is taken                       ``desc_in_ready`` is high, which must be the fourth
                                  rising edge after the release
``rst_smp_n`` alone in traffic,   ``reset_smp``: cancels open and ring entries unread; a
then a sample in the first cycle  sample is offered in the first ``clk_smp`` cycle after
                                  the release and must be chip 0, which the bursts decoded
                                  after the last reset and the one-symbol probe after each
                                  slow step check
``rst_dec_n`` alone in traffic,   ``reset_dec``: bursts despreading; a write and a read at
then decoder accesses             the first edge after the release and a read at the
                                  second are ignored, and the read at the third returns the
                                  entry
all three together                ``reset_all``: random order and length at the fast sample
                                  period, then 24 pulses at the minimum at the real-time
                                  period
minimum length from a random      ``random_start`` with ``+minimum``: one reset, or all
start                             three, rises at 200 ns from a random start and the others
                                  at 400 ns. The ``RESTART`` names the oldest valid word
                                  (interface description, Time base), checked as chip 0
                                  when ``rst_smp_n`` rises after ``rst_core_n``, and
                                  otherwise as a word at most three after the first word
                                  not complete when ``rst_core_n`` rises
sample word crossing to           ``rst_core_n`` at each of 12 cycles of a word at the fast
``clk_core``                      period and 24 at the real-time period, ``rst_smp_n`` at
                                  each of 10 and 24, all three at each of 24, and the
                                  release of ``rst_core_n`` at 40 points across a word
                                  (``core_release``)
written check of a cancel, to     ``rst_dec_n`` at each of 27 cycles after the ``CANCEL``,
``clk_dec`` and back              then every third to 45, and ``rst_core_n`` at each of 30
                                  cycles, then every 56 through the sweep; the next check
                                  must pass or refuse correctly
soft-symbol ring read             ``rst_dec_n`` at seven phases 5 ns apart across one read
decoder write                     ``rst_dec_n`` released at eight points across a write
================================= ===========================================================

The ring is written on ``clk_core`` and read on ``clk_dec`` through the
two-port buffer with no handshake, and the interface gives no outcome
for a decoder read while ``rst_core_n`` alone is low, so no test steps
``rst_core_n`` across a ring read.

With these runs the design's bench alone catches 26 of 30 mutants and 20
of 20 in control logic, and covers 99.7% of the lines and 99.2% of the
branches (the top's sign-off of top-eco-link-1). Four
mutants of the top survive every run, and none of them can be seen at the
ports in functional operation.

==================================== ========================================================
Survivor                             Reason
==================================== ========================================================
``vsr_replica_taps`` product counter ``start`` loads the counter before the first product of
bit                                  every segment. The mutant passes every run, including
                                     the cancels served by partition 1, where it is drawn.
``vsr_job_arbiter`` flush term of    A time restart empties the cancel queue and sets
the cancel grant                     ``FLUSH`` pending in all four partitions, which get it
                                     within a few cycles. A new cancel needs a burst that was
                                     accepted and despread after the restart, so no cancel
                                     request meets a pending ``FLUSH``.
table SRAM read enable held high     The read-data register behind the macro loads only at
during writes                        the edge after a read, before a write at that edge can
                                     change the macro output, and nothing else reads the
                                     output. Only in ``test_mode``, where its gate is open,
                                     does the write-through reach the register.
clock gate test enable               It differs only with ``test_mode`` high, for which the
                                     interface defines scan shift alone, and the chains
                                     exist only in the netlists (``make scan-sim``).
==================================== ========================================================

The partition's own draw (``signoff run signoff/vsr_despreader.toml``)
left five survivors on the runs of its list before
``interpolator_limits`` and ``cancel_dec_reset`` joined the
``reset_dec`` run of both lists. ``interpolator_limits`` catches the upper
clamp of the interpolator's half-sample point set at 123 instead of 127,
and ``cancel_dec_reset`` catches the written check's owned-request term
inverted in its fail condition, which ends a passed check with status 1
when ``rst_dec_n`` falls before the cancel is ready. Each was tried on a
copy of the RTL with the mutant applied by hand. With them the
partition's draw catches 28 of 30 mutants and 19 of 20 in control logic
(``signoff run signoff/vsr_despreader.toml --only
lock,design,bench,mutants`` at commit ae01710), and both are caught by
the ``reset_dec`` run. The other three pass every run of the draw, and
for the reasons below no port of the partition shows them in functional
operation.

==================================== ========================================================
Survivor                             Reason
==================================== ========================================================
re-encoded buffer port B clock       The macro writes each registered decoder write half a
inverted                             ``clk_dec`` cycle before the written flag is set, never
                                     after it, so every read that the flag allows returns
                                     the same data. A write whose register ``rst_dec_n``
                                     clears in that half cycle is kept, but its flag is
                                     cleared, so no cancel reads it.
replica filter ``stage_valid``       The register loads ``window_valid``, which its reset
without reset                        holds at 0, at every edge, and the root gate keeps the
                                     partition clock running through the 200 ns minimum
                                     reset. The ``rep_valid`` output register is reset too,
                                     so the lost reset never reaches a port.
replica taps ``done`` inverted while ``ready`` then shows only every other cycle once the
no product runs                      products end. That delays the cancel only when its check
                                     or code advance ends after the 256 cycles of tap
                                     products. The code advance starts with them and takes
                                     at most 255 cycles (255 jumps at factor 256, 159 jumps
                                     and steps at factor 64, 135 at factor 16), and the check
                                     of at most 32 entries takes far less.
==================================== ========================================================

Reset, restart and clocking
---------------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain; its assertion and release are also
synchronized into the other domains, which clear their crossing
registers synchronously. In ``test_mode`` a mux after each synchronizer
takes the reset from its pin. The interface description gives the effect
of each reset alone and the minimum length of 200 ns.

Each synchronizer's output reaches its registers through a placed buffer
tree, built by the placement stage (``flow/reset_tree.tcl``). The tree
halves its loads at their median while they span more than 800 um, splits
them in four down to 300 um and in up to eight below, with
``sg13g2_buf_16`` wherever a group spans more than 300 um, so that no
buffer drives more than one long wire. The core reset reaches its 6,500
pins about 3 ns after its synchronizer's clock edge at the slow corner, and recovery
at the farthest boundary register keeps over 4 ns (top-cts-7), where the
repair buffers' chains had missed it by 1.3 ns (top-signoff-2).

The time base lives in ``clk_smp``: the sample writer counts words there,
the count crosses with each word, and only ``rst_smp_n`` restarts it. A
core reset therefore leaves chip time intact, and the ``RESTART`` packet
names the first valid chip.

Five root clock gates (``sg13g2_slgcp_1``, test enable tied to
``test_mode``) stop the four partitions and the canceller when they have
no work. The banks, the control unit and the sample writer have their
registers behind write-enabled gates (see Clock gates); the slot counter,
the bank controls, the state machines and the synchronizers run free.

Clock plan
----------

Each limit below is a sign-off target of the design. The skew that the
targets use is the spread of a clock's register arrivals at the slow
corner, latest less earliest, over a level or over the flat design. SRAM
clock pins, which run early on purpose, are reported apart from it.

=========================================== ======================== ==========
Budget                                      Target                   Limit
=========================================== ======================== ==========
``clk_core`` port to each partition's pin,  2.3 ns, within 0.1 ns
through its root gate                       of the others
partition internal insertion                1.6 to 2.0 ns            3.0 ns
top register insertion                      2.4 to 3.0 ns            3.0 ns
flat insertion of any core register         2.6 to 3.8 ns            5.1 ns
skew                                        0.6 ns in a partition    0.7 ns,
                                                                     0.8 ns flat
SRAM clock pins                             0.8 ns before the
                                            registers around them
=========================================== ======================== ==========

The core clock enters at the centre of the north edge and its root mux
stands beside the port. The partitions' clock pins lie on their north
edges, 1.40, 1.65, 2.55 and 2.79 mm of Manhattan wire from the port. Each
partition's root gate stands above its pin, and a chain of ``sg13g2_buf_16``
every 800 um reaches it from the root. On the extracted wire (0.82 ohm and
0.207 fF per um of span, rc-calibration) a stage takes about 0.3 ns at the
slow corner, the port and mux 0.5 ns and the gate with its pin buffer
0.4 ns, so the farthest pin comes at about 2.1 to 2.3 ns and the other three are
delayed to it. That replaces the plan's 1.1 ns, which did not allow for
the distance. The decoder clock enters at the centre of the south edge,
where the partitions' decoder pins lie. Its mux stands beside the port and
its chains run along the die's south edge to a buffer at the foot of the
channel nearest each pin.

At the top, the write-enable gates are first moved to the middle of
their registers, since the placer leaves them beside their enable logic.
A gate of at most 16 registers whose registers lie in two groups more
than 150 um apart in y is split first: a twin on the same clock, enable
and test enable takes the upper group, and each gate moves to the middle
of its own. In top-route-6, 69 of the entry table's gates had their six
registers on both sides of a bank row, and each drove both groups through
one leaf buffer and up to 700 um of wire; those registers were the
level's latest and carried the clock slew miss.
The tree builder then builds the register tree with the gates at its
leaves and balances their trees against the free registers. Unbalanced,
a gated register clocked about a gate and a buffer after a free one, up
to 1.3 ns on the paths from gated into free registers that set the
worst setup (top-route-5); balanced, the tree's mean rises from about 3.0
to 3.25 ns and needs no delay at its root (top-route-6). The five root
gates are hung by hand from the root: the four partitions' gates as above,
and the canceller's so that its registers meet the free registers' mean.
The boundary registers behind a partition's gate are delayed to the same
mean. Where the registers' mean stays under the 2.8 ns target, the whole
register tree is delayed at its root to it.

The flat skew follows from these figures. The partitions' registers sit
at their pin plus the partition's own insertion, about 2.1 + 2.03 ns
(top-grt-8, despreader-route-9), against the top's registers at 2.3 to
3.6 ns, so the flat spread is at least 1.4 ns against the 0.8 ns limit,
and the boundary paths from the partitions need hold repair. Within the
top, the registers behind the partitions' gates and the control unit's
write-enable gates clock 0.6 to 1.0 ns after the free registers, which
puts the top's own spread at 1.36 ns at the tree stage. Closing it needs
the partition's insertion nearer 1.3 ns or the trunk faster, for example
on TopMetal1, whose resistance is a fiftieth of Metal5's, and the gated
groups balanced against the free registers inside the level's 3.0 ns. The
latest figures of each level stand in the record of top-eco-rounds-1
and in ``signoff/pending``: the top's registers spread over 2.82 to
4.69 ns at slow, and the flat spread is 1.87 ns (release-1: 2.94 to
4.25 ns and 1.32 ns). The tree stage's repeaters on clock wires over
400 um, which took the clock slew under its limit, lengthened partition
3's boundary-register branch to the latest of the level.

In ``shift`` every clock is ``clk_scan``, and the decoder ports' budgets
count from the mean arrival of all the top's registers, which the core
registers set. A decoder input reaches its partition's pin with no cell,
and the partition's view puts a hold time of about 1.2 ns at the slow
corner on that pin, the decoder-side registers' insertion less the path
to them. The pin must then arrive at least 1.25 ns before the top's shift
mean for the input to hold with the 0.05 ns uncertainty. On top-route-3
the mean was 3.87 ns and partition 0's decoder pin 3.29 ns, so the inputs
missed by 0.66 ns. The decoder chains must be about 0.7 ns faster than
they are, or the core tree must arrive later in ``shift`` only (a delay
on ``clk_scan`` ahead of the core clock mux), or the partition must hold
its decoder inputs against a budget that allows for the top's earlier
launch.

The second was tried on top-route-5's routed database, with two
``sg13g2_dlygate4sd3_1`` in front of the ``clk_scan`` inputs of the core
and sample clock muxes and not the decoder's (a scratch session with the
routed parasitics; the four new nets carried none). The decoder inputs
then held, +0.153 ns at fast and more than +0.3 ns at slow, but the
decoder outputs came to +0.039 ns at fast, and flat timing of that
netlist on sign-off's parasitics (the new nets left unannotated) moved the
miss into the partitions: the first stage of the replica check's answer
synchronizer, ``u_answer_sync/stage1``, which takes decoder-side data
into the core side, missed hold by 0.186 ns at slow and 0.207 ns at fast.
At the fast corner the decoder inputs lacked 0.22 ns while that
synchronizer had 0.16 ns to spare before the delay, so no delay of the
top's core tree in ``shift`` closes both, and the decoder outputs leave
no more room either. The fix therefore lies in the partition.

The partition's ``shift`` constraints now hold its decoder inputs against
a launch 0.7 ns ahead of its own register mean (``-min -0.7``), and its
shift-mode hold repair after the tree stage puts delay cells on them
(despreader-route-10). The fast corner sets how much: the budget asks
there for the 0.7 ns less the 0.276 ns that the inputs had to spare, plus
the repairs' 0.2 ns hold margin, and the same delay cells give about two
and a half times as much at slow. The hold time of the partition's view
at a decoder input fell from 1.225 to -0.598 ns at slow and from 0.496 to
-0.277 ns at fast, against misses at the top of 0.690 and 0.262 ns
(top-route-6). A first budget of 1.8 ns took the decoder clock's func setup
from +3.144 to -3.410 ns ahead of the global route's repair, which
brought it back to +0.034 ns while the core clock ended at -0.097 ns; it
was not kept. With 0.7 ns the decoder clock keeps +0.975 ns and the core
clock +0.775 ns at slow in the partition's final stage.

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
Between the core's south edge and the partitions runs one row of cells
and a 5.88 um gap, which the core's height leaves spare, and the
partitions and everything above them stand 9.66 um higher for it. The
row holds exactly one buffer for each of the 264 decoder ports
(``decP_*``), below the partition that the port serves, and a pair of
TopMetal2 straps along it joins its rails to the grid. The top's
``decP_*`` pins stand 4.8 um apart in the order of the partition's
decoder pins, so that each buffer stands above its pin (top-route-8).
The decoder clock and reset (``clk_dec``, ``rst_dec_n``) serve all four
partitions, so they get no buffer below any one of them. The scan pins
stand on the east edge at y 10.50 to 23.10 um, level with the row, which
is the only place beside them. The row's east end, under the halo of
partition 3, therefore also holds the buffers of the scan ports: those
of ``scan_out`` from placement on, and those of ``scan_in`` from the
tree stage on. A port buffer joins its port on one net to the logic that
it serves on another. No other cell may stand in the partitions' 10 um
halos. Release 1.0 had no such row, and its decoder ports met the
partitions' pins with no cell between.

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
top       14,000     38,184       ``make vsr_top.synth`` at commit 329e147
========= ========== ============ =====================================

The partition's standard cells take 587,882 um2 after synthesis against
about 336,000 um2 in the plan, so at 53% starting utilization its core is
1,083.36 x 1,292.76 um and its die 1,103.52 x 1,315.44 um. Four partitions
with 40 um channels make the top 4,559.04 x 2,279.34 um (10.39 mm2); the
channels were later taken down to 39.84 um on the track pitch, inside the
same outline. The
top's largest unit was the scheduler, whose per-entry flags and their
parallel updates took about 29,000 cells against the 5,500 planned for the
scheduler and the link together. After the control unit's restructuring
(see RTL freeze) the control unit takes 24,040 cells, of which the entry
table takes 11,646.

RTL freeze
----------

The RTL was frozen at commit 748173e. The outline is 4,559.04 x
2,279.34 um (10.39 mm2): the row of four partitions of 1,103.52 x
1,315.44 um with 40 um channels sets the width, and the 2:1 aspect the
height. The floorplan scripts hold both outlines and every pin, and stop
when a netlist does not fit. On the netlist that placement starts from,
after the scan flops replace the plain ones, the partition's starting
utilization is 58.6% against 53% and the top's 46.7% outside the
partitions against 52% (cells and SRAMs of 775,549 and 1,294,000 um2
over the core's 10,242,709 um2 less the partitions' 5,806,457 um2,
rebuild-8), since the partitions' row sets the outline and not the top's
cells.

From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and names it. The RTL has changed since the freeze in
these commits.

==================== ================================ ==============================
Commits              Change                           Reason
==================== ================================ ==============================
4f8b356 to bba0b1d   control unit restructured,       top size and idle power, in
                     write-enabled clock gates        ``signoff/pending``
04531cc              a drop no longer shortens a      design review DR-19
                     held dispatch's settle time
c9e983a              the report builder retries only  design review DR-20
                     the entry's state read
4072e72              the searches' pick stage is      design review DR-21
                     clocked in reset
640099a to fb00659   registered update port, job      setup after placement,
                     register, registered ingress     top-place-11
                     claim and error increments
9439379, 3beb361     read port stage: registered      setup after placement,
                     select and read register         top-place-12 and top-place-13
1cbaf33              cancels issued and reported      failing tests ``cancel_order``,
                     oldest first, entry freed on the ``cancel_free``,
                     queue's state at the update,     ``ring_restart`` and
                     ring pointers in ``RESTART``,    ``core_generation``
                     generations kept across
                     ``rst_core_n``
a84f8d6              sweeps led by the oldest running design review DR-27, failing
                     cancel's partition; egress word  tests ``cancel_pairs`` and
                     chosen without the open output   ``cancel_spread``; flat setup
                                                      at ``desc_out_data``,
                                                      top-eco-groups-1
==================== ================================ ==============================

Control unit restructuring
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change after the freeze answers the two reasons that stood in
``signoff/pending``: the top's size, 50,484 logic cells against the size
check's 42,000 in the last top sign-off (top-signoff-2), and idle power,
23.4% of full load against 15% in the last own checks on the routed
levels (checks-5), because the control unit and the sample writer ran
free.

The change restructures the control unit as the Control unit section
describes it. Before it, each of the 256 entries kept eight flags, each
updated in parallel by up to seven sources (ingress, dispatch, reports
and four partitions), and four read ports of 256 entries read them. Now
only the partitions' status and the flush act on every entry in
parallel, and only on the two-bit finish code and the accept flag. The
rest of the state is one six-bit word per entry, written by one update
port through the entry's own clock gate and read through one shared read
port. The dispatcher's and the egress's updates wait in a register until
the port takes them, and their searches and the ingress wait for them.
The updates that free an entry on ``FINISH`` or ``CANCEL_DONE`` decide on
the entry's state when they are written, and partition status is taken
only from partitions with no ``FLUSH`` pending. The cancel queue keeps
only the table word's fields of the issued cancel and takes the rest of
its jobs from the slot. Write-enabled clock gates were added on the
control unit's and the sample writer's registers and on the window's
bank rows (see Clock gates).

=============================== ========== ========== ==================================
Figure                          Before     After      Made by
=============================== ========== ========== ==================================
top logic cells (size check)    50,484     38,184     ``make vsr_top.synth``, then
                                                      ``signoff run signoff/vsr_top.toml
                                                      --only size``
control unit logic cells        35,945     24,040     the synthesis report, per module
entry table logic cells         21,495     11,646     the synthesis report, per module
free-running top registers      4,819      847        ``scripts/free_running.py`` on the
                                                      synthesized netlist
clock gates at the top          18         338        the same
=============================== ========== ========== ==================================

The figures before the change are those of commit 8c73946, synthesized
the same way, and those after it of commit 329e147. ``make bench-top`` at
329e147 passes every bench run, covers 99.6% of the lines and 99.1% of the
branches, and catches 20 of 20 control mutants, but only 24 of 30 mutants
over all modules, against the 26 that the check needs. Of the six
survivors, the replica taps' product counter and the job arbiter's flush
term survived before the change too. The sample writer's core-reset term
in ``word_clean`` and the table SRAM's read enable, newly drawn, pass
every run on the RTL before the change as well. A clock gate's test
enable, which the check sets aside by its rule for scan-mode mutants when
its analysis ends, stayed a survivor. The egress's hold comparison matters
only when a ``FINISH`` is staged in the first two cycles of a ``DROP`` of
the same entry, since the update port now decides the free on the entry's
state when it writes, and the aging run's held-link trials stage it no
earlier than the third, so no run reaches it. The top's gate-level runs
(``signoff run signoff/vsr_top.toml --only gatesim``) pass on the
synthesized netlist from random starts and from all ones. Idle power is
measured on the routed levels with ``make idle-power`` and has not been
measured for this change, and its new paths have not been timed after
placement.

Control unit timing
~~~~~~~~~~~~~~~~~~~

The second change after the freeze answers the first placement of the
restructured top (top-place-11), which missed setup on ``clk_core`` by
4.461 ns over 2,399 endpoints. Its worst paths ran from the dispatcher's
entry index through the ingress's decisions, the update port's select, a
256-way decode and the entry's update logic into the entry registers,
and from the free search through the SRAM grant and the job arbiter into
the boundary registers' job data. Each crossed several nets of 256 loads.

The change registers the update port as the Update port section
describes it, writes a dispatch from its own register, lets the ingress
claim the port from a register, writes the dispatcher's partition back
before its job request, registers every job before it leaves for the
partitions, and registers the error increments. The latencies that it
adds are listed at the end of the Control unit section. The dispatch rate,
which the bench's aging run depends on, is kept: in that run (``+test=aging``) 152 of 188
dispatches follow the one before by 8 cycles, both before and after the
change, as counted by a monitor on the dispatcher's commits that the
testbench does not contain.

=============================== ============ ============ ==================================
Figure                          Before       After        Made by
=============================== ============ ============ ==================================
``clk_core`` WNS after          -4.461 ns    -2.037 ns    ``make vsr_top.place``
placement, slow, ideal clocks
``clk_core`` TNS                -7,582 ns    -160.4 ns    the same
failing endpoints               2,399        110          the same
top logic cells (size check)    38,184       39,124       ``make vsr_top.synth``, then
                                                          ``signoff run signoff/vsr_top.toml
                                                          --only size``
=============================== ============ ============ ==================================

The figures before the change are those of top-place-11, and those after
it of top-place-12 at commit fb00659 (see its run record). Of the 110
endpoints still failing, 106 lie behind the read port, whose 256-way
multiplexer takes about 6 ns after placement even from a short select,
and four are the partitions' ``rst_core_n`` pins, by up to 0.24 ns. The
read port is the next change. ``make bench-top`` at fb00659 passes every
bench run, with ``bench_sf256_symbol_cycles`` at 128, and covers 99.6% of
the lines and 99.1% of the branches. It catches 20 of 20 control mutants
and 25 of 30 over all modules, one short of the 26 that the check needs.
The five survivors are the ones listed above less the egress's hold
comparison, which the aging run now catches. Idle power and the free-running
register count have not been measured for this change.

Read port stage
~~~~~~~~~~~~~~~

The third change after the freeze answers the placements of the
registered update port. In top-place-12, 106 of the 110 failing
``clk_core`` endpoints lay behind the entry table's read port, whose
256-way multiplexer took about 6 ns after placement even from a short
select, and top-place-13 missed setup by 2.605 ns on the same paths. The
multiplexer fed the update port's decisions, the expiry scan's pointer
and report, the report builder's packet and the ingress's entry state in
the same cycle.

The change gives the read port a pipeline stage of its own, as the Read
port section describes it. The read select is registered with its index
decoded into group and line, the multiplexer goes straight into the read
register, and every reader acts on that register a cycle later. The
ingress asks a cycle ahead, so its checks keep their cycles and every
latency of ``desc_in_ready`` stays as it was. A ``FINISH`` update takes
the closing bit that the table keeps for the report builder's entry, so
its entry is freed as early as before. A ``CANCEL_DONE`` update has a read
of its own, asked from its register, since the egress's staging logic
on the select missed setup by 0.321 ns in the first placement of the
change. The latencies that the change adds are listed at the end of the
Control unit section. The per-entry update logic is unchanged.

=============================== ============ ============ ==================================
Figure                          Before       After        Made by
=============================== ============ ============ ==================================
``clk_core`` WNS after          -2.605 ns    +0.094 ns    the flow's ``place`` stage of
placement, slow, ideal clocks                             ``vsr_top``
``clk_core`` TNS                -453 ns      0.000 ns     the same
hold at fast                    -1.472 ns    -2.004 ns    the same, before hold repair
cells, area after placement     53,101,      51,787,      the same
                                912,259 um2  888,840 um2
synthesized cells, buffers and  38,959       38,658       the size check before, the
ties aside                                                netlist counted by cell name
                                                          after
=============================== ============ ============ ==================================

The figures before the change are those of top-place-13, and the cell
count before it is the size check's figure on the main line before the
change. The figures after
it are those of top-place-14 at commit 3beb361 (see its run record),
placed on 4 threads with the partition views of the build folder. The
after count was taken from the synthesized netlist by the size check's
rule, and the size check itself was not run on it. The worst
``clk_core`` paths now run from the ingress's packet register into the
error counters (+0.094 ns) and from the core reset synchronizer into the
partitions' ``rst_core_n`` pins (+0.094 ns). The read register is reached
from the decoded select at 7.612 ns (+0.099 ns), so the multiplexer has
little margin left for the clock tree. ``make bench-top`` at 3beb361 passes
every bench run, with ``bench_sf256_symbol_cycles`` at 128, and covers
99.7% of the lines and 99.2% of the branches. It catches 20 of 20 control
mutants and 26 of 30 over all modules, which meets the 26 that the check
needs. The four survivors are the replica taps' product counter, the job
arbiter's flush term, the table SRAM's read enable and a clock gate's test
enable, all of which survived before the change. No run makes a
``CANCEL_DONE`` read arrive in a cycle that the ingress claims, so its
second read is not exercised. A monitor on the entry table, which the
testbench does not contain, showed this in every run but ``reset_dec``,
``reset_smp``, ``core_release`` and ``random_start``, which it did not
watch. In the aging run
(``+test=aging``), 161 of 239 dispatches follow the one before by 8
cycles, against 146 of 239 at the main line's commit eae6232, as counted by
a monitor on the dispatcher's commits that the testbench does not
contain. In ``drop_stream`` the quiet ``ACCEPT`` takes 13 cycles against
12 before. Idle power, the clock tree and routing have not been run for
this change.

Review fixes
~~~~~~~~~~~~

The review of the restructuring (design review, DR-19 to DR-22) found
three faults in the RTL, each fixed in its own commit. A ``DROP`` of a
waiting entry could shorten the dispatcher's settle time while its
dispatch update was still held, so a burst could be dispatched twice
(04531cc). A stream of ``DROP`` packets could hold off the report
builder for as long as it lasted, because a lost state read sent the
builder back for its table word (c9e983a). The searches' pick stage
kept its power-up value through a reset without an edge (4072e72).

``make bench-top`` at 4072e72 passes every bench run and covers 99.6% of
the lines and 99.0% of the branches. It catches 20 of 20 control mutants
and 25 of 30 over all modules, against the 26 that the check needs. The
five survivors are in logic that these fixes leave unchanged (the replica
taps' product counter, the sample writer's ``word_clean``, the job
arbiter's flush term, the table SRAM's read enable and a clock gate's
test enable). One new branch is not covered: no run makes the report
builder's second state read lose the port again. The top has not been
synthesized, placed or measured for idle power since these fixes.
