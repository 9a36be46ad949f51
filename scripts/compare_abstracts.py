#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: outline, pin shapes and obstructions must be equal."""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_abstracts: no MACRO in {path}")
    body = macro.group(2)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        lines = [line.strip() for line in match.group(2).splitlines() if line.strip()]
        shapes = sorted(line for line in lines if not line.startswith("ANTENNA"))
        antenna = sorted(line for line in lines if line.startswith("ANTENNA"))
        pins[match.group(1)] = (shapes, antenna)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.S | re.M)
    outline = sorted(line.strip() for line in rest.splitlines() if line.strip())
    if not pins:
        sys.exit(f"compare_abstracts: no pins in {path}")
    return macro.group(1), pins, outline


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    name, reference, reference_rest = read_abstract(args.reference)
    other_name, pins, rest = read_abstract(args.lef)
    faults = []
    if name != other_name:
        faults.append(f"macro {other_name}, not {name}")
    if rest != reference_rest:
        faults.append("outline, site or obstructions differ")
    for pin in sorted(set(reference) | set(pins)):
        if pin not in pins or pin not in reference:
            faults.append(f"pin {pin} is in one abstract only")
        elif pins[pin][0] != reference[pin][0]:
            faults.append(f"pin {pin} has other shapes or properties")
        elif pins[pin][1] != reference[pin][1]:
            print(f"compare_abstracts: pin {pin} has other antenna figures, from the wires of its net")
    for fault in faults:
        print(f"compare_abstracts: {fault}")
    if faults:
        print(f"compare_abstracts: FAIL, {args.lef} differs from {args.reference}")
        sys.exit(1)
    print(f"compare_abstracts: PASS, {len(pins)} pins, the outline and the obstructions equal those of {args.reference}")


if __name__ == "__main__":
    main()
