checks-6: the project's own checks on top-route-3 and despreader-route-9
========================================================================

``make -k idle-power hold-area level-clocks flat-timing`` on the routed
partition (despreader-route-9) and top (top-route-3), the flat timing on
the netlists and SPEF that their sign-off runs wrote. The scan shift
simulation, the four-state reset simulation and the floorplan check were
not run on these builds, nor any of the checks on its bad input.

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
hold-buffer area               partition 3,171 cells, 51,781 um2, 6.41%;    PASS
                               top 1,325 cells, 21,637 um2, 2.07%; in
                               total with four partitions 14,009 cells,
                               5.35% (limit 10%)
idle against full-load power   partition 5.9%, top 32.9%, total 11.8%       PASS
                               (limit 15% for the total)
level clocks                   partition passes (2.343 ns latest, 0.580 ns  FAIL
                               spread); top ``clk_core`` 3.554 ns latest
                               against 3.0, spread 1.300 ns against 0.8
flat timing                    see below                                    FAIL
============================== ============================================ =========

Flat timing, worst per mode and corner::

    flat: func slow_1p08V_125C: MISS clk_core setup slack -1.007 ns at u_control/u_entries/g_group[5].u_group_gate/u_cell/GATE
    flat: func slow_1p08V_125C: MISS clk_core hold slack -0.015 ns at g_boundary[1].u_boundary/rep_data_q[37]$_DFF_PN0_/SCD
    flat: func slow_1p08V_125C: MISS clk_core spread 1.843 ns over 0.8 ns
    flat: func slow_1p08V_125C: clk_core registers 26494 insertion_mean 3.606 min 2.344 max 4.186 spread 1.843
    flat: func fast_1p32V_m40C: MISS clk_core hold slack -0.024 ns at g_boundary[1].u_boundary/rep_data_q[37]$_DFF_PN0_/SCD
    flat: func fast_1p32V_m40C: MISS clk_core spread 0.841 ns over 0.8 ns
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.455 ns at u_part0/u_replica/u_check/mem_wr_data[7]$_DFF_PN0_/D
    flat: shift fast_1p32V_m40C: MISS clk_scan hold slack -0.249 ns at u_part0/u_replica/u_check/mem_wr_data[7]$_DFF_PN0_/D

The flat latest core register clocks at 4.186 ns, inside the 5.1 ns
limit, and the flat spread is 1.843 ns, the partitions' registers coming
at their pins' 2.0 to 2.2 ns plus their own 2.0 ns against the top's
2.3 to 3.7 ns. The flat shift hold miss lies at the first flop of
partition 0's chain 1, reached from the top's scan path; the partition's
own sign-off, with its scan input budget of 0 ns, read +0.019 ns there.

Idle power now passes in total: 27.2 mW idle against 230.6 mW at full
load. The top alone idles at 16.5 of 50.1 mW. Of its 7,375 own registers
872 run free (391 in the control unit, 369 in the sample writer), and
its clock tree keeps toggling up to the gates::

    vsr_despreader   idle  10.7029 mW of full-load cells  180.4888 mW:   5.9% (5.8% without SRAMs), reported
    vsr_top          idle  16.4999 mW of full-load cells   50.0804 mW:  32.9% (31.8% without SRAMs), reported
    total            idle  27.2028 mW of full-load cells  230.5692 mW:  11.8% (11.4% without SRAMs), over the plan
    POWER PASS
