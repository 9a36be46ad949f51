#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def strip(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(2).split(",")]
    declaration = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*$")

    # Take the port off the header, as a plain name or as an ANSI declaration
    kept = []
    ansi = None
    for name in names:
        if name == port:
            continue
        match = declaration.match(name)
        if match:
            ansi = match.group(1) or ""
            continue
        kept.append(name)
    if len(kept) != len(names) - 1:
        raise ValueError(f"port {port} is not in the header of {top}")
    body_start = header.end()
    body = text[body_start:]
    separator = ",\n    " if "\n" in header.group(2) else ", "
    head = text[:header.start(2)] + separator.join(kept) + text[header.end(2):body_start]

    # Turn its declaration into a wire, so that its drivers stay connected to nothing
    if ansi is None:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in {top}")
    else:
        body = f"\n  wire {ansi}{port};" + body
    return head + body


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top removed.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    try:
        with open(options.source, encoding="utf-8") as handle:
            text = handle.read()
        for port in options.port:
            text = strip(text, options.top, port)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"strip_ports: ERROR: {options.source}: {error}", file=sys.stderr)
        return 1
    with open(options.target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"strip_ports: {options.target} without {' '.join(options.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
