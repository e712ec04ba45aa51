#!/usr/bin/env python3
import re
import sys

# The abstract blocks all of met4 over the slice, its clock pin included, so
# the router finds no via access to that pin from met5 and runs the clock
# across the obstruction on met4 instead. The met4 obstruction is cut into
# four rectangles around a window 1.0 um larger than the pin on every side.
MARGIN = 1.0

path = sys.argv[1]
text = open(path).read()

pin = re.search(r"PIN core_clk\b.*?LAYER met4 ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
if not pin:
    sys.exit(f"{path}: no met4 shape for core_clk")
px0, py0, px1, py1 = (float(value) for value in pin.groups())

obstruction = re.search(r"(\n    LAYER met4 ;\n)\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n(?=\s*(LAYER|END))",
                        text[text.index("\n  OBS"):])
if not obstruction:
    sys.exit(f"{path}: no single met4 obstruction to cut")
ox0, oy0, ox1, oy1 = (float(value) for value in obstruction.groups()[1:5])
wx0, wy0, wx1, wy1 = px0 - MARGIN, py0 - MARGIN, px1 + MARGIN, py1 + MARGIN
pieces = [
    (ox0, oy0, ox1, wy0),
    (ox0, wy1, ox1, oy1),
    (ox0, wy0, wx0, wy1),
    (wx1, wy0, ox1, wy1),
]
rects = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in pieces)
start = text.index("\n  OBS") + obstruction.start()
end = text.index("\n  OBS") + obstruction.end()
text = text[:start] + obstruction.group(1) + rects + text[end:]
open(path, "w").write(text)
print(f"clock window: met4 obstruction opened at {wx0:.2f} {wy0:.2f} {wx1:.2f} {wy1:.2f}")
