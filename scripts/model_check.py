#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("in_lane", "input", "core_clk", r"in_lane\[\d+\]"),
    ("fast_bcr", "input", "core_clk", r"fast_\w+"),
    ("haddr", "input", "hclk", r"haddr\[\d+\]"),
    ("hwdata", "input", "hclk", r"hwdata\[\d+\]"),
    ("hwrite", "input", "hclk", r"hwrite"),
    ("hsel", "input", "hclk", r"hsel"),
    ("htrans", "input", "hclk", r"htrans\[\d+\]"),
    ("hsize", "input", "hclk", r"hsize\[\d+\]"),
    ("hready", "input", "hclk", r"hready"),
    ("out_lane", "output", "core_clk", r"out_lane\[\d+\]"),
    ("hrdata", "output", "hclk", r"hrdata\[\d+\]"),
    ("hreadyout", "output", "hclk", r"hreadyout"),
    ("hresp", "output", "hclk", r"hresp"),
]

# the worse of two figures: a larger setup, hold or late output time, or an
# earlier early output time
KINDS = {"input": ["setup", "hold"], "output": ["output_late", "output_early"]}
WORSE = {"setup": max, "hold": max, "output_late": max, "output_early": min}


class Unreadable(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1) or match.group(3):
            continue
        yield match.group(2) or match.group(4) or match.group(5)


def parse(text):
    """Liberty as nested groups: (kind, arguments, attributes, subgroups)."""
    stream = list(tokens(text))
    index = 0

    def peek():
        if index >= len(stream):
            raise Unreadable("the file ends inside a group")
        return stream[index]

    def take():
        nonlocal index
        token = peek()
        index += 1
        return token

    def expect(token):
        if peek() != token:
            raise Unreadable(f"expected '{token}' and found '{peek()}' (token {index})")
        take()

    def arguments():
        expect("(")
        values = []
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        expect(")")
        return values

    def group(kind, args):
        attributes = {}
        subgroups = []
        expect("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take()
                attributes[name] = take().strip('"')
                expect(";")
            elif peek() == "(":
                values = arguments()
                if index < len(stream) and stream[index] == "{":
                    subgroups.append(group(name, values))
                else:
                    attributes[name] = values
                    if index < len(stream) and stream[index] == ";":
                        take()
            else:
                raise Unreadable(f"unexpected '{peek()}' after '{name}' (token {index})")
        expect("}")
        return (kind, args, attributes, subgroups)

    name = take()
    library = group(name, arguments())
    if index != len(stream):
        raise Unreadable(f"text after the library (token {index})")
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_at(table, template, pin_capacitance):
    """The table's value at zero transition and no load beyond the pin's own."""
    kind, _, attributes, _ = table
    rows = [numbers(row) for row in attributes["values"]]
    axes = []
    for axis in ("1", "2"):
        variable = template.get("variable_" + axis)
        if variable is None:
            break
        index = numbers(attributes.get("index_" + axis, template["index_" + axis])[0])
        if "transition" in variable:
            axes.append((index, 0.0))
        elif "capacitance" in variable:
            axes.append((index, pin_capacitance))
        else:
            raise Unreadable(f"{kind}: axis {variable} is not a transition or a load")
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    if len(axes) == 0:
        return rows[0][0]

    def weights(index, at):
        if len(index) == 1:
            return [(0, 1.0)]
        step = 0
        while step < len(index) - 2 and at > index[step + 1]:
            step += 1
        share = (at - index[step]) / (index[step + 1] - index[step])
        return [(step, 1.0 - share), (step + 1, share)]

    first = weights(*axes[0])
    second = weights(*axes[1]) if len(axes) == 2 else [(0, 1.0)]
    return sum(w1 * w2 * rows[i][j] for i, w1 in first for j, w2 in second)


def model_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    library = parse(text)
    units = (library[2].get("time_unit"), library[2].get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        raise Unreadable(f"{path}: units {units}, not ns and pF")
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")

    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(subgroup for subgroup in group[3] if subgroup[0] == "pin")

    figures = {}
    for _, names, attributes, subgroups in pins:
        if len(names) != 1:
            raise Unreadable(f"{path}: a pin group names {names}")
        name = names[0]
        for timing in subgroups:
            if timing[0] != "timing":
                continue
            timing_type = timing[2].get("timing_type")
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type)
            if timing_type == "rising_edge":
                kind = "output_early" if "sdf_cond" in timing[2] else "output_late"
            if kind is None:
                continue
            tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint")}.get(
                kind, ("cell_rise", "cell_fall"))
            for table in timing[3]:
                if table[0] not in tables:
                    continue
                edge = "rise" if table[0] in ("rise_constraint", "cell_rise") else "fall"
                capacitance = float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", 0.0)))
                template = templates.get(table[1][0]) if table[1] and table[1][0] != "scalar" else {}
                if template is None:
                    raise Unreadable(f"{path}: {name}: no template {table[1][0]}")
                try:
                    value = table_at(table, template, capacitance)
                except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
                    raise Unreadable(f"{path}: {name}: {table[0]} cannot be read ({error})")
                key = (name, kind, edge)
                if key in figures:
                    value = WORSE[kind](value, figures[key][0])
                figures[key] = (value, timing[2].get("related_pin"))
    return figures


