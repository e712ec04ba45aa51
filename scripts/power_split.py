#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

REPAIR = re.compile(r"^(rebuffer|remap|hold|load_slew|split|max_cap|max_length|input|output|antbuf|antload|ANTENNA)_?\d+$")
CLOCK = re.compile(r"^(clkbuf|clknet|clock_)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
CATEGORIES = ["spare cells", "clock leaves of spares", "clock tree, other", "repair's cells", "rest"]


def spare_leaves(path):
    drivers = set()
    inside = False
    pins = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                pins = []
            head = line.split("+", 1)[0]
            pins += [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(head)]
            if "+" in line or line.rstrip().endswith(";"):
                if any(inst.startswith("spare_") and pin == "CLK" for inst, pin in pins):
                    drivers |= {inst for inst, pin in pins if CLOCK.match(inst)}
                pins = []
    return drivers


def category(name, leaves):
    if name.startswith("spare_"):
        return "spare cells"
    if name in leaves:
        return "clock leaves of spares"
    if CLOCK.match(name):
        return "clock tree, other"
    if REPAIR.match(name):
        return "repair's cells"
    return "rest"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "INSTANCES_TSV", "FINAL_DEF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    totals = {}
    for label, table, layout in args.run:
        leaves = spare_leaves(layout)
        power = defaultdict(float)
        count = defaultdict(int)
        with open(table) as stream:
            next(stream)
            for line in stream:
                name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                if re.search(r"__(fill|tapvpwrvgnd|decap)", cell):
                    continue
                key = category(name, leaves)
                power[key] += float(total) * 1e3
                count[key] += 1
        totals[label] = (power, count)

    labels = [run[0] for run in args.run]
    with open(args.out, "w") as out:
        out.write("category" + "".join(f"\t{label} cells\t{label} mW" for label in labels) + "\n")
        for key in CATEGORIES + ["all"]:
            row = [key]
            for label in labels:
                power, count = totals[label]
                if key == "all":
                    row += [str(sum(count.values())), f"{sum(power.values()):.3f}"]
                else:
                    row += [str(count[key]), f"{power[key]:.3f}"]
            out.write("\t".join(row) + "\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
