#!/usr/bin/env python3
"""Compares the total capacitance by net of SPEF files (each D_NET's total,
as the file states it), for the clock nets and for all nets that the files
share. The first file is the reference; nets that one file lacks are
named and left out, and a file with no net read fails."""
import argparse
import re
import sys

CLOCK = re.compile(r"clk|clknet|gclk|clock")


def load(path):
    names = {}
    totals = {}
    with open(path) as stream:
        for line in stream:
            mapped = re.match(r"\*(\d+) (\S+)", line)
            if mapped and not totals:
                names["*" + mapped.group(1)] = mapped.group(2)
                continue
            net = re.match(r"\*D_NET (\S+) (\S+)", line)
            if net:
                name = names.get(net.group(1), net.group(1)).replace("\\", "")
                totals[name] = float(net.group(2))
    if not totals:
        sys.exit(f"FAIL {path}: no D_NET read")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True)
    args = parser.parse_args()
    if len(args.label) != len(args.spef) or len(args.spef) < 2:
        sys.exit("FAIL give a label for each SPEF, two or more")
    files = [load(path) for path in args.spef]
    reference = files[0]
    for label, totals in zip(args.label[1:], files[1:]):
        shared = [n for n in reference if n in totals]
        if not shared:
            sys.exit(f"FAIL {label}: no net in both files")
        apart = sorted(set(reference) ^ set(totals))
        if apart:
            print(f"{label}: {len(apart)} nets not in both files, left out: {' '.join(apart[:5])}")
        for kind, nets in (("clock nets", [n for n in shared if CLOCK.search(n)]), ("all nets", shared)):
            ref = sum(reference[n] for n in nets)
            other = sum(totals[n] for n in nets)
            ratios = sorted(totals[n] / reference[n] for n in nets if reference[n] > 0.001)
            print(f"{kind:10s} {len(nets):6d}  {args.label[0]} {ref:9.3f} pF  {label} {other:9.3f} pF  ratio {other / ref:.4f}"
                  f"  by net over 1 fF {ratios[0]:.3f} to {ratios[-1]:.3f}")


if __name__ == "__main__":
    main()
