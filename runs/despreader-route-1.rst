despreader-route-1: first routed partition and its first sign-off
===================================================================

``vsr_despreader`` taken from the placed netlist of despreader-place-4
through the new stages: clock tree (``flow/cts.tcl``), global route with
repairs, antenna repair and filler cells (``flow/grt.tcl``), detailed
route (``flow/drt.tcl``), final database (``flow/final.tcl``), GDS
(``flow/gds.sh``) and the abstract and Liberty views, one session a
corner (``flow/views.tcl``). 8 threads. Detailed routing took 23 minutes
and converged to no violation in nine iterations. The SRAM clock pins
were hung on the clock roots through one buffer each, and the
``clk_dec`` tree was left as the builder made it.

Stage results at the slow corner, with the flow's own parasitics
(placement estimate up to global route, OpenRCX on the routed layout):

============== ============ ============ =========== ======== ============
Stage          clk_core WNS clk_dec WNS  hold, fast  cells    cell area
============== ============ ============ =========== ======== ============
clock tree     +0.419 ns    +3.177 ns    +0.046 ns   49,078   750,623 um2
global route   +0.122 ns    +3.282 ns    -0.020 ns   49,271   752,510 um2
routed, RCX    +2.970 ns    +3.638 ns    -0.061 ns   49,290   752,613 um2
============== ============ ============ =========== ======== ============

Global route: no overflow, 33.2% of the tracks used. Register insertion
on the routed layout, ``clk_core``: 1.535 ns mean (1.251 to 1.746) at
slow and 0.664 ns at fast; ``clk_dec``: 0.561 ns at slow. The SRAMs'
``clk_core`` pins were 1.30 ns ahead of the registers and their
``clk_dec`` pins 0.38 ns, against 0.8 ns in the plan.

Sign-off
--------

``signoff run signoff/vsr_despreader.toml`` on this layout: 20 checks
passed (among them equiv, rtl, gatesim, lvs, antenna, grid, ir, power
at 6.66 mW, bench, coverage and mutants), and nine failed::

    FAIL  routing      rules/Min_Area/Metal2: 8383, Metal3: 1028, Metal4: 187; Metal_Spacing/Metal2: 8
    FAIL  drc          M2.d 40776, M3.d 5623, M4.d 1090, M2.b 3
    FAIL  crossings    18 unlisted; reset/rst_core_n reaches 5,261 registers
    FAIL  slack        setup func slow -0.067 ns (2 endpoints); hold func fast -0.021 ns (53);
                       hold shift slow -1.174 ns (54); output_hold shift slow -0.964 ns (33)
    FAIL  clocks       slew typ 181 ps at one clock pin; port_skew shift 1.43 ns (limit 1.2)
    FAIL  electrical   SRAM B_DOUT[24] 65.6 fF (limit 64); 145 ports meet logic unbuffered
    FAIL  sdc          rst_core_n, rst_dec_n have input delays but no port budget
    FAIL  exceptions   8 of 18 exceptions match no path; one without a reason
    ERROR record       no row in runs/signoff.csv

Causes and fixes
----------------

The minimum-area markers are the router's patches, which
``extract_parasitics`` drops: ``final.tcl`` wrote the database after
extraction. It now writes the database, DEF and netlist first.

Inside the partition, ``rst_core_n`` and ``rst_dec_n`` are released by
the top's synchronizers, so they are synchronous inputs. The constraints
timed them as asynchronous ports, and the crossing list named them as raw
resets, which the crossings check then followed into every register. They
are now inputs of their own clocks with 4.0 ns and 5.0 ns budgets, and
the crossing list names the written check's request and answer
synchronizers and its held entry range. Scan chain 1 is a ``clk_dec``
chain, so its ports are now timed on ``clk_dec``.

In ``shift`` both trees carry ``clk_scan``, and the ``clk_dec`` tree was
1 ns shorter than the ``clk_core`` tree. The crossings' data pins and the
decoder outputs then missed hold by up to 1.17 ns, and the port registers
spread by 1.43 ns. The clock tree stage now pads the ``clk_dec`` root
until its registers' mean equals the ``clk_core`` mean, and hangs each
SRAM clock pin through a buffer chain sized to its 0.8 ns lead.

Placement now buffers every signal port (``buffer_ports``), and the hold
margin of the repairs is 0.1 ns. The two setup misses (-0.067 ns) and the
SRAM output load are left to the next run.

Not run: flat timing, scan shift simulation, the top level.
