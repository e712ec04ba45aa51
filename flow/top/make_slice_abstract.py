#!/usr/bin/env python3
import argparse

# sky130hd tracks
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
MET4_PITCH, MET4_OFFSET = 0.92, 0.46

EDGE_BITS = 21
COARSE_BITS = 23
ADDR_BITS = 6
CODE_BITS = 9
CFG_ADDR_BITS = 8
CFG_WDATA_BITS = 10
CFG_RDATA_BITS = 32

PIN_WIDTH = 0.3
PIN_DEPTH = 1.0
STRAP_WIDTH = 1.6
STRAP_PITCH = 27.14
STRAP_OFFSET = 13.57


def bus(name, width, direction):
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


def paired(outputs, inputs):
    # Each output bit sits next to the input bit of the same number, so that
    # in every mirrored pair of copies it lands opposite its partner.
    return [pin for pair in zip(outputs, inputs) for pin in pair]


def port_groups(top_k):
    lane = bus("lane", 96, "INPUT")
    neighbour_vertical = paired(bus("vert_out_sum", 2 * EDGE_BITS, "OUTPUT"), bus("vert_in_sum", 2 * EDGE_BITS, "INPUT"))
    neighbour_horizontal = paired(bus("horiz_out_sum", 2 * EDGE_BITS, "OUTPUT"), bus("horiz_in_sum", 2 * EDGE_BITS, "INPUT"))
    control = (
        [("rst_n", "INPUT"), ("bx_phase", "INPUT"), ("bcr", "INPUT")]
        + bus("slice_id", 2, "INPUT")
        + [("cfg_wr", "INPUT"), ("cfg_rd", "INPUT")]
        + bus("cfg_addr", CFG_ADDR_BITS, "INPUT")
        + bus("cfg_wdata", CFG_WDATA_BITS, "INPUT")
        + bus("cfg_rdata", CFG_RDATA_BITS, "OUTPUT")
    )
    ranked = (
        bus("rank_addr", top_k * ADDR_BITS, "OUTPUT")
        + bus("rank_code", top_k * CODE_BITS, "OUTPUT")
        + [("rank_fault", "OUTPUT")]
        + bus("coarse_sum", 2 * COARSE_BITS, "OUTPUT")
    )
    scan = [("scan_en", "INPUT"), ("test_mode", "INPUT")] + bus("scan_in", 2, "INPUT") + bus("scan_out", 2, "OUTPUT")
    return lane, neighbour_vertical, neighbour_horizontal, control, ranked, scan


