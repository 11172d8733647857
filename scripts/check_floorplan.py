#!/usr/bin/env python3
"""Checks a placed layout (DEF) and the layout settings against the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_DEF = "build/codec_slice/6_detail_place.def"
BAD_CASE = "tests/cases/floorplan/bad_slice.def"
BAD_EXPECTED = "tests/cases/floorplan/bad_slice.expected"

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# spare cells: group parts, the stages that hold them, and how near a register needs a group
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
UNREAD_BUFFER = re.compile(r"unread_port_buffer_\d+$")
REVISION_TIES = "*u_revision*u_tie_*"
REVISION_BITS = 8
SPARE_REACH = 15.0
SPARE_STAGE = (4, "4_spare_cells")
CLOCK_TREE_STAGE = 7
REGISTER = re.compile(r"(DFF|SDF)\w*_ASAP7")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


# Tcl settings

def tcl_words(text):
    """Splits a Tcl list into words, keeping braced words whole."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def read_settings(path):
    """Sources a settings file in tclsh, as the flow does, and returns its variables."""
    script = (
        "set platform $env(FLOW_HOME)/platforms/asap7\n"
        "set lib_dir $platform/lib/NLDM\n"
        "source [lindex $argv 0]\n"
        "foreach name [info vars] {\n"
        "  if {[array exists $name]} continue\n"
        "  puts -nonewline \"$name\\0[set $name]\\0\"\n"
        "}\n")
    env = dict(os.environ)
    for name in ("NETLIST", "SDC_FILE"):
        env.setdefault(name, "")
    env.setdefault("SLICE_BUILD", "build/codec_slice")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True,
                            text=True, env=env, check=True)
    fields = result.stdout.split("\0")
    return dict(zip(fields[0::2], fields[1::2]))


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for row in re.finditer(r"(?m)^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * step_x) / self.units, (y + count_y * max(step_y, 1)) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            where = None
            if placed:
                where = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units,
                         DEF_ORIENT[placed.group(4)])
            self.components[self.unescape(words[1])] = (words[2], where)
        self.pins = {}
        self.pin_directions = {}
        self.supply_pins = {}
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                self.supply_pins[self.unescape(name.group(1))] = layer.group(1) if layer else None
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            where = None
            if placed:
                where = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
            self.pins[self.unescape(name.group(1))] = (layer.group(1) if layer else None, where)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            self.pin_directions[self.unescape(name.group(1))] = direction.group(1) if direction else None
        self.nets = {}
        self.net_use = {}
        self.net_layers = set()
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name:
                continue
            self.nets[self.unescape(name.group(1))] = [(self.unescape(a), b) for a, b in
                                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            self.net_use[self.unescape(name.group(1))] = use.group(1) if use else None
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(\w+)",
                                            self.section(text, "SPECIALNETS")))
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net

    @staticmethod
    def section(text, name):
        match = re.search(r"(?ms)^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def box_of(where, size):
    x, y, orient = where
    width, height = size if orient in ("R0", "R180", "MX", "MY") else (size[1], size[0])
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def name_matches(pattern, name):
    """Tcl's string match on an instance name, whose brackets are literal."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_spare_table(path):
    """Cells and tie-low nets of the spare report (flow/spare_report.tcl): master, origin, dont_touch and
    each signal pin's direction and net."""
    cells = {}
    nets = {}
    plain = Layout.unescape
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "master", "x", "y", "dont_touch", "pins"]:
            raise ValueError(f"{path} does not start with the spare report's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) >= 6 and fields[5] in ("0", "1"):
                pins = {}
                for field in fields[6:]:
                    words = field.split()
                    if len(words) != 3:
                        raise ValueError(f"{path} line {number}: unparsed pin '{field}'")
                    pins[words[0]] = (words[1], None if words[2] == "none" else plain(words[2]))
                cells[plain(fields[1])] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                                    "kept": fields[5] == "1", "pins": pins}
            elif fields[0] == "net" and len(fields) == 6 and fields[5] in ("0", "1"):
                nets[plain(fields[1])] = fields[5] == "1"
            else:
                raise ValueError(f"{path} line {number}: unparsed line")
    return cells, nets


# checks

