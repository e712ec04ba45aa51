#!/usr/bin/env python3
import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SOURCE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")


def liberty_copy(out_dir):
    # the macro's address and mask pins carry a 0.04 ns transition limit that
    # no cell meets, so the copy drops it and the SDC sets a max transition.
    name = f"{MACRO}_TT_1p8V_25C.lib"
    with open(os.path.join(SOURCE, "lib", name)) as source:
        text = source.read()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"{name}: no pin transition limit found")
    with open(os.path.join(out_dir, name), "w") as target:
        target.write(text)


def lef_copy(out_dir):
    # input pins get a gate area, because the macro LEF has none and the
    # router would otherwise see no antenna on nets into the macro.
    name = f"{MACRO}.lef"
    lines = []
    direction = None
    with open(os.path.join(SOURCE, "lef", name)) as source:
        for line in source:
            lines.append(line)
            word = line.split()
            if word[:1] == ["PIN"]:
                direction = None
            elif word[:1] == ["DIRECTION"]:
                direction = word[1]
                if direction == "INPUT":
                    lines.append("    ANTENNAGATEAREA 0.06 ;\n")
    with open(os.path.join(out_dir, name), "w") as target:
        target.writelines(lines)


if __name__ == "__main__":
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    liberty_copy(out_dir)
    lef_copy(out_dir)
