#!/usr/bin/env python3
"""Wire model calibration against a routed and extracted level"""

import argparse
import collections
import re
import statistics
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net"""
    names = {}
    nets = {}
    current = None
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, name, cap = line.split()
                current = names.get(name, name)
                nets[current] = [float(cap), 0.0]
                section = None
            elif current:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith(("*CAP", "*CONN")):
                    section = None
                elif line.startswith("*END"):
                    current = None
                elif section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        nets[current][1] += float(fields[3])
    if not nets:
        sys.exit(f"calibration: no nets in {path}")
    return nets


def read_nets(path):
    """Kind, pin count, span (um) and guide length per layer (um) of each net"""
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            lengths = dict(zip(fields[4::2], (float(value) / 1000.0 for value in fields[5::2])))
            nets[fields[0]] = (fields[1], int(fields[2]), float(fields[3]), lengths)
    if not nets:
        sys.exit(f"calibration: no nets in {path}")
    return nets


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            clock, pin, time, kind = line.split()
            arrivals[(clock, pin)] = (float(time), kind)
    if not arrivals:
        sys.exit(f"calibration: no clock arrivals in {path}")
    return arrivals


def group_of(pin, kind):
    if kind == "macro":
        return "macro pins"
    unit = pin.split("/")[0]
    return "boundary" if unit.startswith("g_boundary") else unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed-spef", required=True)
    parser.add_argument("--routed", required=True, help="prefix of the routed stage's dumps")
    parser.add_argument("--grt", required=True, help="prefix of the global-route stage's dumps")
    parser.add_argument("--estimate", action="append", default=[], help="LABEL=PREFIX of an estimate's dumps")
    args = parser.parse_args()

    routed = read_spef(args.routed_spef)
    print(f"calibration: {len(routed)} nets in the routed extraction")

    # Fit each layer's capacitance to the routed nets' guide lengths
    grt_nets = read_nets(args.grt + ".nets")
    rows = []
    totals = []
    for name, (kind, pins, span, lengths) in grt_nets.items():
        if name in routed:
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [pins])
            totals.append(routed[name][0])
    if len(rows) < 100:
        sys.exit(f"calibration: only {len(rows)} nets shared by the global route and the extraction")
    fit, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(totals), rcond=None)
    print(f"calibration: capacitance fitted over {len(rows)} nets, fF per um of guide")
    for layer, value in zip(LAYERS + ["per pin"], fit):
        print(f"  {layer:10s} {value * 1000:.4f}")

    # Long two-pin clock nets of the routed stage, per um of span
    routed_nets = read_nets(args.routed + ".nets")
    chains = [(routed[name][0] / span * 1000, routed[name][1] / span)
              for name, (kind, pins, span, lengths) in routed_nets.items()
              if kind == "CLOCK" and pins == 2 and span > 200 and name in routed]
    if not chains:
        sys.exit("calibration: no long two-pin clock net in the routed stage")
    print(f"calibration: {len(chains)} clock chain nets, median {statistics.median(c for c, r in chains):.3f} fF "
          f"and {statistics.median(r for c, r in chains):.3f} ohm per um of span")

    # Arrivals of each estimate against the routed extraction
    reference = read_arrivals(args.routed + ".arrivals")
    print("calibration: routed minus estimated clock arrival at the slow corner, ns")
    print(f"  {'estimate':18s} {'clock':9s} {'group':16s} {'pins':>6s} {'mean':>7s} {'min':>7s} {'max':>7s}")
    for item in args.estimate:
        label, prefix = item.split("=", 1)
        estimate = read_arrivals(prefix + ".arrivals")
        gaps = collections.defaultdict(list)
        for key, (time, kind) in reference.items():
            if key in estimate:
                gaps[(key[0], group_of(key[1], kind))].append(time - estimate[key][0])
        if not gaps:
            sys.exit(f"calibration: {label} shares no clock pin with the routed stage")
        for (clock, group), values in sorted(gaps.items()):
            if len(values) < 4 and group != "macro pins":
                continue
            print(f"  {label:18s} {clock:9s} {group:16s} {len(values):6d} {statistics.mean(values):+7.3f} "
                  f"{min(values):+7.3f} {max(values):+7.3f}")


if __name__ == "__main__":
    main()