class Checker:
    def __init__(self, layout, settings, sizes, limits):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.limits = limits
        self.failures = []

    def fail(self, rule, message):
        self.failures.append((rule, message))

    def macros(self):
        return {name: (master, where) for name, (master, where) in self.layout.components.items()
                if master in self.sizes and self.sizes[master][1] > 5 and where}

    def utilization(self):
        core = self.layout.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for master, where in self.layout.components.values():
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = self.sizes.get(master, (0, 0))
            used += width * height
        target = float(self.settings["utilization"])
        band = float(self.settings.get("utilization_band", 0.05))
        value = used / core_area
        print(f"utilization {value:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
        if abs(value - target) > band:
            self.fail("utilization", f"{value:.3f}, target {target} within {band}")

    def macro_places(self):
        core = self.layout.core()
        macros = self.macros()
        for entry in tcl_words(self.settings.get("macro_places", "")):
            master, pattern, orient, side = tcl_words(entry)[:4]
            found = [name for name, (m, _) in macros.items()
                     if m == master and re.fullmatch(pattern.replace("*", ".*"), name)]
            if len(found) != 1:
                self.fail("macro", f"{master} {pattern} matches {len(found)} placed instances")
                continue
            where = macros[found[0]][1]
            box = box_of(where, self.sizes[master])
            if where[2] != orient:
                self.fail("macro", f"{found[0]} is {where[2]}, not {orient}")
            if side == "at":
                x, y = (float(v) for v in tcl_words(entry)[4:6])
                if abs(box[0] - x) > 0.5 or abs(box[1] - y) > 0.5:
                    self.fail("macro", f"{found[0]} is not at {x} {y}")
                continue
            edge_x = core[0] if side == "west" else core[2]
            if abs((box[0] if side == "west" else box[2]) - edge_x) > 0.1:
                self.fail("macro", f"{found[0]} does not stand on the {side} core edge")

    def keepouts(self):
        halo = float(self.settings.get("macro_halo", 0))
        pin_halo = float(self.settings.get("macro_pin_halo", halo))
        zones = []
        for name, (master, where) in self.macros().items():
            box = box_of(where, self.sizes[master])
            # the SRAM pins are on the LEF's left edge, on the right once mirrored
            pins_east = where[2] in ("MY", "R180")
            left = halo if pins_east else pin_halo
            right = pin_halo if pins_east else halo
            if self.settings.get("channels"):
                left = right = 0.0
            zones.append((name, (box[0] - left, box[1] - halo, box[2] + right, box[3] + halo)))
        if self.settings.get("channels"):
            zones += self.channel_zones()
        bad = 0
        for name, (master, where) in self.layout.components.items():
            if not where or master not in self.sizes or self.sizes[master][1] > 5:
                continue
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            box = box_of(where, self.sizes[master])
            for zone_name, zone in zones:
                if overlap(box, zone):
                    bad += 1
                    if bad <= 5:
                        self.fail("keepout", f"{name} lies in the keep-out of {zone_name}")
        if bad > 5:
            self.fail("keepout", f"{bad - 5} more cells in keep-outs")

    def channel_zones(self):
        """Gaps between blocks side by side in one row, and west of the westmost."""
        boxes = sorted(box_of(where, self.sizes[master]) for master, where in self.macros().values())
        zones = []
        for box in boxes:
            west = [b for b in boxes if b[2] <= box[0] + 1e-6 and b[1] < box[3] and box[1] < b[3]]
            edge = max((b[2] for b in west), default=self.layout.core()[0])
            if box[0] - edge > 1e-3:
                zones.append((f"channel at x {edge:.2f}", (edge, box[1], box[0], box[3])))
        return zones

    def pin_sides(self):
        die = self.layout.die
        allowed = {}
        words = tcl_words(self.settings.get("pin_sides", ""))
        for edge, layers, patterns in zip(words[0::3], words[1::3], words[2::3]):
            for pattern in tcl_words(patterns):
                allowed[pattern] = (edge, tcl_words(layers))
        exact = {self.settings.get("clock_port")}
        for pin, (layer, where) in self.layout.pins.items():
            if where is None:
                self.fail("pins", f"{pin} is not placed")
                continue
            x, y = where
            edge = ("left" if abs(x - die[0]) < 0.5 else "right" if abs(x - die[2]) < 0.5 else
                    "bottom" if abs(y - die[1]) < 0.5 else "top" if abs(y - die[3]) < 0.5 else "inside")
            rule = next(((e, l) for p, (e, l) in allowed.items()
                         if re.fullmatch(re.escape(p).replace(r"\*", ".*") + r"(\[\d+\])?", pin)), None)
            if pin in exact and "clock_pin_from_north" in self.settings:
                rule = ("left", None)
            if rule is None:
                self.fail("pins", f"{pin} matches no side")
                continue
            side, _, span = rule[0].partition(":")
            if edge != side:
                self.fail("pins", f"{pin} is on the {edge} edge, not {side}")
            elif span and span != "*":
                low, high = (float(v) for v in span.split("-"))
                along = y if side in ("left", "right") else x
                if not low - 0.5 <= along <= high + 0.5:
                    self.fail("pins", f"{pin} lies outside {rule[0]}")
            if rule[1] and layer not in rule[1]:
                self.fail("pins", f"{pin} is on {layer}, not {' or '.join(rule[1])}")
        clock = self.settings.get("clock_port")
        if clock and "clock_pin_from_north" in self.settings:
            near, far = (float(v) for v in tcl_words(self.settings["clock_pin_from_north"]))
            where = self.layout.pins.get(clock, (None, None))[1]
            if not where or not (die[3] - far - 0.5 <= where[1] <= die[3] - near + 0.5):
                self.fail("pins", f"{clock} is not {near} to {far} um from the north edge")

    def chains(self):
        chains = int(self.settings["chains"])
        base = int(self.settings.get("chain_base", 0))
        # repair may size flops and latches, so they are known by family, without drive and flavour
        family = lambda name: re.sub(r"x\d+(p\d+)?(_.*)?$", "", name)
        lockup = family(self.settings["lockup_cell"])
        pairs = tcl_words(self.settings["scan_flop_map"])
        scan_masters = {family(name) for name in pairs[1::2]}
        plain_masters = {family(name) for name in pairs[0::2]}
        excluded = [p.replace("*", ".*") for p in tcl_words(self.settings.get("scan_exclude", ""))]
        components = self.layout.components
        flops = {n for n, (m, _) in components.items() if family(m) in scan_masters}
        # spare flops stay plain, and the spare check keeps them off the chains
        for name, (master, _) in components.items():
            if family(master) in plain_masters and not any(re.fullmatch(e, name) for e in excluded) \
                    and not re.fullmatch(r"spare_\d+_flop", name):
                self.fail("chains", f"{name} is a plain flop")
        net_of = self.layout.pin_net
        nets = self.layout.nets
        seen = set()
        lengths = []
        for chain in range(base, base + chains):
            net = net_of.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            ended = False
            while net is not None:
                loads = self.scan_loads(net, flops, lockup)
                if len(loads) != 1:
                    self.fail("chains", f"chain {chain}: net {net} feeds {len(loads)} scan inputs")
                    break
                component, pin = loads[0]
                if pin == "D":
                    # a lockup ends the chain, or joins two clock groups within it
                    out = net_of.get((component, "Q"))
                    if out is not None and f"scan_out[{chain}]" in self.port_loads(out):
                        ended = True
                        break
                    if out is None or not self.scan_loads(out, flops, lockup):
                        self.fail("chains", f"chain {chain}: lockup {component} leads nowhere")
                        break
                    net = out
                    continue
                if component not in flops:
                    self.fail("chains", f"chain {chain}: {component} is no scan flop")
                    break
                if component in seen:
                    self.fail("chains", f"chain {chain}: {component} is on a chain twice")
                    break
                seen.add(component)
                length += 1
                net = net_of.get((component, "QN"))
            if net is None and not ended:
                self.fail("chains", f"chain {chain} breaks after {length} flops")
            lengths.append(length)
        missing = len(flops - seen)
        if missing:
            self.fail("chains", f"{missing} scan flops are on no chain")
        if lengths and min(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / min(lengths)
            print(f"chains: {len(lengths)} of {min(lengths)} to {max(lengths)} flops")
            if spread > float(self.settings.get("max_chain_spread", 0.03)):
                self.fail("chains", f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}")

    def followers(self, net):
        """Nets behind the buffers and inverters that a net drives."""
        for component, pin in self.layout.nets[net]:
            master = self.layout.components.get(component, ("", None))[0]
            if pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                out = self.layout.pin_net.get((component, "Y"))
                if out:
                    yield out

    def scan_loads(self, net, flops, lockup, depth=8):
        loads = [(c, p) for c, p in self.layout.nets[net]
                 if (p == "SI" and c in flops) or
                 (p == "D" and re.match(lockup + r"x\d", self.layout.components.get(c, ("", None))[0]))]
        if depth:
            for out in self.followers(net):
                loads += self.scan_loads(out, flops, lockup, depth - 1)
        return loads

    def port_loads(self, net, depth=8):
        ports = [p for c, p in self.layout.nets[net] if c == "PIN"]
        if depth:
            for out in self.followers(net):
                ports += self.port_loads(out, depth - 1)
        return ports

    def layers(self):
        top = self.limits["routing"]["top_layer"]
        supply = self.limits["routing"]["top_supply_layer"]
        if layer_number(self.settings.get("max_signal_layer")) > layer_number(top):
            self.fail("layers", f"signals may go up to {self.settings['max_signal_layer']}, above {top}")
        words = tcl_words(self.settings.get("grid_straps", ""))
        for layer in words[0::4] + [self.settings.get("supply_pins", "")]:
            if layer_number(layer) > layer_number(supply):
                self.fail("layers", f"supply straps on {layer}, above {supply}")
        for layer in self.layout.net_layers:
            if layer_number(layer) > layer_number(top):
                self.fail("layers", f"signal wires on {layer}, above {top}")
        for pin, (layer, _) in self.layout.pins.items():
            if layer_number(layer) > layer_number(top):
                self.fail("layers", f"pin {pin} on {layer}, above {top}")
        for pin, layer in self.layout.supply_pins.items():
            if layer != self.settings.get("supply_pins", layer):
                self.fail("layers", f"supply pin {pin} on {layer}, not {self.settings['supply_pins']}")
        for layer in self.layout.supply_layers:
            if layer_number(layer) > layer_number(supply):
                self.fail("layers", f"supply wires on {layer}, above {supply}")

    # spare cells

    def fail_all(self, rule, messages, limit=5):
        for message in messages[:limit]:
            self.fail(rule, message)
        if len(messages) > limit:
            self.fail(rule, f"{len(messages) - limit} more")

    def centre(self, master, where):
        box = box_of(where, self.sizes.get(master, (0, 0)))
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def clock_source(self, net):
        """The port that a net traces back to through buffers, inverters and clock gates."""
        sources = self.__dict__.setdefault("clock_sources", {})
        seen = []
        source = None
        while net is not None and len(seen) < 64:
            if net in sources:
                source = sources[net]
                break
            seen.append(net)
            members = self.layout.nets.get(net, [])
            ports = [pin for component, pin in members if component == "PIN"]
            if ports:
                source = ports[0]
                break
            drivers = [component for component, pin in members if component != "PIN" and pin in OUTPUT_PINS]
            if len(drivers) != 1:
                break
            net = self.layout.pin_net.get((drivers[0], "CLK")) or self.layout.pin_net.get((drivers[0], "A"))
        for name in seen:
            sources[name] = source
        return source

    def spares(self, table, after_tree, reach):
        """Spare groups, unread port buffers and revision ties, in the DEF and in the spare report."""
        layout = self.layout
        cells, table_nets = table or ({}, {})
        groups = {}
        for name, (master, where) in layout.components.items():
            match = SPARE_NAME.match(name)
            if match:
                groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, where)
        table_groups = {int(m.group(1)) for m in map(SPARE_NAME.match, cells) if m}
        if not groups:
            self.fail("spare_count", "the layout holds no spare group")
        if table is not None and len(table_groups) != len(groups):
            self.fail("spare_count", f"{len(groups)} groups in the DEF, {len(table_groups)} in the spare table")
        if table is not None:
            self.spare_table(cells)

        # each group's mix of gates, ties and flop
        gate_names = tcl_words(self.settings.get("spare_gate_names", ""))
        gate_masters = tcl_words(self.settings.get("spare_gates", ""))
        if not gate_names or len(gate_names) != len(gate_masters):
            self.fail("spare_mix", "spare_gates and spare_gate_names are missing or differ in length")
        mix = {"tie_low": "TIELOx1", **dict(zip(gate_names, gate_masters)), "tie_high": "TIEHIx1",
               "flop": self.settings.get("spare_flop")}
        problems = []
        for group, parts in sorted(groups.items()):
            problems += [f"group {group} has no {part} (spare_{group}_{part})" for part in mix
                         if part != "flop" and part not in parts]
            for part, (name, master, where) in sorted(parts.items()):
                if part not in mix:
                    problems.append(f"{name} ({master}) is no part of a group")
                elif not FLAVOUR.search(master) or FLAVOUR.sub("", master) != mix[part]:
                    problems.append(f"{name} is {master}, not {mix[part]}")
                if where is None:
                    problems.append(f"{name} is not placed")
        self.fail_all("spare_mix", problems)

        # Inputs and the flop's D sit on the group's tie-low net, the flop's clock on the core clock,
        # and every output but the tie-low's is free.
        clock = self.settings.get("clock_port")
        problems = []
        for group, parts in sorted(groups.items()):
            low = f"spare_{group}_low"
            for part, (name, _, _) in sorted(parts.items()):
                for pin, (direction, _) in sorted(cells.get(name, {}).get("pins", {}).items()):
                    net = layout.pin_net.get((name, pin))
                    if part == "flop" and pin == "CLK":
                        clocked = self.clock_source(net) == clock
                        if not clocked or (after_tree and layout.net_use.get(net) != "CLOCK"):
                            problems.append(f"{name} CLK is on {net or 'no net'}, no clock net of {clock}")
                    elif direction == "INPUT" or (part == "tie_low" and pin == "L"):
                        if net != low:
                            problems.append(f"{name} {pin} is on {net or 'no net'}, not {low}")
                    elif net is not None:
                        problems.append(f"{name} {pin} drives {net}, not free")
            members = layout.nets.get(low)
            if members is None:
                problems.append(f"{low} is not in the DEF")
                continue
            if (f"spare_{group}_tie_low", "L") not in members:
                problems.append(f"{low} is not driven by spare_{group}_tie_low")
            for component, pin in members:
                match = SPARE_NAME.match(component)
                # a cell that the table lacks is the table check's failure
                inside = match and int(match.group(1)) == group and (
                    (match.group(2) == "tie_low" and pin == "L") or component not in cells or
                    cells[component]["pins"].get(pin, ("",))[0] == "INPUT")
                if not inside:
                    problems.append(f"{low} meets {component} {pin}, outside the inputs of group {group}")
        self.fail_all("spare_pins", problems)

        # kept: gates, ties and tie-low nets from the spare stage on, flops once the tree is built
        problems = []
        if table is None:
            problems.append("no spare table, so dont_touch is not known")
        else:
            for group, parts in sorted(groups.items()):
                for part, (name, _, _) in sorted(parts.items()):
                    if name in cells and not cells[name]["kept"] and (part != "flop" or after_tree):
                        problems.append(f"{name} is not dont_touch")
                low = f"spare_{group}_low"
                if low not in table_nets:
                    problems.append(f"the spare table has no net {low}")
                elif not table_nets[low]:
                    problems.append(f"{low} is not dont_touch")
        self.fail_all("spare_keep", problems)

        # group centres; the top's edge rows, south and north of the slices, hold no spare flop
        centres = {}
        for group, parts in groups.items():
            points = [self.centre(master, where) for _, master, where in parts.values() if where]
            if points:
                centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        block = self.settings.get("block_master")
        edge_groups = set()
        problems = []
        if block:
            boxes = [box_of(where, self.sizes[master]) for master, where in self.macros().values() if master == block]
            if not boxes:
                problems.append(f"no {block} is placed, so the edge rows are not known")
            else:
                south = min(box[1] for box in boxes)
                north = max(box[3] for box in boxes)
                for group, (x, y) in sorted(centres.items()):
                    if south <= y <= north:
                        continue
                    edge_groups.add(group)
                    if "flop" in groups[group]:
                        problems.append(f"group {group} at ({x:.1f}, {y:.1f}) lies in the "
                                        f"{'south' if y < south else 'north'} edge row and holds a flop")
        self.fail_all("spare_edge", problems)

        # reach: every register on the core clock or a gated branch of it has a spare flop near it, where
        # registers of TCK and other clocks are left out
        flop_groups = [(group, centres[group]) for group in sorted(groups)
                       if "flop" in groups[group] and group in centres]
        registers = 0
        other = 0
        worst = (0.0, None, None)
        far = []
        for name, (master, where) in layout.components.items():
            if not REGISTER.match(master) or SPARE_NAME.match(name) or where is None:
                continue
            if self.clock_source(layout.pin_net.get((name, "CLK"))) != clock:
                other += 1
                continue
            registers += 1
            if not flop_groups:
                continue
            x, y = self.centre(master, where)
            distance, group = min((math.hypot(x - gx, y - gy), g) for g, (gx, gy) in flop_groups)
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > reach:
                far.append((distance, f"{name} lies {distance:.1f} um from the nearest spare flop (group {group})"))
        if not registers:
            far.append((0, f"no register on {clock} found"))
        elif not flop_groups:
            far.append((0, f"no group holds a spare flop for the {registers} registers on {clock}"))
        self.fail_all("spare_reach", [message for _, message in sorted(far, reverse=True)])

        # inputs that nothing reads keep a buffer with a free output
        clock_ports = set(tcl_words(self.settings.get("clock_ports", "")))
        buffers = sorted(name for name in layout.components if UNREAD_BUFFER.match(name))
        problems = []
        for port, direction in sorted(layout.pin_directions.items()):
            if direction != "INPUT" or port in clock_ports:
                continue
            net = layout.pin_net.get(("PIN", port))
            if net is not None and layout.net_use.get(net) not in (None, "SIGNAL"):
                continue
            members = layout.nets.get(net, []) if net else []
            if any(component != "PIN" and component not in buffers for component, _ in members):
                continue
            if not any(component in buffers and pin == "A" for component, pin in members):
                problems.append(f"input {port} has no load and no unread port buffer")
        for name in buffers:
            net = layout.pin_net.get((name, "A"))
            if net is None or not any(component == "PIN" for component, _ in layout.nets.get(net, [])):
                problems.append(f"{name} takes no input port")
            if layout.pin_net.get((name, "Y")):
                problems.append(f"{name} drives {layout.pin_net[(name, 'Y')]}, not free")
            if table is not None and name in cells and not cells[name]["kept"]:
                problems.append(f"{name} is not dont_touch")
        self.fail_all("unread_ports", problems)

        # the top's metal revision: a kept tie pair for each bit, one tie of it in use
        if block:
            self.revision(cells if table is not None else None)

        area = sum(self.sizes.get(master, (0, 0))[0] * self.sizes.get(master, (0, 0))[1]
                   for parts in groups.values() for _, master, _ in parts.values())
        count = sum(len(parts) for parts in groups.values())
        reach_text = (f"worst reach {worst[0]:.1f} um ({worst[1]} to group {worst[2]}), limit {reach:g} um"
                      if worst[1] else "worst reach not measured")
        print(f"spares: {len(groups)} groups, {len(flop_groups)} with a flip-flop, {len(edge_groups)} in edge rows, "
              f"{count} cells, {area:.1f} um2; {len(buffers)} unread port buffers; {registers} core-clock "
              f"registers ({other} of other clocks left out), {reach_text}")

    def spare_table(self, cells):
        """The spare report must describe the same cells, places and nets as the DEF."""
        layout = self.layout
        wanted = {name for name in layout.components
                  if SPARE_NAME.match(name) or UNREAD_BUFFER.match(name) or name_matches(REVISION_TIES, name)}
        problems = [f"the spare table lacks {name}" for name in sorted(wanted - cells.keys())]
        problems += [f"the spare table holds {name}, which the DEF lacks" for name in sorted(cells.keys() - wanted)]
        for name in sorted(wanted & cells.keys()):
            master, where = layout.components[name]
            cell = cells[name]
            if cell["master"] != master or where is None or \
                    abs(where[0] - cell["x"]) > 0.001 or abs(where[1] - cell["y"]) > 0.001:
                problems.append(f"{name} differs in master or place between the DEF and the spare table")
            for pin, (_, net) in sorted(cell["pins"].items()):
                if layout.pin_net.get((name, pin)) != net:
                    problems.append(f"{name} {pin} is on {layout.pin_net.get((name, pin)) or 'no net'} in the DEF, "
                                    f"on {net or 'no net'} in the spare table")
        self.fail_all("spare_table", problems)

    def revision(self, cells):
        layout = self.layout
        ties = sorted(name for name in layout.components if name_matches(REVISION_TIES, name))
        problems = []
        if len(ties) != 2 * REVISION_BITS:
            problems.append(f"{len(ties)} revision tie cells, not {2 * REVISION_BITS}")
        pairs = {}
        for name in ties:
            bit, _, kind = name.rpartition("u_tie_")
            pairs.setdefault(bit, {})[kind] = name
            if cells is None:
                problems.append(f"no spare table, so dont_touch of {name} is not known")
            elif name in cells and not cells[name]["kept"]:
                problems.append(f"{name} is not dont_touch")
        for bit, pair in sorted(pairs.items()):
            if sorted(pair) != ["high", "low"]:
                problems.append(f"{bit.rstrip('.')} has no pair of ties")
                continue
            used = [name for kind, name in pair.items()
                    if len(layout.nets.get(layout.pin_net.get((name, "H" if kind == "high" else "L")), [])) > 1]
            if len(used) != 1:
                problems.append(f"{bit.rstrip('.')}: {len(used)} of its ties drive a load")
        self.fail_all("revision", problems)


def spare_stage(def_path):
    """Whether the file's stage is at or past the spare stage, and past the clock tree; a file that is no
    stage counts as routed."""
    match = re.match(r"(\d+)_(\w+)\.def$", os.path.basename(def_path))
    if not match:
        return None, True
    number = int(match.group(1))
    passed = number > SPARE_STAGE[0] or os.path.basename(def_path).startswith(SPARE_STAGE[1])
    return passed, number >= CLOCK_TREE_STAGE


def check(def_path, settings_path, limits_path, extra_lefs, spares_path=None, reach=SPARE_REACH):
    settings = read_settings(settings_path)
    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")) + extra_lefs
    sizes = read_lef_sizes(lefs)
    limits = tomllib.load(open(limits_path, "rb"))
    layout = Layout(def_path)
    checker = Checker(layout, settings, sizes, limits)
    for step in (checker.utilization, checker.macro_places, checker.keepouts, checker.pin_sides,
                 checker.chains, checker.layers):
        step()

    # Spares from the spare stage on, or wherever the DEF holds them. Their dont_touch flags are not
    # in a DEF, so the spare report beside it is read too.
    passed, after_tree = spare_stage(def_path)
    if passed or any(SPARE_NAME.match(name) for name in layout.components):
        spares_path = spares_path or re.sub(r"\.def$", "", def_path) + ".spares.tsv"
        table = None
        try:
            table = read_spare_table(spares_path)
            print(f"spare table {spares_path}")
        except (OSError, ValueError) as error:
            checker.fail("spare_table", f"no spare table read: {error}")
        checker.spares(table, after_tree, reach)
    for rule, message in checker.failures:
        print(f"FAIL {rule}: {message}")
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings", default="flow/codec_slice.tcl")
    parser.add_argument("--limits")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", help="spare report of the layout (flow/spare_report.tcl); "
                        "default the DEF's name with .spares.tsv")
    parser.add_argument("--spare-reach", type=float, default=SPARE_REACH,
                        help="farthest a core-clock register may lie from a spare flop group's centre, um")
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.def_path:
        design = os.path.splitext(os.path.basename(args.settings))[0]
        limits = args.limits or f"signoff/{design}.limits.toml"
        failures = check(args.def_path, args.settings, limits, args.lef, args.spares, args.spare_reach)
        print(f"{args.def_path}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    # without arguments: the placed slice, then the bad case, which must fail as expected
    placed = SLICE_DEF
    if not os.path.exists(placed):
        print(f"FAIL: no placed slice at {placed}")
        return 1
    print(f"== {placed}")
    failures = check(placed, "flow/codec_slice.tcl", "signoff/codec_slice.limits.toml", [])
    print(f"== {BAD_CASE}")
    found = {rule for rule, _ in check(BAD_CASE, "flow/codec_slice.tcl", "signoff/codec_slice.limits.toml", [])}
    expected = set(open(BAD_EXPECTED).read().split())
    passed = 0
    failed = 0
    for name, ok in ((f"placed slice {placed}", not failures),
                     (f"bad case flags {' '.join(sorted(expected))}", found == expected)):
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        passed += ok
        failed += not ok
    if found != expected:
        print(f"bad case flagged {' '.join(sorted(found))}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
