#!/usr/bin/env python3
"""Writes a copy of a routed level's DEF and spare report with one spare-cell fault, and the line that
the floorplan check must print for it."""

import argparse
import glob
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_floorplan import (SPARE_NAME, SPARE_REACH, Checker, Layout, box_of,  # noqa: E402
                             read_lef_sizes, read_settings)

SLICE_CASES = ("retied", "missing_gate", "unkept", "far_register", "unread_port", "stale_table")
TOP_CASES = ("edge_flop", "revision")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Copy:
    """The DEF's text and the report's lines, edited in place."""

    def __init__(self, def_path, table_path):
        self.text = open(def_path).read()
        self.table = open(table_path).read().splitlines()

    def drop_component(self, name):
        line = re.compile(r"(?m)^\s*- %s \S+ [^;]*;\n" % re.escape(escape(name)))
        self.text, count = line.subn("", self.text, count=1)
        if not count:
            sys.exit(f"no component {name}")
        self.count_components(-1)
        self.table = [row for row in self.table if row.split("\t")[1] != escape(name)]

    def add_component(self, name, master, x, y, pins):
        line = f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n"
        self.text = self.text.replace("END COMPONENTS", line + "END COMPONENTS", 1)
        self.count_components(1)
        self.table.append("\t".join(["cell", name, master, f"{x:.3f}", f"{y:.3f}", "1"] + pins))

    def count_components(self, step):
        match = re.search(r"(?m)^COMPONENTS (\d+) ;", self.text)
        self.text = self.text[:match.start(1)] + str(int(match.group(1)) + step) + self.text[match.end(1):]

    def drop_connection(self, name, pin):
        connection = f" ( {escape(name)} {pin} )"
        start = self.text.index("\nNETS ")
        at = self.text.find(connection, start)
        if at < 0:
            sys.exit(f"no connection of {name} {pin}")
        self.text = self.text[:at] + self.text[at + len(connection):]

    def add_connection(self, net, name, pin):
        start = self.text.index("\nNETS ")
        header = re.compile(r"(?m)^\s*- %s " % re.escape(escape(net)))
        match = header.search(self.text, start)
        if not match:
            sys.exit(f"no net {net}")
        self.text = self.text[:match.end()] + f"( {escape(name)} {pin} ) " + self.text[match.end():]

    def edit_row(self, name, change):
        for index, row in enumerate(self.table):
            fields = row.split("\t")
            if fields[1] == escape(name):
                self.table[index] = "\t".join(change(fields))
                return
        sys.exit(f"no row of {name} in the spare report")

    def write(self, out, expected, rules):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "10_eco.def"), "w") as copy:
            copy.write(self.text)
        with open(os.path.join(out, "10_eco.spares.tsv"), "w") as copy:
            copy.write("\n".join(self.table) + "\n")
        with open(os.path.join(out, "expected"), "w") as copy:
            copy.write(expected + "\n")
        with open(os.path.join(out, "rules"), "w") as copy:
            copy.write("\n".join(sorted(rules)) + "\n")


def groups_of(layout):
    groups = {}
    for name, (master, where) in layout.components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, where)
    return groups


