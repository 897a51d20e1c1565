top-place-2: decoder crossings bounded, core paths still long
=============================================================

``vsr_top`` placed with the fixes of ``top-place-1``, on the RTL released for
the first synthesis and the partition views of ``despreader-place-4``. The
stages took 16 min 44 s on 8 threads, synthesis included.

Floorplan
---------

The top's own cells take 750,891 um2 and its nine SRAMs 1,294,000 um2. The
partitions are 1,103.52 x 1,315.44 um, so their row with 40 um channels is
4,534 um wide, and the 2:1 die is 4,559.04 x 2,279.34 um. That leaves more
room than the top's cells need. The starting utilization outside the
partitions is 46.5% against the target of 52%, and the floorplan check fails
on it::

    check: starting utilization 46.5%
    check: FAIL starting utilization is 46.5%, not 52%

Result
------

============  ==========  ===========  ==========
clock         WNS (ns)    TNS (ns)     endpoints
============  ==========  ===========  ==========
``clk_core``  -4.383      -6,763.368   15,071
``clk_smp``   +16.908     0.000        892
``clk_dec``   +4.293      0.000        270
============  ==========  ===========  ==========

The ``clk_dec`` misses of ``top-place-1`` are gone, and 149 chained repair
buffers were removed before the second ``repair_timing``. The placed top holds
70,821 cells in 1,054,798 um2, and hold at the fast corner is +0.291 ns before
the clock tree. The flow gate passed in both modes.

The worst ``clk_core`` path starts at ``u_control/u_cancels/slot_state[14]``
and ends at ``u_control/u_entries/finish_pending[184]``. It is 31 gates deep
with 21 buffers, mostly ``nand2`` and ``nand3`` in a ripple through the cancel
slots, then through the entry table, the egress logic and the entry table
again. Arrival is 12.086 ns against about 7.7 ns required. This is long logic
in the RTL, and placement repair can't close it.

The placed part of the floorplan check also found that chain 3 ended on
``u_writer/u_fifo/u_wr_gray_sync/stage1[0]``. The stitching moved only the
last flop of a chain, and here the one before it was a first stage too. It
now moves the last flop that is not a first stage to the end of the chain.
