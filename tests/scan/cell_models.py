#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gate_cells(paths):
    names = []
    for path in paths:
        cell = None
        for line in liberty_text(path).splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            elif "clock_gating_integrated_cell" in line and cell:
                names.append(cell)
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.liberty if not os.path.isfile(path)]
    if missing:
        sys.exit("cell models: no such Liberty file: " + " ".join(missing))

    if shutil.which(args.yosys) is None:
        sys.exit(f"cell models: {args.yosys} is not installed")

    # cells without a function (the clock gates) are left out by yosys
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    commands += f"write_verilog -noattr {args.out}.yosys"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run([args.yosys, "-q", "-p", commands], env=environment)
    if result.returncode != 0:
        sys.exit("cell models: yosys failed")

    gates = clock_gate_cells(args.liberty)
    if not gates:
        sys.exit("cell models: no clock gate found in the Liberty files")

    with open(f"{args.out}.yosys") as handle:
        models = handle.read()
    with open(args.out, "w") as handle:
        handle.write(models)
        for name in gates:
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n")
            handle.write("  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            handle.write("endmodule\n")
    os.remove(f"{args.out}.yosys")
    count = models.count("\nmodule ") + models.startswith("module ")
    print(f"cell models: {count} cells from Liberty, {len(gates)} clock gates")


if __name__ == "__main__":
    main()
