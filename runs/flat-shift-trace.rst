flat-shift-trace: release-1's flat shift hold miss traced
=========================================================

release-1's flat timing check missed ``shift`` hold by 0.611 ns at slow at
the D pin of ``u_part1/u_replica/u_check/scan_left[3]``. The path was
reported here with the check's own session (``scripts/flat_timing.tcl`` up
to its constraints, then ``report_checks -path_delay min -format
full_clock_expanded``) on release-1's sign-off netlists and parasitics of
both levels, ``shift`` mode, slow corner. Nothing was changed.

The path
--------

The launching register, ``request_entries[3]``, is on the partition's
``clk_core`` tree, and the capturing register, ``scan_left[3]``, on its
``clk_dec`` tree. In ``shift`` both trees carry ``clk_scan``, which reaches
the top's core clock mux and decoder clock mux at nearly the same time,
and from there the partition's two clock pins at different times::

    clk_scan -> u_core_mux 2.114 ns -> u_gate_part1 3.502 ns -> u_part1/clk_core pin 3.672 ns -> launch 5.186 ns
    clk_scan -> u_dec_mux  1.973 ns -> block_clk_1_* (three delay cells, 1.50 ns) -> u_part1/clk_dec pin 4.266 ns
                                                                                 -> capture 6.719 ns
    data 0.586 ns (clock-to-output 0.343, o21ai_1, a21oi_1); hold time 0.235 ns; slack -0.611 ns

Cause
-----

The partition's sign-off puts its two clock pins at one time in ``shift``,
and there this endpoint holds by +0.021 ns. The top's tree hangs each
partition's ``clk_dec`` pin at its ``func`` budget, which the decoder
clock reaches from its own port at the south edge, next to the pins: the
chain therefore carries about 1.5 ns of delay cells. The core clock's
chain starts at the north edge and needs none. In ``func`` the two clocks
are asynchronous and the pins 0.22 ns apart on ``u_part1``. In ``shift``
the same chains start from ``clk_scan`` at the two muxes, 0.14 ns apart,
and the ``clk_dec`` pin comes 0.594 ns after the ``clk_core`` pin. The
endpoint's hold margin in the partition does not cover that.

In ``shift`` the D pin of a scan flop is not sampled, since the scan enable
selects the scan input; the same path is sampled in a capture cycle on
``clk_scan``, which sign-off does not time as a mode of its own.

What would fix it
-----------------

Bring the two pins of each partition to one time in ``shift`` without
moving them in ``func``: delay ``clk_scan`` into the core clock mux, or
take the decoder chains' delay cells behind a point that ``clk_scan`` does
not pass. Either moves every top register of one clock against the
others in ``shift``, so it belongs to a tree-stage change that is timed in
both modes at every corner. It was not made in this session.
