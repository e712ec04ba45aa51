import argparse
import sys

import klayout.db as db

# layer, fill layer, highest density; the PDK's density rules ask at least
# 40% clear area on li1 and met1 to met4 and 24% on met5 over the chip
LAYERS = [
    ("li1", 67, (56, 28), 0.60),
    ("met1", 68, (36, 28), 0.60),
    ("met2", 69, (41, 28), 0.60),
    ("met3", 70, (34, 28), 0.60),
    ("met4", 71, (51, 28), 0.60),
    ("met5", 72, (59, 28), 0.76),
]

# datatypes that are no metal of the layer: vias and the like
SKIPPED_DATATYPES = {5, 10, 44}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.dbbox()
area = box.width() * box.height()
print(f"{args.gds}: {top.name}, {box.width():.2f} x {box.height():.2f} um")

failures = 0
for name, number, fill, limit in LAYERS:
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = info.layer == number and info.datatype not in SKIPPED_DATATYPES
        if metal or (info.layer, info.datatype) == fill:
            region += db.Region(top.begin_shapes_rec(index))
    # every cell draws li1 and met1, so a block without them was not read
    if region.is_empty() and name in ("li1", "met1"):
        print(f"FAIL {name}: no shapes found")
        failures += 1
        continue
    region.merge()
    density = region.area() * layout.dbu ** 2 / area
    verdict = "pass" if density <= limit else "FAIL"
    if density > limit:
        failures += 1
    print(f"{verdict} {name}: density {100 * density:.1f}%, at most {100 * limit:.0f}%")

print(f"metal density: {'failed' if failures else 'passed'}")
sys.exit(1 if failures else 0)
