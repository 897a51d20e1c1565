Meltwater-VSR interface
=======================

The receiver meets the rest of the payload at four interfaces: samples
from the down-converter on ``clk_smp``, a 64-bit descriptor link on
``clk_core`` that carries bursts, commands, register accesses and reports,
one set of decoder ports per despreader partition on ``clk_dec``, and the
test port. Inside, the top and each partition meet at a boundary of
registered buses. This page gives what is seen at all of them, with the
outcome wherever two requests can meet on one address or resource, so that
you can build a testbench from it and from the arithmetic in the
specification. Bit fields are given as ``[msb:lsb]``. Signed fields are
two's complement. Chip times on the outside are 16-bit values modulo
65,536.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ============ ===================================
Port            Dir   Width  Clock        Description
=============== ===== ====== ============ ===================================
``clk_core``    in    1                   120 MHz (8.333 ns), scheduler,
                                          banks, canceller and partitions
``rst_core_n``  in    1      ``clk_core`` reset of the ``clk_core`` domain,
                                          active low, asserted
                                          asynchronously
``clk_smp``     in    1                   30.72 MHz (32.552 ns), sample
                                          input
``rst_smp_n``   in    1      ``clk_smp``  reset of the ``clk_smp`` domain,
                                          active low, asserted
                                          asynchronously
``clk_dec``     in    1                   100 MHz (10.000 ns), decoder ports
``rst_dec_n``   in    1      ``clk_dec``  reset of the ``clk_dec`` domain,
                                          active low, asserted
                                          asynchronously
``clk_scan``    in    1                   25 MHz (40.000 ns), scan shift
                                          only
``test_mode``   in    1      static       0 in functional operation. 1
                                          selects ``clk_scan`` for every
                                          register, opens the root clock
                                          gates and takes each reset
                                          straight from its pin
``scan_en``     in    1      static       scan shift enable, 0 in
                                          functional operation
``scan_in``     in    8      ``clk_scan`` scan chain inputs
``scan_out``    out   8      ``clk_scan`` scan chain outputs
=============== ===== ====== ============ ===================================

The three functional clocks are asynchronous to each other. Each reset can
be asserted at any time and must stay low for at least 200 ns (see
`Resets`_). The scan chains are stitched at scan insertion, so they exist
only in the netlists. In the RTL, ``scan_out`` is 0 and ``scan_in`` is
unused.

Samples (``clk_smp``)
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== =========== ==================================
Port            Dir   Width  Clock       Description
=============== ===== ====== =========== ==================================
``smp_valid``   in    1      ``clk_smp`` one sample in this cycle
``smp_i``       in    8      ``clk_smp`` in-phase sample, signed
``smp_q``       in    8      ``clk_smp`` quadrature sample, signed
=============== ===== ====== =========== ==================================

Samples arrive at two per chip, alternately on time and half a chip late,
and at least four ``clk_smp`` cycles apart. The first sample after
``rst_smp_n`` is released must be an on-time sample, and it is chip 0.

