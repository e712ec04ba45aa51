#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings

MAX_CHANNEL_UM = 30.0
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")

# the floorplan keeps logic out of a plain channel by a placement blockage, so
# a gap that blockages cover for at least half of its area counts as plain.
PLAIN_COVER = 0.5


class Missing(Exception):
    pass


def readable(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{what} {path} is missing or empty")
    return path


def slice_utilization(design, sizes, classes, skipped):
    units = design["units"]
    if not design["rows"]:
        raise Missing("the slice DEF has no rows")
    row_height = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][1] * units
    core_area = sum(count * step * row_height for x, y, count, step in design["rows"]) / units ** 2
    cell_area = 0.0
    for name, cell, status, x, y, orient in design["components"]:
        if cell in skipped or classes.get(cell) == "BLOCK":
            continue
        if cell not in sizes:
            raise Missing(f"cell {cell} of {name} is not in the LEF")
        cell_area += sizes[cell][0] * sizes[cell][1]
    return cell_area / core_area, cell_area, core_area


def placement_density(design, sizes, classes):
    # the placer's measure: movable cells over the rows that the taps leave
    tap = "sky130_fd_sc_hd__tapvpwrvgnd_1"
    utilization, cell_area, core_area = slice_utilization(design, sizes, classes, {tap})
    tap_area = sum(sizes[tap][0] * sizes[tap][1] for name, cell, *rest in design["components"] if cell == tap)
    free_area = core_area - tap_area
    rows = len(design["rows"])
    sites = max(count for x, y, count, step in design["rows"])
    return cell_area / free_area, cell_area, free_area, rows, sites


def slice_boxes(design, width, height):
    units = design["units"]
    boxes = {}
    for name, cell, status, x, y, orient in design["components"]:
        if cell != "tc_slice":
            continue
        if status not in ("PLACED", "FIXED"):
            raise Missing(f"slice {name} is not placed")
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x / units, y / units, x / units + across, y / units + up)
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes):
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            if overlap(a[1], a[3], b[1], b[3]) > 0:
                left, right = sorted((a, b))
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            elif overlap(a[0], a[2], b[0], b[2]) > 0:
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            else:
                continue
            found.append((first, second, gap))

    # a slice between the two makes them no neighbours
    neighbours = []
    for first, second, gap in found:
        blocked = any(
            overlap(gap[0], gap[2], box[0], box[2]) > 0 and overlap(gap[1], gap[3], box[1], box[3]) > 0
            for name, box in boxes.items() if name not in (first, second))
        if not blocked:
            neighbours.append((first, second, gap))
    return neighbours


def blockages(path, units):
    text = open(path).read()
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    boxes = []
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else ""):
        boxes.append(tuple(int(value) / units for value in match.groups()))
    return boxes


def covered(gap, boxes):
    area = sum(max(0.0, overlap(gap[0], gap[2], box[0], box[2])) * max(0.0, overlap(gap[1], gap[3], box[1], box[3]))
               for box in boxes)
    return area / max((gap[2] - gap[0]) * (gap[3] - gap[1]), 1e-9)


def cell_area_in(design, sizes, gap):
    units = design["units"]
    area = 0.0
    for name, cell, status, x, y, orient in design["components"]:
        if PHYSICAL_CELL.search(cell) or cell not in sizes or cell == "tc_slice":
            continue
        if gap[0] <= x / units < gap[2] and gap[1] <= y / units < gap[3]:
            area += sizes[cell][0] * sizes[cell][1]
    return area


def main():
    parser = argparse.ArgumentParser(description="slice placement density and plain channel widths")
    parser.add_argument("--slice-floorplan-def", required=True)
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--settings", default="flow/slice/settings.tcl")
    parser.add_argument("--max-channel", type=float, default=MAX_CHANNEL_UM)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []

    def note(line):
        lines.append(line)
        print(line)

    def finish(status):
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return status

    if arguments.max_channel > MAX_CHANNEL_UM:
        note(f"FAIL --max-channel {arguments.max_channel} would relax the {MAX_CHANNEL_UM} um limit")
        return finish(2)

    failed = 0
    try:
        settings = read_settings(readable(arguments.settings, "settings"))
        sizes, classes = read_lef_sizes([readable(settings["cell_lef"], "cell LEF"),
                                         readable(arguments.slice_lef, "slice LEF")])
        if "tc_slice" not in sizes:
            raise Missing(f"{arguments.slice_lef} has no tc_slice")

        # Slice utilization: the specification's 50% is the placement density
        # of the synthesized netlist with its scan flops, at the floorplan.
        # The outline is whole rows and sites, so the figure may miss the
        # target by what one row and one site column change it by. The
        # routed figure, with the tree and repairs, is reported beside it.
        target = float(settings["utilization_target"])
        floorplan = read_def(readable(arguments.slice_floorplan_def, "slice floorplan DEF"))
        density, cell_area, free_area, rows, sites = placement_density(floorplan, sizes, classes)
        rounding = target * (1 / rows + 1 / sites)
        verdict = "pass" if abs(density - target) <= rounding else "FAIL"
        failed += verdict == "FAIL"
        note(f"slice placement density {density:.2%} ({cell_area:.0f} of {free_area:.0f} um2 in {rows} rows "
             f"of {sites} sites), target {target:.0%} within {rounding:.2%} {verdict}")
        if arguments.slice_def:
            slice_design = read_def(readable(arguments.slice_def, "slice DEF"))
            fill_cells = set(settings["fill_cells"].split())
            utilization, cell_area, core_area = slice_utilization(slice_design, sizes, classes, fill_cells)
            note(f"slice routed utilization {utilization:.1%} ({cell_area:.0f} of {core_area:.0f} um2, "
                 f"taps, tree and repairs included), reported only")
        if not arguments.top_def:
            note("FAIL layout targets" if failed else "PASS slice placement density")
            return finish(1 if failed else 0)

        # channels between neighbouring slices
        top_design = read_def(readable(arguments.top_def, "top DEF"))
        width, height = sizes["tc_slice"]
        boxes = slice_boxes(top_design, width, height)
        if len(boxes) != 4:
            raise Missing(f"the top DEF has {len(boxes)} slices, not 4")
        gaps = channels(boxes)
        if not gaps:
            raise Missing("no two slices face each other")
        kept_out = blockages(arguments.top_def, top_design["units"])
        plain = 0
        for first, second, gap in gaps:
            across = min(gap[2] - gap[0], gap[3] - gap[1])
            along = max(gap[2] - gap[0], gap[3] - gap[1])
            share = cell_area_in(top_design, sizes, gap) / max(across * along, 1e-9)
            if covered(gap, kept_out) < PLAIN_COVER:
                note(f"{first} to {second}: {across:.2f} um, open to logic ({share:.0%} cells), not a plain channel")
                continue
            plain += 1
            verdict = "pass" if across <= arguments.max_channel else "FAIL"
            failed += verdict == "FAIL"
            note(f"{first} to {second}: plain channel {across:.2f} um ({share:.0%} cells), "
                 f"limit {arguments.max_channel} {verdict}")
        if not plain:
            raise Missing("no plain channel between the slices")
    except Missing as fault:
        note(f"FAIL {fault}")
        return finish(2)
    except (OSError, KeyError, ValueError, AttributeError) as fault:
        note(f"FAIL unreadable input: {fault!r}")
        return finish(2)

    note("FAIL layout targets" if failed else "PASS layout targets")
    return finish(1 if failed else 0)


if __name__ == "__main__":
    sys.exit(main())
