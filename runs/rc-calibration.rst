rc-calibration: the estimates of the tree and global-route stages against the routed top
==========================================================================================

The top's routed clock tree came out 0.4 to 1.0 ns later than its tree
stage aimed (top-route-2), and the partition's final stage read its own
insertion as 1.529 ns where the same parasitics read back gave 2.237 ns
(despreader-route-4). Both were traced on the databases of top-route-2 and
despreader-route-4, before any new layout was built.

Extraction inside a session
---------------------------

``extract_parasitics`` fills the database's RC network but does not
annotate the timer. A session with one corner and no parasitics at all
reads exactly the figures of a session that only extracted (partition,
``clk_core`` latency 1.099 to 1.758 ns in both), while the same SPEF
written and read back gives 1.679 to 2.510 ns. The corners have nothing to
do with it. The final stage and the clock check already read their SPEF
back. Two scripts did not, and now do:

- ``flow/views.tcl`` wrote the partition's Liberty views on pin loads
  alone, so every view so far (despreader-route-4 and earlier) had its
  clock-to-output and setup arcs without the partition's wires;
- ``scripts/idle_power.tcl`` computed both the idle and the full-load power
  of a routed level on pin loads alone (checks-5 and earlier).

Wire model
----------

``make rc-calibration CAL_SPEF=<sign-off's slow SPEF>`` estimates the
parasitics of the tree stage's and the global-route stage's databases
under the platform's figures and under the flow's own (``flow/rc.tcl``),
and compares each register's and macro pin's clock arrival with the
routed level on sign-off's extraction. It also fits each routing layer's
capacitance to the extracted nets' global-route lengths by least squares
(57,860 nets). The fit returns the platform's own figures exactly when
run against the estimate, and against the extraction it gives:

============ ===================== =====================
Layer        Platform (fF/um)      Fitted (fF/um)
============ ===================== =====================
Metal2       0.169                 0.156
Metal3       0.183                 0.213
Metal4       0.167                 0.156
Metal5       0.086                 0.225
TopMetal1    0.111                 0.115
============ ===================== =====================

Metal5 carries the long nets, and the platform has it at 0.4 times what
extraction finds. The platform's via resistances are a tenth of the
technology LEF's (2 against 20 ohm for Via1 to Via4), which extraction uses.
The top's 78 long two-pin clock nets measure 0.212 fF and 0.824 ohm per um
of span, where the tree stage had estimated them on Metal5's figures.

``flow/rc.tcl`` now takes the platform's figures with Metal5 at 0.224
fF/um, the vias at the LEF's resistance, signal wires before global
routing at 1.21 times the platform's capacitance (the median of the placed
nets' extracted to estimated ratio) and, at the top, clock wires before
global routing at 0.82 ohm and 0.207 fF per um (``CLOCK_WIRE_RC``).

Before and after
----------------

Routed minus estimated clock arrival at the slow corner (ns), on the
databases of top-route-2, mean of each group (from ``make rc-calibration``):

================================ ============ ============ ============ ============
Group                            tree stage,  tree stage,  global       global
                                 platform     flow         route,       route,
                                                           platform     flow
================================ ============ ============ ============ ============
``clk_core`` boundary registers  +0.970       +0.101       +0.564       -0.095
``clk_core`` control unit        +0.904       +0.073       +0.543       -0.025
``clk_core`` window              +0.685       +0.079       +0.354       -0.005
``clk_core`` canceller           +0.842       +0.161       +0.518       +0.044
``clk_core`` partition and SRAM  +0.509       -0.002       +0.241       -0.017
pins
``clk_dec`` partition pins       +0.414       -0.102       -0.095       -0.347
``clk_smp`` sample writer        +0.157       -0.297       -0.093       -0.296
================================ ============ ============ ============ ============

The core clock, which carries every setup and hold miss of top-signoff-2,
is now predicted within 0.16 ns at the tree stage and 0.1 ns at global
route. The sample clock is read 0.3 ns late by both of the flow's
estimates and the decoder clock's partition pins 0.35 ns late at global
route; neither was traced further, and the sample clock's paths have over
14 ns of slack.

The partition's tree stage already predicted its routed insertion within
0.1 ns under the platform's figures (2.334 ns at the tree stage, 2.237 ns
routed, despreader-route-4), so it keeps the platform's clock wire
estimate.

Not checked here: the new model on a new layout. That comes with the next
routed run of each level.
