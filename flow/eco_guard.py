#!/usr/bin/env python3
"""ECO guard: compares the routed ECO's timing figures with those it started from.

Exit status 0: no figure got worse, and the ECO's database is the final one. Exit status 3: a figure got worse, and
the stage rule (flow/stages.mk) takes the final database from the detailed route instead. Any other status is an
error (a missing, empty or unparsed report), which stops the flow.
"""
import sys

REJECTED = 3


def read_figures(path, suffix):
    """Figures of one stage's timing summary, whose stage name ends with the suffix"""
    figures = {}
    stage = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if stage is None:
                stage = words[0]
                if not stage.endswith(suffix):
                    sys.exit(f"eco_guard: {path}: stage {stage} is not a {suffix} report")
            if words[0] != stage:
                sys.exit(f"eco_guard: {path}: unexpected line: {line.strip()}")
            if len(words) == 8 and words[2] == "wns":
                figures[("wns", words[1])] = float(words[3])
                figures[("tns", words[1])] = float(words[5])
            elif len(words) == 3 and words[1] == "hold_fast":
                figures[("hold", "fast")] = float(words[2])
            elif len(words) == 5 and words[1] == "cells":
                continue
            else:
                sys.exit(f"eco_guard: {path}: unparsed line: {line.strip()}")
    if ("hold", "fast") not in figures or not any(key[0] == "wns" for key in figures):
        sys.exit(f"eco_guard: {path}: no setup or hold figures")
    return figures


# Compare the routed ECO's figures with those it started from
if len(sys.argv) != 3:
    sys.exit("usage: eco_guard.py BEFORE_REPORT AFTER_REPORT")
before_path, after_path = sys.argv[1], sys.argv[2]
before = read_figures(before_path, "_before")
after = read_figures(after_path, "final")
worse = []
for key, old in sorted(before.items()):
    if key not in after:
        sys.exit(f"eco_guard: {after_path} has no {key[0]} figure for {key[1]}")
    new = after[key]
    print(f"eco_guard: {key[0]} {key[1]}: {old:.3f} -> {new:.3f} ns")
    # A figure that was met may lose slack but must stay met; a missed one must not get worse.
    tolerance = 0.005
    if old >= 0 and new < 0 or old < 0 and new < old - tolerance:
        worse.append(f"{key[0]} {key[1]} {old:.3f} -> {new:.3f}")
if worse:
    print("eco_guard: the ECO left timing worse than it found it: " + ", ".join(worse))
    sys.exit(REJECTED)
print("eco_guard: no figure got worse")
