top-route-4: parasitics by corner, and a timing ECO on the routed top
===================================================================

Correlation
-----------

On top-route-3 the flow's final report read setup at -0.356 ns and sign-off
read -1.007 ns on the same routed database and the same extraction. The
SPEF files that sign-off wrote differ from the flow's in one header line::

    final.spef (flow)            *C_UNIT 1 PF
    slow_1p08V_125C.spef         *C_UNIT 1.12 PF
    typ_1p20V_25C.spef           *C_UNIT 1 PF
    fast_1p32V_m40C.spef         *C_UNIT 0.88 PF

Sign-off extracts once with the kit's rules and takes the slow corner at
12% more capacitance and the fast corner at 12% less, resistance unscaled.
The flow read its nominal file at both corners, so every slow-corner figure
it wrote was optimistic and every fast-corner figure pessimistic. The net
capacitances of the two extractions were compared net by net and are equal.

``flow/corner_rc.tcl`` now writes a scaled copy of a nominal SPEF file for
each corner and reads each at its own corner. The final stage, the views,
the ECO and the clock check use it. A level that sets
``RC_SCALE_ESTIMATES`` (the top does) also gets its placement and
global-route estimates scaled the same way. Read back on the unchanged
databases, the flow now gives sign-off's figures:

============================== ============ ============ ============
Figure, slow setup / fast hold flow, before flow, after  sign-off
============================== ============ ============ ============
despreader-route-9 setup       +1.008 ns    +0.782 ns    +0.782 ns
despreader-route-9 hold        +0.093 ns    +0.090 ns    +0.090 ns
top-route-3 setup              -0.356 ns    -1.007 ns    -1.007 ns
top-route-3 setup, total       -0.391 ns    -34.898 ns   -34.9 ns
top-route-3 hold               -0.052 ns    -0.024 ns    -0.024 ns
============================== ============ ============ ============

The clock trees read later by the same 3 to 4%: the partition's
``clk_core`` mean insertion from 2.025 to 2.113 ns (spread 0.588 ns) and
``clk_dec`` from 2.258 to 2.299 ns, and the top's ``clk_core`` registers
from 3.073 ns mean and 3.554 ns latest to 3.183 and 3.728 ns. The
partition's final stage and views were written again on its routed
database, and the top's ``BLOCK_CLOCK_LATENCY`` became 2.11 and 2.30 ns.
The partition was signed off again on them: ``SIGNOFF PASS``, 29 checks.

The timing ECO
--------------

``flow/eco.tcl`` repairs the routed database on the extracted parasitics,
legalizes only the new and resized cells, routes the touched nets again
and repairs antennas. Its first run on top-route-3 (eco trial 1) repaired
electrical rules with ``repair_design`` and setup with every move of the
resizer. In its own session it read -0.050 ns; routed and extracted, the
final stage read -2.644 ns (-106.4 ns in all), and the new guard
(``flow/eco_guard.py``, run by the final stage) failed the stage::

    eco_guard: wns clk_core: -1.007 -> -2.644 ns
    eco_guard: the ECO left timing worse than it found it: tns clk_core -34.898 -> -106.413, wns clk_core -1.007 -> -2.644

The new nets have no parasitics in that session, so the 159 buffers of
``repair_design`` and the setup repair looked free. The worst path then ran
through ``wire37139``, a single-strength buffer that ``repair_design`` had
put on a 2 mm net from the control unit to partition 3's boundary
registers, driving 0.588 pF at 3.7 ns of slew.

The ECO now repairs setup by cell size and pin order only, so every net
keeps its routed parasitics. Without the resizer's last-gasp pass the
sizing stopped at -0.259 ns in the session; with it, at -0.050 ns. Hold
repair still inserts buffers, which sit beside their endpoints. The
second run (eco trial 2) resized 66 cells, swapped pins on 25, added 55
hold buffers and routed 327 nets again, with no DRC violation and no
antenna left after two rounds. This is top-route-4:

================================ ============== ==============
Figure, sign-off                 top-route-3    top-route-4
================================ ============== ==============
setup, func slow                 -1.007 ns,     -0.254 ns,
                                 128 endpoints  22 endpoints
setup, total                     -34.9 ns       -2.77 ns
hold, func fast                  -0.024 ns      met
hold, shift slow                 -0.658 ns      -0.691 ns
antenna nets                     2              0
cells                            58,258         58,321
cell area                        1,044,652 um2  1,045,889 um2
================================ ============== ==============

The flow read -0.060 ns after the sizing in the session and -0.254 ns on
the extracted routes, the difference coming from the resized cells' nets
routed again. The shift hold on the decoder inputs reads 33 ps worse with
the partition's views taken at the slow corner's capacitance.

The sign-off run on top-route-4 (not recorded, since top-route-5 is the
build) ended ``SIGNOFF FAIL`` with 25 checks passing; antenna failed only
because its pending row had nothing left to hold. Slack, clocks,
electrical and crossings stay open as on top-route-3, with the figures
above.
