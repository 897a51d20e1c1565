top-place-3: chain ends fixed, core paths still long
====================================================

``vsr_top`` placed with the chain-end fix of ``top-place-2`` and the partition
views of ``despreader-place-4``. The control RTL was still changing between
these runs, so cell counts differ a little.

============  ==========  ===========  ==========
clock         WNS (ns)    TNS (ns)     endpoints
============  ==========  ===========  ==========
``clk_core``  -3.552      -6,326.293   15,071
``clk_smp``   +16.789     0.000        892
``clk_dec``   +4.293      0.000        270
============  ==========  ===========  ==========

The placed top holds 69,452 cells in 1,045,408 um2, and hold at the fast
corner is +0.285 ns before the clock tree. The place stage removed 112
chained repair buffers. The starting utilization outside the partitions is
46.1%, which still misses the 52% target for the reason given in
``top-place-2``.

The worst path is the one of ``top-place-2``, from
``u_control/u_cancels/slot_state[14]`` to ``u_control/u_entries/used[220]``,
now 33 gates and 16 buffers with 11.256 ns of arrival::

    Startpoint: u_control/u_cancels/slot_state[14]$_DFF_PN0_
    Endpoint: u_control/u_entries/used[220]$_DFF_PN0_
                                        11.256   data arrival time

The target of -0.42 ns at placement is missed by 3.1 ns, and this path needs
the control unit's ripple logic pipelined or restructured.
