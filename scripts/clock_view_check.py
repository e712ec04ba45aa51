#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = {
    "tap_spread": 1,
    "tap_slew": 1,
    "slice_view_insertion": 2,
    "slice_registers": 3,
    "top_registers": 3,
    "sram_clock_pins": 3,
    "insertion_max": 1,
    "core_spread": 1,
    "hclk_registers": 2,
}


class Unreadable(Exception):
    pass


def read_taps(path):
    taps = {}
    figures = {}
    delay_cells = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.replace(" mean ", " ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if re.fullmatch(r"u_slice\d+", words[0]) and len(words) == 4:
                taps[words[0]] = [float(word) for word in words[1:]]
            elif words[0] in FIGURES and len(words) == FIGURES[words[0]] + 1:
                figures[words[0]] = [float(word) for word in words[1:]]
            elif words[0] == "clock_cells_added" and len(words) == 2:
                figures[words[0]] = [int(words[1])]
            elif words[0] == "delay_cells":
                delay_cells = line.split(None, 1)[1]
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in FIGURES if name not in figures]
    if delay_cells is None:
        missing.append("delay_cells")
    if len(taps) != 4 or missing:
        raise Unreadable(f"{path}: {len(taps)} taps, missing {', '.join(missing) or 'nothing'}")
    return {"taps": taps, "figures": figures, "delay_cells": delay_cells}


def balance_line(path):
    try:
        text = open(path).read()
    except OSError:
        return "no log"
    found = re.findall(r"^clock balance: (.*)$", text, re.M)
    return found[0] if found else "no balance line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff-taps", required=True, help="the hand-off's report, of the routed tree")
    parser.add_argument("--flow-taps", help="the tree step's database, reported again")
    parser.add_argument("--run-taps", required=True, help="the clock view's run")
    parser.add_argument("--run-log", required=True)
    parser.add_argument("--flow-log", help="the tree step's log")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sources = [("hand-off", args.handoff_taps), ("tree step", args.flow_taps), ("run", args.run_taps)]
    sources = [(name, path) for name, path in sources if path]
    lines = [f"{name}: {path}" for name, path in sources]
    lines.append("")
    reports = {}
    failed = False
    for name, path in sources:
        try:
            reports[name] = read_taps(path)
        except Unreadable as error:
            lines.append(f"FAIL {error}")
            failed = True

    if not failed:
        names = [name for name, _ in sources]
        run = reports["run"]
        lines.append("tap positions (um) and late arrivals (ns); differences are the run's less the others' (ps)")
        for tap in sorted(run["taps"]):
            row = f"{tap:10}"
            for name in names:
                if tap not in reports[name]["taps"]:
                    row += f"  missing in {name}"
                    failed = True
                    continue
                x, y, arrival = reports[name]["taps"][tap]
                row += f"  {name} {x:.2f} {y:.2f} {arrival:.3f}"
                if reports[name]["taps"][tap][:2] != run["taps"][tap][:2]:
                    row += " moved"
                    failed = True
                elif name != "run":
                    row += f" ({1000 * (run['taps'][tap][2] - arrival):+.0f})"
            lines.append(row)
        lines.append("")
        lines.append("figures (ns); the difference is the run's less each other's (ps)")
        for figure in list(FIGURES) + ["clock_cells_added"]:
            if figure not in run["figures"]:
                continue
            row = f"{figure:22}"
            for name in names:
                values = reports[name]["figures"].get(figure)
                if values is None:
                    continue
                row += f"  {name} " + " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in values)
                if name != "run" and figure in FIGURES:
                    row += " (" + " ".join(f"{1000 * (r - v):+.0f}" for v, r in zip(values, run["figures"][figure])) + ")"
            lines.append(row)
        for name in names:
            lines.append(f"{'delay cells, ' + name:22}  {reports[name]['delay_cells']}")
        lines.append("")
        if args.flow_log:
            lines.append(f"tree step's balance: {balance_line(args.flow_log)}")
        lines.append(f"run's balance:       {balance_line(args.run_log)}")
        lines.append("")

    verdict = "finds every tap where the flow placed it" if not failed else "lost or moved a tap, or a report is unreadable"
    lines.append(f"{'FAIL' if failed else 'PASS'} clock view: the run {verdict}")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
