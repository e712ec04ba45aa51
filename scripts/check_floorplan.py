#!/usr/bin/env python3
import argparse
import os
import re
import sys

# R0 edge of each port group, with core_clk at the centre
PIN_SIDES = [
    (r"lane\[", "west"),
    (r"(vert_out_sum|vert_in_sum|rank_addr|rank_code|coarse_sum|cfg_addr|cfg_wdata|cfg_rdata)\[|(rank_fault|cfg_wr|cfg_rd)$", "north"),
    (r"(horiz_out_sum|horiz_in_sum|slice_id)\[|(bx_phase|bcr|rst_n)$", "east"),
    (r"(scan_in|scan_out)\[|(scan_en|test_mode)$", "south"),
]
MACRO_ORIENTATIONS = {"N", "FS"}
BUFFER_CELL = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_\d+$")


def read_settings(path):
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd"))
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2).strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda m: environment.get(m.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), ""), value)
        values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            word = line.split()
            if word[:1] == ["MACRO"]:
                macro = word[1]
            elif macro and word[:1] == ["SIZE"]:
                sizes[macro] = (float(word[1]), float(word[3]))
            elif macro and word[:1] == ["CLASS"]:
                classes[macro] = word[1]
    return sizes, classes


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in match.group(1).split(";\n")] if match else []


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    design["components"] = []
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", item)
        if match:
            name, cell = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|UNPLACED|COVER)(?: \( (-?\d+) (-?\d+) \) (\S+))?", item)
            status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
            design["components"].append((name, cell, status, int(x or 0), int(y or 0), orient))
    design["pins"] = []
    for item in sections(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        if match:
            design["pins"].append((match.group(1), layer and layer.group(1), place and tuple(int(v) for v in place.groups()), use and use.group(1)))
    design["nets"] = {}
    for item in sections(text, "NETS"):
        match = re.match(r"- (\S+)", item)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", "\n".join(sections(text, "SPECIALNETS"))))
    design["special_stripes"] = re.findall(r"(?:ROUTED|NEW) met4 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \)", "\n".join(sections(text, "SPECIALNETS")))
    design["route_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", "\n".join(sections(text, "NETS"))))
    return design


def placement_density(floorplan, settings, sizes, classes):
    units = floorplan["units"]
    tap = "sky130_fd_sc_hd__tapvpwrvgnd_1"
    row_height = sizes[tap][1] * units
    free_area = sum(r[2] * r[3] * row_height for r in floorplan["rows"]) / units ** 2
    cell_area = 0.0
    for name, cell, status, x, y, orient in floorplan["components"]:
        if classes.get(cell) == "BLOCK" or cell not in sizes:
            continue
        if cell == tap:
            free_area -= sizes[cell][0] * sizes[cell][1]
        else:
            cell_area += sizes[cell][0] * sizes[cell][1]
    rows = len(floorplan["rows"])
    sites = max(r[2] for r in floorplan["rows"])
    return cell_area / free_area, float(settings["utilization_target"]) * (1 / rows + 1 / sites)


