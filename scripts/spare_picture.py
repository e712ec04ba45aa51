#!/usr/bin/env python3
"""Picture of a placed or routed DEF with its spare groups marked, as PNG,
optionally with the wiring of some nets drawn over it and cut to a window."""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orientation))
    if die is None or not components:
        sys.exit("spare picture: no die area or no placed component in " + path)
    return die, components


def read_wires(path, names, units):
    """Segments of the listed nets' regular wiring, in um, by layer."""
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in names} | set(names)
    segments = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as layout:
        text = layout.read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if match.group(1) not in wanted:
            continue
        for statement in re.split(r"\+ ROUTED|NEW", match.group(2))[1:]:
            words = statement.split()
            layer = words[0]
            points = point.findall(statement)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
    return segments


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixel", type=float, default=4.0, help="um a pixel")
    parser.add_argument("--nets", help="file of net names whose wiring is drawn")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.layout)
    pixel = arguments.pixel
    width = int(die[2] / pixel) + 1
    height = int(die[3] / pixel) + 1
    cell_area = numpy.zeros((height, width))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    # cell area by pixel, macros as boxes, spare groups by their extent
    groups = {}
    missing = set()
    for name, master, x, y, _ in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        column, row = int(x / pixel), int(y / pixel)
        group = re.match(r"^(spare_[a-z]+_g\d+)_", name)
        if group:
            box = groups.setdefault(group.group(1), [x, y, x + cell_width, y + cell_height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
        elif cell_width > 50 or cell_height > 50:
            left, bottom = int(x / pixel), int(y / pixel)
            right, top = int((x + cell_width) / pixel), int((y + cell_height) / pixel)
            image[bottom:top, left:right] = (90, 70, 80)
            image[bottom:top, [left, right - 1]] = (200, 160, 180)
            image[[bottom, top - 1], left:right] = (200, 160, 180)
        elif not master.endswith(("fill_1", "fill_2", "fill_4", "fill_8")) and "decap" not in master and "tapvpwrvgnd" not in master:
            if 0 <= row < height and 0 <= column < width:
                cell_area[row, column] += cell_width * cell_height
    if missing:
        sys.exit("spare picture: no LEF size for " + ", ".join(sorted(missing)))
    if not groups:
        sys.exit("spare picture: no spare group in " + arguments.layout)

    density = numpy.clip(cell_area / (pixel * pixel), 0.0, 1.0)
    shade = (40 + 150 * density).astype(numpy.uint8)
    cells = cell_area > 0
    for channel in range(3):
        image[..., channel][cells] = shade[cells]

    # a square of 24 um on each group
    for x0, y0, x1, y1 in groups.values():
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        left, right = int((centre_x - 12) / pixel), int((centre_x + 12) / pixel)
        bottom, top = int((centre_y - 12) / pixel), int((centre_y + 12) / pixel)
        image[max(bottom, 0):top + 1, max(left, 0):right + 1] = (255, 40, 40)

    # wiring of the listed nets, a colour a layer
    if arguments.nets:
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        colours = {"met1": (80, 160, 255), "met2": (60, 230, 90), "met3": (255, 220, 40), "met4": (255, 130, 230)}
        segments = read_wires(arguments.layout, names, 1000.0)
        if not segments:
            sys.exit("spare picture: no wiring of the listed nets in " + arguments.layout)
        for layer, (x0, y0), (x1, y1) in segments:
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) / pixel) + 1
            for step in range(steps + 1):
                column = int((x0 + (x1 - x0) * step / steps) / pixel)
                row = int((y0 + (y1 - y0) * step / steps) / pixel)
                if 0 <= row < height and 0 <= column < width:
                    image[row, column] = colours.get(layer, (255, 255, 255))

    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        image = image[int(y0 / pixel):int(y1 / pixel), int(x0 / pixel):int(x1 / pixel)]
    write_png(arguments.out, numpy.ascontiguousarray(image[::-1]))
    print(f"spare picture: {len(groups)} groups marked, {arguments.out} written")


if __name__ == "__main__":
    main()
