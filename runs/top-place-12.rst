top-place-12: control unit registered for timing
================================================

top-place-11 placed the top after the control unit's restructuring and
missed setup badly:

::

    5_place clk_core wns -4.461 tns -7582.057 endpoints 15274
    5_place hold_fast -1.836

Of its 2,399 failing endpoints, 1,536 were the entry registers (word,
finish code, accept flag) and 256 their clock gates, all reached from the
dispatcher's entry index through the ingress's decisions, the update
port's select, a 256-way decode and the per-entry update logic. Another
256 were the boundary registers' job data, reached from the free search
through the ingress's SRAM request, the table SRAM's grant, the
dispatcher's job request and the job arbiter. The worst path took 12.1 ns
against 7.7 ns, through several nets of 256 loads that placement had to
buffer.

The RTL at commit fb00659 takes the ingress and report updates into an
update register, with the entry index decoded into group and line, and
writes the entries from it a cycle later. Reads and the free mask show a
waiting update. A dispatch is written from its own register, and the
ingress claims the port from a register. The dispatcher writes the
partition back before it asks for the job, the job arbiter registers the
job word, and the error increments are registered. The top was then
synthesized and placed with the flow's settings unchanged:

::

    report: 5_place clk_core wns -2.037 tns -160.381 endpoints 15544
    report: 5_place clk_smp wns 14.814 tns 0.000 endpoints 899
    report: 5_place clk_dec wns 1.633 tns 0.000 endpoints 276
    report: 5_place hold at fast -1.472
    report: 5_place 53003 cells, 909218 um2

================================ ============== ==============
Figure                           top-place-11   top-place-12
================================ ============== ==============
``clk_core`` WNS                 -4.461 ns      -2.037 ns
``clk_core`` TNS                 -7,582 ns      -160.4 ns
failing ``clk_core`` endpoints   2,399          110
top logic cells (size check)     38,184         39,124
================================ ============== ==============

The 110 endpoints that still fail were counted on the placed database
with estimated parasitics at the slow corner. 106 of them lie behind the
entry table's read port: the expiry scan's pointer and report (-2.037
ns), the report builder's packet (-1.825 ns), the update register
(-1.539 ns) and the ingress's entry state (-1.309 ns). On the worst path
the select reaches the multiplexer at 1.4 ns, and the multiplexer's 256
ways take another 6.2 ns, two of its nets driven by single-strength
gates at 1.0 and 1.2 ns each. The other four endpoints are the
partitions' ``rst_core_n`` pins, from the core reset synchronizer, by
0.02 to 0.24 ns. The read port needs a pipeline stage of its own, with the
read select decoded and registered a cycle ahead, and its readers moved
by a cycle.

Later stages were not run on this placement, so hold, the clock tree and
routing were not judged.
