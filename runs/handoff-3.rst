handoff-3: hand-off views of despreader-route-9 and top-route-6
===============================================================

``make handoff-views HANDOFF_RUN=handoff-3`` and ``make -f
scripts/handoff.mk handoff-check`` at 40a2067, on the routed partition
(despreader-route-9) and the routed top after its ECO (top-route-6). The
checks on broken views (``make handoff-check-bad``) ran the same day on
handoff-2's views and rejected all six (checks-8); they were not run on
these.

=============================== ================================================ =======
Check                           Figures                                          Verdict
=============================== ================================================ =======
layout, both levels             LEF pins and outline against GDS and database    PASS
ports, both levels              port lists of the views agree (440 and 367)      PASS
partition arcs, every corner    largest difference 1.8 ps against 5 ps           PASS
top arcs, slow                  530 misses: decoder ports up to 81.7 ps,         FAIL
                                clk_dec earliest latency 1.43 ns
top arcs, typical               530 misses: decoder ports up to 53.0 ps          FAIL
top arcs, fast                  533 misses: decoder ports up to 31.8 ps, three   FAIL
                                scan_out arcs at 5.4 to 5.5 ps
SDC read-back, both levels      func and shift                                   PASS
=============================== ================================================ =======

The top's misses have the causes of handoff-2: the decoder ports' arcs
end at the partitions' pins, whose timing views assume no clock slew
there, and the ``clk_dec`` earliest latency stops at those pins. The
largest decoder-port difference at slow fell from 116 ps (handoff-2) to
81.7 ps, on partition 3's ports::

    arcs: vsr_top slow vsr_top_slow.lib: input hold: largest difference -80.0 ps at dec3_enc_wr_addr[5] (clk_dec)
    arcs: vsr_top slow vsr_top_slow.lib: output max: largest difference -81.7 ps at dec3_sym_rd_data[21] (clk_dec)
    arcs: vsr_top slow vsr_top_slow.lib: latency min: largest difference -1426.9 ps at clk_dec (rise)
    arcs: vsr_top slow vsr_top_slow.lib: FAIL, 530 misses

The three ``scan_out`` arcs at fast are new; they lie just over the
5 ps tolerance and were not examined further.
