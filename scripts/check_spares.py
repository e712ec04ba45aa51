#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^(spare_[a-z]+_g[0-9]+)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets_wanted):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, status, x, y, orient = match.groups()
                    components[unescape(name)] = (cell, int(x), int(y), orient)
            elif section == "nets":
                match = NET.match(line)
                if match:
                    name = unescape(match.group(1))
                    current = name if nets_wanted(name) else None
                    if current:
                        nets[current] = []
                if current:
                    # connections come first, wiring and properties after
                    head = line.split("+", 1)[0]
                    for inst, pin in PIN.findall(head):
                        nets[current].append((unescape(inst), pin))
                    if "+" in line or line.rstrip().endswith(";"):
                        current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--placed-def", required=True)
    args = parser.parse_args()

    placed, _ = read_def(args.placed_def, lambda name: False)
    groups = defaultdict(dict)
    for name, entry in placed.items():
        match = GROUP.match(name)
        if match:
            groups[match.group(1)][name] = entry
    if not groups:
        print(f"FAIL no spare group in {args.placed_def}")
        return 2

    final, nets = read_def(args.final, lambda name: True)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net

    faults = []
    for group, members in sorted(groups.items()):
        for name, entry in sorted(members.items()):
            if name not in final:
                faults.append(f"{group}: {name} is gone")
            elif final[name] != entry:
                faults.append(f"{group}: {name} was {entry}, is {final[name]}")

        gates = [name for name, entry in members.items() if "__sdlclkp_" in entry[0]]
        flops = sorted(name for name, entry in members.items() if "__sdfrtp_" in entry[0])
        ties = [name for name, entry in members.items() if "__conb_" in entry[0]]
        if len(gates) != 1 or len(flops) != 2 or len(ties) != 1:
            faults.append(f"{group}: holds {len(gates)} gates, {len(flops)} flops and {len(ties)} ties, expected 1, 2 and 1")
            continue
        gate, tie = gates[0], ties[0]

        low = pins_of.get((tie, "LO"))
        for pin in ("GATE", "SCE"):
            if low is None or pins_of.get((gate, pin)) != low:
                faults.append(f"{group}: {gate} {pin} is not on the tie's low output")

        gated = pins_of.get((gate, "GCLK"))
        expected = {(gate, "GCLK")} | {(flop, "CLK") for flop in flops}
        if gated is None:
            faults.append(f"{group}: {gate} drives no clock")
        elif set(nets[gated]) != expected:
            extra = sorted(set(nets[gated]) - expected)
            missing = sorted(expected - set(nets[gated]))
            faults.append(f"{group}: net {gated} behind the gate holds {extra} and lacks {missing}")

        clock = pins_of.get((gate, "CLK"))
        if clock is None:
            faults.append(f"{group}: {gate} has no clock")
        elif clock in (low, pins_of.get((tie, "HI"))):
            faults.append(f"{group}: {gate} takes its clock from a tie")
        else:
            drivers = [(inst, pin) for inst, pin in nets[clock] if inst != "PIN" and (inst, pin) != (gate, "CLK")]
            if not drivers:
                faults.append(f"{group}: the net {clock} at {gate} CLK has no other pin")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spare groups: {len(groups)}, cells {sum(len(members) for members in groups.values())}, faults {len(faults)}")
    if faults:
        return 1
    print("PASS spare groups in place, flops behind their own gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
