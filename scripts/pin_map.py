#!/usr/bin/env python3
"""Pin map of the routed top (DEF) or of the slice abstract (LEF), as reStructuredText tables."""

import argparse
import hashlib
import os
import re
import sys

TOP_DEF = "build/depth_codec/10_eco.def"
SLICE_LEF = "views/codec_slice/codec_slice.lef"

EDGES = ("north", "east", "south", "west")
# Bits of one bus further apart than this along the edge are listed as separate groups.
GROUP_GAP = 20.0
MAX_RUNS = 3
EXAMPLES = 8

# Pin shapes turned by the placement's orientation, (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        missing = [what for what, found in (("UNITS", units), ("DIEAREA", die), ("PINS", section)) if not found]
        raise Failure(f"{path}: no {' or '.join(missing)} section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    box = (x0, y0, x1, y1)

    pins = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        pins.append(def_pin(statement, scale, path))
    if len(pins) != int(section.group(1)):
        raise Failure(f"{path}: PINS says {section.group(1)} pins, {len(pins)} read")
    return box, pins


def def_pin(statement, scale, path):
    head = re.match(r"- (\S+) \+ NET \S+", statement)
    if not head:
        raise Failure(f"{path}: unparsed pin statement: {statement[:80]}")
    name = head.group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    pin = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")

    # A pin may have several ports, each with its own shapes and placement.
    ports = re.split(r"\+ PORT\b", statement)
    if len(ports) == 1:
        ports = [statement]
    else:
        ports = ports[1:]
    for port in ports:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise Failure(f"{path}: pin {name} is not placed")
        orientation = place.group(3)
        if orientation not in ORIENTATIONS:
            raise Failure(f"{path}: pin {name} has an unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        at_x, at_y = int(place.group(1)), int(place.group(2))
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                            r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if re.search(r"\+ POLYGON\b", port):
            raise Failure(f"{path}: pin {name} has a polygon, which this script does not read")
        if not shapes:
            raise Failure(f"{path}: pin {name} has no shape")
        for layer, *corners in shapes:
            a = turn(int(corners[0]), int(corners[1]))
            b = turn(int(corners[2]), int(corners[3]))
            pin.shapes.append((layer,
                               (at_x + min(a[0], b[0])) / scale, (at_y + min(a[1], b[1])) / scale,
                               (at_x + max(a[0], b[0])) / scale, (at_y + max(a[1], b[1])) / scale))
    return pin


# LEF

def read_lef(path, macro_name):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if macro_name:
        macros = [macro for macro in macros if macro[0] == macro_name]
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} macros{' named ' + macro_name if macro_name else ''}, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise Failure(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Failure(f"{path}: macro {name} has an ORIGIN off 0 0, which this script does not read")
    box = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = []
    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pin = Pin(pin_name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        pin.shapes = lef_shapes(pin_body, path)
        if not pin.shapes:
            raise Failure(f"{path}: pin {pin_name} has no shape")
        pins.append(pin)
    declared = len(re.findall(r"^\s*PIN \S+\s*$", body, re.M))
    if len(pins) != declared:
        raise Failure(f"{path}: {declared} PIN statements, {len(pins)} read")

    blocked = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = lef_shapes(blocked.group(1), path) if blocked else []
    return name, box, pins, obstructions


def lef_shapes(body, path):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                values = [float(word) for word in words[1:] if word != ";"]
            except ValueError:
                raise Failure(f"{path}: unparsed shape: {line.strip()}")
            if len(values) < 4:
                raise Failure(f"{path}: unparsed shape: {line.strip()}")
            x0, y0, x1, y1 = values[-4:]
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON":
            raise Failure(f"{path}: a polygon shape, which this script does not read")
    return shapes


# Placing pins on edges

def edge_of(pin, box):
    """The single die edge that every shape of a signal pin touches, else None."""
    x0, y0, x1, y1 = box
    edges = set()
    for _, left, bottom, right, top in pin.shapes:
        touched = {edge for edge, hit in (("west", left <= x0 + 0.0005), ("east", right >= x1 - 0.0005),
                                          ("south", bottom <= y0 + 0.0005), ("north", top >= y1 - 0.0005)) if hit}
        if len(touched) != 1:
            return None
        edges |= touched
    return edges.pop() if len(edges) == 1 else None


def along(edge, shape):
    _, left, bottom, right, top = shape
    return (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2


def split_bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits_text(bits):
    """Bit indices as ranges, highest first, as [255:0] or [7:4,1:0]; more scattered bits as [*]."""
    bits = sorted(set(bits), reverse=True)
    runs = []
    for bit in bits:
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    if len(runs) > MAX_RUNS:
        return "[*]"
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]"


def signal_groups(pins, box, source):
    placed = {edge: {} for edge in EDGES}
    stray = []
    for pin in pins:
        if pin.supply:
            continue
        edge = edge_of(pin, box)
        if edge is None:
            stray.append(pin.name)
            continue
        base, bit = split_bus(pin.name)
        position = sum(along(edge, shape) for shape in pin.shapes) / len(pin.shapes)
        layers = {shape[0] for shape in pin.shapes}
        placed[edge].setdefault(base, []).append((position, bit, layers, pin.direction))
    if stray:
        shown = ", ".join(stray[:EXAMPLES]) + (f" and {len(stray) - EXAMPLES} more" if len(stray) > EXAMPLES else "")
        total = sum(1 for pin in pins if not pin.supply)
        raise Failure(f"{source}: {len(stray)} of {total} signal pins lie on no single edge of the outline: {shown}")

    rows = []
    for edge in EDGES:
        edge_rows = []
        for base, members in placed[edge].items():
            members.sort(key=lambda member: member[0])
            group = [members[0]]
            for member in members[1:]:
                if member[0] - group[-1][0] > GROUP_GAP:
                    edge_rows.append(group_row(edge, base, group))
                    group = []
                group.append(member)
            edge_rows.append(group_row(edge, base, group))
        rows.extend(sorted(edge_rows, key=lambda row: (row["from"], row["name"])))
    return rows


def group_row(edge, base, group):
    bits = [member[1] for member in group if member[1] is not None]
    layers = set().union(*(member[2] for member in group))
    directions = {member[3] for member in group}
    return {
        "edge": edge,
        "name": base + (bits_text(bits) if bits else ""),
        "count": len(group),
        "direction": "/".join(sorted(direction.lower() for direction in directions)),
        "layers": " ".join(sorted(layers, key=layer_order)),
        "from": group[0][0],
        "to": group[-1][0],
    }


def layer_order(layer):
    match = re.match(r"^M(\d+)$", layer)
    return (0, int(match.group(1))) if match else (1, layer)


def supply_rows(pins, source):
    rows = []
    for pin in pins:
        if not pin.supply:
            continue
        for layer in sorted({shape[0] for shape in pin.shapes}, key=layer_order):
            shapes = [shape for shape in pin.shapes if shape[0] == layer]
            vertical = all(top - bottom > right - left for _, left, bottom, right, top in shapes)
            horizontal = all(right - left > top - bottom for _, left, bottom, right, top in shapes)
            if not vertical and not horizontal:
                raise Failure(f"{source}: {pin.name} mixes vertical and horizontal shapes on {layer}")
            if vertical:
                widths = [right - left for _, left, _, right, _ in shapes]
                centres = sorted((left + right) / 2 for _, left, _, right, _ in shapes)
                span = (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes))
            else:
                widths = [top - bottom for _, _, bottom, _, top in shapes]
                centres = sorted((bottom + top) / 2 for _, _, bottom, _, top in shapes)
                span = (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            rows.append({
                "net": pin.name,
                "layer": layer,
                "count": len(shapes),
                "run": "vertical" if vertical else "horizontal",
                "width": range_text(widths),
                "pitch": range_text(steps) if steps else "",
                "first": centres[0],
                "last": centres[-1],
                "span": span,
            })
    return rows


def range_text(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if high - low < 0.0015 else f"{low:.3f} to {high:.3f}"


# Output

def table(header, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if title:
        return [f".. table:: {title}", ""] + ["   " + line for line in lines] + [""]
    return lines + [""]


def summary_rows(rows):
    counts = []
    for edge in EDGES:
        edge_rows = [row for row in rows if row["edge"] == edge]
        if not edge_rows:
            continue
        layers = set()
        for row in edge_rows:
            layers.update(row["layers"].split())
        counts.append([edge, f"{sum(row['count'] for row in edge_rows):,}",
                       " ".join(sorted(layers, key=layer_order)),
                       f"{min(row['from'] for row in edge_rows):.3f}", f"{max(row['to'] for row in edge_rows):.3f}"])
    return counts


def pin_tables(rows, supplies, prefix):
    lines = table(["edge", "pins", "layers", "from", "to"], summary_rows(rows), f"{prefix} signal pins by edge")
    lines += table(["edge", "port group", "pins", "direction", "layers", "from", "to"],
                   [[row["edge"], f"``{row['name']}``", row["count"], row["direction"], row["layers"],
                     f"{row['from']:.3f}", f"{row['to']:.3f}"] for row in rows],
                   f"{prefix} port groups by edge")
    lines += table(["net", "layer", "straps", "run", "width", "pitch", "first", "last", "extent"],
                   [[row["net"], row["layer"], row["count"], row["run"], row["width"], row["pitch"],
                     f"{row['first']:.3f}", f"{row['last']:.3f}", f"{row['span'][0]:.3f} to {row['span'][1]:.3f}"]
                    for row in supplies],
                   f"{prefix} supply pins (strap centres, widths and pitches in um)")
    return lines


def top_map(path, run):
    box, pins = read_def(path)
    rows = signal_groups(pins, box, path)
    supplies = supply_rows(pins, path)
    if not rows:
        raise Failure(f"{path}: no signal pins")
    if not supplies:
        raise Failure(f"{path}: no supply pins")
    width, height = box[2] - box[0], box[3] - box[1]
    source = f", run {run}" if run else ""
    signal_count = sum(row["count"] for row in rows)

    lines = [f".. Generated by scripts/pin_map.py from the routed top layout, {path} "
             f"(SHA-256 {sha256(path)[:16]}){source}; do not edit.", ""]
    layout = f"The routed top of run {run}" if run else f"The routed top (DEF SHA-256 {sha256(path)[:16]})"
    lines.append(f"{layout} has a die of {width:.3f} by {height:.3f} um and {signal_count:,} signal pins. "
                 "Positions are pin centres in um from the southwest corner, along x on the north and "
                 "south edges and along y on the east and west edges.")
    lines.append("")
    lines += pin_tables(rows, supplies, "Top")
    return "\n".join(lines).rstrip() + "\n"


def slice_map(path, macro, run):
    name, box, pins, obstructions = read_lef(path, macro)
    rows = signal_groups(pins, box, path)
    supplies = supply_rows(pins, path)
    if not rows:
        raise Failure(f"{path}: no signal pins")
    if not supplies:
        raise Failure(f"{path}: no supply pins")
    source = f", run {run}" if run else ""
    signal_count = sum(row["count"] for row in rows)

    lines = [f".. Generated by scripts/pin_map.py from the slice abstract, {path} "
             f"(SHA-256 {sha256(path)[:16]}){source}; do not edit.", ""]
    layout = (f"The abstract of ``{name}`` from run {run}" if run
              else f"The abstract of ``{name}`` (LEF SHA-256 {sha256(path)[:16]})")
    lines.append(f"{layout} is {box[2]:.3f} by {box[3]:.3f} um and has {signal_count:,} signal pins. "
                 "Positions are pin centres in um from the abstract's origin at its southwest corner, "
                 "unmirrored.")
    lines.append("")
    lines += pin_tables(rows, supplies, "Slice")

    # keep-outs
    covered = {}
    for layer, left, bottom, right, top in obstructions:
        covered.setdefault(layer, []).append((left, bottom, right, top))
    whole = [layer for layer, rects in covered.items()
             if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rects)]
    partial = [layer for layer in covered if layer not in whole]
    metal = sorted((layer for layer in whole if layer_order(layer)[0] == 0), key=layer_order)
    other = sorted(layer for layer in whole if layer_order(layer)[0] != 0)
    numbers = [layer_order(layer)[1] for layer in metal]
    if len(metal) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
        metal_text = f"{metal[0]} to {metal[-1]}"
    else:
        metal_text = ", ".join(metal) if metal else "no metal layer"
    sentence = "The abstract blocks the whole outline on " + metal_text
    if other:
        sentence += f" and on {', '.join(other)}"
    sentence += "."
    if partial:
        sentence += f" It blocks part of {', '.join(sorted(partial, key=layer_order))}."
    lines += [sentence, ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help=f"routed top DEF (default {TOP_DEF}), or with --slice the "
                                                  f"slice LEF (default {SLICE_LEF})")
    parser.add_argument("--slice", action="store_true", help="read the slice abstract (LEF) instead of the top")
    parser.add_argument("--macro", help="macro of the LEF, when it holds more than one")
    parser.add_argument("--run", help="run that built the layout, named in the output")
    parser.add_argument("-o", "--output", help="file to write, only when the map is complete; else stdout")
    args = parser.parse_args()

    layout = args.layout or (SLICE_LEF if args.slice else TOP_DEF)
    try:
        text = slice_map(layout, args.macro, args.run) if args.slice else top_map(layout, args.run)
    except Failure as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    if args.output:
        temporary = args.output + ".tmp"
        try:
            with open(temporary, "w") as handle:
                handle.write(text)
            os.replace(temporary, args.output)
        except OSError as error:
            print(f"pin_map: cannot write {args.output}: {error.strerror}", file=sys.stderr)
            return 1
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
