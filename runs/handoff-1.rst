handoff-1: the first hand-off views and their checks
====================================================

``make handoff-views HANDOFF_RUN=handoff-1`` at commit 83b19e1, on the
routed partition of despreader-route-4 and the routed top of top-route-2,
3 threads, then ``make handoff-check`` and ``make handoff-check-bad``. The
views of both levels took 9 minutes on a shared machine, the checks 12.
The manifest names both builds and the SHA-256 of each final database
(partition ``0c277c4c...``, top ``b97fc8c0...``).

The views were then written again from an empty folder at commit 8c9dbd9,
which changed only the documents and the checks. Every file compared equal
by checksum with the first run's but the two parasitics files, which carry
the time they were written; the timing views read from them compared
equal. The manifest of the second run is the one handed off.

Results
-------

::

    handoff-check: PASS layout-vsr_despreader
    handoff-check: PASS ports-vsr_despreader
    handoff-check: PASS arcs-vsr_despreader-slow
    handoff-check: PASS arcs-vsr_despreader-typ
    handoff-check: PASS arcs-vsr_despreader-fast
    handoff-check: PASS sdc-vsr_despreader-func
    handoff-check: PASS sdc-vsr_despreader-shift
    handoff-check: PASS layout-vsr_top
    handoff-check: PASS ports-vsr_top
    handoff-check: FAIL arcs-vsr_top-slow
    handoff-check: FAIL arcs-vsr_top-typ
    handoff-check: FAIL arcs-vsr_top-fast
    handoff-check: PASS sdc-vsr_top-func
    handoff-check: PASS sdc-vsr_top-shift

=============================== ======================== ==========================
Check                           Partition                Top
=============================== ======================== ==========================
abstract against database       367 pins, 452 shapes,    440 pins, 618 shapes,
and GDS                         outline 1,103.52 x       outline 4,559.04 x
                                1,315.44 um, all alike   2,279.34 um, all alike
boundary arcs, largest          1.8 / 1.8 / 1.8 ps       101.1 / 71.8 / 51.4 ps
difference slow / typ / fast                             (decoder ports), 4.6 ps
                                                         at most elsewhere
``clk_dec`` clock tree arcs     0.0 ps                   -2,395 ps at slow
against flat insertion
broken views rejected           5 of 5                   not run
=============================== ======================== ==========================

Each broken copy failed for its own reason, for example::

    layout: vsr_despreader: MISS abstract size (1103040, 1315440) nm against the database outline (0, 0, 1103520, 1315440) nm
    arcs: vsr_despreader slow bad.lib: MISS input dec_enc_wr_en clk_dec setup: model -1.0967 ns, flat -1.1775 ns, difference +80.8 ps
    arcs: vsr_despreader slow bad.lib: MISS no arc in the model for output rep_valid clk_core max (flat 2.9639 ns)
    Error 130: bad.sdc line 16, pin  not found.

The flow's partition views have no wire parasitics
--------------------------------------------------

The first partition view written for the hand-off, in a session that read
the parasitics back, differed from the flow's own view
(``build/vsr_despreader/views/``) in almost every value: the
``clk_core`` pin capacitance was 132 fF against 19 fF. In a session like
flow/views.tcl, ``report_parasitic_annotation`` after
``extract_parasitics`` finds all 50,004 drivers unannotated, and 473 after
``read_spef`` (drivers without loads):

::

    Found 50004 unannotated drivers.
     Wire capacitance: 0.00
    ...
    Found 473 unannotated drivers.
     Wire capacitance: 0.11-0.11

Extraction writes its results into the database without annotating the
timing graph, so the flow's views are timed with no wire at all. This is
also the cause of the difference between the session's timing and the
timing read back that despreader-route-4 found and left unexplained. The
view's constraints also keep the 20 fF port load, which the model adds to
every output table, so the top adds its own load on top of it. The same
boundary-arc check, pointed at the flow's views (``HANDOFF_CHECK_LIB``),
gave:

================================ ============ ============ ============
Largest difference to flat       slow         typ          fast
================================ ============ ============ ============
setup (``rst_core_n``)           -1,802 ps    -1,076 ps    -653 ps
hold (``job_data``)              -317 ps      -216 ps      -160 ps
clock to output (``scan_out``)   -1,285 ps    -841 ps      -556 ps
``clk_core`` latest sink         -411 ps      -304 ps      -228 ps
================================ ============ ============ ============

The top of top-route-2 was built, and signed off in top-signoff-2, with
these views, so its figures at the partition boundary rest on them. The
hand-off's views read the parasitics back and leave the port driver, the
port load and the derates out, and they match flat timing within 1.8 ps.
flow/views.tcl is not changed here, since the partition flow is being
reworked elsewhere.

The top's view misses at the decoder ports
------------------------------------------

At the top, every figure outside the decoder ports agrees with flat timing
within 4.6 ps. The decoder ports differ by 48.5 ps (partition 0) to
103 ps (partition 3) at slow, setup pessimistic and hold optimistic on the
inputs, and the outputs early. The decoder ports connect straight to the
partitions' pins, so these arcs are the partition's view seen through the
top's wires. The partition's view holds scalar checks made for a clock
with no slew at its pins, and at the top the ``clk_dec`` pins are driven
by long chains along the south edge. With the check's script changed by
hand to put 0.3 ns of slew on both clock ports, the partition's own view
differed from its flat timing by 154 ps at slow, which confirms the cause.
The change was not kept.

The top's ``clk_dec`` clock tree path arcs end at the partitions' clock
pins (0.80 to 1.66 ns at slow) instead of the partitions' registers (1.89
to 4.06 ns flat). For ``clk_core`` the arcs agree, because the top's own
registers are both the earliest and the latest sinks. The integration notes
give the flat figures in their place.

Not run or not checked
----------------------

- The broken-view cases ran on the partition's views only.
- No view of the ``shift`` mode was written or compared.
- The constraints written back were read without error, but their timing
  was not compared with that of the project's own files.
- The views were not read by any tool outside OpenROAD, OpenSTA and
  KLayout.
