Meltwater-VSR integration notes
===============================

This page tells you what the chip level must provide around ``vsr_top``:
clocks, resets, port timing, supplies and the views that the build
delivers. Ports, packets and registers are in the interface description,
and the function in the specification.

Clocks
------

======== ========== ============================================ ===================
Clock    Period     Source                                       Relation
======== ========== ============================================ ===================
clk_core 8.333 ns   payload PLL                                  asynchronous to the
                                                                 others
clk_smp  32.552 ns  down-converter                               asynchronous
clk_dec  10.000 ns  FEC decoder                                  asynchronous
clk_scan 40.000 ns  tester, scan shift only                      used in ``shift``
======== ========== ============================================ ===================

Every crossing between the three functional clocks is synchronized inside
the block, and the constraints bound each one by one ``clk_core``
period. Hold ``clk_scan`` low outside scan test. In the ``shift`` mode the
block's root muxes select ``clk_scan`` for every register, so the three
functional clocks may stop.

Resets
------

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_dec_n`` may be asserted at
any time, alone or together, and must stay low for at least 200 ns. The
block synchronizes each release itself. While ``test_mode`` is high the
tester must hold all three resets high.

Port timing
-----------

The block's constraints take these budgets at its pins, counted from the
mean clock arrival at the registers that serve the ports. The chip level
must meet the complement.

=============================== =========== ============= ==============
Interface                       Clock       Input delay   Output delay
=============================== =========== ============= ==============
samples (``smp_*``)             clk_smp     14.0 ns
descriptor link (``desc_*``)    clk_core    3.7 ns        3.7 ns
decoder ``P`` (``decP_*``)      clk_dec     5.0 ns        4.5 ns
scan (``scan_in*``,             clk_scan    10.0 ns       10.0 ns
``scan_out*``)
=============================== =========== ============= ==============

In the functional mode the scan ports are not used: hold ``scan_in`` low
outside scan test, as the block's functional timing assumes. The
``scan_out`` pins toggle with functional data in that mode and are timed
with 1.0 ns of ``clk_core``.

Inputs are characterized with an ``sg13g2_buf_2`` driver and outputs with a
20 fF load. Decoder read data changes only after the second ``clk_dec``
edge that follows a read, and holds until the next read's data.

Floorplan and supplies
----------------------

The outline is a 2:1 rectangle, currently 4,559.04 x 2,279.34 um from run
top-place-5; it is fixed at RTL freeze. Sample pins are on the west edge,
the descriptor link and ``clk_core`` on the north edge, each decoder's pins
on the south edge below its partition, and the test pins on the east edge.
The block routes signals up to TopMetal1 and carries its supply straps on
TopMetal2, where the chip grid joins them at the die edge. The block's
share of the static drop is 2.0% per rail at the top level and 1.0% inside
each partition.

Views
-----

``make`` builds both levels through placement under ``build/``. The
routed views (GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of
both modes) come from the first full pass and are not built yet.
