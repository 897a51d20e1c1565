#!/usr/bin/env python3
# Broken scan chain netlists

import argparse
import re
import sys

FLOP = re.compile(r"^ (sg13g2_sdf\w+) (\S+ ?) \((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["enable", "swap"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.netlist).read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2000:
        sys.exit(f"scan_break: only {len(flops)} scan flops in {options.netlist}")

    # Take flops far apart in the file, so that the break sits inside a chain and not at its ends
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    pins = {match: dict(re.findall(r"\.(\w+)\((.*?)\)(?=,|$)", match.group(3), re.S)) for match in (first, second)}

    if options.mode == "enable":
        # Tie one flop's scan enable low, so that it captures its functional input while shifting
        body = re.sub(r"\.SCE\((.*?)\)(?=,|$)", ".SCE(1'b0)", first.group(3), flags=re.S)
        edits = [(first, body)]
        print(f"scan_break: {first.group(2).strip()} has SCE tied low")
    else:
        # Swap the scan inputs of two flops
        edits = []
        for match, other in ((first, second), (second, first)):
            body = re.sub(r"\.SCD\((.*?)\)(?=,|$)", lambda _: f".SCD({pins[other]['SCD']})", match.group(3), flags=re.S)
            edits.append((match, body))
        print(f"scan_break: {first.group(2).strip()} and {second.group(2).strip()} swap their SCD nets")

    # Apply the edits from the end, so that earlier offsets stay valid
    for match, body in sorted(edits, key=lambda edit: edit[0].start(3), reverse=True):
        text = text[:match.start(3)] + body + text[match.end(3):]
    with open(options.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