def centres(checker, groups):
    result = {}
    for group, parts in groups.items():
        points = [checker.centre(master, where) for _, master, where in parts.values()]
        result[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=SLICE_CASES + TOP_CASES)
    parser.add_argument("def_path")
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")) + args.lef
    layout = Layout(args.def_path)
    checker = Checker(layout, settings, read_lef_sizes(lefs), None)
    groups = groups_of(layout)
    copy = Copy(args.def_path, args.table)
    numbers = sorted(groups)

    if args.case == "retied":
        # an input of group 3's NAND on the next group's tie-low net
        group, other = numbers[3], numbers[4]
        name = f"spare_{group}_nand2"
        copy.drop_connection(name, "A")
        copy.add_connection(f"spare_{other}_low", name, "A")
        copy.edit_row(name, lambda f: [p.replace(f"A INPUT spare_{group}_low", f"A INPUT spare_{other}_low")
                                       for p in f])
        expected = f"FAIL spare_pins: {name} A is on spare_{other}_low, not spare_{group}_low"

    elif args.case == "missing_gate":
        group = numbers[5]
        name = f"spare_{group}_xor2"
        copy.drop_component(name)
        for pin in ("A", "B"):
            copy.drop_connection(name, pin)
        expected = f"FAIL spare_mix: group {group} has no xor2 ({name})"

    elif args.case == "unkept":
        name = f"spare_{numbers[7]}_buf"
        copy.edit_row(name, lambda f: f[:5] + ["0"] + f[6:])
        expected = f"FAIL spare_keep: {name} is not dont_touch"

    elif args.case == "far_register":
        # The flop whose loss leaves a register farthest from the next one is taken out.
        clock = settings["clock_port"]
        places = centres(checker, groups)
        flop_places = [(group, places[group]) for group in numbers if "flop" in groups[group]]
        worst = {}
        for name, (master, where) in layout.components.items():
            if not re.match(r"(DFF|SDF)\w*_ASAP7", master) or SPARE_NAME.match(name) or where is None:
                continue
            if checker.clock_source(layout.pin_net.get((name, "CLK"))) != clock:
                continue
            x, y = checker.centre(master, where)
            ranked = sorted((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in flop_places)
            (_, nearest), (distance, second) = ranked[:2]
            if distance > worst.get(nearest, (0,))[0]:
                worst[nearest] = (distance, name, second)
        group, (distance, register, second) = max(worst.items(), key=lambda item: item[1][0])
        if distance <= SPARE_REACH:
            sys.exit(f"no spare flop whose loss leaves a register beyond {SPARE_REACH} um")
        name = f"spare_{group}_flop"
        copy.drop_component(name)
        for pin in ("CLK", "D"):
            copy.drop_connection(name, pin)
        expected = f"FAIL spare_reach: {register} lies {distance:.1f} um from the nearest spare flop (group {second})"

    elif args.case == "unread_port":
        name = "unread_port_buffer_0"
        net = layout.pin_net[(name, "A")]
        port = next(pin for component, pin in layout.nets[net] if component == "PIN")
        copy.drop_component(name)
        copy.drop_connection(name, "A")
        expected = f"FAIL unread_ports: input {port} has no load and no unread port buffer"

    elif args.case == "stale_table":
        # the report of a layout with one group less
        group = numbers[2]
        copy.table = [row for row in copy.table if not re.match(rf"(cell|net)\tspare_{group}_", row)]
        expected = f"FAIL spare_count: {len(groups)} groups in the DEF, {len(groups) - 1} in the spare table"

    elif args.case == "edge_flop":
        # a flop added to the first group of the edge rows, clocked like the other spare flops
        boxes = [box_of(where, checker.sizes[master]) for master, where in checker.macros().values()
                 if master == settings["block_master"]]
        if not boxes:
            sys.exit("no slices in the layout")
        south = min(box[1] for box in boxes)
        north = max(box[3] for box in boxes)
        places = centres(checker, groups)
        edge = [group for group in numbers if not south <= places[group][1] <= north]
        if not edge:
            sys.exit("no group in the edge rows")
        group = edge[0]
        model = next(parts["flop"] for parts in groups.values() if "flop" in parts)
        clock_net = layout.pin_net[(model[0], "CLK")]
        master = model[1]
        _, tie_master, tie_where = groups[group]["tie_high"]
        x, y = tie_where[0] + checker.sizes[tie_master][0], tie_where[1]
        name = f"spare_{group}_flop"
        copy.add_component(name, master, x, y, [f"CLK INPUT {escape(clock_net)}", f"D INPUT spare_{group}_low",
                                                "QN OUTPUT none"])
        copy.add_connection(clock_net, name, "CLK")
        copy.add_connection(f"spare_{group}_low", name, "D")
        points = [checker.centre(m, w) for _, m, w in groups[group].values()] + [checker.centre(master, (x, y, "R0"))]
        centre_x = sum(point[0] for point in points) / len(points)
        centre_y = sum(point[1] for point in points) / len(points)
        side = "south" if centre_y < south else "north"
        expected = (f"FAIL spare_edge: group {group} at ({centre_x:.1f}, {centre_y:.1f}) lies in the {side} "
                    "edge row and holds a flop")

    else:
        name = next(n for n in sorted(layout.components) if re.search(r"u_revision.*g_bit\[5\]\.u_tie_high$", n))
        copy.drop_component(name)
        copy.drop_connection(name, "H")
        expected = "FAIL revision: 15 revision tie cells, not 16"

    # the table of a layout with a group less misses the group's cells and its net too
    rules = {expected.split(":")[0].split()[1]}
    if args.case == "stale_table":
        rules |= {"spare_table", "spare_keep"}
    copy.write(args.out, expected, rules)
    print(f"{args.case}: wrote {args.out}, expecting: {expected}")


if __name__ == "__main__":
    main()
