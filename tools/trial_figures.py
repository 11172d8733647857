#!/usr/bin/env python3
"""Synthesis figures of the slice's lane trials side by side: trial_figures.py TRIAL_FOLDER.."""

import json
import os
import re
import sys

ENCODER = ["u_encoder"]
PACKER = ["u_encoder", "u_packer"]


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    return open(path).read()


# cell usage: count and area of each cell of the flat design

def cell_usage(path):
    usage = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and re.fullmatch(r"[\d.]+", words[1]) and words[2] != "cells":
            usage[words[2]] = (int(words[0]), float(words[1]))
    if not usage:
        raise Missing(f"no cells in {path}")
    return usage


# the grouped netlist: modules, their cells and the instances of other modules

def read_modules(path):
    modules = {}
    name = None
    for line in read(path).splitlines():
        start = re.match(r"module (\S+?)\(", line)
        if start:
            name = start.group(1)
            modules[name] = []
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        instance = re.match(r"  (\S+) (\\\S+|\S+)\s+\($", line)
        if name and instance:
            modules[name].append((instance.group(1), instance.group(2).lstrip("\\")))
    return modules


def subtree(modules, top, path):
    module = top
    for level in path:
        found = [master for master, instance in modules.get(module, []) if instance == level]
        if len(found) != 1:
            raise Missing(f"no {'.'.join(path)} (instance {level} in {module})")
        module = found[0]
    return module


def leaf_cells(modules, module, found=None):
    found = {} if found is None else found
    for master, _ in modules[module]:
        if master in modules:
            leaf_cells(modules, master, found)
        else:
            found[master] = found.get(master, 0) + 1
    return found


def group_figures(modules, usage, path):
    cells = leaf_cells(modules, subtree(modules, "codec_slice", path))
    area = 0.0
    for master, count in cells.items():
        if master not in usage:
            raise Missing(f"no area for {master}")
        total_count, total_area = usage[master]
        area += count * total_area / total_count
    registers = sum(count for master, count in cells.items() if master.startswith(("DFF", "SDF")))
    return sum(cells.values()), area, registers


def trial(folder):
    synth = os.path.join(folder, "synth")
    grouped = os.path.join(folder, "modules")
    figures = {}

    words = json.loads(read(os.path.join(synth, "run.json")))["settings"]["words"]
    lanes = [word.rsplit("=", 1)[1] for word in words if word.startswith("define=DEPTH_CODEC_ENCODER_LANES=")]
    figures["lanes"] = lanes[0] if lanes else "8 (default)"

    results = dict(line.rsplit(" ", 1) for line in read(os.path.join(synth, "results.txt")).splitlines()
                   if re.match(r"(cells|registers|area) \S+$", line))
    for key in ("cells", "registers", "area"):
        if key not in results:
            raise Missing(f"no {key} in {synth}/results.txt")
    figures["cells"] = int(results["cells"])
    figures["registers"] = int(results["registers"])
    figures["area"] = float(results["area"])

    # the slack is gatesyn's estimate after layout, not the ideal one of results.txt
    log = read(os.path.join(synth, "synth.log"))
    estimate = re.search(r"\[FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); "
                         r"the clock of \d+ ps is (met with (\d+) ps to spare|missed by (\d+) ps)", log)
    if not estimate:
        raise Missing(f"no FLOW-040 estimate (slack) in {synth}/synth.log")
    if (int(estimate.group(1)), int(estimate.group(2))) != (figures["cells"], figures["registers"]):
        raise Missing(f"FLOW-040 and results.txt disagree in {synth}")
    figures["slack"] = int(estimate.group(5)) if estimate.group(5) else -int(estimate.group(6))

    # the grouped run must hold the same cells as the flat one
    usage = cell_usage(os.path.join(synth, "cells.txt"))
    if cell_usage(os.path.join(grouped, "cells.txt")) != usage:
        raise Missing(f"the cells of {grouped} are not those of {synth}")
    modules = read_modules(os.path.join(grouped, "codec_slice.v"))
    if "codec_slice" not in modules:
        raise Missing(f"no module codec_slice in {grouped}/codec_slice.v")
    all_cells = leaf_cells(modules, "codec_slice")
    if sum(all_cells.values()) != figures["cells"]:
        raise Missing(f"{grouped}/codec_slice.v has {sum(all_cells.values())} cells, not {figures['cells']}")
    figures["macros"] = sum(count for master, count in all_cells.items() if master.startswith("fakeram"))
    figures["encoder"] = group_figures(modules, usage, ENCODER)
    figures["packer"] = group_figures(modules, usage, PACKER)
    return figures


def rows(figures):
    def share(part, whole):
        return f"{part:,.0f} ({100 * part / whole:.1f}%)"
    return [
        ("encoder lanes", figures["lanes"]),
        ("cells (SRAM macros among them)", f"{figures['cells']:,} ({figures['macros']})"),
        ("registers", f"{figures['registers']:,}"),
        ("cell area, um2", f"{figures['area']:,.1f}"),
        ("estimated slack, ps", f"{figures['slack']:+d}"),
        ("encoder cells", share(figures["encoder"][0], figures["cells"])),
        ("encoder area, um2", share(figures["encoder"][1], figures["area"])),
        ("encoder registers", share(figures["encoder"][2], figures["registers"])),
        ("packer cells", share(figures["packer"][0], figures["cells"])),
        ("packer area, um2", share(figures["packer"][1], figures["area"])),
    ]


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    columns = []
    failed = False
    for folder in folders:
        try:
            columns.append((os.path.basename(os.path.normpath(folder)), rows(trial(folder))))
        except (Missing, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL {folder}: {error}")
            failed = True
    if failed:
        return 1

    labels = [label for label, _ in columns[0][1]]
    table = [["figure"] + [name for name, _ in columns]]
    table += [[label] + [dict(values)[label] for _, values in columns] for label in labels]
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
