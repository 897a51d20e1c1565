top-place-5: the scheduler pipelined, the top met at placement
==============================================================

``vsr_top`` placed on the control unit after its second revision: query
answers, search results and report selections registered, the entry state
of an inbound packet read one cycle ahead, the job arbiter reduced to one
routed job word, and segment words computed at issue. The partition views
are those of ``despreader-place-4``. Synthesis at 22:18, placement done at
22:24, 8 threads, with other runs beside it.

============  ==========  ===========  ==========
clock         WNS (ns)    TNS (ns)     endpoints
============  ==========  ===========  ==========
``clk_core``  +0.043      0.000        14,525
``clk_smp``   +16.796     0.000        892
``clk_dec``   +4.293      0.000        270
============  ==========  ===========  ==========

::

    report: 5_place clk_core wns 0.043 tns 0.000 endpoints 14525
    report: 5_place hold at fast 0.292
    report: 5_place 66310 cells, 976445 um2

The worst path now starts at the cancel queue's registered report
(``u_control/u_cancels/done_index[0]``) and ends at
``u_control/u_entries/report_update_valid``: 7.680 ns of arrival against
7.724 ns required, of which about 1.8 ns is the buffer tree that spreads
the index over the 256 entries. The next paths run from the free-entry
search into the job boundary registers with +0.07 to +0.09 ns.

========================= ============== ==============
Figure                    top-place-4    top-place-5
========================= ============== ==============
``clk_core`` WNS          -2.153 ns      +0.043 ns
``clk_core`` TNS          -1,588.2 ns    0.000 ns
placed cells              68,669         66,310
cell area                 1,007,028 um2  976,445 um2
========================= ============== ==============

Still open
----------

The starting utilization outside the partitions is 46.5% against 52%,
and the floorplan check fails on it. The floorplan step reports 725,533 um2
of cells and 1,294,000 um2 of SRAM, which at 52% need 3.88 mm2 outside the
partitions; with the partitions' 5.81 mm2 the 2:1 core would be about
4,430 x 2,200 um. Two bounds stop it. The partition row needs each
partition at most 1,077 um wide, and the height above the row (bus band
40 um, two bank rows of 191 um, channel 200 um, halo 10 um, table 119 um,
north band 120 um) leaves at most 1,330 um for the partition, while the
partition's 1.45 mm2 at 1,077 um width needs 1,349 um. A taller partition
therefore reaches about 49%, not 52%. The target needs smaller partitions
or a smaller top, that is the cell-area reductions listed below, and the
outline is to be recomputed with them before RTL freeze. The control unit is still 29,000 cells against
5,500 in the plan, most of them per-entry flags of the descriptor table.
Clock tree, routing, hold repair, overflow and DRC were not run.
