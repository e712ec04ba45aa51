#!/usr/bin/env python3
"""Run-time views of the SRAM macro: its LEF and one Liberty view a corner.

The macro comes with a typical view only. The slow and fast views are
derived from it by ratios measured on the kit's own cells, those that drive
and capture the macro's pins in the routed top, at the table entry nearest
the macro pins' own slew and load:

- slow: delay and transition tables by the largest delay ratio, setup and
  recovery by the flops' setup ratio, pulse width and minimum period by the
  flops' pulse-width ratio; hold is left as it is;
- fast: delay and transition tables by the smallest delay ratio, hold by the
  flops' hold ratio where that makes the check harder; setup, recovery,
  pulse width and period are left as they are.

No constraint is scaled where that would ease its check. Each ratio is
printed with the cell, arc and table entry that it came from. The script
fails unless it writes all three views, and a file is rewritten only when
its content changes, so that the stages that read it follow its content.
"""
import argparse
import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SOURCE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros")
CELL_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
KIT = "sky130_fd_sc_hd__"

TYPICAL = "tt_025C_1v80"
# corner: (file and library name, voltage, temperature)
CORNERS = {
    "ss_100C_1v60": (f"{MACRO}_ss_100C_1v60", 1.60, 100.0),
    "tt_025C_1v80": (f"{MACRO}_TT_1p8V_25C", 1.80, 25.0),
    "ff_n40C_1v95": (f"{MACRO}_ff_n40C_1v95", 1.95, -40.0),
}

# The cells on the macro's pins in release 2.0's routed top (tc_top's
# final netlist): those that drive its address, data and clock pins, those
# that its read data drives, and the scan flops that launch into it and
# capture from it. Tie cells have no arcs and are left out.
DRIVERS = ["buf_1", "buf_2", "bufinv_16", "clkbuf_1", "clkbuf_4", "clkbuf_16", "clkinv_2", "clkinv_4",
           "clkinv_16", "inv_1", "inv_2", "inv_4", "inv_6", "inv_8", "inv_16", "sdfrtp_1"]
CAPTURES = ["buf_1", "buf_2", "buf_4", "clkbuf_1", "inv_2"]
FLOPS = ["sdfrtp_1"]
# delay arcs that carry a signal into or out of the macro
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"}
# below this, a typical entry is too small for a ratio to mean anything
SMALLEST_NS = 0.01


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    """One Liberty group from its text: attributes, complex attributes and
    subgroups. Line continuations and comments are removed first."""
    text = re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S)
    tokens = TOKEN.findall(text)
    at = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal at
        kind = tokens[at]
        at += 2  # name (
        args = []
        while tokens[at] != ")":
            if tokens[at] != ",":
                args.append(unquote(tokens[at]))
            at += 1
        at += 2  # ) {
        node = Group(kind, args)
        while tokens[at] != "}":
            name = tokens[at]
            if tokens[at + 1] == ":":
                value = []
                at += 2
                while tokens[at] != ";":
                    value.append(unquote(tokens[at]))
                    at += 1
                at += 1
                node.attrs[name] = " ".join(value)
            elif tokens[at + 1] == "(":
                end = at + 2
                while tokens[end] != ")":
                    end += 1
                if tokens[end + 1] == "{":
                    node.groups.append(group())
                else:
                    node.attrs.setdefault(name, []).append([unquote(token) for token in tokens[at + 2:end] if token != ","])
                    at = end + 1
                    if tokens[at] == ";":
                        at += 1
            else:
                raise ValueError(f"unexpected Liberty text near {' '.join(tokens[at:at + 6])}")
        at += 1
        return node

    return group()


def block(text, kind, name):
    """The text of the group KIND ("NAME") { ... } in a library's text."""
    match = re.search(rf'^\s*{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        return None
    depth, at = 0, match.end() - 1
    while True:
        char = text[at]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():at + 1]
        at += 1


def floats(strings):
    """The numbers of a Liberty attribute's quoted lists."""
    return [float(value) for value in ",".join(strings).replace(" ", "").split(",") if value]


