top-place-4: placement on the revised control RTL
=================================================

``vsr_top`` placed with the revised control unit and with the partition views
written from the partition's current placement (its figures are those of
``despreader-place-4``). The flow gate passed in both modes.

============  ==========  ===========  ==========
clock         WNS (ns)    TNS (ns)     endpoints
============  ==========  ===========  ==========
``clk_core``  -2.153      -1,588.200   15,103
``clk_smp``   +16.752     0.000        892
``clk_dec``   +4.293      0.000        270
============  ==========  ===========  ==========

The placed top holds 68,669 cells in 1,007,028 um2, and hold at the fast
corner is +0.280 ns before the clock tree. No chained repair buffer was left
to remove. The starting utilization outside the partitions is 46.1%, against
the target of 52%.

The worst path now runs from ``u_control/u_ingress/high_water[1]`` through
the dispatch and job logic to ``u_control/u_entries/running[122]``, 31 gates
and 14 buffers with 9.867 ns of arrival::

    Startpoint: u_control/u_ingress/high_water[1]$_DFFE_PN0P_
    Endpoint: u_control/u_entries/running[122]$_DFF_PN0_
                                         9.867   data arrival time

A separate count of the failing ``clk_core`` endpoints at the slow corner, with
placement parasitics, put 1,715 of them in ``u_control/u_entries``, 140 in
``u_control/u_egress``, 49 in ``u_control/u_errors`` and 41 in
``u_control/u_cancels``, and fewer than 25 in each other unit. The target of
-0.42 ns at placement is missed by 1.7 ns. The picture
``vsr_top_place.png`` was made from this database by ``flow/image.py``.
