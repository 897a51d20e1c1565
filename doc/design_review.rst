Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it, and the cases of both reviews were taken into the
specification before the RTL was written. The control unit's
restructuring after the RTL freeze was reviewed in the same way, on its
RTL. Each row is a case that broke the design, with the fix now in the
specification or the RTL and the run that covers it. The testbench's tests
are named as in their ``+test`` argument, and flow runs are recorded in
``runs/``. DR-22 has no test.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A factor-16 burst at carrier phase 90 degrees is cancelled with a replica built from its real amplitude. The residual is 3 dB above the burst.
     - high
     - ``CANCEL`` names one segment and carries the decoder's complex gain, and the taps are multiplied by its real and imaginary parts at segment start.
     - ``realtime``, with head bursts at carrier phases 0, 90 and 180 degrees and one with a phase ramp over four segments. A factor-256 burst beneath them is despread on the cancelled window and must match the model. The case generator refuses the vectors unless each residual is below a quarter of its burst's power.
   * - DR-02
     - A factor-256 correlator that sweeps to the head uses its span before an overlapping factor-16 burst in another partition is cancelled.
     - high
     - Each correlator stops at the write pointer less the lag of its own factor.
     - ``realtime``, and ``aging``, which steps each factor's lag across the last words of a full set of correlators in every partition
   * - DR-03
     - Phase 12/16 takes grid point 7 of word N, which needs word N+1, so a head sweep ending at N uses stale samples.
     - high
     - Sweeps read one word before and one after, and the newest usable word is the newest written less one.
     - ``realtime`` (head bursts at each quarter phase)
   * - DR-04
     - A burst is dropped after 40 symbols and its slot takes another. The ring holds both under one tag.
     - medium
     - Every ring entry carries the table index and last and abort flags.
     - ``realtime`` (drop and reuse)
   * - DR-05
     - In real time a partition gets one word every 62.5 cycles, so the symbol rate reflects sample arrival.
     - high
     - ``sf256_symbol_cycles`` is measured in catch-up on a full window with all correlators active.
     - ``workload``
   * - DR-06
     - A late or over-long ``CANCEL``, or a burst never decoded, holds its entry for good. After 256 such bursts every descriptor is dropped.
     - high
     - Cancels are checked on arrival, entries are freed by cancel completion, ``DROP`` or age, and cancels are served oldest first.
     - ``errors_cancel``, ``errors_table``, ``aging``
   * - DR-07
     - A reset of one domain alone leaves stale symbols or references that a later ``CANCEL`` or ``RELEASE`` acts on.
     - high
     - Generation counts on entries, kept across ``rst_core_n``, written flags on re-encoded entries cleared by ``rst_dec_n``, mismatches dropped with an error.
     - ``reset_core``, ``reset_dec``, ``reset_all``, ``core_generation``
   * - DR-08
     - ``rst_smp_n`` held for 8 cycles drops samples without advancing chip time, so every later burst is off by two chips.
     - high
     - A sample reset restarts the time base, ends bursts in flight and is reported.
     - ``reset_smp``, ``reset_all``
   * - DR-09
     - In shift, a flush pattern reaching a reset synchronizer's second stage resets every chain.
     - medium
     - In ``test_mode`` a mux after each synchronizer takes the reset from its pin.
     - scan shift simulation (``make scan-sim``). Every chain at both levels shifts 0011 with the resets held (checks-1), and on the routed netlists all eight top chains run through the partitions (checks-4, last passed in checks-8).
   * - DR-10
     - With ``desc_out_ready`` low and the egress full, a ``BURST`` to a full table stalls ingress and a ``RELEASE`` waits behind it.
     - medium
     - Ingress never waits for egress. Reports come from flags and saturating counters, and one egress entry is kept for a register read.
     - ``errors_link``
   * - DR-11
     - The bank channel's 7,300 cells do not fit 120 um between 40 um halos (108% before scan and tree).
     - high
     - The channel is sized from its cells, about 200 um, with 10 um halos on the pinless edges.
     - top global route with no overflow: met by the route stage's first route in top-grt-3 (0 on every layer after 17 of 30 congestion iterations), on top-cts-6 with soft placement blockages at the bank gaps' mouths. Before that: 27,081 over lower bank 1 with 160 um gaps (top-grt-1), 1,974 without the tree stage's needless hold buffers (top-cts-3), and 390 with 300 um gaps at the gaps' mouths (top-cts-5, top-grt-2). Met again in top-route-1, first and second route alike, and the top then routed in detail with no violation. Every later top route up to top-route-7 also ends with no overflow (runs table).
   * - DR-12
     - SRAM hold at the slow corner (0.85 ns address, 1.05 ns data) with clocks only 0.5 ns early needs delay cells on up to 1,100 pins.
     - medium
     - SRAM clocks 0.8 ns early, bit masks tied high, top boundary registers no earlier than the partitions' mean.
     - hold-buffer area per level (``make hold-area``). On the routed levels of checks-8 the partition is at 6.41%, the top at 2.33% and the total at 5.39%, against 10% (1.18% in total in checks-4).
   * - DR-13
     - The always-on units are 14% of the cells, so idle power sits near the 15% limit.
     - medium
     - Enable gates on the crossbar read pipeline, link FIFOs and scheduler storage, and later on the control unit's registers. The plan is 10%.
     - ``idle`` with the idle-power script (``make idle-power``). The total is 14.0% in checks-8, within the 15% limit, with the partition at 5.9% and the top level alone at 40.1%. It was 23.5% in checks-4 and 24.8% in checks-1, before the control unit had clock gates.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A burst's entry is freed by ``DROP`` or age while 40 of its symbols are still in the ring. The decoder's ``RELEASE`` then fails the generation check and the ring leaks until it hangs.
     - high
     - ``RELEASE`` names the partition and the new ring read pointer and is checked only against the ring's occupancy.
     - ``errors_link``
   * - DR-15
     - A factor-256 burst of 100 symbols outlives the window. Its entry is freed by age after 32 symbols and its index is reused while it is received.
     - high
     - An entry is freed by age only when the writer has overwritten the burst's last word, and chip time inside the receiver is 18 bits.
     - ``errors_table``
   * - DR-16
     - A reset of one domain clears the near side of a crossing asynchronously, in the setup window of running registers of another domain.
     - high
     - Each reset's assertion and release are synchronized into the other domains, which clear their crossing registers synchronously. Bursts survive a decoder reset.
     - ``reset_all`` (``rst_core_n`` alone, ``rst_smp_n`` alone and all three resets together, each at exactly 200 ns with ``clk_smp`` at 32.552 ns and asserted in each of the 24 core cycles after a sample word's last sample), ``reset_core`` (each cycle of a cancel's written check), ``reset_dec`` (each phase of a ring read, each core cycle of the written check, release in each cycle of a decoder write), and ``random_start`` with ``+minimum`` (one reset or all three rising at exactly 200 ns from a random start)
   * - DR-17
     - After a core reset alone, the phase of the release decides whether an on-time or an off-time sample becomes chip 0, shifting the window by half a chip.
     - high
     - The sample-phase and chip-time counters live in ``clk_smp``, cleared only by ``rst_smp_n``, and the count crosses with each word.
     - ``reset_core``, and ``core_release``, which releases ``rst_core_n`` at 40 points across one sample word
   * - DR-18
     - Without a last marker, a burst cancelled in two segments is freed either too early (a queued segment then uses the next burst's parameters) or too late.
     - medium
     - ``CANCEL`` has a last flag. The entry is freed only after the flagged cancel has arrived and every accepted cancel has completed, and ``DROP`` waits too.
     - ``errors_cancel``

Review of the control unit's restructuring
------------------------------------------

The cases were first run in a testbench of the control unit alone, with
the partitions and the link modelled around it. The design's bench now
has a test for each, run inside the twelve runs of its list
(specification, Testbench runs), so the bench, coverage and mutant checks
all run them. Each failed on the RTL before its fix (commit c3363ec).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Two factor-16 bursts wait in entries 0 and 1 and dispatch is enabled. A ``DROP`` of entry 1 whose last check cycle follows the cycle of entry 0's burst job sets the dispatcher's settle time from 3 to 2 while entry 0's dispatch update waits for the update port. The settle time ends before the search has seen that update, and a second burst job for entry 0 is sent.
     - high
     - A drop of a waiting entry sets the settle time to its full count, so it never shortens the settle time of a held dispatch update (04531cc, in the form of the merge 90ffedc).
     - ``dispatch_once``
   * - DR-20
     - A burst becomes entry 0 while valid ``DROP`` packets for entry 1 arrive back to back. Each ``DROP`` takes the read port in the cycle in which the report builder reads the entry's state, and the builder then read the table word again, whose SRAM read lost to the next ``DROP``. The ``ACCEPT`` waits until the stream ends, and with 40 ``DROP`` packets of finished entries only one or two ``FINISH`` packets leave during the stream at some phases, so entries stay in use.
     - medium
     - The report builder keeps the table word and retries only the state read, which gets the port within two cycles (c9e983a).
     - ``drop_stream``
   * - DR-21
     - The reset is asserted from power-up with no edge on it. The searches' pick stage is clocked only after a search, so it keeps its power-up value through the reset. From random initial values a ``FINISH`` for an unused index or a burst job for an unallocated index is sent with no packet received.
     - low
     - The pick stage's clock gate is open while the reset is asserted, as the rule for gated registers with reset values requires (4072e72).
     - ``random_start``, eight seeds
   * - DR-22
     - The specification's RTL freeze record named commit 748173e as the last commit that changed the RTL, while later commits changed it, so the record did not say which RTL a later run was made on.
     - low
     - The record names the frozen commit and lists every later RTL change with its reason.
     - No test covers it, because the fix changes only the specification.

Review of the rebuilt control unit
----------------------------------

These cases were worked through the RTL of the restructured control unit
at its ports. Each test failed on the RTL before its fix and passes after
it (commit 1cbaf33).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Eight whole-burst ``CANCEL`` packets are kept outstanding on partition 0 while factor-16 bursts are despread there. The queue issued its lowest issuable slot and filled its lowest free one, so a cancel in a higher slot waited until the load stopped, and one accepted near the 3,584-word limit was swept after the writer had replaced its words.
     - high
     - Cancels are issued and reported oldest first, which bounds a cancel's wait by the seven cancels ahead of it (specification, Scheduling).
     - ``cancel_order``
   * - DR-24
     - A ``CANCEL_DONE`` is staged in the cycle in which the burst's last segment is taken. The free decision was made at staging, but the update was taken cycles later, after the last segment had set the entry closing and joined the queue, so the entry was freed with a cancel still queued and a new burst took its index.
     - high
     - The ``FINISH`` and ``CANCEL_DONE`` updates ask the queue for the entry's index in the cycle that takes them.
     - ``cancel_free``
   * - DR-25
     - A burst's last entry is written after ``rst_smp_n`` falls and before the ``FLUSH`` reaches its partition, or ``RING`` packets wait behind a low ``desc_out_ready``. The next ``RING`` packet after the ``RESTART`` reported those entries, which a far end reads as entries of the new bursts at the same indices.
     - high
     - The ``RESTART`` carries each ring's write pointer as the flush left it, the entries ahead of it count as reported, and a staged ``RING`` packet is dropped at a restart.
     - ``ring_restart``
   * - DR-26
     - After ``rst_core_n`` every entry started again at generation 0, so a ``DROP`` sent before the far end saw the ``RESTART`` stopped a new burst at the same index.
     - high
     - Every allocation reads the entry's generation from the table SRAM, which ``rst_core_n`` does not clear.
     - ``core_generation``

The next case was worked through the canceller's sweep plan at the top's
ports. Its tests fail on the RTL before the fix and pass after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - Eight cancels are outstanding over the four partitions, with segments near both ends of the window, while the writer runs at the rated sample rate. Each sweep covered every ready segment from the oldest word to the newest, about 3,600 words, so sweeps of other partitions kept a cancel accepted near the 3,584-word limit waiting until the writer had replaced its first word, and its replica was subtracted from the new samples.
     - high
     - A sweep starts only with the partition of the oldest running cancel, and other ready segments join it only within 512 words of that cancel's segment, which bounds every cancel's service within the window's margin (specification, Scheduling).
     - ``cancel_pairs``, ``cancel_spread``
