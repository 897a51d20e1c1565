#!/usr/bin/env python3
# VCD window cut

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    options = parser.parse_args()

    scale = None
    start = None
    end = None
    changes = 0
    reals = 0
    reached = False
    scope = []
    clocks = {}
    counts = {}
    with open(options.source) as source, open(options.output, "w") as output:
        for line in source:
            if scale is None and line.strip().startswith("$timescale"):
                text = line.split("$timescale")[1]
                while "$end" not in text:
                    text += next(source)
                unit = text.replace("$end", "").strip()
                scale = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}.get(unit.replace(" ", ""))
                if scale is None:
                    sys.exit(f"POWER FAIL unknown VCD time unit {unit}")
                output.write(f"$timescale {unit} $end\n")
                continue

            # Shift every time stamp so that the window starts at zero, and stop at its end
            if line.startswith("#"):
                stamp = int(line[1:])
                if start is None:
                    start = stamp
                    if abs(stamp * scale - options.from_ns) > 1.0:
                        sys.exit(f"POWER FAIL the dump starts at {stamp * scale} ns, not at {options.from_ns} ns")
                    end = start + round((options.to_ns - options.from_ns) / scale)
                if stamp >= end:
                    reached = True
                    break
                output.write(f"#{stamp - start}\n")
                continue
            # Leave out real variables, the testbench's and the SRAM models' times and periods, which are no nets of
            # the netlist: the power engine's VCD reader takes every value as an integer and stops at the first
            # fraction (stoll)
            if start is None and line.split()[:2] == ["$var", "real"]:
                reals += 1
                continue
            if line[:1] == "r":
                continue

            # Note every one-bit clock port by scope, to count its edges
            if start is None:
                words = line.split()
                if words[:1] == ["$scope"]:
                    scope.append(words[2])
                elif words[:1] == ["$upscope"]:
                    scope.pop()
                elif words[:1] == ["$var"] and words[2] == "1" and words[4].startswith("clk_"):
                    clocks.setdefault(words[3], []).append("/".join(scope) + " " + words[4])
            if start is not None and line[:1] in "01xzb":
                changes += 1
                if line[:1] in "01" and line[1:].strip() in clocks:
                    counts[line[1:].strip()] = counts.get(line[1:].strip(), 0) + 1
            output.write(line)
        if start is None:
            sys.exit(f"POWER FAIL {options.source} holds no time stamp")
        if not reached:
            sys.exit(f"POWER FAIL {options.source} ends before {options.to_ns} ns")
        output.write(f"#{end - start}\n")

    # Write each clock port's edge count within the window
    with open(options.output + ".clocks", "w") as handle:
        handle.write(f"duration_ns {(end - start) * scale}\n")
        for code, names in clocks.items():
            for name in names:
                handle.write(f"{name} {max(counts.get(code, 0) - 1, 0)}\n")
    print(f"power: {options.output} holds {(end - start) * scale:.1f} ns from {options.from_ns:.1f} ns, "
          f"{changes} value changes; {reals} real variables left out")


if __name__ == "__main__":
    main()
