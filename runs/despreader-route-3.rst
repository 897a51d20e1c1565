despreader-route-3: the partition signs off
==============================================

``vsr_despreader`` rebuilt from synthesis with the fixes of
despreader-route-2: the ``clk_dec`` pad keeps the port on its own net,
both reset budgets are 2.0 ns with the resets' crossings bounded and
listed, and global-route repair keeps 40% capacitance margin for the SRAM
data outputs. 5 threads beside the top's runs; detailed routing took 36
minutes and converged to no violation in eleven iterations. The database,
GDS and views of this run are the ones the top uses.

============== ============ ============ =========== ======== ============
Stage          clk_core WNS clk_dec WNS  hold, fast  cells    cell area
============== ============ ============ =========== ======== ============
clock tree     +0.508 ns    +3.140 ns    +0.293 ns   49,629   758,523 um2
global route   +0.216 ns    +3.160 ns    +0.259 ns   49,746   759,704 um2
routed, RCX    +2.547 ns    +3.422 ns    +0.053 ns   49,769   759,829 um2
============== ============ ============ =========== ======== ============

Global route had no overflow (Metal2 71.7%, Metal3 54.3%, Metal4 32.7%,
Metal5 9.9%). On the routed layout, with the flow's extraction:

========================================= ============ ============
Figure                                    slow         fast
========================================= ============ ============
``clk_core`` register insertion, mean     1.529 ns     0.662 ns
``clk_core`` spread (max - min)           0.403 ns     0.174 ns
``clk_dec`` register insertion, mean      2.066 ns     0.876 ns
SRAM ``clk_core`` pins ahead of registers 0.372 ns     0.162 ns
SRAM ``clk_dec`` pins ahead of registers  1.055, 1.148 0.439, 0.480
========================================= ============ ============

The SRAM leads miss the plan's 0.8 ns in both directions: the chains are
sized by the placement estimate, which overstates the wire-heavy
``clk_core`` tree by about 0.8 ns and the ``clk_dec`` pad chain hardly at
all. Timing closes regardless, because the SRAMs' access and hold both
have margin at these leads.

Sign-off
--------

``signoff run signoff/vsr_despreader.toml`` passed 28 checks, among them
slack in both modes at every corner, clocks, electrical, crossings,
equiv, rtl, gatesim, lvs, drc, antenna, ir, bench, coverage and
mutants. Only ``record`` failed, because ``runs/signoff.csv`` had no row
yet. The figures::

    setup_slack_ns=0.42637 hold_slack_ns=0.047545 power_mw=6.7454
    cell_area_um2=7.5983e+05 die_area_um2=1.4516e+06 wire_length_um=2.3606e+06
    timed_endpoints=26758 exceptions=14 excepted_endpoints=42

The same run with ``--record`` then wrote that row into
``runs/signoff.csv`` and ended ``SIGNOFF PASS vsr_despreader: 28 passed;
not applicable: frozen, rebuilt, levels, goals, faults, record``.

Still open
----------

The ``clk_dec`` tree is 0.54 ns later than ``clk_core`` after extraction,
so in ``shift`` the two trees are not balanced to the plan. Sign-off's
hold passes in ``shift`` at every corner all the same. Flat timing with the
top has not been run.
