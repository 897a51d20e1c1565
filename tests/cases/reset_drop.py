#!/usr/bin/env python3
# RTL copy with one reset removed

import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", default="rtl/vsr_link_egress.sv")
    parser.add_argument("--register", default="desc_out_valid")
    parser.add_argument("output")
    options = parser.parse_args()

    # Copy the whole RTL, then edit only the copy
    output = pathlib.Path(options.output)
    shutil.rmtree(output, ignore_errors=True)
    shutil.copytree("rtl", output)
    target = output / pathlib.Path(options.file).name
    lines = target.read_text().splitlines(keepends=True)

    # Drop the register's assignment inside the first reset branch that holds it
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if \(!rst\w*_n\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end else begin", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(options.register)}\s*<=", line):
            del lines[number]
            target.write_text("".join(lines))
            print(f"reset_drop: {target} line {number + 1} removed: {line.strip()}")
            return
    sys.exit(f"reset_drop: no reset of {options.register} in {options.file}")


if __name__ == "__main__":
    main()
