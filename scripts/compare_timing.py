#!/usr/bin/env python3
"""Compares the flow's slack of every endpoint with the sign-off's for one mode and corner."""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_summary import ADJUSTMENT, CLOCK_EDGE, Failure, analyse, read_report  # noqa: E402

# record kinds of the sign-off's sta.tsv; only slack and worst are read here
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
                 "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc",
                 "sink", "slack", "unannotated", "warning", "width", "worst"}
CHECKS = ("max", "min")
SLACK_FIELDS = 7
NUMBER = re.compile(r"^-?\d+(\.\d+)?(e[-+]?\d+)?$")

# flow minus sign-off, in ps
BINS = (-20, -10, -5, -1, 1, 5, 10, 20)
KIND_LIMIT_PS = 5.0
SUM_TOLERANCE_NS = 0.0006

CHECK_TIME = re.compile(r"^(library|clock gating|data check) (setup|hold|recovery|removal) time$")


def read_slacks(file_name, signoff):
    """{(check, endpoint): (slack in ns, role, startpoint)}, the worst row of each endpoint, and the worst rows."""
    try:
        with open(file_name) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {file_name}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{file_name}: the last line has no line end, so the file was cut short")
    slacks = {}
    worst = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise Failure(f"{file_name} line {number}: text after the end row")
        if kind == "slack":
            if len(fields) != SLACK_FIELDS or fields[1] not in CHECKS or not NUMBER.match(fields[4]) \
                    or fields[3] not in ("0", "1") or not fields[5]:
                raise Failure(f"{file_name} line {number}: cannot read the slack row '{line}'")
            key = (fields[1], fields[5])
            slack = float(fields[4])
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[2], fields[6])
        elif signoff and kind == "worst":
            if len(fields) != 3 or fields[1] not in CHECKS or not NUMBER.match(fields[2]):
                raise Failure(f"{file_name} line {number}: cannot read the worst row '{line}'")
            worst[fields[1]] = float(fields[2])
        elif signoff and kind == "end" and len(fields) == 1:
            ended = True
        elif signoff and kind in SIGNOFF_KINDS and kind != "end":
            continue
        else:
            raise Failure(f"{file_name} line {number}: unknown row '{line[:120]}'")
    if signoff and not ended:
        raise Failure(f"{file_name}: no end row, so the file was cut short")
    if not slacks:
        raise Failure(f"{file_name}: no slack rows")
    return slacks, worst


def split(path):
    """Clock edges, clock arrivals, data path and the check's own terms of one path, in ns."""
    figures = analyse(path)
    edges = []
    for rows in (path["arrival_rows"], path["required_rows"]):
        edge = next((row.time for row in rows if CLOCK_EDGE.match(row.text)), None)
        edges.append(edge)
    terms = {"check": 0.0, "uncertainty": 0.0, "crpr": 0.0, "other": 0.0}
    for row in path["required_rows"]:
        if not ADJUSTMENT.match(row.text) or row.text == "output external delay":
            continue
        if CHECK_TIME.match(row.text):
            terms["check"] += row.delay
        elif row.text == "clock uncertainty":
            terms["uncertainty"] += row.delay
        elif row.text == "clock reconvergence pessimism":
            terms["crpr"] += row.delay
        else:
            terms["other"] += row.delay
    result = {
        "slack": path["slack"],
        "launch": figures["launch"],
        "capture": figures["capture"],
        "data": figures["data"] + figures["external_in"],
        "external_out": figures["external_out"],
        **terms,
    }
    if None not in (edges[0], edges[1], figures["launch"], figures["capture"]):
        arrival = edges[0] + figures["launch"] + result["data"]
        required = edges[1] + figures["capture"] - figures["external_out"] + sum(terms.values())
        total = required - arrival if path["type"] == "max" else arrival - required
        if abs(total - path["slack"]) > SUM_TOLERANCE_NS:
            raise Failure(f"path at line {path['line']}: the parts add up to {total:.4f}, not to the slack "
                          f"{path['slack']:.4f}")
    return result


