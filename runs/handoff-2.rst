handoff-2: hand-off views of despreader-route-9 and top-route-5
===============================================================

``make handoff-views HANDOFF_RUN=handoff-2`` and ``make -k handoff-check``
at 01a4699, on the routed partition (despreader-route-9, its final stage
written again) and the routed top after its ECO (top-route-5). The
partition's files were made first, with the same make file, while the top
was still in its ECO. Each level's parasitics now come as one file per
timing corner, written from the one extraction with the capacitance
scaled as sign-off scales its own (1.12 at slow, 0.88 at fast), and every
view and check reads its own corner's file. ``make handoff-check-bad`` was
not run on these views; it rejected all six broken cases on the trial
views of top-route-3.

=============================== ================================================ =======
Check                           Figures                                          Verdict
=============================== ================================================ =======
layout, both levels             LEF pins and outline against GDS and database    PASS
ports, both levels              port lists of the views agree                    PASS
partition arcs, every corner    largest difference 1.8 ps against 5 ps           PASS
top arcs, slow                  530 misses: decoder ports up to 116 ps,          FAIL
                                clk_dec earliest latency 1.43 ns
top arcs, fast                  530 misses, decoder ports up to 19 ps            FAIL
SDC read-back, both levels      func and shift                                   PASS
=============================== ================================================ =======

The partition's views match flat timing of its own netlist and
parasitics. The top's view does not, for the reasons already recorded in
handoff-1: the partition's view holds the decoder pins' checks without
the clock slew at its pins, and the top's ``clk_dec`` tree arcs stop at
the partitions' pins, where the flat tree goes on inside them.
