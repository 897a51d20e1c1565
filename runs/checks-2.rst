checks-2: reset simulation on the elaborated RTL, and the layout checks on the top's clock tree
===============================================================================================

The project's own checks were run on the RTL of commit 748173e and on the
clock-tree database of top-cts-2, with the partition's final database of
despreader-route-3. The top has no final database yet, so the checks that
need one were pointed at ``6_cts.odb`` (``HOLD_TOP_DB``,
``CLOCKS_TOP_DB``, ``FLOORPLAN_TOP_DB``), and they estimate its parasitics
from placement. Flat timing, the scan shift simulation and idle power were
not run, since they need the routed top.

================================= =============================================== ========
Check                             Figure                                          Verdict
================================= =============================================== ========
reset, four-state (``reset-sim``) both control outputs known 260 ns after release  pass
reset, bad case                   ``desc_out_valid`` unknown, as it must be        fails
hold area (``hold-area``)         partition 1.12%, top 6.93%, total 2.65%          pass
clock tree (``level-clocks``)     top insertion 5.691 ns latest, spread 2.941 ns   miss
floorplan (``level-floorplan``)   channel between partitions 0 and 1 40.32 um      miss
================================= =============================================== ========

Four-state reset
----------------

Icarus cannot parse the RTL itself (a named struct literal, packed-array
parameters, element writes indexed by a loop variable), so the check now
elaborates the RTL with the synthesis front end (``read_slang``, ``proc``,
``bwmuxmap``) and simulates the written Verilog with the kit's cell and
SRAM models. An if statement in the RTL becomes a mux there, so an
unknown select gives an unknown result instead of the else branch, which
makes the check stricter, not looser.

::

    reset: desc_in_ready      judged    1 bits,  0 unknown, value 1
    reset: desc_out_valid     judged    1 bits,  0 unknown, value 0
    RESET PASS
    RESET FAIL desc_out_valid is x at 465.000 ns, 261.900 ns after release
    reset-sim-bad: the missing reset was found

Layout figures
--------------

::

    hold: vsr_top: 4615 hold buffers, 75361.1 um2 of 1087389.9 um2 standard-cell area in 72481 cells, 6.93% (limit 10%)
    hold: total, partition x 4: 6707 hold buffers, 109522.6 um2 of 4126705.8 um2 standard-cell area in 271557 cells, 2.65% (limit 10%)
    tree: vsr_top clk_core slow registers 6509 insertion_mean 3.742 min 2.750 max 5.691 spread 2.941
    floorplan: vsr_top: MISS channel u_part0 to u_part1 is 40.32 um
    floorplan: vsr_top: cells and SRAMs over the core less partitions: 53.7% (start 52%)

The clock check estimates the top's clock wires with the kit's default
clock resistance, four times that of Metal5, which the tree stage no
longer uses. It reads the mean insertion 0.62 ns later than the tree
stage (3.742 against 3.122 ns), and its figures are to be read again on
the routed top. Of the top's 4,615 delay cells, 4,249 sit in the boundary modules, on
paths into the boundary registers. Those registers clock at the
partitions' mean or later, which the tree stage estimates at 0.6 to
1.2 ns after the free-running registers that feed their job inputs. The
tree stage delays them by at least the partition's insertion behind the
partition's pin, and their own subtrees, 1.7 to 2.1 ns deep, already
exceed it for partitions 0 and 3.
