#!/usr/bin/env python3
"""Summarizes the worst paths of an OpenSTA report_checks report as an RST table."""

import argparse
import fnmatch
import re
import sys

# verdict thresholds
WIRE_SHARE_LIMIT = 0.40
SKEW_LIMIT_PS = 30.0

# derates of the constraints
SRAM_CELLS = "fakeram_*"
SRAM_DERATE = 0.10
KIT_DERATE = 0.05

# A nonzero clock edge below this value means the report is in ns.
NS_EDGE_LIMIT = 50.0

DEFAULT_COUNT = 5

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (.*)$")
CONTINUATION = re.compile(r"^\s+\((.*)\)\s*$")
NAMED = re.compile(r"^(\S+)(?:\s+\((.*)\))?$")
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
NOTE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")
DASHES = re.compile(r"^-{10,}\s*$")

CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CLOCK_LATENCY = re.compile(r"^clock source latency$|^clock network delay \((propagated|ideal)\)$")
ADJUSTMENT = re.compile(r"^(clock uncertainty|clock reconvergence pessimism"
                        r"|(library|clock gating|data check) (setup|hold|recovery|removal) time"
                        r"|output external delay|time borrowed from endpoint|max_delay|min_delay)$")
PORT_CELLS = {"in", "out", "inout"}


class Failure(Exception):
    pass


class Row:
    def __init__(self, line_number, numbers, edge, text):
        self.line_number = line_number
        self.time = float(numbers[-1])
        self.delay = float(numbers[-2]) if len(numbers) > 1 else None
        self.decimals = max(len(n.partition(".")[2]) for n in numbers[-2:])
        self.text = text
        self.pin = self.cell = None
        match = PIN.match(text)
        if edge and match:
            self.pin, self.cell = match.groups()

    def instance(self):
        if self.cell in PORT_CELLS:
            return "port " + self.pin
        return self.pin.rpartition("/")[0]


def read_row(lines, index):
    match = ROW.match(lines[index])
    if not match:
        raise Failure(f"line {index + 1}: cannot read the row '{lines[index].strip()}'")
    numbers, edge, text = match.groups()
    return Row(index + 1, numbers.split(), edge, text)


def read_path(lines, index):
    """Reads the path that starts at lines[index] and returns it with the index of the line after it."""
    first = index
    header = {}
    key = None

    def line_at(position):
        if position >= len(lines):
            raise Failure(f"line {first + 1}: the report ends inside the path that starts here")
        return lines[position]

    # header
    while True:
        line = line_at(index)
        match = HEADER.match(line)
        continuation = CONTINUATION.match(line)
        if match:
            key = match.group(1)
            header[key] = match.group(2).strip()
        elif continuation and key in ("Startpoint", "Endpoint"):
            header[key] += f" ({continuation.group(1)})"
        elif not line.strip():
            pass
        elif all(word in line.split() for word in ("Delay", "Time", "Description")):
            index += 1
            break
        else:
            raise Failure(f"line {index + 1}: unexpected line in a path header: '{line.strip()}'")
        index += 1
    for name in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if name not in header:
            raise Failure(f"line {first + 1}: the path has no '{name}' line")
    if header["Path Type"] not in ("max", "min"):
        raise Failure(f"line {first + 1}: unknown path type '{header['Path Type']}'")
    if not DASHES.match(line_at(index)):
        raise Failure(f"line {index + 1}: expected the dashes under the column header")
    index += 1

    # arrival and required sections
    sections = []
    for closing in ("data arrival time", "data required time"):
        rows = []
        while True:
            line = line_at(index)
            if not line.strip():
                if rows:
                    raise Failure(f"line {index + 1}: blank line before '{closing}'")
                index += 1
                continue
            row = read_row(lines, index)
            index += 1
            if row.text == closing:
                sections.append((rows, row.time))
                break
            rows.append(row)

    # totals and slack
    slack = None
    while slack is None:
        line = line_at(index)
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            slack_decimals = len(match.group(1).partition(".")[2])
        elif not DASHES.match(line):
            row = read_row(lines, index)
            if row.text not in ("data arrival time", "data required time"):
                raise Failure(f"line {index + 1}: unexpected row '{row.text}' before the slack")
        index += 1

    names = {}
    for name in ("Startpoint", "Endpoint"):
        match = NAMED.match(header[name])
        if not match:
            raise Failure(f"line {first + 1}: cannot read the {name.lower()} '{header[name]}'")
        names[name] = match.group(1)
    path = {
        "line": first + 1,
        "startpoint": names["Startpoint"],
        "endpoint": names["Endpoint"],
        "group": header["Path Group"],
        "type": header["Path Type"],
        "arrival_rows": sections[0][0],
        "arrival": sections[0][1],
        "required_rows": sections[1][0],
        "required": sections[1][1],
        "slack": slack,
        "slack_decimals": slack_decimals,
    }
    return path, index