def on_track(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def spread(pins, begin, end, pitch, offset):
    # pins evenly over [begin, end], each on its own track
    step = (end - begin) / max(len(pins), 1)
    if step < pitch:
        raise SystemExit(f"{len(pins)} pins do not fit in {end - begin:.1f} um")
    places = []
    last = None
    for index, pin in enumerate(pins):
        at = on_track(begin + (index + 0.5) * step, pitch, offset)
        if last is not None and at <= last:
            at = last + pitch
        places.append((pin, at))
        last = at
    return places


def straps(width):
    shapes = []
    x = STRAP_OFFSET
    net = 0
    while x + STRAP_WIDTH / 2 < width - 2.0:
        shapes.append(("VPWR" if net == 0 else "VGND", x))
        net ^= 1
        x += STRAP_PITCH / 2
    return shapes


def clock_place(width, height, strap_shapes):
    # nearest met4 track to the centre that keeps 2 um from every strap
    centre = on_track(width / 2, MET4_PITCH, MET4_OFFSET)
    for step in range(200):
        for x in (centre + step * MET4_PITCH, centre - step * MET4_PITCH):
            if all(abs(x - strap) > STRAP_WIDTH / 2 + 2.0 for _, strap in strap_shapes):
                return x, on_track(height / 2, MET3_PITCH, MET3_OFFSET)
    raise SystemExit("no room for the clock pin")


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def write_lef(args):
    width, height = args.width, args.height
    lane, vertical, horizontal, control, ranked, scan = port_groups(args.top_k)
    pins = []

    # west edge: lanes
    for (name, direction), y in spread(lane, 20.0, height - 20.0, MET3_PITCH, MET3_OFFSET):
        pins.append((name, direction, "met3", (0.0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2)))

    # east edge: horizontal neighbour
    for (name, direction), y in spread(horizontal, 20.0, height - 20.0, MET3_PITCH, MET3_OFFSET):
        pins.append((name, direction, "met3", (width - PIN_DEPTH, y - PIN_WIDTH / 2, width, y + PIN_WIDTH / 2)))

    # north edge: vertical neighbour to the west, control in the middle,
    # ranked list at the east end, which is nearest the merge in every copy
    north = (
        spread(vertical, 10.0, 0.36 * width, MET2_PITCH, MET2_OFFSET)
        + spread(control, 0.38 * width, 0.52 * width, MET2_PITCH, MET2_OFFSET)
        + spread(ranked, 0.54 * width, width - 10.0, MET2_PITCH, MET2_OFFSET)
    )
    for (name, direction), x in north:
        pins.append((name, direction, "met2", (x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height)))

    # south edge: scan
    for (name, direction), x in spread(scan, 0.45 * width, 0.55 * width, MET2_PITCH, MET2_OFFSET):
        pins.append((name, direction, "met2", (x - PIN_WIDTH / 2, 0.0, x + PIN_WIDTH / 2, PIN_DEPTH)))

    strap_shapes = straps(width)
    clock_x, clock_y = clock_place(width, height, strap_shapes)
    clock_rect = (clock_x - 0.8, clock_y - 0.8, clock_x + 0.8, clock_y + 0.8)

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO tc_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN tc_slice 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, layer, box in pins:
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        {rect(*box)}",
            "    END",
            f"  END {name}",
        ]
    lines += [
        "  PIN core_clk",
        "    DIRECTION INPUT ;",
        "    USE CLOCK ;",
        "    PORT",
        "      LAYER met4 ;",
        f"        {rect(*clock_rect)}",
        "    END",
        "  END core_clk",
    ]
    for net, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER met4 ;"]
        for strap_net, x in strap_shapes:
            if strap_net == net:
                lines.append(f"        {rect(x - STRAP_WIDTH / 2, 2.0, x + STRAP_WIDTH / 2, height - 2.0)}")
        lines += ["    END", f"  END {net}"]

    # met1 to met3 closed; met4 closed between the straps and around the clock pin
    lines.append("  OBS")
    for layer in ("met1", "met2", "met3"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0.0, 0.0, width, height)}"]
    lines.append("    LAYER met4 ;")
    edges = [0.0]
    for _, x in strap_shapes:
        edges += [x - STRAP_WIDTH / 2 - 0.4, x + STRAP_WIDTH / 2 + 0.4]
    edges.append(width)
    for left, right in zip(edges[0::2], edges[1::2]):
        if right - left <= 0:
            continue
        if left < clock_rect[0] and clock_rect[2] < right:
            hole = (clock_rect[0] - 0.4, clock_rect[1] - 0.4, clock_rect[2] + 0.4, clock_rect[3] + 0.4)
            lines.append(f"      {rect(left, 0.0, right, hole[1])}")
            lines.append(f"      {rect(left, hole[3], right, height)}")
            lines.append(f"      {rect(left, hole[1], hole[0], hole[3])}")
            lines.append(f"      {rect(hole[2], hole[1], right, hole[3])}")
        else:
            lines.append(f"      {rect(left, 0.0, right, height)}")
    lines += ["  END", "END tc_slice", "", "END LIBRARY", ""]

    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    print(f"tc_slice {width:.2f} x {height:.2f} um, {len(pins) + 1} signal pins, "
          f"clock pin at ({clock_x:.2f}, {clock_y:.2f}), {len(strap_shapes)} met4 straps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=625.6)
    parser.add_argument("--height", type=float, default=625.6)
    parser.add_argument("--top-k", type=int, default=8)
    parser.add_argument("--out", required=True)
    write_lef(parser.parse_args())


if __name__ == "__main__":
    main()
