top-eco-electrical-1: the ECO upsizes drivers of pins over their slew or capacitance limit
==========================================================================================

release-1's top missed the slew limit on 9 pins and the capacitance limit
on 3 at the slow corner (1 at typical). These are nets that the routed
wires load more than the placement and global-route repairs expected. No
stage before the ECO sees the routed wires, and the ECO repaired setup and
clock-pin slew only.

The ECO now reads the slew and capacitance violators on the routed
parasitics, before its setup repair, and gives the cell that drives each
the next size of its family (``repair_electrical`` in ``flow/eco.tcl``).
Resized cells keep their nets, so every net keeps its routed parasitics.
If the report names a pin that the session cannot find, or the number of
pins differs from the violation counts, the stage stops. On the
partition's routed database with a 0.9 ns slew limit and a 50 fF
capacitance limit set on the design, the step found 4,247 pins, equal to
the violation counts, and upsized 3,323 drivers, as a check that its
report parsing finds every pin.

The trial ran ``make vsr_top.eco`` and ``make vsr_top.gds`` on 4 threads
on a copy of release-1's routed top, with the ECO of this commit (whose comments differ), and then
``signoff run signoff/vsr_top.toml --only slack,electrical,clocks``::

    eco: 15 pins over their slew or capacitance limit; 5 of their drivers upsized
    eco: u_window/_9201_ (sg13g2_o21ai_1) drives a pin over its limit and has no larger size, left
    eco: u_control/u_entries/_09759_ (sg13g2_nor2_2) drives a pin over its limit and has no larger size, left
    eco_guard: wns clk_core: -1.095 -> -0.020 ns

======================================= =============== ==================
Sign-off figure, slow corner            release-1       with the new step
======================================= =============== ==================
setup                                   -0.009 ns       -0.020 ns
pins over the slew limit                9               2
pins over the capacitance limit         3 (1 at typ)    1 (0 at typ)
clock slew at typical                   471 ps          471 ps
decoder ports without a buffer          264             264
======================================= =============== ==================

The two slew pins left are SRAM data inputs: ``u_bank6`` ``A_DIN[21]``
(0.655 ns against 0.595), driven by an ``sg13g2_o21ai_1`` that has no
larger size, and ``u_bank3`` ``A_DIN[16]`` (0.599 ns), which the flow's
extraction reads under the limit. The capacitance pin left is driven by
an ``sg13g2_nor2_2``, the largest of its family. Setup lost 11 ps at the
same endpoint, since the upsized gates load the nets before them. The
step is kept because it removes 9 of 12 pin misses. The full sign-off
was not run on this database, and the partition's ECO was not run again
(its routed database has no such pin).
