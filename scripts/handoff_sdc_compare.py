#!/usr/bin/env python3
"""Compare the figures of the hand-off SDC check's two legs.

Each run names a level, mode and corner, the figures of the leg that read
the delivered plain SDC alone, and those of the leg that loaded the source
constraints as sign-off loads them (scripts/handoff_sdc_check.tcl writes
both). Every slack must agree within the bound, every count must be equal,
and both legs must list the same groups; anything else fails.
"""
import argparse
import sys


def figures(path):
    """{(group, check): [values]} from one leg's file."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            group = words[0]
            if group == "design":
                # design CHECK WORST timed N excepted N unconstrained N
                if len(words) != 9 or words[3::2] != ["timed", "excepted", "unconstrained"]:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                found[(group, words[1])] = [("slack", float(words[2]))] + [
                    (name, int(value)) for name, value in zip(words[3::2], words[4::2])]
            elif group == "sram_clock":
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                found[(group, words[1])] = [("slack", float(words[2])), ("pins", int(words[3]))]
            elif len(words) == 2 and words[1] == "none":
                found[(group, "ports")] = [("none", 0)]
            else:
                # GROUP setup WORST N hold WORST N, where a check may be 'none'
                at = 1
                while at < len(words):
                    check = words[at]
                    if check not in ("setup", "hold"):
                        raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                    if words[at + 1] == "none":
                        found[(group, check)] = [("none", 0)]
                        at += 2
                    else:
                        found[(group, check)] = [("slack", float(words[at + 1])), ("endpoints", int(words[at + 2]))]
                        at += 3
    if not found:
        raise ValueError(f"{path}: no figures")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "DELIVERED", "SOURCE"))
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    bound = arguments.bound_ps / 1000.0

    lines = []
    failed = 0
    for name, delivered_path, source_path in arguments.run:
        try:
            delivered = figures(delivered_path)
            source = figures(source_path)
        except (OSError, ValueError) as problem:
            lines.append(f"FAIL {name} figures cannot be read: {problem}")
            failed += 1
            continue
        worst = 0.0
        for key in sorted(set(delivered) | set(source)):
            group, check = key
            if key not in delivered or key not in source:
                lines.append(f"FAIL {name} {group} {check}: only in the {'delivered' if key in delivered else 'source'} leg")
                failed += 1
                continue
            ours, theirs = dict(delivered[key]), dict(source[key])
            if set(ours) != set(theirs):
                lines.append(f"FAIL {name} {group} {check}: {delivered[key]} against {source[key]}")
                failed += 1
                continue
            for field in ours:
                if field == "slack":
                    gap = abs(ours[field] - theirs[field])
                    worst = max(worst, gap)
                    if gap > bound:
                        lines.append(f"FAIL {name} {group} {check}: slack {ours[field]:.6f} delivered against "
                                     f"{theirs[field]:.6f} ns source, {gap * 1000:.3f} ps apart")
                        failed += 1
                elif ours[field] != theirs[field]:
                    lines.append(f"FAIL {name} {group} {check}: {ours[field]} {field} delivered against {theirs[field]} source")
                    failed += 1
        lines.append(f"{name}: {len(source)} figures, largest slack difference {worst * 1000:.3f} ps")
    verdict = f"FAIL hand-off SDC check: {failed} differences" if failed else \
        f"PASS hand-off SDC check: {len(arguments.run)} runs agree within {arguments.bound_ps:g} ps"
    lines.append(verdict)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