Descriptor link (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ============ ================================
Port                Dir   Width  Clock        Description
=================== ===== ====== ============ ================================
``desc_in_valid``   in    1      ``clk_core`` inbound packet offered
``desc_in_ready``   out   1      ``clk_core`` the receiver takes the packet at
                                              this edge
``desc_in_data``    in    64     ``clk_core`` inbound packet
``desc_out_valid``  out   1      ``clk_core`` outbound packet offered
``desc_out_ready``  in    1      ``clk_core`` the far end takes the packet at
                                              this edge
``desc_out_data``   out   64     ``clk_core`` outbound packet
=================== ===== ====== ============ ================================

A packet moves at a rising edge of ``clk_core`` where valid and ready are
both high. ``desc_out_valid`` and ``desc_out_data`` hold until the packet is
taken. ``desc_in_ready`` does not depend on ``desc_in_valid``, and it never
depends on ``desc_out_ready``.

``desc_in_ready`` falls for at least the cycles below after each packet is
taken. A packet can wait longer while its entry is being handed to a
partition, while the generation of the next free entry is read (after each
accepted ``BURST``), or while the partition job bus is busy or the
partition's clock is starting, so you must not assume a fixed rate.

=============================================== ==============================
Packet                                          Cycles from one taken packet
                                                to the next, at least
=============================================== ==============================
``BURST``, ``CONFIG``, ``RELEASE`` rejected     2
``RELEASE`` accepted                            3
``CANCEL``, ``DROP`` of a burst not running     4
``DROP`` of a running burst                     6
=============================================== ==============================

A ``DROP`` of a burst that an earlier ``DROP`` is stopping counts as one of
a running burst until the partition reports the burst's end, which is
before its ``FINISH`` leaves, so it takes 4 or 6 cycles.

Decoder ports (``clk_dec``), one set per partition ``P`` = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ====== =========== =========================
Port                     Dir   Width  Clock       Description
======================== ===== ====== =========== =========================
``decP_sym_rd_en``       in    1      ``clk_dec`` read one soft-symbol ring
                                                  entry
``decP_sym_rd_addr``     in    8      ``clk_dec`` ring entry
``decP_sym_rd_data``     out   32     ``clk_dec`` ring entry read
``decP_enc_wr_en``       in    1      ``clk_dec`` write one re-encoded entry
``decP_enc_wr_addr``     in    8      ``clk_dec`` re-encoded entry
``decP_enc_wr_data``     in    16     ``clk_dec`` eight QPSK symbols
======================== ===== ====== =========== =========================

A read sampled at edge ``k`` of ``clk_dec`` shows its entry on
``decP_sym_rd_data`` from edge ``k + 2`` until the data of the next read
replaces it. A write sampled at edge ``k`` is stored by edge ``k + 1``, and
it marks its entry as written. Read an entry only after a ``RING`` packet
has reported it, because the result of reading an entry that the partition
writes in the same cycle is undefined.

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

#. A factor of 3 or a length of 0 drops it as a bad packet.
#. A ``start`` outside the window drops it as a late burst. ``start`` is
   within the window when its age, the newest written chip less ``start``
   taken as a signed 16-bit number, lies from -4,096 to 7,680 chips and
   ``start`` is not older than the oldest valid chip (see `Time base`_).
#. A full table drops it as table full.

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
outstanding, from its check until the link takes its ``READ_DATA``. A read
that arrives while one is outstanding is dropped and counted as a read
overflow. Writes to read-only or unused addresses are ignored, and reads
of unused addresses return 0.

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
not match, a ``DROP`` or a last segment has already been taken for the
entry, or its check meets a restart of the time base. It is dropped and
counted as a cancel rejection when any of these holds:

* ``count`` is 0 or ``first + count`` exceeds the burst's length.
* The segment's words (specification, Cancellation) reach past the newest
  usable word.
* The segment's first word is more than 3,584 words older than the
  newest written word, so it could be overwritten before its sweep ends.
* The segment spans more than 2,048 words.
* Eight accepted cancels are outstanding. A cancel holds its place from
  its acceptance until its ``CANCEL_DONE`` is staged for the link, so the
  one being served counts. While ``desc_out_ready`` is held low, further
  cancels can be refused. A staged ``CANCEL_DONE`` can still wait behind
  other packets, so a ``CANCEL`` taken in that interval can be accepted
  or refused.
* The burst still waits for a correlator, so no partition holds it.

An accepted ``CANCEL`` waits until the partition that despread the burst
has no other cancel, and the partition then checks that every re-encoded
entry of the segment has been written since ``rst_dec_n`` was last
released. A segment that fails this check ends with a ``CANCEL_DONE``
packet of status 1 and changes nothing. Accepted cancels are served
oldest first. A cancel starts once its partition has no other cancel and
no older cancel for that partition waits, and completed cancels send
their ``CANCEL_DONE`` packets in the order in which they were accepted
(specification, Scheduling).

Keep at most one cancel outstanding for each burst and first symbol,
because a ``CANCEL_DONE`` names its cancel only by index, generation and
first symbol.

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

A ``DROP`` whose index is not in use or whose generation does not match,
or whose check meets a restart of the time base, is dropped and counted as
a stale reference. A ``DROP`` is not refused after a last segment has been
taken for the entry. Otherwise the outcome depends on the burst's state:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State of the burst
     - Outcome of ``DROP``
   * - waiting for a correlator
     - removed from the wait, ``FINISH`` status 2 (partition field 0), no ring entry
   * - being despread
     - stopped, an abort entry in its ring, ``FINISH`` status 2
   * - despread, ``FINISH`` not yet sent
     - the ``FINISH`` is sent with the despreading outcome (status 0 or 1)
   * - ``FINISH`` sent
     - no packet

In every case the entry is freed once its ``FINISH`` has been sent and
every accepted cancel for it has completed.

A ``FINISH`` with status 2 and partition 0 can come from a burst dropped
while waiting or from one dropped while running in partition 0. That
partition's ring tells them apart, because a burst that ran there ends
with an abort entry ahead of every entry of a later use of its index.

Outbound packets
----------------

Bits ``[63:60]`` give the type. Packets of different types, and reports
of different entries, leave in any order, except that an entry's
``ACCEPT`` always leaves before its ``FINISH``. After ``rst_core_n`` or a
restart of the time base, ``RESTART`` is the first packet loaded onto the
link, and no other packet leaves before it, ``READ_DATA`` included. It is
sent once the first sample word after the reset or restart is written. A
packet already offered on the link when the time base restarts still
leaves ahead of it.

====== ================ ===================================================
Type   Name             Fields
====== ================ ===================================================
1      ``RESTART``      ``[59:58]`` cause (1 core reset, 2 sample reset,
                        3 both), ``[51:16]`` ring write pointers, ring
                        ``P`` in ``[24 + 9P : 16 + 9P]``, ``[15:0]`` chip
                        time of the oldest valid sample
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
8      ``ERROR``        ``[55:7]`` the seven error counts (see
                        `Error counters`_)
====== ================ ===================================================

Unused bits are zero. Reports come from flags, never from a queue that
inbound packets wait on. An ``ACCEPT``, ``FINISH``, ``CANCEL_DONE`` or
``EXPIRED`` is sent once for each event. A ``RING`` packet is sent for a
partition whose write pointer has moved since its last ``RING`` packet,
and it carries the pointer as it was when the packet was formed. The
``RESTART`` carries every ring's write pointer as it stands once the
restart has stopped the partitions. Entries ahead of it belong to bursts
that the reset or restart ended, and no ``RING`` packet after the
``RESTART`` reports them, so a later ``RING`` packet reports only entries
of bursts accepted after the ``RESTART``.
``READ_DATA`` has a register of its own and leaves ahead of every waiting
report, behind only ``RESTART`` and the packet already offered, so a
register read does not queue behind reports held by a low
``desc_out_ready``.

Table entries
-------------

An entry is in use from the acceptance of its ``BURST`` until it is
freed. Each use of an entry takes a 4-bit generation one more than its
previous use, modulo 16, also across ``rst_core_n``. The first use of an
entry after power-up takes whatever generation the table SRAM holds.
An entry is freed when all of these hold:

* Its despreading has ended (``FINISH`` sent).
* Every accepted cancel for it has completed (``CANCEL_DONE`` sent).
* A ``CANCEL`` with ``last`` set has been taken for it, or a ``DROP`` has,
  or the writer has overwritten the burst's last word. In the last case an
  ``EXPIRED`` packet reports it.

The burst's last word is word ``(C + L * SF + 3) >> 1`` in extended chip
time ``C`` (specification, Time base), with ``L`` symbols of factor
``SF``. A burst longer than the window keeps its entry until that word is
overwritten, so its index is never reused while it is received.

Registers
---------

======= ============== =========== ====== ========== ===========================
Address Name           Bits        Access Reset      Description
======= ============== =========== ====== ========== ===========================
0x00    ``ID``         ``[31:0]``  RO     0x56535201 design identifier
0x01    ``LAG16``      ``[11:0]``  RW     0          lag of factor-16 bursts,
                                                     in words
0x02    ``LAG64``      ``[11:0]``  RW     512        lag of factor-64 bursts,
                                                     in words
0x03    ``LAG256``     ``[11:0]``  RW     2048       lag of factor-256 bursts,
                                                     in words
0x04    ``CHIP_TIME``  ``[15:0]``  RO     0          first chip of the newest
                                                     written sample word
0x04    ``CHIP_TIME``  ``[31:16]`` RO     0          oldest valid chip
0x05    ``TABLE_USED`` ``[8:0]``   RO     0          table entries in use
0x06    ``CONTROL``    ``[0]``     RW     1          dispatch enable. At 0
                                                     accepted bursts wait and
                                                     no correlator is started.
======= ============== =========== ====== ========== ===========================

The other bits of every register read as 0. The registers return to their
reset values on ``rst_core_n`` and keep their values through ``rst_smp_n``
and ``rst_dec_n``. Both fields of ``CHIP_TIME`` read 0 until the first
sample word after a reset or restart of the time base is written.

A correlator of factor ``SF`` uses word ``N`` only when ``N`` is at most
the newest written word less one less the lag of ``SF``. A lag takes
effect on the correlators within 4 cycles of its ``CONFIG`` write. Lags
over 3,000 words let bursts be overwritten before they are despread.

Error counters
~~~~~~~~~~~~~~

Seven counters record the packets that are dropped. They are read only
through the ``ERROR`` packet, which is sent while any count is above zero.
The counts that a packet carries are subtracted when it is formed, so
nothing is counted twice and nothing is lost below the saturation value of
127. A count rises a cycle after the check that drops its packet.

=========== ===================== ===== ====== ===================================
Field       Counter               Width Reset  Counts
=========== ===================== ===== ====== ===================================
``[55:49]`` bad packet            7     0      inbound type 3, command 3, and
                                               ``BURST`` of factor 3 or length 0
``[48:42]`` table full            7     0      ``BURST`` that finds no free entry
``[41:35]`` late burst            7     0      ``BURST`` outside the window, or
                                               taken while the time base restarts
``[34:28]`` stale reference       7     0      ``CANCEL`` or ``DROP`` whose entry
                                               does not match, or whose check
                                               meets a restart of the time base
``[27:21]`` cancel rejection      7     0      ``CANCEL`` refused by its checks
``[20:14]`` release rejection     7     0      ``RELEASE`` whose pointer lies
                                               outside the ring's entries
``[13:7]``  read overflow         7     0      ``CONFIG`` read while another is
                                               outstanding
=========== ===================== ===== ====== ===================================

Every counter is cleared by ``rst_core_n`` and by the ``ERROR`` packet
that reports it, and no other access reaches it.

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
entries. The write pointer counts modulo 512, so full and empty differ.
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

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - partition read between a canceller read and its write-back of the same word
     - returns the old word
   * - partition read after the write-back
     - returns the new word
   * - writer against canceller on one word
     - cannot happen within a read-modify-write, since the writer's slot never reaches a bank between a canceller read and its write-back. A cancel's words are checked on acceptance to stay clear of the writer for 512 words, and every accepted cancel is swept within that margin (specification, Scheduling).
   * - writer against a partition read on the word being overwritten
     - cannot happen while the burst runs. A correlator whose next word is 4,032 or more words old stops with ``FINISH`` status 1.
   * - cancel sweep against despreading
     - each word is read whole, before or after its write-back. The lags order low-factor cancels ahead of high-factor despreading.
   * - segments of two partitions on one word
     - subtracted in one sweep, as the sum of both replicas, when both partitions show ready as the sweep starts, and otherwise in two sweeps. The results differ only where a partial result saturates, and the order is free.

Descriptor table
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``BURST`` to a full table
     - dropped and counted as table full, with no wait for a free entry
   * - entry freed while a ``BURST`` is checked
     - the ``BURST`` may or may not take it, and the order is free
   * - ``CANCEL`` or ``DROP`` for an entry that is being handed to a partition
     - waits with ``desc_in_ready`` low until the hand-over ends, then sees the burst running
   * - ``CONTROL`` set to 0 while a burst is being handed to a partition
     - that burst still starts, and no later one does
   * - ``DROP`` and ``EXPIRED`` of one entry
     - A ``DROP`` taken before the expiry is decided acts as given under ``DROP`` above, and the entry never expires. Once the expiry is decided, the ``EXPIRED`` is sent and frees the entry, and a ``DROP`` that meets it is taken without effect or counted as a stale reference. The order is free.
   * - stale ``CANCEL``, ``RELEASE`` or ``DROP``
     - dropped and counted, nothing changes
   * - ``CANCEL`` or ``DROP`` whose check meets a restart of the time base
     - dropped and counted as a stale reference
   * - second register read outstanding
     - dropped, read overflow
   * - register read right after a write to the same register
     - returns the written value

Cancels and drops of one burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two cancels for one burst
     - served one at a time in the order of acceptance. Each subtracts its own segment, and overlapping segments are both subtracted.
   * - ``CANCEL`` before the burst has a correlator
     - dropped, cancel rejection
   * - ``CANCEL`` with ``last`` while the burst is still despread
     - accepted. The entry is freed after its ``FINISH`` and every cancel.
   * - ``DROP`` during a cancel of the burst
     - the cancel runs to its end, and the entry is freed once the ``CANCEL_DONE`` and the ``FINISH`` are sent
   * - ``DROP`` as the burst's despreading ends
     - the ``FINISH`` carries status 2 or the despreading outcome, and the order is free. One ``FINISH`` is sent either way.
   * - ``DROP`` after a last segment
     - as any ``DROP`` (see ``DROP`` above)
   * - ``CANCEL`` after ``DROP`` or a last segment
     - dropped, stale reference
   * - cancel whose re-encoded entries were cleared by ``rst_dec_n``
     - ends with ``CANCEL_DONE`` status 1 and changes nothing

Soft-symbol rings and decoder ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - full soft-symbol ring
     - despreading in that partition waits, and the other partitions go on
   * - ``RELEASE`` while the partition writes
     - checked against the write pointer at the ``RELEASE``'s check. Later entries stay unreleased.
   * - ``desc_out_ready`` held low
     - reports wait as flags, inbound packets go on, and ``RELEASE`` still frees ring space
   * - decoder read and write in one cycle
     - independent, because the ring and the re-encoded buffer are separate memories
   * - ring read of an entry being written
     - undefined data. Read only reported entries.
   * - ring read of an entry already released
     - the old or the new entry, because a released entry can be written again
   * - decoder write to an entry that a cancel is checking
     - the check may see the entry as written or not, and the order is free
   * - decoder write to an entry of a cancel whose check has passed
     - the replica can use the old or the new symbols, or undefined data for a read in the same cycle. Write a segment's entries before its ``CANCEL`` and keep them until its ``CANCEL_DONE``.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - inbound packet taken at or after the edge where ``rst_core_n`` falls
     - no effect. The far end learns of the reset from the ``RESTART`` packet.
   * - outbound packet offered when ``rst_core_n`` falls
     - ``desc_out_valid`` falls at once. A packet taken at that edge is the last before the ``RESTART``.
   * - ``rst_core_n`` during a cancel sweep
     - Words already written back keep the subtraction. None of them is used again, because the window restarts after release.
   * - ``rst_core_n`` during a decoder access
     - A ring read returns the stored entry, which is void because the ring restarts empty. A re-encoded write is stored and marked written.
   * - ``rst_smp_n`` within a sample word
     - the partial word is dropped
   * - ``rst_smp_n`` during a cancel sweep
     - The sweep runs to its end. Words written back before the ``FLUSH`` reaches the partitions keep the subtraction, and the later ones are written back unchanged. None of them is used again.
   * - ``rst_dec_n`` during a decoder write
     - the write may be lost, and its entry counts as not written
   * - ``rst_dec_n`` during a decoder read
     - the read returns 0
   * - ``rst_dec_n`` during a cancel's written check
     - A check that has not passed when the reset has crossed into ``clk_core`` ends with ``CANCEL_DONE`` status 1 and changes nothing. A check that has passed keeps its sweep, which ends with status 0.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Its assertion and release are also
synchronized into every other domain that shares a crossing with it, where
the registers of that crossing are cleared synchronously. The minimum low
time of every reset is 200 ns, because the assertion must cross three
``clk_smp`` cycles (97.7 ns) into the slowest other domain, and the
partitions' clock gates are held open for the reset and 16 cycles after
it, so that their pipelines clear. Resets may overlap in any way.

=============== ===========================================================
Reset alone     Effect
=============== ===========================================================
``rst_core_n``  The entry states, the link, the registers, the canceller
                and the partitions' ``clk_core`` logic are cleared,
                including the ring pointers, so the ``RESTART``'s ring
                pointers are 0. The table SRAM keeps each entry's
                generation, so the entry's next use takes one more.
                The sample time base and the written flags of the re-encoded
                entries are kept. Samples are dropped while it is low.
                ``desc_in_ready`` is low from the assertion until the logic
                is out of reset. The first outbound packet is ``RESTART``
                with cause 1, sent once the first sample word after the
                release is written, with that word's chip time.
``rst_smp_n``   Samples are dropped, and chip time restarts at 0 with the
                first sample after the release. Every burst and cancel in
                flight ends. The table is emptied, and each generation
                advances at the entry's next use. The correlators and replica
                generators stop when the ``FLUSH`` reaches them. The
                ``RESTART``, sent with cause 2 and chip time 0, carries each
                ring's write pointer as the flush left it, and no ``RING``
                packet reports an entry ahead of it. The registers and the
                ring contents and pointers are kept.
``rst_dec_n``   The decoder-side registers and the written flags of every
                re-encoded entry are cleared, so a ``CANCEL`` that names
                entries written before the reset ends with ``CANCEL_DONE``
                status 1. The registers, bursts, table and rings are kept.
                Decoder writes are ignored while it is low, and reads
                return 0.
=============== ===========================================================

While a domain is in reset its ports take nothing: ``desc_in_ready`` is
low, samples are dropped and decoder writes are ignored. A domain leaves
reset at the second rising edge of its clock after its reset pin rises,
when its synchronizer releases. ``desc_in_ready`` is first high at the
fourth rising edge of ``clk_core`` after ``rst_core_n`` rises. Decoder
reads and writes sampled at the first two rising edges of ``clk_dec`` after
``rst_dec_n`` rises are ignored (a read returns 0), and from the third edge
the decoder ports work normally. The sample input register is not reset,
so the sample offered in the first ``clk_smp`` cycle after ``rst_smp_n``
rises is kept as chip 0.

Time base
---------

The sample writer counts sample words (four samples) in ``clk_smp``, in
17 bits, cleared only by ``rst_smp_n``. The count travels with each word
to ``clk_core``. Word ``w`` holds chips ``2w`` and ``2w + 1`` and is
stored at window address ``w mod 4096``. Inside the receiver chip time is
18 bits. The 16-bit chip times of packets are its low bits, and a
``BURST``'s start is extended to 18 bits from the newest written chip.
After ``rst_core_n``, samples written before it are not used. The oldest
valid word is the first or the second word whose first sample was taken no
earlier than two ``clk_smp`` cycles before the release, and the
``RESTART`` names it. With ``rst_core_n`` alone, every sample of that word
was taken after the release. When ``rst_smp_n`` is low as well and rises
no earlier than ``rst_core_n``, it is word 0.

Partition boundary
------------------

Every signal between the top and a partition on ``clk_core`` is registered
on both sides. Edge numbers below are rising edges of ``clk_core`` at
which the partition's port is sampled.

==================== ===== ====== ============ ==============================
Port                 Dir   Width  Clock        Description
==================== ===== ====== ============ ==============================
``clk_core``         in    1                   the partition's gated
                                               ``clk_core`` from its root
                                               gate at the top
``rst_core_n``       in    1      ``clk_core`` the top's synchronized core
                                               reset
``test_mode``        in    1      static       as at the top
``scan_en``          in    1      static       as at the top
``scan_in``          in    2      ``clk_scan`` chain 0 through the
                                               ``clk_core`` registers, chain
                                               1 through the ``clk_dec``
                                               registers
``scan_out``         out   2      ``clk_scan`` chain outputs
``win_rd_valid``     out   1      ``clk_core`` window read request
``win_rd_addr``      out   12     ``clk_core`` window word address
``win_rd_bank``      in    3      ``clk_core`` bank that a request two edges
                                               later reads
``win_rd_data``      in    64     ``clk_core`` window word
``rep_valid``        out   1      ``clk_core`` replica word valid
``rep_data``         out   64     ``clk_core`` replica word, same layout as a
                                               window word
``job_valid``        in    1      ``clk_core`` job word
``job_kind``         in    3      ``clk_core`` job kind
``job_data``         in    64     ``clk_core`` job fields
``job_wr_ptr``       in    17     ``clk_core`` words written (newest written
                                               word plus one)
``job_lag16``        in    12     ``clk_core`` ``LAG16``
``job_lag64``        in    12     ``clk_core`` ``LAG64``
``job_lag256``       in    12     ``clk_core`` ``LAG256``
``sts_fin_valid``    out   1      ``clk_core`` a burst's despreading ended
``sts_fin_status``   out   2      ``clk_core`` 0 complete, 1 overwritten,
                                               2 dropped
``sts_fin_index``    out   8      ``clk_core`` its table index
``sts_cancel_ready`` out   1      ``clk_core`` the replica generator holds a
                                               checked segment and can run
                                               a sweep
``sts_cancel_done``  out   1      ``clk_core`` the cancel has ended
``sts_cancel_error`` out   1      ``clk_core`` with ``sts_cancel_done``,
                                               entries unwritten
``sts_ring_wr``      out   9      ``clk_core`` ring write pointer
``clk_dec``          in    1                   ``clk_dec`` from the top's
                                               scan clock mux
``rst_dec_n``        in    1      ``clk_dec``  the top's synchronized
                                               decoder reset
``dec_sym_rd_en``    in    1      ``clk_dec``  as ``decP_sym_rd_en``
``dec_sym_rd_addr``  in    8      ``clk_dec``  as ``decP_sym_rd_addr``
``dec_sym_rd_data``  out   32     ``clk_dec``  as ``decP_sym_rd_data``
``dec_enc_wr_en``    in    1      ``clk_dec``  as ``decP_enc_wr_en``
``dec_enc_wr_addr``  in    8      ``clk_dec``  as ``decP_enc_wr_addr``
``dec_enc_wr_data``  in    16     ``clk_dec``  as ``decP_enc_wr_data``
==================== ===== ====== ============ ==============================

``clk_dec``, ``rst_dec_n`` and the ``dec_*`` ports lie on the south edge,
and every other port lies on the north edge. The decoder ports have the
timing of the top's ``decP_*`` ports, to which they connect with no cell
between. In ``test_mode`` both clock ports carry ``clk_scan``. As at
the top, the scan chains exist only in the netlists, and in the RTL
``scan_out`` is 0.

Window reads. The value of ``win_rd_bank`` sampled at edge ``m`` names the
bank that a request sampled at edge ``m + 2`` reads, and that request's
word is sampled on ``win_rd_data`` at edge ``m + 7``. The bank advances by
one each cycle, so requests in consecutive cycles read consecutive words.
A request whose address is not in the named bank reads nothing and its
data is undefined. At the top, partition ``p`` owns slot ``p``, and bank ``b``
is read at SRAM edge ``t`` for the requester in slot ``(b - t) mod 8``.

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
                     gain_i, ``[37:28]`` gain_q, in the cycle after
                     ``CANCEL_A``
3    ``DROP``        ``[7:0]`` index
4    ``RELEASE``     ``[8:0]`` new ring read pointer, already checked
5    ``GO``          ``[28:12]`` first sweep word ``S``, ``[11:0]`` word
                     count ``N`` (0 means 4,096)
6    ``FLUSH``       none
==== =============== ========================================================

The top sends a ``BURST`` only to a partition with a free correlator. It
counts free correlators from ``NUM_CORR``, less one at each ``BURST``,
plus one at each ``sts_fin_valid``. It sends a cancel only to a
partition with no cancel. A ``DROP`` for an index that no correlator
holds is ignored. ``FLUSH`` stops every correlator and drops the cancel
at once, with no ring entry and no status, and the partition takes new
jobs in the next cycle. The top sends ``FLUSH`` to every partition at a
restart of the time base.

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
