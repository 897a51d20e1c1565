checks-4: the project's own checks on both routed levels
=========================================================

``make scan-sim reset-sim idle-power hold-area level-clocks
level-floorplan`` and then ``make flat-timing`` on the routed partition
(despreader-route-4) and the routed top (top-route-1), the flat timing on
the netlists and SPEF that top-signoff-1 and the partition's sign-off
wrote. Before it, scripts/level_clocks.tcl took the same fault as
flow/final.tcl had (despreader-route-4): with both corners loaded, timing
on its own extraction read the partition's insertion as 1.529 ns. It now
writes the parasitics and reads them back; the figures below are from the
run after that change, and the partition's now agree with the route
stage's report.

============================== ============================================ =========
Check                          Figures                                      Verdict
============================== ============================================ =========
scan shift, 0011 flush         partition: 2 chains (4,894 and 346 flops);   PASS
                               top: 8 chains of 4,910 and 2,068 flops
                               through the partitions, 1 to 3 lockup
                               latches each, all 27,912 scan flops on a
                               chain, every bit out as shifted in
four-state reset               no control output unknown after reset        PASS
hold-buffer area               partition 523 cells, 8,540 um2, 1.12%;       PASS
                               top 871 cells, 14,281 um2, 1.36%; in total
                               with four partitions 2,963 cells, 1.18%
                               (limit 10%)
idle against full-load power   partition 6.4%, top 71.8%, total 23.5%       FAIL
                               (limit 15%); free-running registers: control
                               unit 4,050 of 4,050, sample writer 595 of
                               595, partition 346 of 5,240 each
clock figures per level        partition, slow: 2.237 ns mean, 2.390 ns     FAIL
                               latest, 0.381 ns spread, PASS; top, slow:
                               3.954 ns mean, 5.848 ns latest against 3.0,
                               2.848 ns spread against 0.8 (1.254 at fast)
floorplan                      core 4,538.9 x 2,256.7 um; cells and SRAMs   PASS
                               over the core less partitions 52.8% at the
                               end (start 52%); channels 39.84 um (at most
                               40); band 140 um, bank channel 200 um, bank
                               gaps 300 um
flat timing, 6 sessions        see below                                    FAIL
============================== ============================================ =========

Flat timing (both netlists, sign-off's SPEF, each partition copy read on
its own path):

::

    flat: func slow_1p08V_125C: clk_core setup -3.646 at u_control/u_entries/aux[151]$_DFFE_PN0P_/D; hold -0.691 at g_boundary[3].u_boundary/rep_data_q[47]$_DFF_PN0_/SCD
    flat: func slow_1p08V_125C: clk_dec setup 0.806 at scan_lockup_10/D; hold -0.083 at u_part2/u_replica/u_check/mem_wr_addr[1]$_DFF_PN0_/D
    flat: func slow_1p08V_125C: asynchronous recovery -0.452 at u_window/g_reader_data[2].data[26]$_DFF_PN0_/RESET_B
    flat: func slow_1p08V_125C: clk_core registers 26085 insertion_mean 4.303 min 3.108 max 6.175 spread 3.067
    flat: func typ_1p20V_25C: clk_core setup 1.340 at u_control/u_entries/aux[151]$_DFFE_PN0P_/D; hold -0.456 at g_boundary[3].u_boundary/job_data[20]$_DFF_PN0_/D
    flat: func fast_1p32V_m40C: clk_core setup 2.496 at u_control/u_egress/desc_out_data[17]$_DFFE_PN0P_/D; hold -0.305 at g_boundary[3].u_boundary/job_data[20]$_DFF_PN0_/D
    flat: func fast_1p32V_m40C: clk_core registers 26085 insertion_mean 1.772 min 1.251 max 2.418 spread 1.167
    flat: shift slow_1p08V_125C: clk_scan setup 15.513 at scan_lockup_10/D; hold -1.058 at u_part2/u_replica/u_check/u_request_sync/stage1$_DFF_PN0_/D
    flat: shift slow_1p08V_125C: clk_scan registers 27926 insertion_mean 5.422 min 3.574 max 7.283 spread 3.709

Flat setup equals sign-off's (-3.646 ns). Flat hold differs from sign-off's
in two places, and both are worth following up:

- the decoder inputs: sign-off, timing the partitions by their Liberty
  views, reads -1.091 ns at slow at the partition pin
  ``u_part2/dec_enc_wr_data[6]``; flat, through the partition's netlist
  and SPEF, the worst decoder-side register inside a partition misses by
  0.083 ns. The sign-off report shows why: the decoder ports' budget
  counts from the mean arrival of ``clk_dec`` at the registers the level
  can see. At the top alone those are its own seven ``clk_dec`` registers
  and lockup latches, clocked at 2.86 ns, while the partition's view adds
  a hold time of 1.115 ns at the pin, behind a partition pin clocked at
  2.79 ns. Flat, the mean takes in the 1,384 registers inside the
  partitions as well: 4.584 ns at slow over all 1,391, against 3.034 ns
  for the top's seven, and the budget moves later by about 1.5 ns. The port budget itself, not a view, differs between the two
  analyses. One way out lies in the top's ``clk_dec`` tree: its own registers
  are to clock with the partitions' decoder-side registers, not 1.5 to
  2 ns before them;
- in shift, flat timing finds -1.058 ns at a synchronizer's first stage
  inside partition 2, reached along its scan chain, which the sign-off's
  shift hold (-0.855 ns, on a boundary register) does not name.

The flat clock figures miss both limits (6.175 ns latest against 5.1 ns,
3.067 ns of spread against 0.8 ns), for the reasons in top-route-1.

The clock check's bad partition layout, run again since its script
changed, failed as it must (``MISS clk_core spread 1.074 ns at slow over
0.7 ns``). ``make -k checks-bad`` then ran every check's bad input on this
machine and ended with status 0: both broken scan netlists, the reset case
(``RESET FAIL desc_out_valid is x`` once its reset is dropped), the idle-power
case, the flat timing's black-box and missing-parasitics cases, and the
hold-area, clock and floorplan cases each failed as they must.
