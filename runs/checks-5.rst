checks-5: the project's own checks on the rebuilt top
=====================================================

``make checks`` on the routed partition (despreader-route-4) and the top
of top-route-2, the flat timing on the netlists and SPEF that
top-signoff-2 and the partition's sign-off wrote.

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
scan shift, 0011 flush         top: 8 chains through the partitions and     PASS
                               their new scan-enable gates, all 27,908
                               scan flops on a chain, every bit out as
                               shifted in; partition: both chains
four-state reset               no control output unknown after reset        PASS
hold-buffer area               top 1,465 cells, 24,010 um2, 2.27%; in       PASS
                               total with four partitions 3,557 cells,
                               1.42% (limit 10%)
idle against full-load power   partition 6.4%, top 71.2%, total 23.4%       FAIL
                               (limit 15%)
level clocks                   partition passes; top ``clk_core``           FAIL
                               5.350 ns latest against 3.0, spread 2.496 ns
                               at slow and 1.196 ns at fast against 0.8
floorplan                      both levels                                  PASS
flat timing                    see below                                    FAIL
============================== ============================================ =========

Flat timing, worst per mode and corner:

======================== ============ ============ ========================================
Mode, corner             setup        hold         other misses
======================== ============ ============ ========================================
func slow                -2.254 ns    -0.148 ns    recovery -1.335 ns; ``clk_dec`` hold
                                                   -0.111 ns at ``dec1_sym_rd_data``;
                                                   insertion 5.579 ns, spread 2.630 ns
func typ                 +1.527 ns    -0.094 ns    ``clk_dec`` hold -0.162 ns; spread
func fast                +2.320 ns    -0.123 ns    ``clk_dec`` hold -0.181 ns; spread
shift slow, typ, fast    met          -0.378 ns    at partition 3's request synchronizer,
                                                   reached along its chain
======================== ============ ============ ========================================

Against checks-4: setup -3.646 to -2.254 ns, shift hold -1.058 to
-0.378 ns, latest flat insertion 6.175 to 5.579 ns. Flat, the decoder-side
registers of the four partitions clock at 4.03, 3.42, 4.31 and 4.40 ns:
partition 1's ``clk_dec`` pin is early, which the output hold misses on
``dec1_sym_rd_data`` follow.
