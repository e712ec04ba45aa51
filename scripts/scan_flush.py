#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER_CELL = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_\d+$")
INVERTER_CELL = re.compile(r"__(inv|clkinv|bufinv)[a-z0-9]*_\d+$")
RESET_PINS = ("RESET_B", "SET_B")
MARKER_START = 8
MARKER_BITS = 32


def canonical(name):
    """an instance name as the layout database writes it, without escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token + " "
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                return (token, int(high), int(low))
            self.take("]")
            return f"{token}[{high}]"
        return token

    def expression(self, module):
        """list of net names, most significant first; constants as '1'b0'"""
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression(module))
                if self.take() == "}":
                    return nets
        if self.peek() == ")":
            return []
        if "'" in self.peek():
            token = self.take()
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = self.name()
        if isinstance(name, tuple):
            base, high, low = name
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        return module.bits(name)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            bounds = None
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                bounds = (high, low)
            while True:
                token = self.take()
                name = token + " " if token.startswith("\\") else token
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            module.aliases.extend(zip(source, target))
            return
        cell = keyword
        name = self.take()
        name = name + " " if name.startswith("\\") else name
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Connectivity:
    """loads of every net of one module, scan flops and buffers only"""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.scan_flops = []
        self.reset_nets = set()
        self.reset_pins = 0
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                definition = modules[cell]
                for bit, net in zip(definition.bits("scan_in"), pins.get("scan_in", [])):
                    self.loads.setdefault(net, []).append(("block", name, bit))
                continue
            if "SCD" in pins and "SCE" in pins:
                self.scan_flops.append(name)
                for net in pins["SCD"]:
                    self.loads.setdefault(net, []).append(("flop", name, "SCD"))
            elif BUFFER_CELL.search(cell) and "A" in pins:
                for net in pins["A"]:
                    self.loads.setdefault(net, []).append(("buffer", name, "A"))
            for pin in RESET_PINS:
                for net in pins.get(pin, []):
                    self.reset_pins += 1
                    if not net.startswith("1'b"):
                        self.reset_nets.add(net)
        for source, target in module.aliases:
            self.loads.setdefault(source, []).append(("alias", target, None))
        self.outputs = set(module.bits("scan_out"))

    def output_net(self, name, pins):
        for pin in ("Q", "X", "Y"):
            if pin in pins and pins[pin]:
                return pins[pin][0]
        return None

    def next_element(self, net):
        """the scan elements that a net reaches through buffers, with their inversion"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, inverted))
            for kind, name, pin in self.loads.get(net, []):
                if kind == "alias":
                    pending.append((name, inverted))
                elif kind == "buffer":
                    cell, pins = self.module.instances[name]
                    output = self.output_net(name, pins)
                    if output:
                        pending.append((output, inverted ^ bool(INVERTER_CELL.search(cell))))
                elif kind == "flop":
                    found.append(("flop", name, inverted))
                else:
                    found.append(("block", (name, pin), inverted))
        return found


def port_bit(name, index):
    return f"{name}[{index}]"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.cache = {}
        self.missing = {}
        self.spares = {}

    def of(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(self.modules[module_name], self.modules)
        return self.connectivity[module_name]

    def chains(self, module_name, count):
        """every chain of a module: elements, length, inversion and faults"""
        if module_name in self.cache:
            return self.cache[module_name]
        connectivity = self.of(module_name)
        module = self.modules[module_name]
        results = []
        used = {}
        for chain in range(count):
            elements, length, inverted, faults = [], 0, 0, []
            net = port_bit("scan_in", chain)
            while True:
                found = connectivity.next_element(net)
                if len(found) != 1:
                    faults.append(f"after {len(elements)} elements, net {net.strip()} reaches {len(found)} scan elements")
                    break
                kind, name, parity = found[0]
                inverted ^= parity
                if kind == "port":
                    if name != port_bit("scan_out", chain):
                        faults.append(f"ends at {name}")
                    break
                if kind == "flop":
                    if name in used:
                        faults.append(f"{canonical(name)} is met again, after chain {used[name]}")
                        break
                    used[name] = chain
                    elements.append(("flop", canonical(name)))
                    length += 1
                    cell, pins = module.instances[name]
                    net = connectivity.output_net(name, pins)
                    if net is None:
                        faults.append(f"{canonical(name)} has no output")
                        break
                    continue
                instance, pin = name
                cell, pins = module.instances[instance]
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if cell not in self.modules or not match:
                    faults.append(f"reaches {instance.strip()} pin {pin}")
                    break
                inner_chain = int(match.group(1))
                inner = self.chains(cell, self.scan_width(cell))[inner_chain]
                if inner["faults"]:
                    faults.append(f"{instance.strip()} chain {inner_chain} is broken")
                    break
                key = (instance, inner_chain)
                if key in used:
                    faults.append(f"{instance.strip()} chain {inner_chain} is met again")
                    break
                used[key] = chain
                elements.append(("slice", instance.strip(), inner_chain))
                length += inner["length"]
                inverted ^= inner["inverted"]
                outputs = self.modules[cell].bits("scan_out")
                net = pins["scan_out"][outputs.index(port_bit("scan_out", inner_chain))]
            results.append({"elements": elements, "length": length, "inverted": inverted, "faults": faults})
        # spare flops stand on no chain by design
        unused = [canonical(name) for name in connectivity.scan_flops if name not in used]
        missing = [name for name in unused if not name.startswith("spare_")]
        self.cache[module_name] = results
        self.missing[module_name] = missing
        self.spares[module_name] = len(unused) - len(missing)
        return results

    def scan_width(self, module_name):
        return len(self.modules[module_name].bits("scan_in"))


def slice_length(tracer, module, element):
    cell = module.instances[element[1]][0]
    return tracer.chains(cell, tracer.scan_width(cell))[element[2]]["length"]


def read_order(path):
    order = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        chain = int(words[0])
        if words[1] == "flop":
            order.setdefault(chain, []).append(("flop", canonical(words[2])))
        elif words[1] == "slice":
            order.setdefault(chain, []).append(("slice", words[2], int(words[3])))
        else:
            order.setdefault(chain, [])
    return order


def stimulus(chains, cycles, seed):
    generator = random.Random(seed)
    patterns = []
    for chain in range(chains):
        bits = [(cycle // 2) % 2 for cycle in range(cycles)]
        marker = generator.getrandbits(MARKER_BITS) | 1 << (MARKER_BITS - 1) | 1
        for i in range(MARKER_BITS):
            bits[MARKER_START + i] = (marker >> i) & 1
        patterns.append(bits)
    return patterns


def write_bench(path, module, tracer, args, chains, cycles):
    connectivity = tracer.of(module.name)
    resets = [f"dut.{net}" for net in sorted(connectivity.reset_nets)]
    for name, (cell, pins) in sorted(module.instances.items()):
        if cell in tracer.modules:
            inner = tracer.of(cell)
            resets += [f"dut.{name}.{net}" for net in sorted(inner.reset_nets)]
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_flush_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real HALF = {args.period / 2.0};",
        "",
        "  logic clock = 1'b0;",
        "  logic shifting = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  integer samples;",
        "  integer reset_changes = 0;",
        "  integer reset_inactive_misses = 0;",
        "",
        "  always #(HALF) clock = ~clock;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in args.clock:
            connections.append(f"    .{port}(clock)")
        elif port in args.high:
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines.append(f"  wire [{len(resets) - 1}:0] reset_nets = {{")
    lines.append(",\n".join(f"    {net}" for net in resets))
    lines += [
        "  };",
        "",
        "  always @(reset_nets) begin",
        "    if (shifting) begin",
        "      reset_changes = reset_changes + 1;",
        "    end",
        "  end",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    samples = $fopen("samples.txt", "w");',
        "    #1;",
        "    shifting = 1'b1;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #(HALF - 2.0);",
        '      $fdisplay(samples, "%b", scan_out);',
        "      if (reset_nets !== '1) begin",
        "        reset_inactive_misses = reset_inactive_misses + 1;",
        "      end",
        "      #(HALF + 2.0);",
        "    end",
        f'    $fdisplay(samples, "resets %0d nets %0d changes %0d misses", {len(resets)}, reset_changes, reset_inactive_misses);',
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(resets)


def latency(sent, received, inverted):
    expected = "".join(str(bit ^ inverted) for bit in sent)
    for delay in range(0, len(received) - MARKER_START - MARKER_BITS):
        if received[delay:] == expected[: len(received) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's and its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--order", help="the stitcher's listing of every chain, to compare")
    parser.add_argument("--clock", nargs="+", default=["core_clk"])
    parser.add_argument("--high", nargs="+", default=["scan_en", "test_mode", "rst_n"])
    parser.add_argument("--period", type=float, default=50.0, help="shift period in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command to which the file list is appended")
    parser.add_argument("--first-stage", default="*.stage1$*", help="instance names of synchronizer first stages")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    modules = read_netlists(args.netlist)
    module = modules[args.top]
    tracer = Tracer(modules)
    chains = tracer.scan_width(args.top)
    traced = tracer.chains(args.top, chains)
    print(f"netlists read and traced in {time.time() - started:.1f} s")

    failures = 0
    for name, spares in sorted(tracer.spares.items()):
        if spares:
            print(f"{name}: {spares} spare flops on no chain")
    for name, missing in sorted(tracer.missing.items()):
        if missing:
            failures += 1
            print(f"FAIL {name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
    order = read_order(args.order) if args.order else None
    expected = [result["length"] for result in traced]
    if order is not None:
        expected = [sum(1 if element[0] == "flop" else slice_length(tracer, module, element) for element in order.get(chain, []))
                    for chain in range(chains)]

    longest = max(expected + [result["length"] for result in traced])
    cycles = longest + MARKER_START + MARKER_BITS + 64
    patterns = stimulus(chains, cycles, args.seed)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    reset_count = write_bench(os.path.join(args.work, "scan_flush_tb.sv"), module, tracer, args, chains, cycles)
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        for path in args.models + args.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(args.work, "scan_flush_tb.sv")) + "\n")

    simulated = time.time()
    samples_path = os.path.join(args.work, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        status = subprocess.call(shlex.split(args.simulator) + ["files.f"], cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    print(f"simulated {cycles} shift cycles in {time.time() - simulated:.1f} s, exit {status}")
    lines = open(samples_path).read().split("\n") if os.path.exists(samples_path) else []
    vectors = [line for line in lines if re.fullmatch(r"[01xzXZ]+", line)]
    summary = [line for line in lines if line.startswith("resets")]
    if status != 0 or len(vectors) != cycles or not summary:
        print(f"FAIL simulation: exit {status}, {len(vectors)} of {cycles} samples, see {args.work}/simulation.log")
        return 1

    resets, changes, misses = (int(word) for word in re.findall(r"\d+", summary[0]))
    if changes or misses or resets != reset_count:
        failures += 1
        print(f"FAIL resets: {resets} reset nets watched, {changes} changes while shifting, {misses} samples with a reset not held inactive")
    else:
        print(f"pass resets: {resets} reset nets held inactive, no change while shifting")

    print(f"{'chain':>5} {'expected':>8} {'traced':>7} {'measured':>8}  result")
    for chain in range(chains):
        result = traced[chain]
        faults = list(result["faults"])
        if order is not None and order.get(chain, []) != result["elements"]:
            faults.append("the netlist's order differs from the stitcher's listing")
        elements = result["elements"] + [("port",)]
        for before, after in zip(elements, elements[1:]):
            if before[0] == "flop" and after[0] != "flop" and fnmatch.fnmatchcase(before[1], args.first_stage):
                faults.append(f"{before[1]} is a synchronizer's first stage ahead of a {'slice' if after[0] == 'slice' else 'port'}")
        sent = [patterns[chain][cycle] for cycle in range(cycles)]
        received = "".join(vector[chains - 1 - chain] for vector in vectors).lower()
        measured = latency(sent, received, result["inverted"])
        if measured is None:
            faults.append("the pattern never emerges intact")
        elif measured != expected[chain]:
            faults.append(f"the pattern emerges after {measured} cycles")
        if faults:
            failures += 1
        shown = "-" if measured is None else measured
        print(f"{chain:>5} {expected[chain]:>8} {result['length']:>7} {shown:>8}  {'FAIL ' + '; '.join(faults) if faults else 'pass'}")

    print(f"scan flush of {args.top}: {chains} chains, {time.time() - started:.0f} s in all")
    if failures:
        print(f"SCAN FLUSH FAIL ({failures} failures)")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
