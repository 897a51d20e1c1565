checks-7: the project's own checks on top-route-5 and despreader-route-9
========================================================================

``make -k -j 4 scan-sim reset-sim idle-power flat-timing hold-area
level-clocks level-floorplan`` after the sign-off runs of
despreader-route-9 (again, at e017dc8) and top-route-5, the flat timing on
the netlists and SPEF that those runs wrote. The checks on their bad
inputs (``make checks-bad``) were not run on these builds.

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
scan shift simulation          every chain of both levels flushes           PASS
four-state reset simulation    no control output unknown after reset        PASS
hold-buffer area               partition 3,171 cells, 6.41%; top 1,557      PASS
                               cells, 25,425 um2, 2.39%; in total with
                               four partitions 14,241 cells, 5.41%
                               (limit 10%)
idle against full-load power   partition 5.9%, top 34.0%, total 12.1%       PASS
                               (27.9 of 230.9 mW; limit 15% for the total)
level clocks                   partition passes; top ``clk_core`` 4.514 ns  FAIL
                               latest against 3.0, spread 2.485 ns at slow
                               and 1.042 ns at fast against 0.8
floorplan                      both levels                                  PASS
flat timing                    see below                                    FAIL
============================== ============================================ =========

Flat timing, worst per mode and corner::

    flat: func slow_1p08V_125C: MISS clk_core setup slack -0.751 ns at u_control/u_entries/report_pending_index[4]$_DFFE_PN0P_/D
    flat: func slow_1p08V_125C: MISS clk_core spread 2.485 ns over 0.8 ns
    flat: func typ_1p20V_25C: MISS clk_core spread 1.574 ns over 0.8 ns
    flat: func fast_1p32V_m40C: MISS clk_core spread 1.042 ns over 0.8 ns
    flat: shift slow_1p08V_125C: MISS clk_scan hold slack -0.691 ns at u_part2/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D
    flat: shift fast_1p32V_m40C: MISS clk_scan hold slack -0.310 ns at u_part2/u_replica/u_check/scan_left[3]$_DFFE_PN0P_/D

Func hold is met flat at every corner. The shift hold miss is the top's
decoder-input miss seen through the partition's cells: the input reaches
``scan_left[3]`` in partition 2, whose clock arrives later than the top's
shift mean by more than the path. The miss is therefore not an artefact
of the partition's timing view: flat timing, with the partition's own
cells, checks the same data pin.

Core clock arrivals, flat at slow::

    flat: func slow_1p08V_125C: clk_core registers 26494 insertion_mean 3.359 min 2.029 max 4.514 spread 2.485
    flat: func slow_1p08V_125C: clk_core top registers 6918 insertion_mean 3.020 min 2.029 max 4.514
    flat: func slow_1p08V_125C: clk_core u_part0 registers 4894 insertion_mean 3.534 min 3.283 max 3.870
    flat: func slow_1p08V_125C: clk_core u_part2 registers 4894 insertion_mean 3.235 min 2.983 max 3.571
    flat: func slow_1p08V_125C: clk_core u_part3 registers 4894 insertion_mean 3.703 min 3.452 max 4.039

The flat latest register is inside the 5.1 ns limit. The spread comes
from the top's own registers, 2.03 to 4.51 ns. The tree stage read 3.694
ns latest on the same tree and global route 4.979 ns, so some branch grows
with its wires after the tree stage. Which registers clock late was not
traced in this run. The partitions' means differ by 0.47 ns, since their
``clk_core`` pins came out at 1.59 to 2.03 ns, not within the plan's
0.1 ns.