def numbers(entry):
    return floats(entry[0])


class Table:
    """A table with its axes, each named by its template's variable."""

    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        self.variables = list(template) if template else []
        self.axes = []
        for number, variable in enumerate(self.variables, 1):
            key = f"index_{number}"
            self.axes.append(numbers(group.attrs[key]) if key in group.attrs else template[variable])
        self.rows = [floats([row]) for row in group.attrs["values"][0]]

    def at(self, indices):
        if len(indices) == 2:
            return self.rows[indices[0]][indices[1]]
        if len(indices) == 1:
            return self.rows[0][indices[0]] if len(self.rows) == 1 else self.rows[indices[0]][0]
        return self.rows[0][0]

    def nearest(self, wanted):
        """Value, description and indices of the entry nearest the wanted
        axis values."""
        indices = []
        where = []
        for variable, axis in zip(self.variables, self.axes):
            index = min(range(len(axis)), key=lambda i: abs(axis[i] - wanted[variable]))
            indices.append(index)
            where.append(f"{variable} {axis[index]:.4f}")
        return self.at(indices), ", ".join(where), tuple(indices)

    def point(self, indices):
        return {variable: axis[index] for variable, axis, index in zip(self.variables, self.axes, indices)}

    def value_at(self, point):
        """The table's value at the given axis values, interpolated linearly
        between its entries, since the kit's corners have their own axes."""
        def bracket(axis, target):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = 0
            for index in range(len(axis) - 1):
                if axis[index] <= target:
                    low = index
            return low, low + 1, (target - axis[low]) / (axis[low + 1] - axis[low])
        spans = [bracket(axis, point[variable]) for variable, axis in zip(self.variables, self.axes)]
        if not spans:
            return self.at(())
        if len(spans) == 1:
            low, high, weight = spans[0]
            return self.at((low,)) * (1 - weight) + self.at((high,)) * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = spans
        top = self.at((row_low, column_low)) * (1 - column_weight) + self.at((row_low, column_high)) * column_weight
        bottom = self.at((row_high, column_low)) * (1 - column_weight) + self.at((row_high, column_high)) * column_weight
        return top * (1 - row_weight) + bottom * row_weight