def design_figures(path):
    figures = {}
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["figure"]:
            if len(words) != 5:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            figures[(words[1], words[2], words[3])] = float(words[4])
        elif line.startswith("FAIL") or line.startswith("INCOMPLETE"):
            raise Unreadable(f"{path}:{number}: {line}")
        elif line.startswith("PASS"):
            passed = True
    if not passed:
        raise Unreadable(f"{path}: the timing run did not finish")
    return figures


def compare(corner, model, design, bound):
    rows = []
    problems = []
    for group, direction, clock, pattern in GROUPS:
        ports = re.compile(pattern)
        for kind in KINDS[direction]:
            model_values = {key: value for key, value in model.items() if key[1] == kind and ports.fullmatch(key[0])}
            design_values = {key: value for key, value in design.items() if key[1] == kind and ports.fullmatch(key[0])}
            wrong_clock = sorted({key[0] for key, (_, related) in model_values.items() if related != clock})
            only_model = sorted({key[0] for key in model_values} - {key[0] for key in design_values})
            only_design = sorted({key[0] for key in design_values} - {key[0] for key in model_values})
            if wrong_clock:
                problems.append(f"{corner} {group} {kind}: arcs not on {clock} at {', '.join(wrong_clock[:4])}")
            if only_model or only_design:
                problems.append(f"{corner} {group} {kind}: arcs only in the model at {', '.join(only_model[:4]) or 'none'}, "
                                f"paths only in the design at {', '.join(only_design[:4]) or 'none'}")
            if not model_values or not design_values:
                problems.append(f"{corner} {group} {kind}: no figure in the {'model' if not model_values else 'design'}")
                continue
            worse = WORSE[kind]
            model_key = worse(model_values, key=lambda key: model_values[key][0])
            design_key = worse(design_values, key=lambda key: design_values[key])
            model_worst = model_values[model_key][0]
            design_worst = design_values[design_key]
            difference = 1000 * (model_worst - design_worst)
            verdict = "pass" if abs(difference) <= bound else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{corner} {group} {kind}: the model differs by {difference:.0f} ps")
            rows.append(f"{corner:13} {group:10} {kind:13} {len({key[0] for key in design_values}):4d} {model_worst:9.3f} "
                        f"{design_worst:9.3f} {difference:7.0f}  {verdict:4}  "
                        f"{model_key[0]} {model_key[2]} / {design_key[0]} {design_key[2]}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "MODEL", "DESIGN"),
                        help="a corner, its model Liberty and the design figures of scripts/model_check.tcl")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"bound {args.bound_ps:.0f} ps on every difference, model less design", ""]
    for corner, model_path, design_path in args.corner:
        lines.append(f"{corner}: model {model_path}, design {design_path}")
    lines.append("")
    lines.append(f"{'corner':13} {'group':10} {'figure':13} {'bits':>4} {'model ns':>9} {'design ns':>9} {'diff ps':>7}  "
                 f"{'':4}  worst bit, model / design")
    problems = []
    for corner, model_path, design_path in args.corner:
        try:
            model = model_figures(model_path)
            design = design_figures(design_path)
        except Unreadable as error:
            problems.append(f"{corner}: {error}")
            continue
        rows, corner_problems = compare(corner, model, design, args.bound_ps)
        lines.extend(rows)
        problems.extend(corner_problems)

    lines.append("")
    lines.extend(f"FAIL {problem}" for problem in problems)
    if not problems:
        lines.append(f"PASS the models are within {args.bound_ps:.0f} ps of the routed design at every corner")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(report)
    sys.stdout.write(report)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
