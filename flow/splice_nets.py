#!/usr/bin/env python3
"""Writes the edited DEF with the wiring of the changed nets taken from the ECO route's DEF."""

import argparse
import re
import sys
from collections import defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Failure(Exception):
    pass


def read_names(path):
    names = {}
    for line in open(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names[name] = True
    if not names:
        raise Failure(f"{path}: no nets listed")
    return names


def section(lines, name):
    """First and last line index of a section's body, between its count line and END."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index + 1
        elif start is not None and line.split()[:2] == ["END", name]:
            return start, index
    raise Failure(f"no {name} section")


def entries(lines, start, end, label):
    """Net name to the index of its entry's first line and the index past its last."""
    found = {}
    first = None
    for index in range(start, end):
        if lines[index].lstrip().startswith("- "):
            if first is not None:
                raise Failure(f"{label}: entry at line {first + 1} does not end with ';'")
            first = index
        elif first is None and lines[index].strip():
            raise Failure(f"{label}: line {index + 1} is outside any entry")
        if first is not None and lines[index].rstrip().endswith(";"):
            name = lines[first].split()[1]
            if name in found:
                raise Failure(f"{label}: net {name} appears twice")
            found[name] = (first, index + 1)
            first = None
    if first is not None:
        raise Failure(f"{label}: entry at line {first + 1} does not end with ';'")
    return found


def parts(text, label):
    """Splits an entry into its pins, its other statements and its wiring statements. A statement is
    its span in the text, from the end of the token before it, and its tokens after the '+'."""
    tokens = [(match.start(), match.end(), match.group()) for match in re.finditer(r"\S+", text)]
    if len(tokens) < 3 or tokens[0][2] != "-" or tokens[-1][2] != ";":
        raise Failure(f"{label}: entry not understood")
    depth = 0
    pins = []
    statements = []
    current = None
    for index in range(2, len(tokens) - 1):
        start, end, token = tokens[index]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if depth < 0:
            raise Failure(f"{label}: unbalanced parentheses")
        if token == "+" and depth == 0:
            current = [tokens[index - 1][1], end, []]
            statements.append(current)
        elif current is None:
            pins.append(token)
        else:
            current[2].append(token)
        if current is not None:
            current[1] = end
    if depth != 0:
        raise Failure(f"{label}: unbalanced parentheses")
    other = [statement for statement in statements if statement[2][0] not in WIRING]
    wiring = [statement for statement in statements if statement[2][0] in WIRING]
    groups = []
    group = None
    for token in pins:
        if token == "(":
            group = []
        elif token == ")":
            groups.append(tuple(group))
            group = None
        elif group is not None:
            group.append(token)
        else:
            groups.append((token,))
    return sorted(groups), other, wiring, tokens[-1][0]


def via_table(lines):
    try:
        start, end = section(lines, "VIAS")
    except Failure:
        return {}
    table = {}
    name = None
    for line in lines[start:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            table[name] = ""
        if name is not None:
            table[name] += " ".join(line.split()) + " "
    return table


def wiring_summary(tokens, dbu, lengths, vias):
    """Adds the wire length by layer and the vias by layer and name of one wiring statement."""
    orients = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING or token == "NEW":
            layer = tokens[index + 1]
            point = None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("(", "VIRTUAL"):
            open_at = index if token == "(" else index + 1
            close = tokens.index(")", open_at)
            values = tokens[open_at + 1:close]
            if len(values) < 2 or layer is None:
                raise Failure(f"point {' '.join(tokens[index:close + 1])} not understood")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and token == "(":
                lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
            index = close + 1
        else:
            if layer is None or point is None:
                raise Failure(f"via {token} without a point")
            vias[(layer, token)] += 1
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] in orients else 1


def splice(edited_path, routed_path, names_path, out_path):
    names = read_names(names_path)
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    dbu = None
    for line in edited:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
            break
    if dbu is None:
        raise Failure(f"{edited_path}: no UNITS line")

    edited_nets = entries(edited, *section(edited, "NETS"), edited_path)
    routed_nets = entries(routed, *section(routed, "NETS"), routed_path)
    routed_special = entries(routed, *section(routed, "SPECIALNETS"), routed_path)
    edited_vias = via_table(edited)
    routed_vias = via_table(routed)

    replacements = {}
    lengths = defaultdict(float)
    vias = defaultdict(int)
    for name in names:
        if name not in edited_nets:
            raise Failure(f"net {name} is not in the NETS of {edited_path}")
        if name not in routed_nets:
            raise Failure(f"net {name} is not in the NETS of {routed_path}")
        if name in routed_special:
            raise Failure(f"net {name} is a special net in {routed_path}")
        first, last = edited_nets[name]
        edited_text = "".join(edited[first:last])
        first, last = routed_nets[name]
        routed_text = "".join(routed[first:last])
        edited_pins, edited_other, edited_wiring, edited_end = parts(edited_text, f"{edited_path}: {name}")
        routed_pins, routed_other, routed_wiring, _ = parts(routed_text, f"{routed_path}: {name}")
        if edited_pins != routed_pins:
            raise Failure(f"net {name}: pins differ between {edited_path} and {routed_path}")
        if [statement[2] for statement in edited_other] != [statement[2] for statement in routed_other]:
            raise Failure(f"net {name}: statements other than wiring differ between the two DEFs")
        if not routed_wiring and len(routed_pins) > 1:
            raise Failure(f"net {name} has no wiring in {routed_path}")

        # The scratch DEF's own vias must mean the same in the edited one.
        net_vias = defaultdict(int)
        for statement in routed_wiring:
            wiring_summary(statement[2], dbu, lengths, net_vias)
        for (layer, via), count in net_vias.items():
            if via in routed_vias and routed_vias[via] != edited_vias.get(via):
                raise Failure(f"net {name}: via {via} of {routed_path} is not defined alike in {edited_path}")
            vias[(layer, via)] += count

        prefix = edited_text[:edited_end]
        for start, end, _ in reversed(edited_wiring):
            prefix = prefix[:start] + prefix[end:]
        gap = prefix[len(prefix.rstrip()):]
        text = prefix.rstrip() + "".join(routed_text[start:end] for start, end, _ in routed_wiring)
        text += gap + edited_text[edited_end:]
        replacements[edited_nets[name][0]] = (edited_nets[name][1], text)

    with open(out_path, "w") as out:
        index = 0
        while index < len(edited):
            if index in replacements:
                last, text = replacements[index]
                out.write(text)
                index = last
            else:
                out.write(edited[index])
                index += 1

    print(f"splice: {len(names)} nets wired from {routed_path} into {out_path}")
    print(f"{'layer':<8} {'wire (um)':>10}")
    for layer in sorted(lengths, key=lambda name: (len(name), name)):
        print(f"{layer:<8} {lengths[layer]:>10.3f}")
    print(f"{'total':<8} {sum(lengths.values()):>10.3f}")
    print(f"{'layer':<8} {'via':<24} {'count':>6}")
    for layer, via in sorted(vias, key=lambda key: (len(key[0]), key)):
        print(f"{layer:<8} {via:<24} {vias[(layer, via)]:>6}")
    print(f"{'total':<33} {sum(vias.values()):>6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF of the edited design, the changed nets without wires")
    parser.add_argument("routed", help="DEF of the ECO route (flow/hold_route.tcl)")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()
    try:
        splice(args.edited, args.routed, args.nets, args.output)
    except Failure as failure:
        print(f"splice: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"splice: FAIL: {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