def templates_of(text):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text[:200000]):
        group = parse_group(block(text, "lu_table_template", match.group(1)))
        variables = [group.attrs[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attrs]
        found[match.group(1)] = {"order": variables}
        for number, variable in enumerate(variables, 1):
            if f"index_{number}" in group.attrs:
                found[match.group(1)][variable] = numbers(group.attrs[f"index_{number}"])
    return {name: TemplateAxes(entry) for name, entry in found.items()}


class TemplateAxes(list):
    def __init__(self, entry):
        super().__init__(entry["order"])
        self.index = {key: value for key, value in entry.items() if key != "order"}

    def __getitem__(self, key):
        if isinstance(key, str):
            return self.index[key]
        return list.__getitem__(self, key)


class KitLibrary:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        with open(path) as stream:
            self.text = stream.read()
        self.path = path
        self.templates = templates_of(self.text)
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            text = block(self.text, "cell", KIT + name)
            if text is None:
                raise KeyError(f"{self.path}: no cell {KIT}{name}")
            self.cells[name] = parse_group(text)
        return self.cells[name]


def arcs(cell, wanted_types, pin_filter=None):
    """(pin, related pin, timing type, table kind, table group) of a cell."""
    for pin in cell.find("pin"):
        if pin_filter and pin.args[0] not in pin_filter:
            continue
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            if kind not in wanted_types:
                continue
            for table in timing.groups:
                yield pin.args[0], timing.attrs.get("related_pin", ""), kind, table.kind, table, timing.attrs.get("when", "")


def arc_key(pin, related, kind, table, when):
    return (pin, related, kind, table, when)


def index_arcs(cell, wanted_types, table_kinds, pin_filter=None):
    found = {}
    for pin, related, kind, table_kind, table, when in arcs(cell, wanted_types, pin_filter):
        if table_kind in table_kinds:
            found.setdefault(arc_key(pin, related, kind, table_kind, when), table)
    return found


def ratios(typical, corner, names, wanted_types, table_kinds, pin_filter, wanted, label, log, signed=False):
    """Each ratio corner / typical at the nearest entry: (ratio, line)."""
    found = []
    for name in names:
        typical_arcs = index_arcs(typical.cell(name), wanted_types, table_kinds, pin_filter)
        corner_arcs = index_arcs(corner.cell(name), wanted_types, table_kinds, pin_filter)
        for key, table in typical_arcs.items():
            if key not in corner_arcs:
                raise KeyError(f"{KIT}{name}: arc {key} is missing at {label}")
            typical_table = Table(table, typical.templates)
            corner_table = Table(corner_arcs[key], corner.templates)
            typical_value, where, indices = typical_table.nearest(wanted)
            corner_value = corner_table.value_at(typical_table.point(indices))
            pin, related, kind, table_kind, when = key
            arc = f"{KIT}{name} {related}->{pin} {kind} {table_kind}" + (f" when {when}" if when else "")
            if (abs(typical_value) if signed else typical_value) < SMALLEST_NS:
                log.append(f"{label} skipped {arc} at {where}: typical {typical_value:.4f} ns is under {SMALLEST_NS} ns")
                continue
            found.append((corner_value / typical_value,
                          f"{arc} at {where}: {corner_value:.4f} / {typical_value:.4f} ns"))
    if not found:
        raise ValueError(f"{label}: no arc of {', '.join(names)} gave a ratio")
    return found


def liberty_copy_text():
    # the macro's address and mask pins carry a 0.04 ns transition limit that
    # no cell meets, so the copy drops it and the SDC sets a max transition.
    name = f"{MACRO}_TT_1p8V_25C.lib"
    with open(os.path.join(SOURCE, "lib", name)) as source:
        text = source.read()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"{name}: no pin transition limit found")
    return text


def own_slew_and_load(view):
    """The macro pins' own load (the capacitance of its input pins) and slew
    (the transition of its outputs at that load), from the typical view."""
    library = parse_group(view)
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attrs[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attrs]
        entry = {"order": variables}
        for number, variable in enumerate(variables, 1):
            entry[variable] = numbers(template.attrs[f"index_{number}"])
        templates[template.args[0]] = TemplateAxes(entry)
    cell = library.find("cell")[0]
    pins = []
    for bus in cell.find("bus") + cell.find("pin"):
        pins += [bus] + bus.find("pin")
    loads = {float(pin.attrs["capacitance"]) for pin in pins if pin.attrs.get("direction") == "input" and "capacitance" in pin.attrs}
    if len(loads) != 1:
        raise ValueError(f"the macro's input pins have capacitances {sorted(loads)}, not one value")
    load = loads.pop()
    slews = set()
    for pin in pins:
        for timing in pin.find("timing"):
            for table in timing.groups:
                if table.kind in ("rise_transition", "fall_transition"):
                    values = Table(table, templates)
                    value, _, _ = values.nearest({"input_net_transition": 0.0, "total_output_net_capacitance": load})
                    slews.add(value)
    if not slews:
        raise ValueError("the macro's view has no output transition")
    return max(slews), load


def measure(typical, corner, name, slew, load, log):
    """The scale factors of one corner, each with the lines it came from."""
    delay_wanted = {"input_net_transition": slew, "total_output_net_capacitance": load}
    constraint_wanted = {"related_pin_transition": slew, "constrained_pin_transition": slew}
    delays = ratios(typical, corner, sorted(set(DRIVERS + CAPTURES)), DELAY_TYPES, {"cell_rise", "cell_fall"},
                    None, delay_wanted, name, log)
    setups = ratios(typical, corner, FLOPS, {"setup_rising"}, {"rise_constraint", "fall_constraint"},
                    {"D"}, constraint_wanted, name, log, signed=True)
    holds = ratios(typical, corner, FLOPS, {"hold_rising"}, {"rise_constraint", "fall_constraint"},
                   {"D"}, constraint_wanted, name, log, signed=True)
    widths = ratios(typical, corner, FLOPS, {"min_pulse_width"}, {"rise_constraint", "fall_constraint"},
                    {"CLK"}, constraint_wanted, name, log)
    for label, found in (("delay", delays), ("setup", setups), ("hold", holds), ("pulse-width", widths)):
        for ratio, line in found:
            log.append(f"{name} measured {label} ratio {ratio:.3f}: {line}")
    return {"delay_max": max(delays), "delay_min": min(delays), "setup": max(setups),
            "hold": holds, "width": max(widths)}


