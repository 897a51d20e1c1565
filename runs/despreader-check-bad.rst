despreader-check-bad: the floorplan check rejects a bad case
============================================================

``make vsr_despreader.floorplan-check-bad`` runs the floorplan and scan check
on the bad settings ``tests/cases/floorplan_bad_settings.mk`` and on a copy of
the ``despreader-place-3`` database that ``tests/cases/floorplan_bad_layout.tcl``
damages: the symbol ring is turned to R0, ``dec_sym_rd_en`` is moved to the
north edge and one scan flop is taken off its chain. The target passes only if
the check fails on both parts.

Lines from the check::

    check: FAIL starting utilization is set to 60%, not 53%
    check: FAIL signals route up to TopMetal1, not Metal5
    check: the bad floorplan case was rejected, as it must be
    check: FAIL port dec_sym_rd_en is on the 'top' edge, not the 'bottom' edge
    check: FAIL the symbol ring is R0, not MX with its pins up
    check: FAIL 1707 cells lie in macro keep-outs
    check: FAIL chain 0 does not end at scan_out[0]
    check: FAIL 4683 scan flops are on no chain or on several
    check: the bad placed case was rejected, as it must be

The same check passes on the unchanged database with 829 checks. It does not
test routing layers of signal wires, because nothing is routed yet. It holds
the flow's top layer setting and the port layers instead.
