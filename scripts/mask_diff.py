#!/usr/bin/env python3
"""Masks that differ between two GDS files of one design: the merged shapes
of each layer, through the whole hierarchy, are compared by XOR. Fails when a
layer outside the allowed list differs."""
import argparse
import sys

import klayout.db as db

NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly",
    (66, 44): "licon1", (67, 20): "li1", (67, 16): "li1.pin", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 44): "via", (69, 20): "met2",
    (69, 16): "met2.pin", (69, 44): "via2", (70, 20): "met3", (70, 16): "met3.pin",
    (70, 44): "via3", (71, 20): "met4", (71, 16): "met4.pin", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (78, 44): "hvtp", (81, 4): "areaid.sc", (236, 0): "prBoundary",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ")
    parser.add_argument("--layers", nargs="*", help="compare these layers only")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    store = db.DeepShapeStore()
    store.threads = 8

    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 5 or info.layer == 83:
                continue
            if args.layers is None or layer_name(info) in args.layers:
                infos[(info.layer, info.datatype)] = info
    if not infos:
        sys.exit("mask diff: no layer to compare")

    lines = [f"{'layer':12s} {'xor_polygons':>12s} {'xor_area_um2':>13s}"]
    changed = []
    for key in sorted(infos):
        info = infos[key]
        regions = []
        for layout in (before, after):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        lines.append(f"{layer_name(info):12s} {count:12d} {area:13.3f}")
        if count:
            changed.append(layer_name(info))

    outside = [name for name in changed if name not in args.allow]
    lines.append("")
    lines.append(f"changed: {' '.join(changed) if changed else 'none'}")
    lines.append(f"{'FAIL' if outside else 'PASS'} layers outside {' '.join(args.allow) or 'none'}: {' '.join(outside) or 'none'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