def worst_paths(file_names, check):
    """{endpoint pin: (file, path)} of the worst path to each endpoint; the first file that holds one counts."""
    found = {}
    for file_name in file_names:
        try:
            paths = read_report(file_name)
        except Failure as error:
            raise Failure(f"{file_name}: {error}")
        own = {}
        for path in paths:
            if path["type"] != check:
                continue
            pins = [row.pin for row in path["arrival_rows"] if row.pin]
            pin = pins[-1] if pins else path["endpoint"]
            if pin not in own or path["slack"] < own[pin]["slack"]:
                own[pin] = path
        for pin, path in own.items():
            found.setdefault(pin, (file_name, path))
    return found


def split_in(paths, end, side):
    if end not in paths:
        raise Failure(f"no path to {end} in the {side} paths reports")
    file_name, path = paths[end]
    try:
        return split(path)
    except Failure as error:
        raise Failure(f"{file_name}: {error}")


def ps(value, signed=False):
    if value is None:
        return "n/a"
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


def print_table(heads, rows):
    widths = [max(len(str(cells[column])) for cells in [heads] + rows) for column in range(len(heads))]
    line = "  ".join("-" * width for width in widths)
    print("  ".join(str(head).ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(line)
    for cells in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print()


def compare(args):
    flow, _ = read_slacks(args.flow, signoff=False)
    checks = {check for check, _ in flow}
    if len(checks) != 1:
        raise Failure(f"{args.flow}: rows of {' and '.join(sorted(checks))} checks, expected one kind")
    check = checks.pop()
    signoff_all, signoff_worst = read_slacks(args.signoff, signoff=True)
    signoff = {key: value for key, value in signoff_all.items() if key[0] == check}
    if not signoff:
        raise Failure(f"{args.signoff}: no {check} slack rows")
    if check not in signoff_worst:
        raise Failure(f"{args.signoff}: no worst row of the {check} check")
    side = "setup" if check == "max" else "hold"

    common = sorted(set(flow) & set(signoff))
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    if not common:
        raise Failure("no endpoint in common")
    print(f"{args.title or side} ({check} paths)\n")
    print_table(["Endpoints", "Count", "Examples"], [
        ["flow", len(flow), ""],
        ["sign-off", len(signoff), ""],
        ["in both", len(common), ""],
        ["flow only", len(only_flow), " ".join(end for _, end in only_flow[:3])],
        ["sign-off only", len(only_signoff), " ".join(end for _, end in only_signoff[:3])],
    ])

    flow_worst = min(flow.items(), key=lambda item: item[1][0])
    signoff_low = min(signoff.items(), key=lambda item: item[1][0])
    if abs(signoff_low[1][0] - signoff_worst[check]) > 1e-6:
        raise Failure(f"{args.signoff}: the worst row {signoff_worst[check]} is not the least slack row "
                      f"{signoff_low[1][0]}")
    print_table(["Worst slack", "ps", "Endpoint", "Startpoint"], [
        ["flow", ps(flow_worst[1][0]), flow_worst[0][1], flow_worst[1][2]],
        ["sign-off", ps(signoff_low[1][0]), signoff_low[0][1], signoff_low[1][2]],
        ["flow - sign-off", ps(flow_worst[1][0] - signoff_low[1][0], signed=True), "", ""],
    ])

    differences = [(flow[key][0] - signoff[key][0]) * 1000 for key in common]
    percentiles = statistics.quantiles(differences, n=100) if len(differences) > 1 else differences * 99
    print_table(["flow - sign-off (ps)", "Value"], [
        ["mean", f"{statistics.fmean(differences):+.1f}"],
        ["least", f"{min(differences):+.1f}"],
        ["1st percentile", f"{percentiles[0]:+.1f}"],
        ["median", f"{statistics.median(differences):+.1f}"],
        ["99th percentile", f"{percentiles[98]:+.1f}"],
        ["most", f"{max(differences):+.1f}"],
        [f"over +{KIND_LIMIT_PS:.0f} (flow kinder)", sum(value > KIND_LIMIT_PS for value in differences)],
    ])
    edges = [None, *BINS, None]
    rows = []
    for low, high in zip(edges[:-1], edges[1:]):
        count = sum((low is None or value >= low) and (high is None or value < high) for value in differences)
        label = f"below {high:+d}" if low is None else f"{low:+d} and over" if high is None else f"{low:+d} to {high:+d}"
        rows.append([label, count, "#" * round(60 * count / len(differences))])
    print_table(["flow - sign-off (ps)", "Endpoints", ""], rows)

    ranked = sorted(common, key=lambda key: signoff[key][0] - flow[key][0])
    print_table(["Kindest in the flow", "Flow (ps)", "Sign-off (ps)", "Difference (ps)"], [
        [end, ps(flow[(c, end)][0]), ps(signoff[(c, end)][0]), ps(flow[(c, end)][0] - signoff[(c, end)][0], True)]
        for c, end in ranked[:args.kindest]])

    if args.flow_paths and args.signoff_paths:
        flow_paths = worst_paths(args.flow_paths, check)
        signoff_paths = worst_paths(args.signoff_paths, check)
        worst = sorted(signoff, key=lambda key: signoff[key][0])[:args.paths]
        print(f"Worst {len(worst)} sign-off paths, in ps: clock arrivals after their edges, data path with "
              "the input delay, and the terms added to the required time\n")
        print_split(side, flow_paths, signoff_paths, worst)
        if args.split_kindest:
            print(f"The {args.split_kindest} endpoints where the flow is kindest, split as above\n")
            print_split(side, flow_paths, signoff_paths, ranked[:args.split_kindest])


def print_split(side, flow_paths, signoff_paths, ends):
    rows = []
    for _, end in ends:
        parts = (split_in(flow_paths, end, "flow"), split_in(signoff_paths, end, "sign-off"))
        for name, figures in zip(("flow", "sign-off"), parts):
            rows.append([end if name == "flow" else "", name, ps(figures["slack"]), ps(figures["launch"]),
                         ps(figures["data"]), ps(figures["capture"]), ps(-figures["external_out"], True),
                         ps(figures["check"], True), ps(figures["uncertainty"] + figures["crpr"], True),
                         ps(figures["other"], True)])
        difference = {key: None if None in (parts[0][key], parts[1][key]) else parts[0][key] - parts[1][key]
                      for key in ("slack", "launch", "data", "capture", "external_out", "check",
                                  "uncertainty", "crpr", "other")}
        rows.append(["", "difference", ps(difference["slack"], True), ps(difference["launch"], True),
                     ps(difference["data"], True), ps(difference["capture"], True),
                     ps(-difference["external_out"], True), ps(difference["check"], True),
                     ps(difference["uncertainty"] + difference["crpr"], True), ps(difference["other"], True)])
    print_table(["Endpoint", "Timer", "Slack", "Launch clock", "Data path", "Capture clock", "Output delay",
                 f"{side.capitalize()} time", "Uncertainty+CRPR", "Other"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint slacks of flow/compare_timing.tcl")
    parser.add_argument("signoff", help="sta.tsv of the sign-off's timing of the same mode and corner")
    parser.add_argument("--flow-paths", action="append", default=[], help="paths report of flow/compare_timing.tcl")
    parser.add_argument("--signoff-paths", action="append", default=[],
                        help="setup.rpt or hold.rpt of the sign-off, or the paths report of a session on its SPEF")
    parser.add_argument("--kindest", type=int, default=10, help="endpoints to list where the flow is kindest")
    parser.add_argument("--paths", type=int, default=3, help="worst sign-off paths to split")
    parser.add_argument("--split-kindest", type=int, default=0,
                        help="endpoints where the flow is kindest to split too; both paths reports must hold them")
    parser.add_argument("--title", help="line above the tables")
    args = parser.parse_args()
    if bool(args.flow_paths) != bool(args.signoff_paths):
        parser.error("give both --flow-paths and --signoff-paths, or neither")
    try:
        compare(args)
    except Failure as error:
        print(f"compare_timing: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
