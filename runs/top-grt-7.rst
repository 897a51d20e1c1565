top-grt-7 and top-grt-8: hold repair that spends no setup, and the read port stage
==================================================================================

Two builds of the top to global route, each in a folder of its own.
top-grt-7 took the netlist of top-place-13 (the control unit before the
read port stage) through the flow of commit 1f383ff on 5 threads, to judge
the flow's changes alone. top-grt-8 took the netlist of top-place-14 (the
read port stage, merged at 58be0e6) through the flow of d5fcb31 on 8
threads, with the views of despreader-route-9, and was moved into
``build/`` for routing as top-route-3.

Causes
------

top-grt-6 missed setup by 4.907 ns at global route. Its worst path, from
partition 2's boundary register ``sts_ring_wr_q[5]`` into the link egress,
carried four delay cells of 0.7 to 0.9 ns that hold repair had put on it,
since the repair was allowed to spend setup slack
(``-allow_setup_violations``). The placement took off the partitions'
clock pins the latency of despreader-route-6 (1.56 and 1.74 ns) against
2.01 and 2.24 ns routed in despreader-route-8.

In the first tree stage with the new settings, the decoder clock's pins
came out at 5.7 to 5.9 ns. Placement had left a repair buffer on the
``clk_dec`` port's net ahead of the root mux, the root search stopped at
the port, and the root pads, which delay the top's seven ``clk_dec``
registers, went in ahead of the mux and so ahead of the partitions' pins::

    0.11    5.14 v clock_pad_clk_dec_8/X (sg13g2_buf_4)
    ...
    0.16    9.06 v clock_late_clk_dec_drive/X (sg13g2_buf_8)
    0.18    9.25 v u_clock_reset/u_dec_mux/wire38881/X (sg13g2_buf_16)
    0.33    9.58 v u_clock_reset/u_dec_mux/u_cell/X (sg13g2_mux2_2)
           11.19 v u_part0/clk_dec (vsr_despreader)

Fixes
-----

* The top's hold repair may no longer spend setup (``HOLD_REPAIR_ARGS``
  empty in ``flow/vsr_top.cts.mk``). The partition keeps
  ``-allow_setup_violations``.
* ``BLOCK_CLOCK_LATENCY`` is despreader-route-8's, 2.01 and 2.24 ns.
* The shift-mode hold session of despreader-route-9 runs at the top too.
* The root search looks through a repair buffer ahead of a clock mux
  (``clock_root`` in ``flow/clocks.tcl``), which top-grt-8 has and
  top-grt-7 has not.

Results
-------

================================ =============== =============== ===============
Figure, slow corner              top-grt-6       top-grt-7       top-grt-8
================================ =============== =============== ===============
``clk_core`` WNS after placement -2.605 ns       -1.797 ns       -0.166 ns
``clk_core`` WNS, tree stage     not recorded    -2.425 ns       -0.267 ns
``clk_core`` WNS, global route   -4.907 ns       -2.218 ns       -0.242 ns
``clk_core`` TNS, global route   -722 ns         -185 ns         -4.7 ns
hold at fast, global route       -0.439 ns       -0.346 ns       -0.028 ns
register insertion, tree stage   2.966 ns mean,  2.976 ns mean,  3.072 ns mean,
                                 4.120 latest    3.853 latest    3.626 latest
spread, tree stage               1.880 ns        1.672 ns        1.361 ns
spread, global route             2.263 ns        3.076 ns        1.642 ns
partitions' ``clk_dec`` pins     2.27 to 2.43 ns 5.7 to 6.2 ns   1.97 to 2.23 ns
global route overflow            0               0               0
cells, area                      59,228,         59,967,         57,629,
                                 1,070,324 um2   1,083,184 um2   1,041,228 um2
================================ =============== =============== ===============

With setup kept, the hold repair of top-grt-8 leaves 15 endpoints at
global route, all of them partition 1's ``dec1_sym_rd_data`` outputs,
whose nets carry no cell and whose partition's ``clk_dec`` pin is the
earliest (1.968 ns against 2.13 to 2.23 ns)::

    hold: round 1 put 0 delay cells in front of 15 endpoints below 0.1 ns
    hold: 0 delay cells; 15 endpoints left

The worst setup path at global route runs from partition 3's boundary
register ``sts_ring_wr_q[2]``, clocked at 3.959 ns behind the partition's
gate, into the ingress's ``ring_read[16]``, clocked at 2.509 ns. The
1.45 ns between them is the tree's spread between the gated boundary
registers and the free-running control unit::

    3.959    3.959   clock network delay (propagated)
   10.522            data arrival time
    2.509   10.842   clock network delay (propagated)
   -0.242            slack (VIOLATED)

Not checked
-----------

top-grt-7 was not routed and is kept only for the comparison. Sign-off was
not run on either database. In top-grt-7 the register spread grew from
1.67 to 3.08 ns between the tree stage and global route, with the latest
register at 5.248 ns on the global route's parasitics, where the placement
estimate on the same database read 4.07 ns; the cause was not found.

The root muxes do not stay beside their ports. A probe of the tree stage
on top-grt-8's placement (the first part of ``flow/cts.tcl`` with the
muxes' places printed) shows them moved by the tree builder itself::

    PROBE moved u_clock_reset/u_core_mux/u_cell 2280 2264
    PROBE moved u_clock_reset/u_dec_mux/u_cell 2279 11
    PROBE tree u_clock_reset/u_core_mux/u_cell 2158 1803
    PROBE tree u_clock_reset/u_dec_mux/u_cell 1741 792

The port's driver (``sg13g2_buf_2`` by the constraints) then drives 480 um
to the core clock mux, and port and mux take 0.81 ns of the 2.0 to 2.2 ns
to the partitions' pins. Holding the muxes in place through
``clock_tree_synthesis`` is the next change of the tree stage; it was not
made on this build, which is being routed as it is.
