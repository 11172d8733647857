#!/usr/bin/env python3
"""Wire length and vias by layer of an ECO's changed nets, in the base and in the ECO, and each named net's length."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_nets import Failure, entries, parts, read_names, section, wiring_summary  # noqa: E402


def wiring(path, names, missing_ok=False):
    lines = open(path).read().splitlines(keepends=True)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200])).group(1))
    start, end = section(lines, "NETS")
    found = entries(lines, start, end, path)
    totals = defaultdict(float)
    vias = defaultdict(int)
    per_net = {}
    for name in names:
        if name not in found:
            if missing_ok:
                continue
            raise Failure(f"{path}: no net {name}")
        first, last = found[name]
        lengths = defaultdict(float)
        for statement in parts("".join(lines[first:last]), f"{path}: {name}")[2]:
            wiring_summary(statement[2], dbu, lengths, vias)
        per_net[name] = sum(lengths.values())
        for layer, length in lengths.items():
            totals[layer] += length
    return totals, vias, per_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("--show", default="eco_wstrb_", help="prefix of the nets whose length is listed")
    args = parser.parse_args()
    try:
        names = list(read_names(args.nets))
        base_lengths, base_vias, base_nets = wiring(args.base, names, missing_ok=True)
        eco_lengths, eco_vias, eco_nets = wiring(args.eco, names)
    except (Failure, OSError, AttributeError) as error:
        print(f"FAIL eco wires: {error}")
        return 1
    print(f"{len(names)} changed nets, {len(base_nets)} of them in the base")
    print(f"{'layer':8} {'base wire (um)':>15} {'ECO wire (um)':>15} {'base vias':>10} {'ECO vias':>10}")
    layers = sorted(set(base_lengths) | set(eco_lengths) | {layer for layer, _ in base_vias} |
                    {layer for layer, _ in eco_vias}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for layer in layers:
        base_count = sum(count for (via_layer, _), count in base_vias.items() if via_layer == layer)
        eco_count = sum(count for (via_layer, _), count in eco_vias.items() if via_layer == layer)
        print(f"{layer:8} {base_lengths.get(layer, 0.0):15.1f} {eco_lengths.get(layer, 0.0):15.1f} "
              f"{base_count:10d} {eco_count:10d}")
    print(f"{'total':8} {sum(base_lengths.values()):15.1f} {sum(eco_lengths.values()):15.1f} "
          f"{sum(base_vias.values()):10d} {sum(eco_vias.values()):10d}")
    for name in sorted(eco_nets):
        if name.startswith(args.show):
            print(f"net {name}: {eco_nets[name]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
