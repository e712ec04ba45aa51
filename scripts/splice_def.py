#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in a session of their own, into
the patched DEF, whose other nets keep the wiring they had."""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    found = {}
    for match in ENTRY.finditer(text, start, end):
        found[match.group(1)] = match
    return found


def pins(entry_text):
    head = entry_text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched_entries = entries(patched)
    routed_entries = entries(routed)

    replacements = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in patched_entries else name
        if key not in patched_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        old = patched_entries[key]
        new = routed_entries[key]
        if pins(old.group(2)) != pins(new.group(2)):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if "ROUTED" in old.group(2):
            sys.exit(f"splice: net {name} still has wiring in the patched DEF")
        if "ROUTED" not in new.group(2):
            sys.exit(f"splice: net {name} was not routed")
        replacements.append((old.start(), old.end(), new.group(0)))

    replacements.sort()
    pieces = []
    last = 0
    for start, end, text in replacements:
        pieces.append(patched[last:start])
        pieces.append(text)
        last = end
    pieces.append(patched[last:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"splice: {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
