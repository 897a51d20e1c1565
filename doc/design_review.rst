Design review
=============

The plan was reviewed twice against the requirements before design work,
by working concrete cases through it. Each row is a case that broke the
plan, with the fix now in the specification and the run that covers it.
Bench runs are named by their ``+test`` argument; flow runs are recorded
in ``runs/``.

First review
------------

====== ==================================================== ======== ===================================================== ===========================
Id     Failing case                                         Severity Fix                                                   Covered by
====== ==================================================== ======== ===================================================== ===========================
DR-01  A factor-16 burst at carrier phase 90 degrees is      high     ``CANCEL`` names one segment and carries the          ``realtime``; model check
       cancelled with a replica built from its real                   decoder's complex gain; the taps are multiplied by    (residual at 0, 90, 180
       amplitude; the residual is 3 dB above the burst.              its real and imaginary parts at segment start.        degrees and a phase ramp)
DR-02  A factor-256 correlator that sweeps to the head uses  high     Each correlator stops at the write pointer less the   ``realtime``
       its span before an overlapping factor-16 burst in             lag of its own factor.
       another partition is cancelled.
DR-03  Phase 12/16 takes grid point 7 of word N, which       high     Sweeps read one word before and one after; the        ``realtime`` (head bursts
       needs word N+1; a head sweep ending at N uses                  newest usable word is the newest written less one.    at each quarter phase)
       stale samples.
DR-04  A burst is dropped after 40 symbols and its slot      medium   Every ring entry carries the table index and last     ``realtime`` (drop and
       takes another; the ring holds both under one tag.             and abort flags.                                      reuse)
DR-05  In real time a partition gets one word every 62.5     high     ``sf256_symbol_cycles`` is measured in catch-up on a  ``workload``
       cycles, so the symbol rate reflects sample arrival.           full window with all correlators active.
DR-06  A late or over-long ``CANCEL``, or a burst never      high     Cancels are checked on arrival; entries are freed by  ``errors`` runs
       decoded, holds its entry for good; after 256 such             cancel completion, ``DROP`` or age; cancels are
       bursts every descriptor is dropped.                           served in any order.
DR-07  A reset of one domain alone leaves stale symbols or   high     Generation counts on entries, written flags on        reset runs
       references that a later ``CANCEL`` or ``RELEASE``              re-encoded entries cleared by ``rst_dec_n``,
       acts on.                                                      mismatches dropped with an error.
DR-08  ``rst_smp_n`` held for 8 cycles drops samples         high     A sample reset restarts the time base, ends bursts    reset runs
       without advancing chip time; every later burst is             in flight and is reported.
       off by two chips.
DR-09  In shift, a flush pattern reaching a reset            medium   In ``test_mode`` a mux after each synchronizer takes  scan shift simulation
       synchronizer's second stage resets every chain.               the reset from its pin.                               (first full pass)
DR-10  With ``desc_out_ready`` low and the egress full, a    medium   Ingress never waits for egress; reports come from     ``errors`` runs
       ``BURST`` to a full table stalls ingress and a                flags and saturating counters; one egress entry is
       ``RELEASE`` waits behind it.                                  kept for a register read.
DR-11  The bank channel's 7,300 cells do not fit 120 um      high     The channel is sized from its cells, about 200 um,    top global route with no
       between 40 um halos (108% before scan and tree).              with 10 um halos on the pinless edges.                overflow (first full pass)
DR-12  SRAM hold at the slow corner (0.85 ns address,        medium   SRAM clocks 0.8 ns early, bit masks tied high, top    hold-buffer area per level
       1.05 ns data) with clocks only 0.5 ns early needs             boundary registers no earlier than the partitions'    (first full pass)
       delay cells on up to 1,100 pins.                              mean.
DR-13  The always-on units are 14% of the cells, so idle     medium   Enable gates on the crossbar read pipeline, link      ``idle`` with the idle-power
       power sits near the 15% limit.                                FIFOs and scheduler storage; plan 10%.                script (first full pass)
====== ==================================================== ======== ===================================================== ===========================

Second review
-------------

====== ==================================================== ======== ===================================================== ===========================
Id     Failing case                                         Severity Fix                                                   Covered by
====== ==================================================== ======== ===================================================== ===========================
DR-14  A burst's entry is freed by ``DROP`` or age while     high     ``RELEASE`` names the partition and the new ring      ``errors`` runs
       40 of its symbols are still in the ring; the                  read pointer and is checked only against the ring's
       decoder's ``RELEASE`` then fails the generation check         occupancy.
       and the ring leaks until it hangs.
DR-15  A factor-256 burst of 100 symbols outlives the        high     An entry is freed by age only when the writer has     ``errors`` runs
       window; its entry is freed by age after 32 symbols            overwritten the burst's last word; chip time inside
       and its index is reused while it is received.                 the receiver is 18 bits.
DR-16  A reset of one domain clears the near side of a       high     Each reset's assertion and release are synchronized   reset runs (reset at its
       crossing asynchronously, in the setup window of               into the other domains, which clear their crossing    minimum length in each
       running registers of another domain.                          registers synchronously; bursts survive a decoder     cycle of a transfer)
                                                                     reset.
DR-17  After a core reset alone, the phase of the release    high     The sample-phase and chip-time counters live in       reset runs
       decides whether an on-time or an off-time sample              ``clk_smp``, cleared only by ``rst_smp_n``, and the
       becomes chip 0, shifting the window by half a chip.           count crosses with each word.
DR-18  Without a last marker, a burst cancelled in two       medium   ``CANCEL`` has a last flag; the entry is freed only   ``errors`` runs
       segments is freed either too early (a queued segment          after the flagged cancel has arrived and every
       then uses the next burst's parameters) or too late.           accepted cancel has completed; ``DROP`` waits too.
====== ==================================================== ======== ===================================================== ===========================