def check(design, settings, sizes, classes, floorplan=None):
    faults = []
    units = design["units"]
    lx, ly, ux, uy = design["die"]

    # utilization: the placement density of the synthesized netlist at the
    # floorplan, within what one row and one site column change it by
    if not design["rows"]:
        faults.append("no rows")
        return faults
    row_height = sizes.get("sky130_fd_sc_hd__tapvpwrvgnd_1", (0.46, 2.72))[1] * units
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    for name, cell, status, x, y, orient in design["components"]:
        if cell not in sizes:
            faults.append(f"{name}: cell {cell} is not in the LEF")
    if floorplan is None:
        faults.append("no floorplan DEF for the placement density")
    else:
        density, rounding = placement_density(floorplan, settings, sizes, classes)
        target = float(settings["utilization_target"])
        print(f"placement density {density:.4f} (target {target:.2f} within {rounding:.4f})")
        if abs(density - target) > rounding:
            faults.append(f"placement density {density:.4f} is off the target {target:.2f} by more than {rounding:.4f}")

    # keep-outs: cells inside the core, clock pin clear of the straps
    for name, cell, status, x, y, orient in design["components"]:
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        width, height = (v * units for v in sizes.get(cell, (0, 0)))
        if classes.get(cell) != "BLOCK" and not (core[0] <= x and x + width <= core[2] and core[1] <= y and y + height <= core[3]):
            faults.append(f"{name} lies outside the core")

    # pin sides and layers
    names = {pin[0] for pin in design["pins"]}
    for name, layer, place, use in design["pins"]:
        if use in ("POWER", "GROUND"):
            if layer != settings["max_routing_layer"]:
                faults.append(f"supply pin {name} is on {layer}, not on {settings['max_routing_layer']}")
            continue
        if place is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = place
        if name == "core_clk":
            centre = ((lx + ux) / 2, (ly + uy) / 2)
            if layer != settings["clock_pin_layer"] or max(abs(x - centre[0]), abs(y - centre[1])) > 5 * units:
                faults.append(f"core_clk is at ({x / units}, {y / units}) on {layer}, not at the centre on {settings['clock_pin_layer']}")
            for width, stripe in design["special_stripes"]:
                if abs(int(stripe) - x) < int(width) / 2 + 1 * units:
                    faults.append(f"core_clk lies under the met4 strap at x {int(stripe) / units}")
            continue
        distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        side = min(distances, key=distances.get)
        expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            faults.append(f"pin {name} has no side in the floorplan")
        elif side != expected or distances[side] > 1 * units:
            faults.append(f"pin {name} is on the {side} edge, not on the {expected} edge")
        wanted = settings["pin_layer_horizontal"] if expected in ("west", "east") else settings["pin_layer_vertical"]
        if expected and layer != wanted:
            faults.append(f"pin {name} is on {layer}, not on {wanted}")
    for required in ("core_clk", "scan_en", "lane[0]", "rank_fault"):
        if required not in names:
            faults.append(f"pin {required} is missing")

    # macros
    for name, cell, status, x, y, orient in design["components"]:
        if classes.get(cell) == "BLOCK" and orient not in MACRO_ORIENTATIONS:
            faults.append(f"macro {name} has orientation {orient}")

    # routing layers
    allowed = {f"met{n}" for n in range(1, int(settings["max_routing_layer"][3:]) + 1)} | {"li1"}
    if settings["max_routing_layer"] != "met4" or settings["min_routing_layer"] != "met1":
        faults.append(f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}, not met1 to met4")
    for layer in (design["special_layers"] | design["route_layers"] | {pin[1] for pin in design["pins"] if pin[1]}) - allowed:
        faults.append(f"layer {layer} is above {settings['max_routing_layer']}")

    faults.extend(check_chains(design, int(settings["scan_chains"])))
    return faults


def check_chains(design, chains):
    faults = []
    cells = {name: cell for name, cell, *rest in design["components"]}
    pins_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pins_of[(instance, pin)] = net
    flops = {instance for instance, pin in pins_of if pin == "SCD"}
    flops |= {name for name, cell in cells.items() if re.search(r"__s(e)?df", cell)}

    def loads(net):
        return design["nets"].get(net, [])

    def next_stop(net, seen):
        # walk from a net through buffers to the next scan data pin or scan output
        stops = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads(current):
                if instance == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                elif pin == "SCD":
                    stops.append((instance, pin))
                elif pin == "A" and instance in cells and BUFFER_CELL.search(cells[instance]):
                    queue.append(pins_of.get((instance, "X")))
        return stops

    on_chain = set()
    for chain in range(chains):
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        length = 0
        seen = set()
        while True:
            stops = next_stop(net, seen)
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops ({len(stops)} next stops)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if instance in on_chain:
                faults.append(f"chain {chain} passes {instance} twice")
                break
            on_chain.add(instance)
            length += 1
            net = pins_of.get((instance, "Q"))
        print(f"chain {chain}: {length} flops")
    # spare flops stay off the chains with their scan enable tied low
    spares = {flop for flop in flops if flop.startswith("spare_")}
    for spare in sorted(spares & on_chain):
        faults.append(f"spare flop {spare} is on a chain")
    for spare in sorted(spares):
        enable = design["nets"].get(pins_of.get((spare, "SCE")), [])
        if not any(pin == "LO" and "conb" in cells.get(instance, "") for instance, pin in enable):
            faults.append(f"spare flop {spare} has its scan enable not tied low")
    if spares:
        print(f"spare flops: {len(spares)}, on no chain")
    missing = flops - on_chain - spares
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return faults


# the top: slices and SRAM pairs by instance number, and the port sides
TOP_MACROS = {
    "u_slice0": "N", "u_slice1": "FS", "u_slice2": "S", "u_slice3": "FN",
    "u_stream.u_buffer.u_sram0.u_macro": "FS", "u_stream.u_buffer.u_sram1.u_macro": "FS",
    "u_stream.u_buffer.u_sram2.u_macro": "N", "u_stream.u_buffer.u_sram3.u_macro": "N",
}
TOP_PIN_SIDES = [
    (r"(in_lane\[|fast_bcr$|core_clk$|core_rst_n$)", "west"),
    (r"out_lane\[", "east"),
    (r"(h\w+|scan_\w+|test_mode)(\[|$)", "south"),
]
TOP_LAYERS = {"li1", "met1", "met2", "met3", "met4", "met5"}


