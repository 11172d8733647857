#!/usr/bin/env python3
"""Checks that an ECO's DEF differs from the base DEF only in the entries of the changed nets."""

import argparse
import re
import sys

SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS"}
NET_SECTIONS = ("SPECIALNETS", "NETS")
LIMIT = 20


class Failure(Exception):
    pass


class Def:
    """A DEF as its lines outside the net sections, and each net section as its entries by name."""

    def __init__(self, path):
        self.path = path
        try:
            lines = open(path).read().splitlines(keepends=True)
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        if not lines or not lines[-1].startswith("END DESIGN"):
            raise Failure(f"{path}: does not end with END DESIGN")
        self.frame = []
        self.nets = {name: {} for name in NET_SECTIONS}
        self.order = {name: [] for name in NET_SECTIONS}
        self.counts = {}
        index = 0
        while index < len(lines):
            line = lines[index]
            word = line.split()[0] if line.split() else ""
            if line[:1].isspace() or word not in SECTIONS:
                self.frame.append((None, line, index + 1))
                index += 1
                continue
            end = index + 1
            while end < len(lines) and lines[end].split()[:2] != ["END", word]:
                end += 1
            if end == len(lines):
                raise Failure(f"{path}: section {word} at line {index + 1} has no END")
            if word in NET_SECTIONS:
                match = re.match(rf"{word}\s+(\d+)\s*;\s*$", line)
                if not match:
                    raise Failure(f"{path}: line {index + 1} not understood: {line.strip()}")
                self.counts[word] = int(match.group(1))
                self.read_entries(word, lines, index + 1, end)
                self.frame.append((word, f"{word} section\n", index + 1))
            else:
                for number in range(index, end + 1):
                    self.frame.append((word, lines[number], number + 1))
            index = end + 1
        for word in NET_SECTIONS:
            if word not in self.counts:
                raise Failure(f"{path}: no {word} section")
            if self.counts[word] != len(self.order[word]):
                raise Failure(f"{path}: {word} counts {self.counts[word]} "
                              f"but holds {len(self.order[word])} entries")

    def read_entries(self, word, lines, start, end):
        first = None
        for index in range(start, end):
            line = lines[index]
            if line.lstrip().startswith("- "):
                if first is not None:
                    raise Failure(f"{self.path}: {word} entry at line {first + 1} does not end with ';'")
                first = index
            elif first is None:
                if line.strip():
                    raise Failure(f"{self.path}: line {index + 1} is outside any {word} entry")
                continue
            if line.rstrip().endswith(";"):
                name = lines[first].split()[1]
                if name in self.nets[word]:
                    raise Failure(f"{self.path}: {word} holds {name} twice")
                self.nets[word][name] = "".join(lines[first:index + 1])
                self.order[word].append(name)
                first = None
        if first is not None:
            raise Failure(f"{self.path}: {word} entry at line {first + 1} does not end with ';'")


def read_names(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    names = {line.strip() for line in lines if line.strip() and not line.strip().startswith("#")}
    if not names:
        raise Failure(f"{path}: no nets listed")
    return names


def compare(base, eco, changed):
    faults = []

    # every line outside the net sections, section by section
    sections = {}
    for source in (base, eco):
        for word, line, number in source.frame:
            sections.setdefault(word, ([], []))[source is eco].append((line, number))
    for word, (before, after) in sections.items():
        if [line for line, _ in before] != [line for line, _ in after]:
            at = next((index for index, pair in enumerate(zip(before, after)) if pair[0][0] != pair[1][0]),
                      min(len(before), len(after)))
            label = word or "the lines outside the sections"
            where = f"line {after[at][1]} of {eco.path}" if at < len(after) else f"the end of {eco.path}"
            faults.append(f"{label} differ, first at {where}")

    # held nets
    held = {}
    for word in NET_SECTIONS:
        before = base.nets[word]
        after = eco.nets[word]
        held[word] = 0
        for name in sorted(set(before) | set(after)):
            if name in changed:
                continue
            if name not in after:
                faults.append(f"{word}: {name} is missing from {eco.path}")
            elif name not in before:
                faults.append(f"{word}: {name} is new in {eco.path}")
            elif before[name] != after[name]:
                faults.append(f"{word}: {name} differs")
            else:
                held[word] += 1
        order_before = [name for name in base.order[word] if name not in changed and name in after]
        order_after = [name for name in eco.order[word] if name not in changed and name in before]
        if order_before != order_after:
            faults.append(f"{word}: the held nets stand in another order")

    unknown = sorted(name for name in changed
                     if not any(name in source.nets[word] for source in (base, eco) for word in NET_SECTIONS))
    if unknown:
        faults.append(f"{len(unknown)} listed nets are in neither DEF: {' '.join(unknown[:LIMIT])}")
    return held, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the design before the ECO")
    parser.add_argument("eco", help="DEF of the design after the ECO")
    parser.add_argument("nets", help="file of the changed nets, one a line")
    args = parser.parse_args()
    try:
        changed = read_names(args.nets)
        base = Def(args.base)
        eco = Def(args.eco)
        held, faults = compare(base, eco, changed)
    except Failure as failure:
        print(f"compare DEF: FAIL: {failure}")
        sys.exit(1)

    components = sum(1 for word, line, _ in base.frame if word == "COMPONENTS" and line.lstrip().startswith("- "))
    rewired = sum(1 for name in changed if any(base.nets[word].get(name) != eco.nets[word].get(name)
                                               for word in NET_SECTIONS))
    print(f"compare DEF: {held['NETS']} nets and {held['SPECIALNETS']} special nets held, "
          f"{components} components, {len(changed)} nets listed of which {rewired} changed")
    for fault in faults[:LIMIT]:
        print(f"compare DEF: {fault}")
    if len(faults) > LIMIT:
        print(f"compare DEF: and {len(faults) - LIMIT} more differences")
    if faults:
        print(f"compare DEF: FAIL, {len(faults)} differences outside the listed nets")
        sys.exit(1)
    print("compare DEF: PASS")


if __name__ == "__main__":
    main()
