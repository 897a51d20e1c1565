#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyhold\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
AND2 = re.compile(r"sg13g2_and2_\d+$")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.driver = {}
        self.port_of = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.port_of[bit] = (port, index)
        for cell_name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                bits = cell["connections"].get(pin, [])
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.driver[bit] = (cell_name, pin_name)

    def pin_bit(self, cell_name, pin_name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
        if match:
            return self.cells[cell_name]["connections"][match.group(1)][int(match.group(2))]
        return self.cells[cell_name]["connections"][pin_name][0]

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if "SCD" in cell["connections"]]


class ChainError(Exception):
    pass


# Whether a bit is the scan enable port, through repeaters only
def is_scan_enable(module, bit):
    while not isinstance(bit, str):
        if bit in module.port_of:
            return module.port_of[bit][0] == "scan_en"
        if bit not in module.driver:
            return False
        cell_name, pin = module.driver[bit]
        if not BUFFER.match(module.cells[cell_name]["type"]):
            return False
        bit = module.pin_bit(cell_name, "A")
    return False


# Walk one chain backwards from an output bit to a scan_in bit
def trace(modules, module, bit, prefix, elements, visited):
    inverted = 0
    while True:
        if isinstance(bit, str):
            raise ChainError(f"reaches the constant {bit} at {prefix or 'the level'}")
        if (module.name, prefix, bit) in visited:
            raise ChainError(f"meets a link that is already on a chain, in {prefix or 'the level'}")
        visited.add((module.name, prefix, bit))
        if bit in module.port_of:
            port, index = module.port_of[bit]
            if port != "scan_in":
                raise ChainError(f"reaches the input port {port}[{index}] of {module.name}")
            return index, inverted
        if bit not in module.driver:
            raise ChainError(f"has an undriven link in {prefix or 'the level'}")
        cell_name, pin = module.driver[bit]
        cell = module.cells[cell_name]
        kind = cell["type"]
        full_name = prefix + cell_name

        # Step through repeaters
        if BUFFER.match(kind):
            bit = module.pin_bit(cell_name, "A")
            continue
        if INVERTER.match(kind):
            inverted ^= 1
            bit = module.pin_bit(cell_name, "A")
            continue

        # Count scan flops and lockup latches
        if "SCD" in cell["connections"] and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inverted ^= 1
            elements.append(("flop", full_name, kind))
            bit = module.pin_bit(cell_name, "SCD")
            continue
        if LOCKUP.match(kind) and pin == "Q":
            reset = module.pin_bit(cell_name, "RESET_B")
            if reset != "1" and not (reset in module.driver and
                                     module.cells[module.driver[reset][0]]["type"].startswith("sg13g2_tiehi")):
                raise ChainError(f"passes the lockup latch {full_name}, whose RESET_B is not tied high")
            elements.append(("latch", full_name, kind))
            bit = module.pin_bit(cell_name, "D")
            continue

        # Step through a gate that passes the chain only while the scan enable is high
        if AND2.match(kind):
            inputs = [module.pin_bit(cell_name, "A"), module.pin_bit(cell_name, "B")]
            enables = [is_scan_enable(module, input_bit) for input_bit in inputs]
            if enables.count(True) != 1:
                raise ChainError(f"is driven by {full_name} ({kind}), which is no scan enable gate")
            elements.append(("gate", full_name, kind))
            bit = inputs[enables.index(False)]
            continue

        # Descend into a partition through its own chain
        if kind in modules:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ChainError(f"leaves {full_name} through {pin}, not through a scan output")
            inner = modules[kind]
            inner_bit = inner.ports["scan_out"]["bits"][int(match.group(1))]
            start = len(elements)
            index, inner_inverted = trace(modules, inner, inner_bit, full_name + ".", elements, visited)
            elements.insert(start, ("enter", full_name, f"{match.group(1)}<-{index}"))
            inverted ^= inner_inverted
            bit = module.pin_bit(cell_name, f"scan_in[{index}]")
            continue

        raise ChainError(f"is driven by {full_name} ({kind}, pin {pin}), which is no scan element")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="vsr_despreader")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", help="file for each chain's elements from scan_in on")
    options = parser.parse_args()

    # Read the netlist modules that hold cells
    raw = json.load(open(options.netlist_json))["modules"]
    modules = {name: Module(name, body) for name, body in raw.items()
               if body.get("cells") and not body.get("attributes", {}).get("blackbox")}
    if options.top not in modules:
        sys.exit(f"SCAN FAIL: the netlist has no module {options.top}")
    top = modules[options.top]
    chains = len(top.ports["scan_out"]["bits"])
    instances = sorted(name for name, cell in top.cells.items() if cell["type"] == options.partition)
    print(f"scan: {options.top} has {chains} chains and {len(instances)} partition instances")

    # Count every scan flop of the level, partitions included
    total_flops = len(top.scan_flops())
    if options.partition in modules and options.top != options.partition:
        total_flops += len(instances) * len(modules[options.partition].scan_flops())

    failures = []
    lines = []
    order = []
    on_chains = set()
    visited = set()
    for chain in range(chains):
        elements = []
        try:
            start, inverted = trace(modules, top, top.ports["scan_out"]["bits"][chain], "", elements, visited)
        except ChainError as error:
            flops = sum(1 for element in elements if element[0] == "flop")
            failures.append(f"chain {chain} {error} after {flops} flops, counted from scan_out[{chain}]")
            continue
        elements.reverse()
        order += [f"{chain} {' '.join(element)}" for element in elements]
        if start != chain:
            failures.append(f"chain {chain} starts at scan_in[{start}]")
        flops = [element[1] for element in elements if element[0] == "flop"]
        latches = [element[1] for element in elements if element[0] == "latch"]
        entered = [element for element in elements if element[0] == "enter"]
        on_chains.update(flops)
        route = ", ".join(f"{element[1]} chain {element[2].split('<-')[0]}" for element in entered) or "no partition"
        print(f"scan: chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverted' if inverted else 'not inverted'}, through {route}")
        lines.append(f"+length{chain}={len(flops)} +invert{chain}={inverted}")

        # Hold the top's chains to the planned route through the partitions
        if options.top != options.partition:
            wanted = f"u_part{chain // 2}"
            if [element[1] for element in entered] != [wanted] or entered[0][2] != f"{chain % 2}<-{chain % 2}":
                failures.append(f"chain {chain} does not pass through chain {chain % 2} of {wanted} "
                                f"(found: {route}), so the top's stitching does not reach the partitions yet")

    print(f"scan: {len(on_chains)} of {total_flops} scan flops lie on the chains")
    if len(on_chains) != total_flops:
        failures.append(f"{total_flops - len(on_chains)} scan flops lie on no chain")

    if options.order:
        with open(options.order, "w") as handle:
            handle.write("\n".join(order) + "\n")

    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        sys.exit(1)
    with open(options.plusargs, "w") as handle:
        handle.write(f"+chains={chains}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
