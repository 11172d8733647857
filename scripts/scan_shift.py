#!/usr/bin/env python3
"""Shifts patterns through every scan chain of the routed slice netlist, captures once and shifts out."""

import argparse
import os
import re
import shutil

from netlist_sim import (CLOCK_GATES, ROOT, SRAM_MODELS, TAP_SOURCES, Failure, Netlist, cell_models,
                         main_guard, routed_netlist, simulate)

# chains of each level, in groups that must be balanced: at the top those through each slice and its own
LEVELS = {"codec_slice": (16, [range(16)]),
          "depth_codec": (136, [range(16 * s, 16 * s + 16) for s in range(8)] + [range(128, 136)])}
MAX_SPREAD = 0.03
BUFFERS = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7")
INVERTERS = re.compile(r"(INV|CKINV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7")
LOCKUP = re.compile(r"DLL\w*_ASAP7")
SRAM = re.compile(r"fakeram_")
SPARE = re.compile(r"spare_\d+_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def scan_sinks(netlist, net, parity=0, depth=0):
    """Scan inputs, lockups, hardened blocks' chains and scan outputs that a net reaches through
    buffers, inverters and assignments."""
    sinks = [("port", net, parity)] if re.fullmatch(r"scan_out\[\d+\]", net) else []
    for target in netlist.assigns.get(net, []):
        if depth < 16:
            sinks += scan_sinks(netlist, target, parity, depth + 1)
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.masters[instance]
        if master == "codec_slice" and pin.startswith("scan_in["):
            sinks.append(("block", (instance, int(pin[8:-1])), parity))
        elif pin == "SI" and SCAN_FLOP.match(master):
            sinks.append(("flop", instance, parity))
        elif pin == "D" and LOCKUP.match(master):
            sinks.append(("lockup", instance, parity))
        elif pin == "A" and depth < 16 and (BUFFERS.match(master) or INVERTERS.match(master)):
            out = netlist.pins[instance].get("Y")
            if out:
                sinks += scan_sinks(netlist, out, parity ^ bool(INVERTERS.match(master)), depth + 1)
    return sinks


def sram_in_cone(netlist, flop, limit=20000):
    """Whether an SRAM's read data reaches a flop's data input through logic alone."""
    if not hasattr(netlist, "driver_of"):
        netlist.driver_of = netlist.drivers(OUTPUT_PINS)
    pending = [netlist.pins[flop].get("D")]
    visited = set()
    while pending and len(visited) < limit:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        driver = netlist.driver_of.get(net)
        if driver is None:
            continue
        master = netlist.masters[driver]
        if SRAM.match(master):
            return True
        if SCAN_FLOP.match(master) or LOCKUP.match(master):
            continue
        pending += [bit for pin, connected in netlist.pins[driver].items() if pin not in OUTPUT_PINS
                    for bit in netlist.bits(connected)]
    return False


def trace_chains(netlist, chains_count=16, block_chains=None):
    """Each chain's flops, from its scan input on, and its polarity as wired. A hardened block's
    chain counts as its flops, named block/chain/position, from the block's own trace."""
    flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    blocks = [name for name, master in netlist.masters.items() if master == "codec_slice"]
    if blocks and not block_chains:
        raise Failure("the netlist holds slices, and their chains are not known")
    for block in blocks:
        for chain, (members, _) in enumerate(block_chains):
            flops.update(f"{block}/{chain}/{member}" for member in members)
    seen = set()
    chains = []
    problems = []
    for chain in range(chains_count):
        net = f"scan_in[{chain}]"
        parity = 0
        members = []
        while True:
            sinks = scan_sinks(netlist, net, parity)
            if len(sinks) != 1:
                problems.append(f"chain {chain}: net {net} reaches {len(sinks)} scan inputs after {len(members)} flops")
                break
            kind, name, parity = sinks[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if kind == "block":
                block, block_chain = name
                inner, inner_parity = block_chains[block_chain]
                names = [f"{block}/{block_chain}/{member}" for member in inner]
                if seen.intersection(names):
                    problems.append(f"chain {chain}: {block} chain {block_chain} is on a chain twice")
                    break
                seen.update(names)
                members += names
                parity ^= inner_parity
                net = netlist.pin_bit(block, "scan_out", block_chain)
                continue
            if kind == "flop":
                if name in seen:
                    problems.append(f"chain {chain}: {name} is on a chain twice")
                    break
                seen.add(name)
                members.append(name)
                parity ^= 1
                net = netlist.pins[name]["QN"]
            else:
                net = netlist.pins[name]["Q"]
        chains.append((members, parity))
    if flops - seen:
        problems.append(f"{len(flops - seen)} scan flops are on no chain")
    return chains, len(flops), problems


def scan_nets(netlist, chains):
    """Nets that the chains run on: scan ports, the scan inputs and outputs of their flops, lockups and
    blocks, and the buffers and inverters between them."""
    if not hasattr(netlist, "driver_of"):
        netlist.driver_of = netlist.drivers(OUTPUT_PINS)
    port = re.compile(r"scan_(in|out)\[\d+\]")
    nets = {net for net in netlist.loads if port.fullmatch(net)}
    for source, targets in netlist.assigns.items():
        if port.fullmatch(source) or any(port.fullmatch(target) for target in targets):
            nets.update([source] + targets)
    for members, _ in chains:
        for member in members:
            if "/" not in member:
                nets.update(netlist.pins[member].get(pin) for pin in ("SI", "QN"))
    for name, master in netlist.masters.items():
        if LOCKUP.match(master):
            nets.update(netlist.pins[name].get(pin) for pin in ("D", "Q"))
        elif master == "codec_slice":
            nets.update(bit for pin in ("scan_in", "scan_out") for bit in netlist.bits(netlist.pins[name].get(pin, "")))
    nets.discard(None)
    nets.discard("")
    pending = list(nets)
    while pending:
        driver = netlist.driver_of.get(pending.pop())
        if driver and (BUFFERS.match(netlist.masters[driver]) or INVERTERS.match(netlist.masters[driver])):
            net = netlist.pins[driver].get("A")
            if net and net not in nets:
                nets.add(net)
                pending.append(net)
    return nets


def spare_problems(netlist, chains, level):
    """Lists a level's spare flops by name; a spare that is a scan flop, is on a chain or drives a scan
    net is a failure. A spare that a change has put to use may read a scan flop's output, which is also
    that flop's functional output."""
    spares = sorted((name for name in netlist.masters if SPARE.match(name)),
                    key=lambda name: (int(name.split("_")[1]), name))
    flops = [name for name in spares if name.endswith("_flop")]
    print(f"spare flops of the {level}: {len(flops)}" + (": " + " ".join(flops) if flops else ""))
    chain_of = {member: index for index, (members, _) in enumerate(chains) for member in members}
    nets = scan_nets(netlist, chains)
    problems = []
    for name in spares:
        master = netlist.masters[name]
        if SCAN_FLOP.match(master):
            problems.append(f"{level}: spare {name} is a scan flop ({master})")
        if name in chain_of:
            problems.append(f"{level}: spare {name} is on chain {chain_of[name]}")
        for pin, net in sorted(netlist.pins[name].items()):
            if pin not in OUTPUT_PINS:
                continue
            for bit in netlist.bits(net):
                if bit in nets:
                    problems.append(f"{level}: spare {name} {pin} drives scan net {bit}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default="codec_slice")
    parser.add_argument("--netlist", action="append", default=[],
                        help="routed netlist; for the top, its own and then the slice's; "
                             "default the layout's, else build/checks/netlist")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--wiring-only", action="store_true",
                        help="trace the chains and check the spare cells, without the bench")
    parser.add_argument("--settle-periods", type=int,
                        help="core periods the bench waits from scan_en falling to the capture edge, "
                             "for the failing case; the bench still checks the test note's settle time")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM"),
                        help="four-state simulator command that takes -f FILE (make passes it as SCAN_SIM); "
                             "without it Verilator from two seeds")
    args = parser.parse_args()
    os.chdir(ROOT)
    chains_count, groups = LEVELS[args.level]
    out = args.out or f"build/checks/scan/{args.level}"
    top = args.level == "depth_codec"

    paths = list(args.netlist)
    if not paths:
        paths = [routed_netlist(args.level)] + ([routed_netlist("codec_slice")] if top else [])
    if top and len(paths) < 2:
        raise Failure("the top needs its own routed netlist and the slice's")
    for path in paths:
        print(f"netlist {path}")
    netlists = [Netlist(path) for path in paths]
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # chains as wired
    problems = []
    block_chains = None
    if top:
        block_chains, _, slice_problems = trace_chains(netlists[1])
        problems += [f"slice: {problem}" for problem in slice_problems]
    wired, flop_count, wired_problems = trace_chains(netlists[0], chains_count, block_chains)
    problems += wired_problems
    lengths = [len(members) for members, _ in wired]
    print(f"wired: {flop_count} scan flops, chains of {min(lengths)} to {max(lengths)}")

    # spare cells stay off the chains
    problems += spare_problems(netlists[0], wired, "top" if top else "slice")
    if top:
        problems += spare_problems(netlists[1], block_chains, "slice")
    if args.wiring_only:
        for problem in problems[:30]:
            print(f"FAIL {problem}")
        print(f"{paths[0]} (wiring only): {'FAIL' if problems else 'PASS'}")
        return 1 if problems else 0

    # bench
    models = cell_models()
    model_text = "".join(open(source).read() for source in [models] + CLOCK_GATES + SRAM_MODELS)
    missing = sorted({m for netlist in netlists for m in netlist.missing_models(model_text)} - {"codec_slice"})
    if missing:
        raise Failure(f"no model for {' '.join(missing[:8])}")
    sources = [models] + CLOCK_GATES + SRAM_MODELS
    for index, netlist in enumerate(netlists):
        stripped = os.path.join(out, f"netlist{index}.v")
        netlist.without_physical(stripped)
        sources.append(stripped)
    if top:
        sources = ["+define+SCAN_TOP"] + TAP_SOURCES + sources
    sources.append("tests/scan/scan_tb.sv")
    if args.settle_periods is not None:
        sources.insert(0, f"+define+SCAN_SETTLE_PERIODS={args.settle_periods}")

    runs = []
    settles = []
    for status, lines, log in simulate("scan_tb", sources, out, args.simulator, timeout=args.timeout):
        measured = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
                    for m in (re.match(r"chain (\d+) length (\d+) inverting (\d)", line) for line in lines) if m}
        responses = {int(m.group(1)): m.group(2)
                     for m in (re.match(r"response (\d+) (\S+)", line) for line in lines) if m}
        settle = [m.groups() for m in (re.match(r"capture settle (\d+) ps limit (\d+) ps", line) for line in lines) if m]
        if not settle:
            problems.append(f"{log}: the bench checked no capture settle")
        settles += settle
        for line in lines:
            if line.startswith("SCAN FAIL"):
                problems.append(f"{log}: {line[10:]}")
        if status or "SCAN PASS" not in lines:
            problems.append(f"the bench did not pass (exit {status}, {log})")
        runs.append((measured, responses))

    measured = runs[0][0]
    for chain in range(chains_count):
        as_wired = (len(wired[chain][0]), wired[chain][1])
        if measured.get(chain) != as_wired:
            problems.append(f"chain {chain}: simulated {measured.get(chain)} against {as_wired} as wired "
                            "(length, inverting)")
        for other, _ in runs[1:]:
            if other.get(chain) != measured.get(chain):
                problems.append(f"chain {chain}: the seeds disagree on its length")

    # the specification's balance, within each group of chains
    simulated = [measured.get(chain, (0, 0))[0] for chain in range(chains_count)]
    if sum(simulated) != flop_count:
        problems.append(f"the chains hold {sum(simulated)} flops of {flop_count}")
    for group in groups:
        group_lengths = [simulated[chain] for chain in group]
        if min(group_lengths) > 0:
            spread = (max(group_lengths) - min(group_lengths)) / min(group_lengths)
            print(f"simulated: chains {group.start} to {group.stop - 1} of {min(group_lengths)} to "
                  f"{max(group_lengths)} flops, spread {spread:.1%} (limit {MAX_SPREAD:.0%})")
            if spread > MAX_SPREAD:
                problems.append(f"chains {group.start} to {group.stop - 1}: lengths differ by {spread:.1%}")

    # Unknowns in the captured response: the first bit out is the last flop's.
    unknown = set()
    for chain in range(chains_count):
        members = wired[chain][0]
        first = runs[0][1].get(chain, "")
        if len(first) != len(members):
            continue
        for index, bit in enumerate(first):
            if bit not in "01" or any(index >= len(other.get(chain, "")) or other[chain][index] != bit
                                      for _, other in runs[1:]):
                unknown.add(members[len(members) - 1 - index])

    def behind_sram(name):
        if "/" in name:
            return sram_in_cone(netlists[1], name.split("/", 2)[2])
        return sram_in_cone(netlists[0], name)

    unexplained = [name for name in sorted(unknown) if not behind_sram(name)]
    print(f"capture: {sum(simulated)} bits shifted out, {len(unknown)} unknown (X, or differing between seeds), "
          f"{len(unknown) - len(unexplained)} of them behind SRAM read data")
    for kept, required in settles[:1]:
        print(f"capture settle: scan_en falls {kept} ps before the capture edge, {required} ps required")
    for name in unexplained[:10]:
        problems.append(f"captured bit of {name} is unknown with no SRAM output in its fan-in")

    print("chain  length  inverting")
    for chain in range(chains_count):
        length, inverting = measured.get(chain, (0, 0))
        print(f"{chain:5d}  {length:6d}  {'yes' if inverting else 'no':>9}")
    for problem in problems[:30]:
        print(f"FAIL {problem}")
    print(f"{paths[0]}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    main_guard(main)
