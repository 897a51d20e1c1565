despreader-place-4: repair buffer chains removed
================================================

The same RTL as ``despreader-place-3``, with ``test_mode`` freed during
``repair_design`` and with the removal of chained repair buffers that
``top-place-1`` called for. This is the placed database from which the
partition's abstract and its three timing views were written, one corner in
each session.

============  ==========  ==========
clock         WNS (ns)    TNS (ns)
============  ==========  ==========
``clk_core``  +0.508      0.000
``clk_dec``   +2.899      0.000
============  ==========  ==========

The step found no chained repair buffer in the partition, and the result is
that of ``despreader-place-3`` to the picosecond, with 46,755 cells in
704,825 um2. The electrical report is now empty. The floorplan check passed
with 829 checks, and ``make ci-early`` passed the early sign-off run on this
database. The picture ``vsr_despreader_place.png`` was made from it by
``flow/image.py``.
