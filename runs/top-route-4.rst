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
