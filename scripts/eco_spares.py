#!/usr/bin/env python3
"""Spare list of the patched top: the placement stage's list with each cell
that the patch uses marked, and the counts that are left."""
import argparse
import collections
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    joins = collections.defaultdict(list)
    for line in open(args.connections):
        fields = line.split()
        if len(fields) == 4 and fields[0].startswith("spare_"):
            joins[fields[0]].append(f"{fields[1]}={fields[3]}")

    lines = open(args.spares).read().splitlines()
    cells = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and re.match(r"spare_\w+_g\d+_", fields[0]):
            cells[fields[0]] = fields[1]
    missing = sorted(set(joins) - set(cells))
    if missing:
        raise SystemExit(f"eco spares: not in the spare list: {' '.join(missing)}")

    used = collections.Counter(cells[name] for name in joins)
    used_groups = collections.Counter(re.match(r"(spare_\w+_g\d+)_", name).group(1) for name in joins)
    out = []
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("spare_cells"):
            out.append(line)
            out.append(f"spare_cells_used {len(joins)}")
            out.append(f"spare_cells_left {len(cells) - len(joins)}")
        elif line.startswith("cell count"):
            section = "cells"
            out.append("cell count used left")
        elif line.startswith("group centre_x"):
            section = "groups"
            out.append(line + " used")
        elif section == "cells" and len(fields) == 2:
            count = int(fields[1])
            out.append(f"{fields[0]:30s} {count:4d} {used[fields[0]]:4d} {count - used[fields[0]]:4d}")
        elif section == "groups" and len(fields) == 3:
            out.append(f"{line} {used_groups[fields[0]]:3d}")
        elif len(fields) == 4 and fields[0] in cells:
            state = " ".join(joins[fields[0]]) if fields[0] in joins else "spare"
            out.append(f"{line}  {state}")
        else:
            out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco spares: {len(joins)} used, {len(cells) - len(joins)} left")


if __name__ == "__main__":
    main()
