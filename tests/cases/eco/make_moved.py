#!/usr/bin/env python3
"""Writes a copy of an ECO's DEF with one held shape moved, and the line that the DEF comparison must print."""

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
STRIPE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M\d+ \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \)(.*)$")
PLACED = re.compile(r"^(\s*- \S+ \S+ .*\+ (?:PLACED|FIXED) )\( (\d+) (\d+) \)(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("wire", "stripe", "cell"))
    parser.add_argument("eco", help="DEF that the comparison passes")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--offset", type=int, default=36, help="shift in database units")
    args = parser.parse_args()
    changed = {line.strip() for line in open(args.nets) if line.strip()}
    lines = open(args.eco).read().splitlines(keepends=True)
    section = None
    entry = None
    expected = None
    for index, line in enumerate(lines):
        words = line.split()
        if line[:1] != " " and words:
            section = words[1] if words[0] == "END" and len(words) > 1 else words[0]
            section = None if words[0] == "END" else section
            continue
        if words[:1] == ["-"]:
            entry = words[1]
        if entry in changed:
            continue
        if args.case == "wire" and section == "NETS":
            match = SEGMENT.match(line)
            if match and match.group(4) == "*":
                # a vertical run slides sideways by the offset
                head, x, y, _, y2, tail = match.groups()
                lines[index] = f"{head}( {int(x) + args.offset} {y} ) ( * {y2} ){tail}\n"
                expected = f"compare DEF: NETS: {entry} differs"
        elif args.case == "stripe" and section == "SPECIALNETS":
            match = STRIPE.match(line)
            if match:
                head, x, y, tail = match.groups()
                lines[index] = f"{head}( {int(x) + args.offset} {y} ){tail}\n"
                expected = f"compare DEF: SPECIALNETS: {entry} differs"
        elif args.case == "cell" and section == "COMPONENTS":
            match = PLACED.match(line)
            if match and "FILLER" not in entry:
                head, x, y, tail = match.groups()
                lines[index] = f"{head}( {int(x) + args.offset} {y} ){tail}\n"
                expected = f"compare DEF: COMPONENTS differ, first at line {index + 1} of {args.output}"
        if expected:
            break
    if expected is None:
        sys.exit(f"make_moved: no shape for case {args.case} in {args.eco}")
    open(args.output, "w").writelines(lines)
    print(expected)


if __name__ == "__main__":
    main()
