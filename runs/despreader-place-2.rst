despreader-place-2: unbuffered scan enable
==========================================

A placement of the despreader partition after the clock-gate fix of
``despreader-place-1``. The RTL had changed in between, so cell counts
differ.

Result
------

============  ==========  ==========
clock         WNS (ns)    TNS (ns)
============  ==========  ==========
``clk_core``  +0.822      0.000
``clk_dec``   +3.030      0.000
============  ==========  ==========

Cause and fix
-------------

The electrical report of the placed level listed every scan flop's ``SCE``
pin with a slew of 133 ns against a limit of 2.51 ns::

    u_symbol_output/write_entry[2]$_DFF_PN0_/SCE    2.51  133.48 -130.98 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and the resizer
leaves nets under case analysis alone, so the port drove 6,096 pins without a
buffer. The flow now removes the case analysis on ``scan_en`` whenever it
reads a stage. The net is then repaired like any other, and shift paths can
get hold repair later. Sign-off modes still hold the port by case analysis.

The same report, in ``despreader-place-3``, still showed the clock gates'
``SCE`` pins at 3.08 ns, which ``test_mode`` drives. The flow now frees
``test_mode`` during ``repair_design`` only, because leaving it free for timing
would let the reset bypass muxes add paths from the reset ports to every flop.