NUMBER = r"-?\d+\.?\d*(?:[eE][-+]?\d+)?"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def corner_view(text, corner, factors, log):
    """The typical view with the corner's scale factors applied."""
    library, volts, degrees = CORNERS[corner]
    edits = [(r"^library \(\S+?\)\{", f"library ({library}){{"),
             (r"operating_conditions\(OC\)", f"operating_conditions({corner})"),
             (r"default_operating_conditions : OC;", f"default_operating_conditions : {corner};"),
             (r"(\n\s*voltage : )1\.8 ;", rf"\g<1>{volts} ;"),
             (r"(\n\s*temperature : )25;", rf"\g<1>{degrees:g};"),
             (r"nom_voltage : 1\.8;", f"nom_voltage : {volts};"),
             (r"nom_temperature : 25;", f"nom_temperature : {degrees:g};"),
             (r"voltage_map \( VCCD1, 1\.8 \);", f"voltage_map ( VCCD1, {volts} );")]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"the typical view has no line for {pattern}")
    lines = text.split("\n")
    applied = {}
    kind = None
    at = 0
    while at < len(lines):
        line = lines[at]
        if re.match(r"\s*timing\(\)\s*\{", line):
            kind = None
            depth, end = 0, at
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0 and end > at:
                    break
                end += 1
            kinds = [re.search(r'timing_type\s*:\s*"?(\w+)"?', entry) for entry in lines[at:end + 1]]
            kinds = [match.group(1) for match in kinds if match]
            if len(kinds) != 1:
                raise ValueError(f"a timing group of the macro has timing types {kinds}")
            kind = kinds[0]
            timing_end = end
        head = re.match(r"\s*(\w+)\s*\(", line)
        if head and head.group(1) in TABLES:
            if kind is None or at > timing_end:
                raise ValueError(f"table {head.group(1)} outside a timing group")
            end = at
            while "}" not in lines[end]:
                end += 1
            span = range(at + 1, end + 1)
            values = [float(value) for number in span for value in re.findall(NUMBER, lines[number].partition("values(")[2] or lines[number])
                      if re.search(r'values\(|^\s*"', lines[number])]
            scale = table_scale(corner, kind, head.group(1), values, factors)
            if scale != 1.0:
                applied.setdefault((kind, head.group(1)), set()).add(scale)
                for number in span:
                    entry = lines[number]
                    if "values(" in entry:
                        head_text, _, rest = entry.partition("values(")
                        lines[number] = head_text + "values(" + re.sub(NUMBER, lambda m: f"{float(m.group(0)) * scale:.4f}", rest)
                    elif re.match(r'\s*"', entry):
                        lines[number] = re.sub(NUMBER, lambda m: f"{float(m.group(0)) * scale:.4f}", entry)
            at = end + 1
            continue
        at += 1
    for (kind, table), scales in sorted(applied.items()):
        log.append(f"{corner} applied x{', x'.join(f'{s:.3f}' for s in sorted(scales))} to every {kind} {table} table")
    return "\n".join(lines)


