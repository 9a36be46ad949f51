#!/usr/bin/env python3
"""Splice the routes of some nets from one DEF into another."""

import argparse
import re
import sys


def read_nets(lines):
    """Return the NETS section's bounds and each entry's line range by net name."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError("no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1} starts no net: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(text):
    """The pins of a net entry, before its first attribute."""
    head = text.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF with every net but the listed ones routed")
    parser.add_argument("--routes", required=True, help="DEF with the listed nets routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routes = open(args.routes).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("splice: no nets listed")
    print(f"splice: {len(names)} nets from {args.routes} into {args.base}")

    base_start, base_end, base_entries = read_nets(base)
    _, _, route_entries = read_nets(routes)
    replacement = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base_entries else escaped
        if key not in base_entries or key not in route_entries:
            sys.exit(f"splice: net {name} is missing from {'the base' if key not in base_entries else 'the routes'}")
        first, last = base_entries[key]
        old = "".join(base[first:last])
        first, last = route_entries[key]
        new = "".join(routes[first:last])
        if sorted(connections(old)) != sorted(connections(new)):
            sys.exit(f"splice: net {name} has other pins in the two files")
        if len(connections(new)) > 1 and "+ ROUTED" not in new:
            sys.exit(f"splice: net {name} is not routed in {args.routes}")
        replacement[base_entries[key][0]] = (base_entries[key][1], new)

    out = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, text = replacement[index]
            out.append(text)
            index = last
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
