#!/usr/bin/env python3
"""Scan chains of the routed layouts, traced pin to pin, as a table for the test note."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_DEF = "build/depth_codec/10_eco.def"
SLICE_DEF = "build/codec_slice/10_eco.def"
OUT = "doc/generated/scan_chains.rst"

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7")
PLAIN_FLOP = re.compile(r"DFF\w*_ASAP7")
LOCKUP = re.compile(r"DLL\w*_ASAP7")
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
BLOCK = "codec_slice"
SRAM = re.compile(r"fakeram_")
STATE = re.compile(r"(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7|fakeram_|codec_slice$")
OUTPUTS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MAX_BUFFER_DEPTH = 16


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"no layout {path}")
        self.path = path
        self.design = None
        self.die = None
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.loads = {}
        self.port_nets = {}
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(numbers[:4])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "NETS" and statement and statement[0] == "routing":
                    if line.rstrip().endswith(";"):
                        statement = []
                    continue
                statement.append(line)
                if section == "NETS" and ("+" in words or line.rstrip().endswith(";")):
                    self._net("".join(statement))
                    statement = [] if line.rstrip().endswith(";") else ["routing"]
                elif section != "NETS" and line.rstrip().endswith(";"):
                    getattr(self, "_" + section.lower())("".join(statement))
                    statement = []
        if self.design is None or self.die is None:
            raise Failure(f"{path}: no DESIGN or DIEAREA line")
        if not self.masters or not self.loads:
            raise Failure(f"{path}: no components or no nets read")

    def _components(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{self.path}: unparsed component {text.strip()[:80]}")
        self.masters[words[1]] = words[2]

    def _pins(self, text):
        words = text.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if len(words) < 2 or words[0] != "-" or not place:
            raise Failure(f"{self.path}: unparsed pin {text.strip()[:80]}")
        self.ports[words[1]] = (int(place.group(1)), int(place.group(2)))

    def _net(self, text):
        head = text.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise Failure(f"{self.path}: unparsed net {text.strip()[:80]}")
        net = words[1]
        for instance, pin in CONNECTION.findall(head):
            if instance == "PIN":
                self.loads.setdefault(net, []).append(("PIN", pin))
                self.port_nets[pin] = net
                continue
            self.pins.setdefault(instance, {})[pin] = net
            self.loads.setdefault(net, []).append((instance, pin))

    # edge of the die and distance along it from its west or south end, in um
    def edge(self, port):
        if port not in self.ports:
            raise Failure(f"{self.path}: no pin {port}")
        x, y = self.ports[port]
        left, bottom, right, top = self.die
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        return side, along / 1000.0

    def net_of(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            raise Failure(f"{self.path}: {plain(instance)} has no net on {pin}")
        return net


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.lockups = []
        self.blocks = []
        self.own_flops = 0
        self.scan_in = None
        self.scan_out = None


# scan elements that a net feeds through buffers and inverters, with the inversions on the way
def chain_sinks(layout, net, inverted=0, depth=0):
    sinks = []
    for instance, pin in layout.loads.get(net, []):
        if instance == "PIN":
            if re.fullmatch(r"scan_out\[\d+\]", pin):
                sinks.append(("port", pin, inverted))
            continue
        master = layout.masters.get(instance)
        if master is None:
            raise Failure(f"{layout.path}: net {plain(net)} meets {plain(instance)}, which is no component")
        if master == BLOCK and pin.startswith("scan_in["):
            sinks.append(("block", (instance, int(pin[8:-1])), inverted))
        elif SCAN_FLOP.match(master) and pin == "SI":
            sinks.append(("flop", instance, inverted))
        elif LOCKUP.match(master) and pin == "D":
            sinks.append(("lockup", instance, inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            if depth >= MAX_BUFFER_DEPTH:
                continue
            out = layout.pins[instance].get("Y")
            if out:
                step = 1 if INVERTER.match(master) else 0
                sinks += chain_sinks(layout, out, inverted + step, depth + 1)
    return sinks


# Each chain from scan_in[i] through SI and QN of the scan flops and D and Q of the lockup latches
# to scan_out[i]. A hardened block's chain counts whole, from the block's own trace.
def trace(layout, count, block_chains=None):
    chains = []
    problems = []
    seen = set()
    for index in range(count):
        chain = Chain(index)
        chain.scan_in = f"scan_in[{index}]"
        if chain.scan_in not in layout.ports:
            problems.append(f"chain {index}: no pin {chain.scan_in}")
            chains.append(chain)
            continue
        net = layout.port_nets.get(chain.scan_in)
        if net is None:
            problems.append(f"chain {index}: {chain.scan_in} is on no net")
            chains.append(chain)
            continue
        while True:
            sinks = chain_sinks(layout, net)
            if len(sinks) != 1:
                what = "no scan element and no scan_out" if not sinks else f"{len(sinks)} scan elements"
                problems.append(f"chain {index}: net {plain(net)} after {chain.flops} flops reaches {what}")
                break
            kind, name, inverted = sinks[0]
            chain.inversions += inverted
            if kind == "port":
                chain.scan_out = name
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            key = name if kind != "block" else name[0] + "/" + str(name[1])
            if key in seen:
                problems.append(f"chain {index}: {plain(key)} is on a chain twice")
                break
            seen.add(key)
            if kind == "flop":
                chain.flops += 1
                chain.own_flops += 1
                chain.inversions += 1
                net = layout.net_of(name, "QN")
            elif kind == "lockup":
                chain.lockups.append(chain.flops)
                net = layout.net_of(name, "Q")
            else:
                instance, inner_index = name
                if block_chains is None or inner_index >= len(block_chains):
                    problems.append(f"chain {index}: {plain(instance)} chain {inner_index} is not known")
                    break
                inner = block_chains[inner_index]
                if inner.scan_out is None:
                    problems.append(f"chain {index}: {plain(instance)} chain {inner_index} is broken")
                    break
                chain.lockups += [chain.flops + position for position in inner.lockups]
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.blocks.append((instance, inner_index))
                net = layout.net_of(instance, f"scan_out[{inner_index}]")
        chains.append(chain)

    flops = {name for name, master in layout.masters.items() if SCAN_FLOP.match(master)}
    stray = flops - seen
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, {plain(sorted(stray)[0])} among them")
    return chains, len(flops), problems


# scan flops whose data input has SRAM read data in its cone, through logic alone
def behind_sram(layout):
    pending = [net for name, master in layout.masters.items() if SRAM.match(master)
               for pin, net in layout.pins.get(name, {}).items() if pin.startswith("rd_out")]
    visited = set()
    flops = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in layout.loads.get(net, []):
            if instance == "PIN" or pin in OUTPUTS:
                continue
            master = layout.masters[instance]
            if SCAN_FLOP.match(master):
                if pin == "D":
                    flops.add(instance)
            elif not STATE.match(master):
                pending += [out for name, out in layout.pins[instance].items() if name in OUTPUTS]
    return flops


def owner(chain):
    parts = []
    for instance, inner in chain.blocks:
        match = re.search(r"g_slice\\?\[(\d+)\\?\]", instance)
        parts.append(f"slice {match.group(1)} chain {inner}" if match else f"{plain(instance)} chain {inner}")
    if chain.own_flops or not parts:
        parts.append("top" if chain.blocks or chain.own_flops else "none")
    return ", ".join(parts)


def place(layout, port):
    if port is None:
        return "none"
    side, along = layout.edge(port)
    return f"{side} {along:.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def pin_rows(layout, chains):
    groups = {}
    for chain in chains:
        group = owner(chain).split(" chain ")[0]
        groups.setdefault(group, []).append(chain)
    rows = []
    for group, members in groups.items():
        sides = set()
        spans = []
        for kind in ("scan_in", "scan_out"):
            places = [layout.edge(getattr(chain, kind)) for chain in members]
            sides.update(side for side, _ in places)
            spans.append(f"{min(along for _, along in places):.2f} to {max(along for _, along in places):.2f}")
        indices = [chain.index for chain in members]
        rows.append([group, f"{min(indices)} to {max(indices)}", ", ".join(sorted(sides))] + spans)
    return rows


def chain_rows(layout, chains, with_owner):
    rows = []
    for chain in chains:
        row = [chain.index]
        if with_owner:
            row.append(owner(chain))
        row += [chain.flops, chain.inversions, "yes" if chain.inversions % 2 else "no", len(chain.lockups),
                ", ".join(str(position) for position in chain.lockups) or "none",
                place(layout, chain.scan_in), place(layout, chain.scan_out)]
        rows.append(row)
    return rows


# the scan check's table or its bench's lines
def read_log(path):
    if not os.path.isfile(path):
        raise Failure(f"no log {path}")
    measured = {}
    for line in open(path):
        row = re.match(r"\s*(\d+)\s+(\d+)\s+(yes|no)\s*$", line)
        bench = re.match(r"chain (\d+) length (\d+) inverting ([01])\s*$", line)
        if row:
            measured[int(row.group(1))] = (int(row.group(2)), row.group(3) == "yes")
        elif bench:
            measured[int(bench.group(1))] = (int(bench.group(2)), bench.group(3) == "1")
    if not measured:
        raise Failure(f"{path}: no chain lengths in it")
    return measured


def describe(length, inverting):
    return f"{length} flops {'inverting' if inverting else 'not inverting'}"


def compare(path, measured, chains, level):
    problems = []
    if sorted(measured) != list(range(len(chains))):
        return [f"{path}: {len(measured)} chains against {len(chains)} of {level}"]
    for chain in chains:
        traced = (chain.flops, bool(chain.inversions % 2))
        if measured[chain.index] != traced:
            problems.append(f"{path}: chain {chain.index} simulated {describe(*measured[chain.index])}, "
                            f"traced {describe(*traced)}")
    return problems


def summary(level, chains, flop_count, plain_flops, sram_flops):
    lengths = [chain.flops for chain in chains]
    inverting = [chain.index for chain in chains if chain.inversions % 2]
    return [level, len(chains), f"{flop_count:,}", f"{min(lengths):,} to {max(lengths):,}",
            len(inverting), sum(len(chain.lockups) for chain in chains), plain_flops, f"{sram_flops:,}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=TOP_DEF, help="routed DEF of the top")
    parser.add_argument("--slice", default=SLICE_DEF, help="routed DEF of the slice")
    parser.add_argument("--out", default=OUT, help="RST table to write")
    parser.add_argument("--against", action="append", default=[],
                        help="scan check log whose lengths must agree: 16 chains for the slice, 136 for the top")
    args = parser.parse_args()
    os.chdir(ROOT)

    slice_layout = Layout(args.slice)
    if slice_layout.design != BLOCK:
        raise Failure(f"{args.slice} holds {slice_layout.design}, not {BLOCK}")
    slice_chains, slice_flops, problems = trace(slice_layout, 16)
    problems = [f"slice: {problem}" for problem in problems]
    top_layout = Layout(args.top)
    if top_layout.design != "depth_codec":
        raise Failure(f"{args.top} holds {top_layout.design}, not depth_codec")
    top_chains, top_own_flops, top_problems = trace(top_layout, 136, slice_chains)
    problems += [f"top: {problem}" for problem in top_problems]

    blocks = sum(1 for master in top_layout.masters.values() if master == BLOCK)
    top_flops = top_own_flops + blocks * slice_flops
    slice_plain = sum(1 for master in slice_layout.masters.values() if PLAIN_FLOP.match(master))
    top_plain = sum(1 for master in top_layout.masters.values() if PLAIN_FLOP.match(master)) + blocks * slice_plain
    slice_sram_flops = len(behind_sram(slice_layout))
    top_sram_flops = len(behind_sram(top_layout)) + blocks * slice_sram_flops

    for path in args.against:
        measured = read_log(path)
        level, chains = ("slice", slice_chains) if len(measured) == len(slice_chains) else ("top", top_chains)
        found = compare(path, measured, chains, level)
        problems += found
        if not found:
            print(f"{path}: {len(measured)} chains of the {level} agree in length and polarity")

    if problems:
        for problem in problems[:30]:
            print(f"FAIL {problem}")
        print(f"chain report: FAIL, {args.out} not written")
        return 1

    # table
    lines = [f".. Generated by scripts/chain_report.py from the routed layouts {args.top} and {args.slice}; "
             "do not edit.", ""]
    lines += table(["level", "chains", "scan flops", "flops a chain", "inverting", "lockup latches",
                    "plain flops", "flops behind SRAM data"],
                   [summary("slice", slice_chains, slice_flops, slice_plain, slice_sram_flops),
                    summary("top", top_chains, top_flops, top_plain, top_sram_flops)])
    lines += ["", "Scan pins of the top by edge, as distances along the edge from its west or south end:", ""]
    lines += table(["owner", "chains", "edge", "scan_in (um)", "scan_out (um)"], pin_rows(top_layout, top_chains))
    lines += ["", "Chains of the hardened slice, at its own pins:", ""]
    lines += table(["chain", "flops", "inversions", "inverting", "lockups", "lockup after flop",
                    "scan_in (um)", "scan_out (um)"], chain_rows(slice_layout, slice_chains, False))
    lines += ["", "Chains of the unit, at the top's pins:", ""]
    lines += table(["chain", "owner", "flops", "inversions", "inverting", "lockups", "lockup after flop",
                    "scan_in (um)", "scan_out (um)"], chain_rows(top_layout, top_chains, True))
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    lengths = [chain.flops for chain in top_chains]
    print(f"{len(top_chains)} chains, {top_flops} scan flops, {min(lengths)} to {max(lengths)} a chain; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