def table_scale(corner, kind, table, values, factors):
    """The factor for one table, or 1 where scaling would ease its check."""
    slow = corner.startswith("ss_")
    if not values:
        raise ValueError(f"a {kind} {table} table has no values")
    if table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        if kind not in DELAY_TYPES:
            raise ValueError(f"delay table under timing type {kind}")
        return factors["delay_max"][0] if slow else factors["delay_min"][0]
    if kind in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
        scale = factors["setup"][0] if slow else 1.0
    elif kind in ("min_pulse_width", "minimum_period"):
        scale = factors["width"][0] if slow else 1.0
    elif kind in ("hold_rising", "hold_falling", "removal_rising", "removal_falling"):
        # at the fast corner, the hardest of the flops' hold ratios
        scale = 1.0
        if not slow:
            for ratio, _ in factors["hold"]:
                if sum(value * ratio for value in values) > sum(value * scale for value in values):
                    scale = ratio
    else:
        raise ValueError(f"the macro has a {kind} check, which has no rule here")
    # a check is never eased
    return scale if all(value * scale >= value for value in values) else 1.0


def lef_copy_text():
    # input pins get a gate area, because the macro LEF has none and the
    # router would otherwise see no antenna on nets into the macro.
    name = f"{MACRO}.lef"
    lines = []
    with open(os.path.join(SOURCE, "lef", name)) as source:
        for line in source:
            lines.append(line)
            word = line.split()
            if word[:1] == ["DIRECTION"] and word[1] == "INPUT":
                lines.append("    ANTENNAGATEAREA 0.06 ;\n")
    return "".join(lines)


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as stream:
            if stream.read() == text:
                return "unchanged"
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)
    return "written"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("out_dir")
    parser.add_argument("--cell-libs", default=CELL_LIBS, help="folder of the kit's cell Liberty, one file a corner")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)

    typical_view = liberty_copy_text()
    slew, load = own_slew_and_load(typical_view)
    log = [f"the macro's own slew {slew:.4f} ns (its output transition at its pin load) and load {load:.5f} pF (its input pin capacitance)"]
    views = {TYPICAL: typical_view}
    try:
        typical = KitLibrary(os.path.join(arguments.cell_libs, f"{KIT}{TYPICAL}.lib"))
    except FileNotFoundError as missing:
        sys.exit(f"FAIL no kit Liberty for {TYPICAL}: {missing}")
    for corner in CORNERS:
        if corner == TYPICAL:
            continue
        try:
            kit = KitLibrary(os.path.join(arguments.cell_libs, f"{KIT}{corner}.lib"))
        except FileNotFoundError as missing:
            log.append(f"FAIL no kit Liberty for {corner}: {missing}")
            continue
        factors = measure(typical, kit, corner, slew, load, log)
        if corner.startswith("ss_"):
            chosen = (("delay_max", "largest delay ratio, for delay and transition"),
                      ("setup", "flops' setup ratio, for setup and recovery"),
                      ("width", "flops' pulse-width ratio, for pulse width and minimum period"))
        else:
            chosen = (("delay_min", "smallest delay ratio, for delay and transition"),)
        for key, label in chosen:
            log.append(f"{corner} {label} {factors[key][0]:.3f}: {factors[key][1]}")
        if not corner.startswith("ss_"):
            for ratio, line in factors["hold"]:
                log.append(f"{corner} flops' hold ratio {ratio:.3f}, for hold where it is harder: {line}")
        views[corner] = corner_view(typical_view, corner, factors, log)

    written = {}
    for corner, (library, _, _) in CORNERS.items():
        if corner not in views:
            continue
        path = os.path.join(arguments.out_dir, f"{library}.lib")
        written[corner] = (path, write_if_changed(path, views[corner]))
    lef = os.path.join(arguments.out_dir, f"{MACRO}.lef")
    log.append(f"{lef} {write_if_changed(lef, lef_copy_text())}")
    for corner, (path, state) in written.items():
        log.append(f"{corner} view {path} {state}")
    missing = [corner for corner in CORNERS if corner not in written]
    for line in log:
        print(line)
    if missing:
        print(f"FAIL the SRAM views for {', '.join(missing)} were not written")
        sys.exit(1)
    print("PASS three SRAM views: " + ", ".join(CORNERS))


if __name__ == "__main__":
    main()
