#!/usr/bin/env python3
# Idle to full-load power ratio

import argparse
import pathlib
import re
import sys

NUMBER = r"([-+0-9.eE]+)"


def read_total(path):
    text = path.read_text() if path.exists() else ""
    match = re.search(rf"^Total\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
    if not match:
        raise ValueError(f"no Total line in {path}")
    return float(match.group(4))


def read_instances(path):
    if not path.exists():
        raise ValueError(f"no report {path}")
    total = 0.0
    rows = 0
    for line in path.read_text().splitlines():
        match = re.match(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$", line)
        if match:
            total += float(match.group(4))
            rows += 1
        elif line.strip() and not re.match(r"\s*(Internal|Power|-+|Instance|\(Watts\))", line.strip()):
            raise ValueError(f"unread line in {path}: {line.strip()}")
    return total, rows


def read_annotation(path):
    text = path.read_text() if path.exists() else ""
    found = {key: int(value) for key, value in re.findall(r"^(vcd|unannotated)\s+(\d+)", text, re.M)}
    if "vcd" not in found or "unannotated" not in found:
        raise ValueError(f"no annotation summary in {path}")
    return found["vcd"], found["vcd"] + found["unannotated"]


# Power of one simulated copy: standard cells, SRAMs and hardened blocks apart
def copy_power(folder, name, minimum):
    annotated, pins = read_annotation(folder / f"{name}.annotation")
    share = 100.0 * annotated / pins if pins else 0.0
    if share < minimum:
        raise ValueError(f"{folder.name} {name}: only {annotated} of {pins} pins ({share:.1f}%) have simulated activity")
    total = read_total(folder / f"{name}.rpt")
    sram, _ = read_instances(folder / f"{name}.sram")
    block, _ = read_instances(folder / f"{name}.block")
    return {"cells": (total - sram - block) * 1e3, "srams": sram * 1e3, "annotated": share}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="folder of the idle reports")
    parser.add_argument("--full", required=True, help="folder of the full-load reports")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=COPY,COPY...")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--plan", type=float, default=10.0)
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity, in %%")
    options = parser.parse_args()

    idle_folder = pathlib.Path(options.idle)
    full_folder = pathlib.Path(options.full)
    print(f"power: idle reports from {idle_folder}, full-load reports from {full_folder}")
    print(f"  {'level':<16} {'copy':<10} {'idle cells':>11} {'idle SRAMs':>11} {'full cells':>11} {'full SRAMs':>11} "
          f"{'annotated':>10}")

    sums = {}
    failures = []
    for entry in options.level:
        level, copies = entry.split("=")
        level_sum = {"idle_cells": 0.0, "idle_srams": 0.0, "full_cells": 0.0, "full_srams": 0.0}
        for copy in copies.split(","):
            try:
                idle = copy_power(idle_folder, f"{level}.{copy}", options.annotated)
                full = copy_power(full_folder, f"{level}.{copy}", options.annotated)
            except ValueError as error:
                failures.append(str(error))
                continue
            print(f"  {level:<16} {copy:<10} {idle['cells']:>8.4f} mW {idle['srams']:>8.4f} mW {full['cells']:>8.4f} mW "
                  f"{full['srams']:>8.4f} mW {min(idle['annotated'], full['annotated']):>9.1f}%")
            for key in ("cells", "srams"):
                level_sum["idle_" + key] += idle[key]
                level_sum["full_" + key] += full[key]
        sums[level] = level_sum
    sums["total"] = {key: sum(level[key] for level in sums.values()) for key in next(iter(sums.values()))}

    # Judge the whole receiver's idle power, SRAMs included, against its full-load standard-cell power. The levels'
    # own ratios are reported only, because the limit is set for the receiver and the top holds the units that stay on.
    print(f"power: idle power against full-load standard-cell power, limit {options.limit:.0f}% for the total, "
          f"plan {options.plan:.0f}%")
    for name, level in sums.items():
        if level["full_cells"] <= 0.0:
            failures.append(f"{name} has no full-load standard-cell power")
            continue
        ratio = 100.0 * (level["idle_cells"] + level["idle_srams"]) / level["full_cells"]
        cells_only = 100.0 * level["idle_cells"] / level["full_cells"]
        if name != "total":
            verdict = "reported"
        elif ratio > options.limit:
            verdict = "over the limit"
            failures.append(f"total idle power is {ratio:.1f}% of full-load standard-cell power, "
                            f"over the limit of {options.limit:.0f}%")
        else:
            verdict = "over the plan" if ratio > options.plan else "within the plan"
        print(f"  {name:<16} idle {level['idle_cells'] + level['idle_srams']:8.4f} mW of full-load cells "
              f"{level['full_cells']:9.4f} mW: {ratio:5.1f}% ({cells_only:.1f}% without SRAMs), {verdict}")

    for failure in failures:
        print(f"POWER FAIL {failure}")
    if failures:
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    main()
