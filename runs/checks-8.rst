checks-8: the project's own checks on top-route-6 and despreader-route-9
========================================================================

``make -k -j 4 scan-sim reset-sim idle-power flat-timing hold-area
level-clocks level-floorplan NUM_CORES=3`` at 37c424e, after the recorded
sign-off of top-route-6, the flat timing on the netlists and SPEF that
the sign-off runs of top-route-6 and despreader-route-9 wrote. The
checks on their bad inputs (``make checks-bad``) ran earlier the same
day on the top-route-5 and despreader-route-9 builds, at 849eb7f, and
each rejected its bad input (below); they were not run again on
top-route-6.

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
scan shift simulation          every chain of both levels flushes           PASS
four-state reset simulation    no control output unknown after reset        PASS
hold-buffer area               partition 3,171 cells, 6.41%; top 1,527      PASS
                               cells, 24,935 um2 of 1,072,251 um2, 2.33%;
                               in total with four partitions 14,211 cells,
                               5.39% (limit 10%)
idle against full-load power   partition 5.9%, top 40.1% (22.3 of 55.7     PASS
                               mW), total 14.0% (33.0 of 236.2 mW; limit
                               15% for the total)
level clocks                   partition passes; top ``clk_core`` 4.569 ns  FAIL
                               latest against 3.0, spread 1.789 ns at slow
                               (0.716 ns at fast) against 0.8
floorplan                      both levels                                  PASS
flat timing                    see below                                    FAIL
============================== ============================================ =========

Flat timing, the misses::

    flat: func slow_1p08V_125C: MISS clk_core setup slack -0.117 ns at u_control/u_egress/desc_out_data[36]$_DFF_PN0_/D
    flat: func slow_1p08V_125C: MISS clk_core spread 1.789 ns over 0.8 ns
    flat: func typ_1p20V_25C: MISS clk_core spread 1.081 ns over 0.8 ns
    flat: func fast_1p32V_m40C: PASS
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.464 ns at u_part2/u_replica/u_check/mem_wr_data[7]$_DFF_PN0_/D
    flat: shift typ_1p20V_25C: MISS clk_scan hold slack -0.257 ns at u_part2/u_replica/u_check/mem_wr_data[7]$_DFF_PN0_/D
    flat: shift fast_1p32V_m40C: MISS clk_scan hold slack -0.181 ns at u_part2/u_replica/u_check/mem_wr_data[7]$_DFF_PN0_/D

Func hold is met flat at every corner (worst +0.029 ns at fast, at the output port desc_out_data[56]). Flat
setup at slow misses by 0.117 ns at an egress register of the top, where
the top's sign-off, with the partition's timing view, reads +0.016 ns at
worst; the path's start was not traced, so whether a partition's output
arc or the clock spread makes the difference is not known. The shift hold
miss is the decoder-input miss of the top's sign-off, seen at a
decoder-side register of partition 2.

Core clock arrivals, flat at slow::

    flat: func slow_1p08V_125C: clk_core registers 26494 insertion_mean 3.677 min 2.780 max 4.569 spread 1.789
    flat: func slow_1p08V_125C: clk_core top registers 6918 insertion_mean 3.246 min 2.780 max 4.569
    flat: func slow_1p08V_125C: clk_core u_part0 registers 4894 insertion_mean 3.790 min 3.538 max 4.125
    flat: func slow_1p08V_125C: clk_core u_part3 registers 4894 insertion_mean 3.869 min 3.617 max 4.204

The balanced tree took the top's earliest register from 2.03 to 2.78 ns
and the spread from 2.485 to 1.789 ns; the partitions' means now lie
within 0.08 ns of each other (0.47 ns in checks-7). The latest top
register, at 4.569 ns, is traced in top-route-6's record. The idle power of the top level
alone rose from 34.0% to 40.1% with the balancing buffers, and the total
from 12.1% to 14.0%.

The bad inputs, ``make checks-bad`` on the top-route-5 build::

    SCAN FAIL chain 0 length 4894, 4926 of 4959 bits differ, first after edge 4894
    SCAN FAIL 2952 scan flops lie on no chain
    RESET FAIL desc_out_valid is x at 465.000 ns, 261.900 ns after release
    POWER FAIL total idle power is 113.3% of full-load standard-cell power, over the limit of 15%
    flat: the black-box case failed, as it must
    flat: the case without partition parasitics failed, as it must
    hold: the bad case failed, as it must
    clocks: the bad case failed, as it must
    floorplan: vsr_top: MISS channel u_part2 to u_part3 is 59.84 um

``make handoff-check-bad`` on handoff-2's views ended
``handoff-check-bad: all 6 broken views were rejected``.
