Meltwater-VSR interface
=======================

This page gives every port, packet, register and boundary bus of the
receiver, with the outcome wherever two requests can meet on one address
or resource. You should be able to build a testbench from it and from the
arithmetic in the specification alone. Bit fields are given as
``[msb:lsb]``. Signed fields are two's complement. Chip times on the
outside are 16-bit values modulo 65,536.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================
``clk_core``    in    1      120 MHz (8.333 ns), scheduler, banks,
                             canceller and partitions
``rst_core_n``  in    1      asynchronous reset of the ``clk_core``
                             domain, active low
``clk_smp``     in    1      30.72 MHz (32.552 ns), sample input
``rst_smp_n``   in    1      asynchronous reset of the ``clk_smp``
                             domain, active low
``clk_dec``     in    1      100 MHz (10.000 ns), decoder ports
``rst_dec_n``   in    1      asynchronous reset of the ``clk_dec``
                             domain, active low
``clk_scan``    in    1      25 MHz (40.000 ns), scan shift only
``test_mode``   in    1      0 in functional operation. 1 selects
                             ``clk_scan`` for every register, opens the
                             root clock gates and takes each reset
                             straight from its pin
``scan_en``     in    1      scan shift enable, 0 in functional operation
``scan_in``     in    8      scan chain inputs
``scan_out``    out   8      scan chain outputs
=============== ===== ====== ===========================================

The three functional clocks are asynchronous to each other. Each reset can
be asserted at any time and must stay low for at least 200 ns (see
`Resets`_).

Samples (``clk_smp``)
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================
Port            Dir   Width  Description
=============== ===== ====== ===========================================
``smp_valid``   in    1      one sample in this cycle
``smp_i``       in    8      in-phase sample, signed
``smp_q``       in    8      quadrature sample, signed
=============== ===== ====== ===========================================

Samples arrive at two per chip, alternately on time and half a chip late,
and at least four ``clk_smp`` cycles apart. The first sample after
``rst_smp_n`` is released must be an on-time sample, and it is chip 0.

