top-cts-2: root gates hung by hand, the partitions' pins 1.8 ns from the port
============================================================================

``vsr_top`` of top-place-7 through its clock tree, with the partition
views of despreader-route-3. Three tries of the stage came before it;
their lines below are from the logs of those tries.

Causes
------

The first try, with the tree stage as it was for top-cts-1, gave the free
registers a mean insertion of 5.42 ns at the slow corner. The path to the
latest register showed why:

- the builder put the 18 root clock gates on a tree of their own and
  delayed the register tree by 18 buffers (``delaybuf_110`` to
  ``delaybuf_127``, 1.8 ns) to meet it, and the gates' own tree left the
  window's gates at 4.2 to 5.0 ns;
- with 100 um between buffers, the register tree, which spans the die,
  was 2.5 to 3 ns deep;
- the clock-wire estimate of the kit has 2.49 ohm/um, four times Metal5's.
  With it, the 2 mm chain to partition 0 read 2.84 ns, and 1.68 ns with
  Metal5's figures;
- each partition's ``sg13g2_slgcp_1`` drove the partition's 0.27 pF clock
  pin directly, at 1.39 ns of slew and 1.02 ns of delay.

Fixes
-----

All are settings of the top in ``flow/vsr_top.cts.mk``. The partition's
tree stage is unchanged by them.

- The builder adds no balancing delay (``-delay_buffer_derate 0
  -no_insertion_delay``) and places buffers 300 um apart. The gates are
  then taken off its tree, and the free registers are padded at the root
  to 2.9 ns.
- Each gate is hung from the root by a chain of ``sg13g2_buf_8`` every
  400 um, from a ``sg13g2_buf_16`` of its own behind the clock mux. A
  window or canceller gate gets delay cells until its registers meet the
  free registers' mean, then buffers for the last 0.4 ns.
- A partition's gate drives its partition's pin through a
  ``sg13g2_buf_16``. Its boundary registers are delayed behind the gate
  until they clock at least the partition's own insertion (1.54 ns) and
  the buffer's 0.15 ns after the pin. The four pins are then brought to
  the latest of them.
- Clock nets route on Metal4 to TopMetal1, and the tree stage estimates
  them with Metal5's resistance and capacitance.
- The tree gets no non-default rule, because the router restarted its
  iterations each time it took one off a congested clock net.

Results
-------

::

    clocks: clk_core padded by 8 buffers to a register mean of 2.861 ns (target 2.900)
    clocks: u_part0/clk_core at 1.836 ns through 2 cells (target 1.805)
    clocks: u_part1/clk_core at 1.795 ns through 4 cells (target 1.805)
    clocks: u_part2/clk_core at 1.777 ns through 5 cells (target 1.805)
    clocks: u_part3/clk_core at 1.821 ns through 3 cells (target 1.805)
    report: 6_cts clk_core wns -1.807 tns -24.906 endpoints 14533
    report: 6_cts clk_dec wns 1.260 tns 0.000 endpoints 275
    report: 6_cts hold at fast 0.200
    report: 6_cts 72481 cells, 1087390 um2

================================= =============== ===============
Figure, slow corner               top-cts-1       top-cts-2
================================= =============== ===============
``clk_core`` WNS, TNS             -1.055, -158.8  -1.807, -24.9
register insertion, mean          3.380 ns        3.122 ns
partition clock pins              2.37 to 2.73 ns 1.81 to 1.95 ns
hold buffers                      5,409           4,615
cells                             74,650          72,481
================================= =============== ===============

After legalization the partition pins stand at 1.81 to 1.95 ns, against
the plan's 1.1 ns, which 2 mm of wire from the north-centre port to the
outer partitions does not allow. The partitions' registers therefore
clock at about 3.4 ns, later than the top's own. The SRAM clock pins lead
their registers by 0.70 to 1.25 ns (target 0.8). Their chains are sized
before legalization, and legalization moves their buffers.

The worst paths run from the free-entry search
(``u_control/u_free_search/index[2]``) through ingress, dispatch and the
job arbiter to ``g_boundary[2].u_boundary/job_data[63]``: 9.5 ns of
arrival with the launching clock at 3.25 ns. Its last three gates take
2.2 ns, driving 66 to 70 fF of wire towards the boundary register. Next
is ``scan_in[0]`` to partition 0's scan input in the ``func`` mode
(-1.34 ns), a path that the partition's abstract keeps although the mode
holds the scan enable low, then the expiry scan (-0.80 ns).

Global route
------------

A diagnosis route of this database (three congestion iterations) left
9,723 of overflow, most of it over lower bank 1 and the band below it,
where partition 1's bus pins lie under the bank.

.. image:: vsr_top_congestion_cts2.png

The full route was stopped at its 29th extra iteration without having
cleared it. The lower banks are moved off the partitions' pin spans in
top-place-8.
