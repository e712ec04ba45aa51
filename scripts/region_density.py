#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import read_def, read_lef_sizes

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def regions(design, sizes, classes):
    units = design["units"]
    boxes = {}
    for name, cell, status, x, y, orient in design["components"]:
        if classes.get(cell) == "BLOCK":
            width, height = sizes[cell]
            boxes[name] = (x / units, y / units, x / units + width, y / units + height, cell)
    slices = [box for box in boxes.values() if box[4] == "tc_slice"]
    srams = [box for box in boxes.values() if box[4] == SRAM]
    if len(slices) != 4 or len(srams) != 4:
        raise SystemExit(f"found {len(slices)} slices and {len(srams)} SRAMs")
    die = [value / units for value in design["die"]]
    slice_west = min(box[0] for box in slices)
    slice_east = max(box[2] for box in slices)
    band = (slice_west, min(box[3] for box in slices), slice_east, max(box[1] for box in slices))
    sram_west = min(box[0] for box in srams)
    sram_east = max(box[2] for box in srams)
    lower_top = min(box[3] for box in srams if box[1] < band[1])
    upper_bottom = max(box[1] for box in srams if box[1] > band[1])
    lower_bottom = min(box[1] for box in srams)
    upper_top = max(box[3] for box in srams)
    return [
        ("band", band),
        ("top region", (slice_east, lower_top, die[2], upper_bottom)),
        ("south read strip", (sram_west, die[1], sram_east, lower_bottom)),
        ("north read strip", (sram_west, upper_top, sram_east, die[3])),
        ("corridor beside the SRAMs", (slice_east, die[1], sram_west, lower_top)),
        ("corridor beside the SRAMs", (slice_east, upper_bottom, sram_west, die[3])),
    ]


def overflow(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        value = int(match.group(1))
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        cells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    return cells


def main():
    parser = argparse.ArgumentParser(description="cell density and global-route overflow by region of the top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="the global router's congestion report")
    arguments = parser.parse_args()

    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    totals = {}
    for name, box in regions(design, sizes, classes):
        area, cells, over = totals.get(name, (0.0, 0.0, 0))
        totals[name] = (area + (box[2] - box[0]) * (box[3] - box[1]), cells, over)
    placed = []
    for name, cell, status, x, y, orient in design["components"]:
        if classes.get(cell) == "BLOCK" or re.search(r"__(fill|decap|tapvpwrvgnd)_", cell) or cell not in sizes:
            continue
        width, height = sizes[cell]
        placed.append((x / units + width / 2, y / units + height / 2, width * height))
    region_list = regions(design, sizes, classes)
    for x, y, area in placed:
        for name, box in region_list:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                region_area, cells, over = totals[name]
                totals[name] = (region_area, cells + area, over)
                break
    if arguments.congestion:
        for x, y, value in overflow(arguments.congestion):
            for name, box in region_list:
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    region_area, cells, over = totals[name]
                    totals[name] = (region_area, cells, over + value)
                    break
    print(f"{'region':28} {'area um2':>10} {'cells um2':>10} {'density':>8} {'overflow':>9}")
    for name, (area, cells, over) in totals.items():
        print(f"{name:28} {area:10.0f} {cells:10.0f} {cells / area:8.1%} {over if arguments.congestion else '':>9}")
    if arguments.congestion:
        print(f"{'whole die':28} {'':>10} {'':>10} {'':>8} {sum(v for x, y, v in overflow(arguments.congestion)):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
