#!/usr/bin/env python3
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/sky130hd")
NAME = "sky130_fd_sc_hd.tlef"

# The PDK's rules m3.7, m4.7 and m5.7 bound the area of a hole in the
# metal, which the platform's technology LEF states for met1 and met2 only.
# Without it the router left a same-net loop on met4 around a hole of under
# 0.2 um2.
HOLE_AREAS = {"met3": "0.2", "met4": "0.2", "met5": "0.14"}


def main(out_dir):
    with open(os.path.join(PLATFORM, "lef", NAME)) as source:
        lines = source.readlines()
    layer = None
    added = set()
    text = []
    for line in lines:
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        if layer in HOLE_AREAS and re.match(r"^\s*MINENCLOSEDAREA\b", line):
            sys.exit(f"{NAME}: {layer} already has a hole area")
        text.append(line)
        if layer in HOLE_AREAS and re.match(r"^\s*AREA\s", line):
            text.append(f"  MINENCLOSEDAREA {HOLE_AREAS[layer]} ;\n")
            added.add(layer)
    if added != set(HOLE_AREAS):
        sys.exit(f"{NAME}: no AREA line on {sorted(set(HOLE_AREAS) - added)}")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, NAME), "w") as target:
        target.writelines(text)


if __name__ == "__main__":
    main(sys.argv[1])
