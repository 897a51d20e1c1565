top-place-1: crossings to the decoder clock and repair buffer chains
====================================================================

The first placement of ``vsr_top``, with the four partitions as hardened
blocks from the placed abstract and timing views of ``despreader-place-2``.

Result
------

============  ==========  ===========  ==========
clock         WNS (ns)    TNS (ns)     endpoints
============  ==========  ===========  ==========
``clk_core``  -5.189      -7,996.586   15,076
``clk_smp``   +16.617     0.000        892
``clk_dec``   -5.783      -24.324      275
============  ==========  ===========  ==========

Causes and fixes
----------------

The ``clk_dec`` misses were paths from ``clk_core`` registers and ports into
``clk_dec`` registers and partition pins, timed as synchronous paths with
2 ps between the edges::

    Startpoint: u_clock_reset/u_core_reset/stage2$_DFF_PN0_ (clocked by clk_core)
    Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk_dec)

The top's SDC bounded only the ``clk_smp`` crossings. The partition's view
carries a setup arc from ``rst_core_n`` to its ``clk_dec`` pin, because a core
reset also clears the decoder side of each crossing. The SDC now bounds both
directions between ``clk_core`` and ``clk_dec`` by one core period and drops
their hold check, as it does for ``clk_smp``.

The worst ``clk_core`` path ran from ``u_control/u_cancels/slot_state[12]``
through the cancel queue, the egress logic and the entry table to
``u_control/u_entries/accept[80]``, with 12.9 ns of arrival against 7.7 ns
required. About 5.8 ns of it was a string of 48 ``rebuffer`` cells that
``repair_timing`` had added and then failed on. The place stage now removes
repair buffers driven by another repair buffer, and runs ``repair_timing``
again without buffering. The logic itself is 24 gates deep, buffers aside,
across three units, which is left to the RTL.