def check_top(design, sizes, classes):
    faults = []
    units = design["units"]
    lx, ly, ux, uy = design["die"]
    boxes = {}
    for name, cell, status, x, y, orient in design["components"]:
        if classes.get(cell) != "BLOCK":
            continue
        width, height = (v * units for v in sizes[cell])
        boxes[name] = (x, y, x + width, y + height)
        wanted = TOP_MACROS.get(name)
        if wanted is None:
            faults.append(f"macro {name} has no place in the floorplan")
        elif orient != wanted:
            faults.append(f"macro {name} has orientation {orient}, not {wanted}")
        if status not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"macro {name} is not placed")
        if not (lx <= x and x + width <= ux and ly <= y and y + height <= uy):
            faults.append(f"macro {name} lies outside the die")
    for missing in sorted(set(TOP_MACROS) - set(boxes)):
        faults.append(f"macro {missing} is missing")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"macros {first} and {second} overlap")

    # SRAM pairs: the southern pair's write ports (north edge under FS) and
    # the northern pair's (south edge under N) face the band's level
    srams = [boxes[name] for name in names if "u_sram" in name]
    slices = [boxes[name] for name in names if name.startswith("u_slice")]
    if len(srams) == 4 and len(slices) == 4:
        band_south = min(box[3] for box in slices)
        band_north = max(box[1] for box in slices)
        lower = [boxes[f"u_stream.u_buffer.u_sram{n}.u_macro"] for n in (0, 1)]
        upper = [boxes[f"u_stream.u_buffer.u_sram{n}.u_macro"] for n in (2, 3)]
        if max(box[3] for box in lower) > band_south or min(box[1] for box in upper) < band_north:
            faults.append("an SRAM pair reaches into the band's level, so the band's east end is not open")
        print(f"SRAM pairs end {max(box[3] for box in lower) / units:.2f} and begin {min(box[1] for box in upper) / units:.2f} um, "
              f"band {band_south / units:.2f} to {band_north / units:.2f} um")

    # pin sides and layers
    lower_middle = upper_middle = None
    if len(srams) == 4:
        lower_middle = (lower[0][1] + lower[0][3]) / 2
        upper_middle = (upper[0][1] + upper[0][3]) / 2
    for name, layer, place, use in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = place
        distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        side = min(distances, key=distances.get)
        expected = next((edge for pattern, edge in TOP_PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            faults.append(f"pin {name} has no side in the floorplan")
            continue
        if side != expected or distances[side] > 1 * units:
            faults.append(f"pin {name} is on the {side} edge, not on the {expected} edge")
        wanted = "met3" if expected in ("west", "east") else "met2"
        if layer != wanted:
            faults.append(f"pin {name} is on {layer}, not on {wanted}")
        if name == "core_clk" and y - ly > 12 * units:
            faults.append(f"core_clk is {(y - ly) / units:.2f} um up the west edge, not at the south-west corner")
        bit = re.match(r"out_lane\[(\d+)\]", name)
        if bit and lower_middle is not None:
            if int(bit.group(1)) < 64 and y > lower_middle:
                faults.append(f"pin {name} lies above the middle of the southern SRAM pair")
            if int(bit.group(1)) >= 64 and y < upper_middle:
                faults.append(f"pin {name} lies below the middle of the northern SRAM pair")
    for required in ("core_clk", "hclk", "in_lane[0]", "out_lane[127]", "scan_in[0]"):
        if required not in {pin[0] for pin in design["pins"]}:
            faults.append(f"pin {required} is missing")

    # routing layers
    for layer in (design["special_layers"] | design["route_layers"] | {pin[1] for pin in design["pins"] if pin[1]}) - TOP_LAYERS:
        faults.append(f"layer {layer} is above met5")
    return faults


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed slice, or the floorplan of the top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--top", action="store_true", help="check the top's floorplan")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and slice LEF for --top")
    parser.add_argument("--floorplan-def", help="the floorplan, before any cell is added, for the placement density")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    if arguments.top:
        sizes, classes = read_lef_sizes(arguments.lef)
        faults = check_top(design, sizes, classes)
        for fault in faults:
            print(f"FAIL {fault}")
        print("top floorplan check:", "failed" if faults else "passed")
        return 1 if faults else 0
    settings = read_settings(arguments.settings)
    sizes, classes = read_lef_sizes([settings["cell_lef"]])
    floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
    faults = check(design, settings, sizes, classes, floorplan)
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check:", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
