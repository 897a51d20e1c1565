top-grt-9: the top's tree stage without clock wire repeaters (trial)
====================================================================

top-eco-rounds-1 left the top's clock tree at 4.686 ns latest and
1.865 ns spread at slow, and its idle power over the limit. top-route-8
had added ``repair_clock_nets -max_wire_length 400`` after the tree
builder (``CLOCK_MAX_WIRE``), which put 202 buffers on 128 clock wires to
bring the clock slew down, and lengthened partition 3's boundary-register
branch to the latest of the level. Since top-eco-rounds-1 the ECO buffers
the far clock pins itself (eight buffers took 24 pins under 0.18 ns at
slow), so the repeaters may no longer be needed.

The trial ran the committed flow at 1405dc4 with ``CLOCK_MAX_WIRE``
removed from ``flow/vsr_top.cts.mk``, in a scratch checkout with its own
build folder, from top-route-8's placement to the global route on 8
threads. The change is not on main.

::

    [INFO RSZ-0047] Found 12 long wires.
    [INFO RSZ-0048] Inserted 14 buffers in 12 nets.
    clocks: u_part3/clk_core at 2.243 ns, its boundary registers at 3.492 ns through 0 cells (target 3.081)
    report: 7_grt clk_core wns -0.389 tns -1.941 endpoints 15729
    report: 7_grt hold at fast -0.058

The 12 long wires are the tree builder's own repair at its default
length. On the flow's estimates at slow:

================================== ================ ================
                                   top-route-8      without the
                                   (repeaters)      repeaters
================================== ================ ================
tree stage, ``clk_core`` WNS       +0.076 ns        -0.158 ns
tree stage, insertion mean / max   3.380 / 4.624 ns 3.271 / 4.328 ns
tree stage, spread                 1.798 ns         1.443 ns
global route, ``clk_core`` WNS     -0.733 ns        -0.389 ns
global route, ``clk_core`` TNS     -39.716 ns       -1.941 ns
global route, hold at fast         -0.134 ns        -0.058 ns
global route, insertion max        4.999 ns         4.413 ns
global route, spread               2.102 ns         1.481 ns
global route, overflow             none             none
cells after the global route       59,801           59,385
================================== ================ ================

The global route reads 0.34 ns better on setup and the tree 0.59 ns
shorter at its latest register, with 416 fewer cells. The trial stopped at
the global route: the clock slew of the far registers, which the repeaters
had cured, was not measured, and would fall to the ECO's clock buffers.
The routed figures, idle power and the sign-off of this tree remain to be
run. The insertion still misses the level's 3.0 ns and the 0.8 ns spread
by far.