def read_report(file_name):
    try:
        with open(file_name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {file_name}: {error.strerror}")
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Startpoint:"):
            path, index = read_path(lines, index)
            paths.append(path)
        elif line.startswith("Time Borrowing Information"):
            while index < len(lines) and lines[index].strip():
                index += 1
        elif not line.strip() or NOTE.match(line):
            index += 1
        else:
            raise Failure(f"line {index + 1}: unexpected text outside a path: '{line.strip()}'")
    if not paths:
        raise Failure(f"{file_name} holds no path that can be read")
    return paths


def tolerance(decimals):
    return 1.6 * 10 ** -decimals + 1e-9


def check_sums(path, rows, total, name):
    """Each row's time must be the previous time plus its delay, so a misread column shows up."""
    time = 0.0
    for row in rows:
        if row.delay is not None and abs(time + row.delay - row.time) > tolerance(row.decimals):
            raise Failure(f"line {row.line_number}: the time {row.time} is not the previous {time} plus the delay "
                          f"{row.delay}, so a row is missing or a column was misread")
        time = row.time
    if rows and abs(time - total) > tolerance(rows[-1].decimals):
        raise Failure(f"path at line {path['line']}: {name} {total} is not the last time {time}")


def analyse(path):
    where = f"path at line {path['line']}"
    arrival_rows = path["arrival_rows"]
    required_rows = path["required_rows"]
    check_sums(path, arrival_rows, path["arrival"], "data arrival time")
    check_sums(path, required_rows, path["required"], "data required time")
    if path["type"] == "max":
        expected = path["required"] - path["arrival"]
    else:
        expected = path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > 2 * tolerance(path["slack_decimals"]):
        raise Failure(f"{where}: slack {path['slack']} does not match required and arrival times")

    # launch clock up to the startpoint
    startpoint = path["startpoint"]
    start = None
    launch_edge = None
    for index, row in enumerate(arrival_rows):
        if CLOCK_EDGE.match(row.text) and launch_edge is None and start is None:
            launch_edge = row
        elif row.text == "input external delay":
            start = index
        elif row.pin and (row.pin == startpoint or row.pin.startswith(startpoint + "/")):
            start = index
        elif row.pin or CLOCK_LATENCY.match(row.text):
            continue
        else:
            raise Failure(f"line {row.line_number}: unknown row '{row.text}' in the launch clock path")
        if start is not None:
            break
    if start is None:
        raise Failure(f"{where}: no row of the startpoint {startpoint}")
    start_row = arrival_rows[start]
    external_in = 0.0
    if start_row.pin is None or start_row.cell in PORT_CELLS:
        external_in = start_row.delay
        clock_time = arrival_rows[start - 1].time if start > 0 else start_row.time - start_row.delay
    else:
        clock_time = start_row.time
    launch = clock_time - launch_edge.time if launch_edge else None

    # data path, pin by pin
    data = arrival_rows[start + 1:]
    if not data:
        raise Failure(f"{where}: no data path after the startpoint")
    for row in data:
        if row.pin is None:
            raise Failure(f"line {row.line_number}: unknown row '{row.text}' in the data path")
    last = data[-1]
    if not (last.pin == path["endpoint"] or last.pin.startswith(path["endpoint"] + "/")):
        raise Failure(f"{where}: the data path ends at {last.pin}, not at the endpoint")
    sums = {"cell": 0.0, "wire": 0.0, "lumped": 0.0}
    stages = 0
    lumped_rows = 0
    sram_places = []
    sram_delay = 0.0
    launch_instance = start_row.instance() if start_row.pin and start_row.cell not in PORT_CELLS else None
    previous = start_row.instance() if start_row.pin else None
    for index, row in enumerate(data):
        instance = row.instance()
        following = data[index + 1].instance() if index + 1 < len(data) else None
        if row.cell in PORT_CELLS and index == 0 and row.pin == startpoint:
            # The input port's own delay is the driving cell of the constraints, so it stays outside the block.
            external_in += row.delay
            kind = "external"
        elif instance == previous:
            kind = "cell"
            stages += not (index == 0 and instance == launch_instance)
        elif following is None or following == instance:
            kind = "wire"
        else:
            kind = "lumped"
            lumped_rows += 1
            stages += 1
        if kind != "external":
            sums[kind] += row.delay
        if fnmatch.fnmatch(row.cell, SRAM_CELLS):
            if kind in ("cell", "lumped"):
                sram_delay += row.delay
            place = "launch" if instance == launch_instance else "capture" if row is last else "through"
            if place not in sram_places:
                sram_places.append(place)
        previous = instance
    if start_row.cell and fnmatch.fnmatch(start_row.cell, SRAM_CELLS) and "launch" not in sram_places:
        sram_places.insert(0, "launch")

    # capture clock and output delay
    capture = None
    capture_edge = None
    external_out = 0.0
    adjusted = False
    for row in required_rows:
        if CLOCK_EDGE.match(row.text) and capture_edge is None and not adjusted:
            capture_edge = row
            capture = 0.0
        elif ADJUSTMENT.match(row.text):
            adjusted = True
            if row.text == "output external delay":
                external_out -= row.delay
        elif row.pin or CLOCK_LATENCY.match(row.text):
            if capture_edge is not None and not adjusted:
                capture = row.time - capture_edge.time
        else:
            raise Failure(f"line {row.line_number}: unknown row '{row.text}' in the capture clock path")

    return {
        "launch": launch,
        "capture": capture,
        "external_in": external_in,
        "external_out": external_out,
        "cell": sums["cell"],
        "wire": sums["wire"],
        "data": sums["cell"] + sums["wire"] + sums["lumped"],
        "split": lumped_rows == 0,
        "stages": stages,
        "sram": sram_places,
        "sram_delay": sram_delay,
    }


def detect_unit(paths):
    edges = [row.time for path in paths for row in path["arrival_rows"] + path["required_rows"]
             if CLOCK_EDGE.match(row.text) and row.time > 0]
    if edges:
        return ("ns" if min(edges) < NS_EDGE_LIMIT else "ps"), "from the clock edges"

    # Hold reports often have every clock edge at zero, so the digits decide (4 in ns, 1 in ps).
    decimals = {row.decimals for path in paths for row in path["arrival_rows"]}
    if decimals and min(decimals) >= 3:
        return "ns", "from the digits"
    if decimals == {1}:
        return "ps", "from the digits"
    raise Failure("every clock edge is at zero and the digits do not tell the unit, so give --unit ns|ps")


def verdict(path, figures, scale):
    reasons = []
    if figures["sram"]:
        reasons.append("SRAM derate")
    if figures["launch"] is not None and figures["capture"] is not None:
        skew = (figures["capture"] - figures["launch"]) * scale
        if (path["type"] == "max" and -skew > SKEW_LIMIT_PS) or (path["type"] == "min" and skew > SKEW_LIMIT_PS):
            reasons.append("clock arrival")
    if figures["split"] and figures["data"] > 0 and figures["wire"] > WIRE_SHARE_LIMIT * figures["data"]:
        reasons.append("wire")
    if not reasons:
        reasons.append("cell" if figures["split"] else "cell or wire")
    return " + ".join(reasons)


def picoseconds(value, scale, signed=False):
    if value is None:
        return "n/a"
    return f"{value * scale:+.1f}" if signed else f"{value * scale:.1f}"


def table(file_name, paths, unit, unit_source, count, groups, excluded):
    scale = 1000.0 if unit == "ns" else 1.0
    worst = sorted(paths, key=lambda path: path["slack"])[:count]
    types = sorted({path["type"] for path in worst})
    scope = "groups " + ", ".join(groups) if groups else "all groups"
    if excluded:
        scope += " but " + ", ".join(excluded)
    caption = (f"Worst {len(worst)} of {len(paths)} {' and '.join(types)} paths ({scope}) "
               f"in {file_name}, report in {unit} ({unit_source})")
    heads = ["Startpoint", "Endpoint", "Group", "Slack (ps)", "Launch clock (ps)", "Capture clock (ps)",
             "Skew (ps)", "External (ps)", "Cell (ps)", "Wire (ps)", "Data path (ps)", "Stages", "SRAM",
             "Limited by"]
    rows = [heads]
    for path in worst:
        figures = path["figures"]
        skew = None
        if figures["launch"] is not None and figures["capture"] is not None:
            skew = figures["capture"] - figures["launch"]
        external = []
        if figures["external_in"]:
            external.append(f"in {figures['external_in'] * scale:.1f}")
        if figures["external_out"]:
            external.append(f"out {figures['external_out'] * scale:.1f}")
        sram = "no"
        if figures["sram"]:
            derate = SRAM_DERATE - KIT_DERATE
            derated = 1 + SRAM_DERATE if path["type"] == "max" else 1 - SRAM_DERATE
            sram = ", ".join(figures["sram"])
            if figures["sram_delay"]:
                sram += f" +{figures['sram_delay'] * scale * derate / derated:.1f}"
        split = figures["split"]
        rows.append([
            f"``{path['startpoint']}``",
            f"``{path['endpoint']}``",
            f"``{path['group']}``",
            picoseconds(path["slack"], scale),
            picoseconds(figures["launch"], scale),
            picoseconds(figures["capture"], scale),
            picoseconds(skew, scale, signed=True),
            ", ".join(external) or "none",
            picoseconds(figures["cell"], scale) if split else "no split",
            picoseconds(figures["wire"], scale) if split else "no split",
            picoseconds(figures["data"], scale),
            str(figures["stages"]),
            sram,
            verdict(path, figures, scale),
        ])
    widths = [max(len(cells[column]) for cells in rows) for column in range(len(heads))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", border]
    for number, cells in enumerate(rows):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        if number == 0:
            lines.append(border)
    lines.append(border)
    lines.append("")
    lines.append(
        f"Limited by SRAM derate if a ``{SRAM_CELLS}`` cell is on the data path (+ps is its {SRAM_DERATE:.0%} "
        f"derate beyond the kit's {KIT_DERATE:.0%}), by clock arrival if the capture clock comes over "
        f"{SKEW_LIMIT_PS:.0f} ps before launch on a max path or after it on a min path, by wire if wire delay "
        f"exceeds {WIRE_SHARE_LIMIT:.0%} of the data path, else by cell, or by 'cell or wire' where the report "
        f"has no input-pin rows and the split is not available.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output")
    parser.add_argument("-n", "--count", type=int, default=DEFAULT_COUNT, help="number of paths to list")
    parser.add_argument("--group", action="append", default=[], help="keep only this path group (repeatable)")
    parser.add_argument("--exclude-group", action="append", default=[], help="drop this path group (repeatable)")
    parser.add_argument("--unit", choices=("ns", "ps"), help="time unit of the report, detected if not given")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        paths = read_report(args.report)
        for path in paths:
            path["figures"] = analyse(path)
        unit, unit_source = (args.unit, "as given") if args.unit else detect_unit(paths)

        # group selection
        present = sorted({path["group"] for path in paths})
        for group in args.group:
            if group not in present:
                raise Failure(f"no path group '{group}' in the report (groups: {', '.join(present)})")
        for group in args.exclude_group:
            if group not in present:
                print(f"path_summary: note: no path group '{group}' to exclude", file=sys.stderr)
        selected = [path for path in paths
                    if (not args.group or path["group"] in args.group) and path["group"] not in args.exclude_group]
        if not selected:
            raise Failure("the group selection leaves no path")
    except Failure as error:
        print(f"path_summary: error: {args.report}: {error}", file=sys.stderr)
        return 1

    print(table(args.report, selected, unit, unit_source, args.count, args.group, args.exclude_group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