Descriptor link (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =======================================
Port                Dir   Width  Description
=================== ===== ====== =======================================
``desc_in_valid``   in    1      inbound packet offered
``desc_in_ready``   out   1      the receiver takes the packet at this edge
``desc_in_data``    in    64     inbound packet
``desc_out_valid``  out   1      outbound packet offered
``desc_out_ready``  in    1      the far end takes the packet at this edge
``desc_out_data``   out   64     outbound packet
=================== ===== ====== =======================================

A packet moves at a rising edge of ``clk_core`` where valid and ready are
both high. ``desc_out_valid`` and ``desc_out_data`` hold until the packet is
taken. ``desc_in_ready`` does not depend on ``desc_in_valid``, and it never
depends on ``desc_out_ready``.

``desc_in_ready`` falls for at least the cycles below after each packet is
taken. A packet can wait longer while another unit uses the descriptor
table, while the generation of the next free entry is read (after each
accepted ``BURST``), or while the partition job bus is busy, so you must not
assume a fixed rate.

=============================================== ==============================
Packet                                          Cycles from one taken packet
                                                to the next, at least
=============================================== ==============================
``BURST``, ``CONFIG``, ``RELEASE`` rejected     2
``RELEASE`` accepted                            3
``CANCEL``, ``DROP`` of a burst not running     4
``DROP`` of a running burst                     5
=============================================== ==============================

Decoder ports (``clk_dec``), one set per partition ``P`` = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ====== =================================
Port                     Dir   Width  Description
======================== ===== ====== =================================
``decP_sym_rd_en``       in    1      read one soft-symbol ring entry
``decP_sym_rd_addr``     in    8      ring entry
``decP_sym_rd_data``     out   32     ring entry read
``decP_enc_wr_en``       in    1      write one re-encoded entry
``decP_enc_wr_addr``     in    8      re-encoded entry
``decP_enc_wr_data``     in    16     eight QPSK symbols
======================== ===== ====== =================================

A read sampled at edge ``k`` of ``clk_dec`` shows its entry on
``decP_sym_rd_data`` from edge ``k + 2`` until the data of the next read
replaces it. A write sampled at edge ``k`` is stored by edge ``k + 1``, and
it marks its entry as written. Read an entry only after a ``RING`` packet
has reported it; the result of reading an entry that the partition writes
in the same cycle is undefined.

Inbound packets
---------------

Bits ``[63:62]`` give the type. Reserved bits should be zero and are
ignored.

========= ============ ====================================================
Type      Name         Action
========= ============ ====================================================
0         ``BURST``    enter a burst into the descriptor table
1         ``CONFIG``   write or read a register
2         ``COMMAND``  ``CANCEL``, ``RELEASE`` or ``DROP``
3         reserved     dropped, counted as a bad packet
========= ============ ====================================================

``BURST``
~~~~~~~~~

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
seed        [61:44] Gold-code seed
factor      [43:42] spreading factor: 0 is 16, 1 is 64, 2 is 256,
                    3 is invalid
start       [41:26] chip time of the burst's first chip
phase       [25:22] fractional chip phase, in 1/16 chip
amplitude   [21:14] amplitude, unsigned, sets the soft-symbol scaling
length      [13:6]  symbols in the burst, 1 to 255 (0 is invalid)
=========== ======= ======================================================

A ``BURST`` is checked on arrival, in this order:

#. factor 3 or length 0: dropped, counted as a bad packet;
#. ``start`` is not within the window: dropped, counted as a late burst.
   ``start`` is within the window when its age, the newest written chip
   less ``start`` taken as a signed 16-bit number, lies from -4,096 to
   7,680 chips and ``start`` is not older than the oldest valid chip
   (see `Time base`_);
#. no free table entry: dropped, counted as table full.

Until the first sample word after a reset of either ``rst_core_n`` or
``rst_smp_n`` has been written, the window is empty and every ``BURST`` is
dropped as a late burst. A ``BURST`` taken while the time base restarts is
dropped as a late burst too.

Otherwise the burst takes the lowest free table index, an ``ACCEPT``
packet reports the index and generation, and the burst waits for a
correlator.

``CONFIG``
~~~~~~~~~~

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
write       [61]    1 writes, 0 reads
address     [55:48] register address
data        [31:0]  write data
=========== ======= ======================================================

A read is answered by one ``READ_DATA`` packet. Only one read can be
outstanding. A read that arrives while one is outstanding is dropped and
counted as a read overflow. Writes to read-only or unused addresses are
ignored, and reads of unused addresses return 0.

``COMMAND``
~~~~~~~~~~~

Bits ``[61:60]`` give the command: 0 ``CANCEL``, 1 ``RELEASE``, 2 ``DROP``,
3 reserved (a bad packet).

``CANCEL`` subtracts the replica of one segment of a burst from the window.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
index       [59:52] table index
generation  [51:48] generation of the entry
last        [47]    this is the burst's last segment
first       [46:39] first symbol of the segment
count       [38:31] symbols in the segment, 1 to 255
entry       [30:23] re-encoded entry that holds the segment's first symbol
gain_i      [21:12] real part of the complex gain, signed
gain_q      [11:2]  imaginary part of the complex gain, signed
=========== ======= ======================================================

The segment's symbols are packed from ``entry`` upwards, eight to an
entry, the first symbol in bits ``[1:0]``, and the entry number wraps from
255 to 0. A ``CANCEL`` is checked on arrival. It is dropped and counted
as a stale reference when the index is not in use, the generation does
not match, or a ``DROP`` or a last segment has already been taken for the
entry. It is dropped and counted as a cancel rejection when any of these
holds:

* ``count`` is 0 or ``first + count`` exceeds the burst's length;
* the segment's words (see the specification, Cancellation) reach past
  the newest usable word;
* the segment's first word is more than 3,584 words older than the
  newest written word, so it could be overwritten before its sweep ends;
* the segment spans more than 2,048 words;
* eight accepted cancels are outstanding. A cancel holds its place from
  its acceptance until its ``CANCEL_DONE`` packet has been sent, so the
  one being served counts, and while ``desc_out_ready`` is held low
  further cancels can be refused;
* the burst still waits for a correlator, so no partition holds it (see
  `Where the RTL and the specification differ`_).

An accepted ``CANCEL`` waits until the partition that despread the burst
has no other cancel, and the partition then checks that every re-encoded
entry of the segment has been written since ``rst_dec_n`` was last
released. A segment that fails this check ends with a ``CANCEL_DONE``
packet of status 1 and changes nothing. Accepted cancels are served in
any order.

``RELEASE`` frees soft-symbol ring entries.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
partition   [59:58] ring of partition 0 to 3
pointer     [56:48] new read pointer, 9 bits (entry and wrap bit)
=========== ======= ======================================================

Entries from the ring's read pointer up to, not including, ``pointer``
become free. ``pointer`` must lie between the current read pointer and
the ring's write pointer, both included, counted modulo 512. Otherwise the
``RELEASE`` is dropped and counted as a release rejection. A ``RELEASE``
is checked only against the ring, never against a table entry, so ring
space can always be recovered.

``DROP`` ends a burst.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
index       [59:52] table index
generation  [51:48] generation of the entry
=========== ======= ======================================================

A ``DROP`` whose index is not in use or whose generation does not match is
dropped and counted as a stale reference. A ``DROP`` is not refused after
a last segment has been taken for the entry. Otherwise the outcome depends
on the burst's state:

=============================== =============================================
State of the burst              Outcome of ``DROP``
=============================== =============================================
waiting for a correlator        removed from the wait, ``FINISH`` status 2
                                (partition field 0), no ring entry
being despread                  stopped, an abort entry in its ring,
                                ``FINISH`` status 2
despread, ``FINISH`` not yet    the ``FINISH`` is sent with the despreading
sent                            outcome (status 0 or 1)
``FINISH`` sent                 no packet
=============================== =============================================

In every case the entry is freed once its ``FINISH`` has been sent and
every accepted cancel for it has completed.

Outbound packets
----------------

Bits ``[63:60]`` give the type. Packets of different types, and reports
of different entries, leave in any order. The first packet after a
restart of the time base is always ``RESTART``.

====== ================ ===================================================
Type   Name             Fields
====== ================ ===================================================
1      ``RESTART``      ``[59:58]`` cause (1 core reset, 2 sample reset,
                        3 both), ``[15:0]`` chip time of the oldest valid
                        sample
2      ``ACCEPT``       ``[59:52]`` index, ``[51:48]`` generation,
                        ``[47:30]`` seed, ``[29:14]`` start, ``[13:12]``
                        factor
3      ``FINISH``       ``[59:52]`` index, ``[51:48]`` generation,
                        ``[47:46]`` partition, ``[45:44]`` status (0 every
                        symbol delivered, 1 samples overwritten, 2 dropped)
4      ``RING``         ``[59:58]`` partition, ``[56:48]`` ring write
                        pointer
5      ``CANCEL_DONE``  ``[59:52]`` index, ``[51:48]`` generation,
                        ``[47:40]`` first symbol, ``[39:38]`` status (0
                        subtracted, 1 re-encoded entries not written)
6      ``EXPIRED``      ``[59:52]`` index, ``[51:48]`` generation
7      ``READ_DATA``    ``[55:48]`` address, ``[31:0]`` data
8      ``ERROR``        saturating 7-bit counts: ``[55:49]`` bad packet,
                        ``[48:42]`` table full, ``[41:35]`` late burst,
                        ``[34:28]`` stale reference, ``[27:21]`` cancel
                        rejection, ``[20:14]`` release rejection,
                        ``[13:7]`` read overflow
====== ================ ===================================================

Unused bits are zero. Reports come from flags, never from a queue that
inbound packets wait on. An ``ACCEPT``, ``FINISH``, ``CANCEL_DONE`` or
``EXPIRED`` is sent once for each event. A ``RING`` packet is sent for a
partition whose write pointer has moved since its last ``RING`` packet,
and it carries the pointer at the time it is sent. An ``ERROR`` packet is
sent while any count is above zero; the counts it carries are subtracted,
so nothing is counted twice and nothing is lost. One outbound slot is
kept for ``READ_DATA``, so a register read is answered even while
``desc_out_ready`` is held low and the other reports wait.

Table entries
-------------

An entry is in use from its ``ACCEPT`` until it is freed. Freeing adds one
to its 4-bit generation. An entry is freed when all of these hold:

* its despreading has ended (``FINISH`` sent);
* every accepted cancel for it has completed (``CANCEL_DONE`` sent);
* a ``CANCEL`` with ``last`` set has been taken for it, or a ``DROP`` has,
  or the writer has overwritten the burst's last word. In the last case an
  ``EXPIRED`` packet reports it.

The burst's last word is word ``(C + L * SF + 3) >> 1`` in extended chip
time ``C`` (specification, Time base), with ``L`` symbols of factor
``SF``. A burst longer than the window keeps its entry until that word is
overwritten, so its index is never reused while it is received.

Registers
---------

======= ============== ==== ========== ========================================
Address Name           Type Reset      Description
======= ============== ==== ========== ========================================
0x00    ``ID``         RO   0x56535201 design identifier
0x01    ``LAG16``      RW   0          ``[11:0]`` lag of factor-16 bursts, words
0x02    ``LAG64``      RW   512        ``[11:0]`` lag of factor-64 bursts, words
0x03    ``LAG256``     RW   2048       ``[11:0]`` lag of factor-256 bursts, words
0x04    ``CHIP_TIME``  RO   0          ``[15:0]`` chip of the newest written
                                       sample word, ``[31:16]`` oldest valid chip
0x05    ``TABLE_USED`` RO   0          ``[8:0]`` table entries in use
0x06    ``CONTROL``    RW   1          ``[0]`` dispatch enable. At 0 accepted
                                       bursts wait and no correlator is started
======= ============== ==== ========== ========================================

A correlator of factor ``SF`` uses word ``N`` only when ``N`` is at most
the newest written word less one less the lag of ``SF``. A lag takes
effect on the correlators within 4 cycles of its ``CONFIG`` write. Lags
over 3,000 words let bursts be overwritten before they are despread.

Soft-symbol ring entry
----------------------

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
index       [31:24] table index of the burst
last        [23]    the burst's last entry in this ring
abort       [22]    the burst was stopped (overwritten or dropped)
soft_i      [21:11] soft symbol, real part, signed
soft_q      [10:0]  soft symbol, imaginary part, signed
=========== ======= ======================================================

A burst's symbols enter its partition's ring in symbol order. Entries of
different bursts interleave in any order. A burst that completes ends with
``last`` set on its final symbol. A stopped burst ends with one entry that
has ``last`` and ``abort`` set and zero soft values. The ring holds 256
entries; the write pointer counts modulo 512, so full and empty differ.
While the ring is full, despreading in that partition waits.

Re-encoded entry
----------------

Bits ``[2i+1:2i]`` hold symbol ``i`` of the entry, ``i`` = 0 to 7. Bit
``2i+1`` is the sign of the real part and bit ``2i`` the sign of the
imaginary part, where 0 is +1 and 1 is -1.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is
given below. Where it says that the order is free, a testbench must accept
either order.

Window banks
~~~~~~~~~~~~

Each bank serves exactly one slot in each cycle, so no two requesters ever
reach one bank in the same cycle.

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
partition read between a canceller read and returns the old word
its write-back of the same word
partition read after the write-back         returns the new word
writer against canceller on one word        cannot happen: a cancel's words are written
                                            and checked to stay clear of the writer
writer against a partition read on the      cannot happen while the burst runs: a
word being overwritten                      correlator whose next word is 4,032 or more
                                            words old stops with ``FINISH`` status 1
cancel sweep against despreading            each word is read whole, before or after its
                                            write-back; the lags order low-factor cancels
                                            ahead of high-factor despreading
two partitions with segments on one word    one sweep subtracts the sum of their replicas
=========================================== ==============================================

Descriptor table
~~~~~~~~~~~~~~~~

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
``BURST`` to a full table                   dropped, table full; ``desc_in_ready`` stays
                                            high
entry freed while a ``BURST`` is checked    the ``BURST`` may or may not take it; the
                                            order is free
``CANCEL`` or ``DROP`` for an entry that    waits with ``desc_in_ready`` low until the
is being handed to a partition              hand-over ends, then sees the burst running
``DROP`` and ``EXPIRED`` of one entry       the entry is freed once, by whichever comes
                                            first; an entry with a ``DROP`` or a last
                                            segment taken never expires
stale ``CANCEL``, ``RELEASE`` or ``DROP``   dropped and counted, nothing changes
second register read outstanding            dropped, read overflow
=========================================== ==============================================

Cancels and drops of one burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
two cancels for one burst                   served one at a time in any order; each
                                            subtracts its own segment, and overlapping
                                            segments are both subtracted
``CANCEL`` before the burst has a           dropped, cancel rejection
correlator
``CANCEL`` with ``last`` while the burst is accepted; the entry is freed after its
still despread                              ``FINISH`` and every cancel
``DROP`` during a cancel of the burst       the cancel completes, then the entry is freed
``DROP`` after a last segment               as any ``DROP`` (see ``DROP`` above)
``CANCEL`` after ``DROP`` or a last segment dropped, stale reference
cancel whose re-encoded entries were        ends with ``CANCEL_DONE`` status 1 and
cleared by ``rst_dec_n``                    changes nothing
=========================================== ==============================================

Soft-symbol rings and decoder ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
full soft-symbol ring                       despreading in that partition waits; other
                                            partitions go on
``RELEASE`` while the partition writes      accepted against the write pointer at the
                                            ``RELEASE``'s check; later entries stay
                                            unreleased
``desc_out_ready`` held low                 reports wait as flags, inbound packets go on,
                                            ``RELEASE`` still frees ring space
decoder read and write on one cycle         independent: the ring and the re-encoded
                                            buffer are separate memories
ring read of an entry being written         undefined data; read only reported entries
decoder write to an entry that a cancel     order free: the check may see the entry as
is checking                                 written or not
=========================================== ==============================================

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
inbound packet taken at or after the edge   no effect; the far end learns of the reset
where ``rst_core_n`` falls                  from the ``RESTART`` packet
outbound packet offered when ``rst_core_n`` ``desc_out_valid`` falls at once; a packet
falls                                       taken at that edge is the last before the
                                            ``RESTART``
``rst_core_n`` during a cancel sweep        words already written back keep the
                                            subtraction; none of them is used again,
                                            because the window restarts after release
``rst_smp_n`` within a sample word          the partial word is dropped
``rst_dec_n`` during a decoder write        the write may be lost, and its entry counts
                                            as not written
``rst_dec_n`` during a decoder read         the read returns 0
=========================================== ==============================================

Where the RTL and the specification differ
------------------------------------------

The RTL refuses a ``CANCEL`` for a burst that still waits for a
correlator, as a cancel rejection. The specification lists the checks on a
segment's window and on the queue, not this one. The description above
follows the RTL. Such a cancel has no re-encoded symbols behind it, since
the decoder has received no symbol of the burst, so the case is not
expected in operation, but it must be settled in the specification.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Its assertion and release are also
synchronized into each other domain, where the registers of every crossing
with the reset domain are cleared synchronously. The minimum low time of
every reset is 200 ns: the assertion must cross three ``clk_smp`` cycles
(97.7 ns) into the slowest other domain, and the partitions' clock gates
are held open for the reset and 16 cycles after it, so their pipelines
clear. Resets may overlap in any way.

=============== ===========================================================
Reset alone     Effect
=============== ===========================================================
``rst_core_n``  The table, the link, the canceller and the partitions'
                ``clk_core`` logic are cleared, including the ring pointers.
                The sample time base is kept. Samples are dropped while it
                is low. ``desc_in_ready`` is low from the assertion until
                the logic is out of reset. The first outbound packet is
                ``RESTART`` with cause 1, sent once the first sample word
                after the release is written; its chip time is that word's.
``rst_smp_n``   Samples are dropped, and chip time restarts at 0 with the
                first sample after the release. Every burst and cancel in
                flight ends: the table is emptied (each generation advances),
                the correlators and replica generators stop without writing
                ring entries, and ``RESTART`` with cause 2 and chip time 0 is
                sent. Ring contents and pointers are kept.
``rst_dec_n``   The decoder-side registers and the written flags of every
                re-encoded entry are cleared, so a ``CANCEL`` that names
                entries written before the reset ends with ``CANCEL_DONE``
                status 1. Bursts, the table and the rings are kept. Decoder
                writes are ignored while it is low, and reads return 0.
=============== ===========================================================

While a domain is in reset its ports take nothing: ``desc_in_ready`` is
low, samples are dropped and decoder writes are ignored. A domain leaves
reset at the second rising edge of its clock after its reset pin rises,
when its synchronizer releases. ``desc_in_ready`` rises three ``clk_core``
cycles after ``rst_core_n`` is released. Decoder reads and writes sampled
at the first two rising edges of ``clk_dec`` after ``rst_dec_n`` rises are
ignored (a read returns 0); from the third edge the decoder ports work
normally. The sample input register is not reset, so the sample offered
in the first ``clk_smp`` cycle after ``rst_smp_n`` rises is kept as chip 0.

Time base
---------

The sample writer counts sample words (four samples) in ``clk_smp``, in
17 bits, cleared only by ``rst_smp_n``. The count travels with each word
to ``clk_core``. Word ``w`` holds chips ``2w`` and ``2w + 1`` and is
stored at window address ``w mod 4096``. Inside the receiver chip time is
18 bits; the 16-bit chip times of packets are its low bits, and a
``BURST``'s start is extended to 18 bits from the newest written chip.
After ``rst_core_n``, samples written before it are not used: the oldest
valid word is the first word written after the release.

Partition boundary
------------------

Every signal between the top and a partition on ``clk_core`` is registered
on both sides. Edge numbers below are rising edges of ``clk_core`` at
which the partition's port is sampled.

==================== ===== ====== ==========================================
Port                 Dir   Width  Description
==================== ===== ====== ==========================================
``clk_core``         in    1      the partition's gated ``clk_core`` from its
                                  root gate at the top
``rst_core_n``       in    1      the top's synchronized core reset
``test_mode``        in    1      as at the top
``scan_en``          in    1      as at the top
``scan_in``          in    2      chain 0 on ``clk_core``, chain 1 on
                                  ``clk_dec``
``scan_out``         out   2      chain outputs
``win_rd_valid``     out   1      window read request
``win_rd_addr``      out   12     window word address
``win_rd_bank``      in    3      bank that a request two edges later reads
``win_rd_data``      in    64     window word
``rep_valid``        out   1      replica word valid
``rep_data``         out   64     replica word, same layout as a window word
``job_valid``        in    1      job word
``job_kind``         in    3      job kind
``job_data``         in    64     job fields
``job_wr_ptr``       in    17     words written (newest written word plus one)
``job_lag16``        in    12     ``LAG16``
``job_lag64``        in    12     ``LAG64``
``job_lag256``       in    12     ``LAG256``
``sts_fin_valid``    out   1      a burst's despreading ended
``sts_fin_status``   out   2      0 complete, 1 overwritten, 2 dropped
``sts_fin_index``    out   8      its table index
``sts_cancel_ready`` out   1      the replica generator holds a checked
                                  segment and can run a sweep
``sts_cancel_done``  out   1      the cancel has ended
``sts_cancel_error`` out   1      with ``sts_cancel_done``: entries unwritten
``sts_ring_wr``      out   9      ring write pointer
==================== ===== ====== ==========================================

On its south edge the partition has ``clk_dec``, the top's synchronized
``rst_dec_n`` and the decoder ports ``dec_sym_rd_en``,
``dec_sym_rd_addr``, ``dec_sym_rd_data``, ``dec_enc_wr_en``,
``dec_enc_wr_addr`` and ``dec_enc_wr_data``, with the widths and timing of
the top's ``decP_*`` ports, to which they connect with no cell between.

Window reads. The value of ``win_rd_bank`` sampled at edge ``m`` names the
bank that a request sampled at edge ``m + 2`` reads; that request's word is
sampled on ``win_rd_data`` at edge ``m + 7``. The bank advances by one each
cycle, so requests in consecutive cycles read consecutive words. A
request whose address is not in the named bank reads nothing and its data
is undefined. At the top, partition ``p`` owns slot ``p``: bank ``b`` is
read at SRAM edge ``t`` for the requester in slot ``(b - t) mod 8``.

Jobs. A job is one ``job_valid`` cycle, except ``CANCEL``, which is two
consecutive cycles. The partition takes every job.

==== =============== ========================================================
Kind Name            Fields of ``job_data``
==== =============== ========================================================
0    ``BURST``       ``[63:46]`` seed, ``[45:44]`` factor, ``[43:26]`` start
                     chip (18 bits), ``[25:24]`` phase quarter (top two bits
                     of the phase), ``[23:16]`` amplitude, ``[15:8]`` length,
                     ``[7:0]`` index
1    ``CANCEL_A``    ``[63:46]`` seed, ``[45:44]`` factor, ``[43:26]`` start
                     chip, ``[25:22]`` phase, ``[21:14]`` first symbol,
                     ``[7:0]`` index
2    ``CANCEL_B``    ``[63:56]`` count, ``[55:48]`` entry, ``[47:38]``
                     gain_i, ``[37:28]`` gain_q; the cycle after
                     ``CANCEL_A``
3    ``DROP``        ``[7:0]`` index
4    ``RELEASE``     ``[8:0]`` new ring read pointer, already checked
5    ``GO``          ``[28:12]`` first sweep word ``S``, ``[11:0]`` word
                     count ``N`` (0 means 4,096)
6    ``FLUSH``       none
==== =============== ========================================================

The top sends a ``BURST`` only to a partition with a free correlator; it
counts free correlators from ``NUM_CORR``, less one at each ``BURST``,
plus one at each ``sts_fin_valid``. It sends a cancel only to a
partition with no cancel. A ``DROP`` for an index that no correlator
holds is ignored. ``FLUSH`` stops every correlator and drops the cancel
at once, with no ring entry and no status; the partition takes new jobs
in the next cycle.

Replica words. A partition that shows ``sts_cancel_ready`` answers a
``GO`` sampled at edge ``g`` with the replica of window word ``S + i`` on
``rep_data``, with ``rep_valid`` high, sampled by the top at edge
``g + 16 + i``, for ``i`` = 0 to ``N - 1``, without gaps. A partition
without a checked segment keeps ``rep_valid`` low and ``rep_data`` zero.
After its last word the partition pulses ``sts_cancel_done`` and drops
``sts_cancel_ready``. A segment that fails the written check pulses
``sts_cancel_done`` with ``sts_cancel_error`` and never shows ready.

Status. ``sts_fin_valid`` is a one-cycle pulse, at most one per cycle.
``sts_ring_wr`` counts ring entries written, modulo 512.
