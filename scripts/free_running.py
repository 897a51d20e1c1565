#!/usr/bin/env python3
# Free-running register count per unit

import argparse
import json
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
GATE_NAME = re.compile(r"(^|[./])(u_gate_\w+|\w+_gate)([./]|$)")


def load(path):
    modules = {}
    for name, body in json.load(open(path))["modules"].items():
        if not body.get("cells") or body.get("attributes", {}).get("blackbox"):
            continue
        driver = {}
        ports = {}
        for port, info in body["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    ports[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
        for cell_name, cell in body["cells"].items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(pin, [])):
                        driver[bit] = (cell_name, pin, index)
        modules[name] = {"cells": body["cells"], "driver": driver, "ports": ports, "body": body}
    return modules


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]$", "", head) if head != name else "(own)"


# Follow a clock pin back to a clock gate or a port of the outermost module
def clock_source(modules, stack, bit):
    while True:
        module_name, prefix = stack[-1]
        module = modules[module_name]
        if isinstance(bit, str):
            return ("constant", bit)
        if bit in module["ports"]:
            port = module["ports"][bit]
            if len(stack) == 1:
                return ("port", port)
            stack = stack[:-1]
            outer_name, outer_prefix = stack[-1]
            instance = prefix[len(outer_prefix):-1]
            connections = modules[outer_name]["cells"][instance]["connections"]
            match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
            bit = connections[match.group(1)][int(match.group(2))] if match else connections[port][0]
            continue
        if bit not in module["driver"]:
            return ("undriven", prefix)
        cell_name, pin, index = module["driver"][bit]
        cell = module["cells"][cell_name]
        kind = cell["type"]
        if GATE.match(kind):
            return ("gate", prefix + cell_name)
        if REPEATER.match(kind):
            bit = cell["connections"]["A"][0]
            continue
        if CLOCK_MUX.match(kind):
            # Take the functional clock, because power is judged in the functional mode
            bit = cell["connections"]["A0"][0]
            continue
        if kind in modules:
            stack = stack + [(kind, prefix + cell_name + ".")]
            bit = modules[kind]["body"]["ports"][pin]["bits"][index]
            continue
        return ("other", f"{prefix}{cell_name} ({kind})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    modules = load(options.netlist_json)
    if options.top not in modules:
        sys.exit(f"POWER FAIL the netlist has no module {options.top}")

    counts = defaultdict(lambda: defaultdict(int))
    gates = set()
    problems = []

    # Walk every register and SRAM clock pin of the level, partitions included
    def visit(stack, unit):
        module_name, prefix = stack[-1]
        for cell_name, cell in modules[module_name]["cells"].items():
            kind = cell["type"]
            name = prefix + cell_name
            row = unit or unit_of(cell_name)
            if kind in modules:
                visit(stack + [(kind, name + ".")], unit or cell_name)
                continue
            if GATE.match(kind):
                gates.add(name)
                continue
            pins = [pin for pin in ("CLK", "GATE", "GATE_N", "A_CLK", "B_CLK") if pin in cell["connections"]]
            column = "sram" if kind.startswith("RM_") else "register"
            for pin in pins:
                source, where = clock_source(modules, stack, cell["connections"][pin][0])
                if source == "gate":
                    counts[row][column + "_gated"] += 1
                elif source == "port":
                    counts[row][column + "_free"] += 1
                else:
                    problems.append(f"{name} pin {pin} is clocked from {source} {where}")

    visit([(options.top, "")], None)

    # Report per unit
    total = defaultdict(int)
    print(f"power: free-running registers of {options.top} by unit (clock pin not behind a clock gate)")
    print(f"  {'unit':<22} {'registers':>9} {'free':>6} {'gated':>6} {'free %':>7} {'SRAM clocks free':>17}")
    for unit in sorted(counts):
        row = counts[unit]
        registers = row["register_free"] + row["register_gated"]
        srams = row["sram_free"] + row["sram_gated"]
        for key in ("register_free", "register_gated", "sram_free", "sram_gated"):
            total[key] += row[key]
        share = 100.0 * row["register_free"] / registers if registers else 0.0
        print(f"  {unit:<22} {registers:>9} {row['register_free']:>6} {row['register_gated']:>6} {share:>6.1f}% "
              f"{row['sram_free']:>8} of {srams}")
    registers = total["register_free"] + total["register_gated"]
    share = 100.0 * total["register_free"] / registers if registers else 0.0
    print(f"  {'total':<22} {registers:>9} {total['register_free']:>6} {total['register_gated']:>6} {share:>6.1f}% "
          f"{total['sram_free']:>8} of {total['sram_free'] + total['sram_gated']}")

    unnamed = sorted(gate for gate in gates if not GATE_NAME.search(gate))
    print(f"power: {len(gates)} clock gates, {len(unnamed)} without a u_gate_* or *_gate instance name")
    for gate in unnamed[:10]:
        print(f"  unnamed gate {gate}")

    for problem in problems[:20]:
        print(f"POWER FAIL {problem}")
    if problems:
        print(f"POWER FAIL {len(problems)} clock pins traced to no gate and no clock port")
        sys.exit(1)
    if registers == 0:
        print("POWER FAIL no register found")
        sys.exit(1)


if __name__ == "__main__":
    main()
