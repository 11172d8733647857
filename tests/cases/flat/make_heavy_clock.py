#!/usr/bin/env python3
"""Writes a copy of an extracted slice SPEF with the wire capacitance of its clock tree scaled up."""

import argparse
import re


def is_clock_net(name):
    return name == "core_clk" or name.startswith("clknet_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, default=5.0)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    names = {}
    scaled_nets = 0
    in_net = False
    in_caps = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()

            # name map, then each net's total and its capacitors
            if len(fields) == 2 and re.fullmatch(r"\*[0-9]+", fields[0]):
                names[fields[0]] = fields[1]
            elif fields[:1] == ["*D_NET"]:
                in_net = is_clock_net(names.get(fields[1], fields[1]))
                in_caps = False
                if in_net:
                    scaled_nets += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.scale:g}\n"
            elif fields[:1] == ["*CAP"]:
                in_caps = in_net
            elif fields[:1] in (["*RES"], ["*END"]):
                in_caps = False
            elif in_caps and fields:
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * args.scale:g}"]) + "\n"
            target.write(line)

    if not scaled_nets:
        raise SystemExit(f"{args.source}: no clock net found")
    print(f"{args.target}: {scaled_nets} clock nets at {args.scale:g} times their capacitance")


if __name__ == "__main__":
    main()
