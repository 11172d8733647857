#!/usr/bin/env python3
"""Checks a layout's cells against the threshold-voltage and hold-buffer budgets and reports its utilization."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_DEF = "build/codec_slice/10_eco.def"
TOP_DEFS = ["build/depth_codec/10_eco.def", "build/depth_codec/6_detail_place.def"]
SLICE_LEF = "build/codec_slice/codec_slice.lef"
BAD_CASES = ["tests/cases/cells/bad_slice", "tests/cases/cells/spare_heavy"]

SLVT_LIMIT = 0.28
HOLD_LIMIT = 0.10
SPARE_SHARE = (0.005, 0.025)

# Fill, decap and taps carry no logic, so they count neither as cells nor as cell area.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}

# The timing repair names each hold buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"hold\d+$")

# spare groups: gates, ties and a flop named spare_<group>_<part>
SPARE_NAME = re.compile(r"spare_(\d+)_\w+$")


class Failure(Exception):
    pass


def read_lefs(paths):
    """Size, class and threshold flavour of every macro; the flavour is that of the kit library defining it."""
    masters = {}
    for path in paths:
        match = re.search(r"asap7sc7p5t_28_(L|R|SL|SRAM)_", os.path.basename(path))
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else None
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = {"class": "", "size": None, "flavour": flavour}
                masters[words[1]] = master
            elif master is not None and words[:1] == ["CLASS"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and len(words) >= 4 and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and master is not None and len(words) == 2 and words[1] in masters:
                master = None
    return masters


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"(?ms)^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text)
    if not units or not section:
        raise Failure(f"{path} has no units or no COMPONENTS section")
    units = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and lists {len(components)}")
    rows = []
    for row in re.finditer(r"(?m)^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        rows.append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))
    if not rows:
        raise Failure(f"{path} has no rows")
    design = re.search(r"(?m)^DESIGN\s+(\S+)", text)
    return design.group(1) if design else "?", units, components, rows


def row_area(rows, units, site_height):
    """Area of the rows, one site high each; the flow cuts them around macros."""
    return sum((x1 - x0) / units * site_height for x0, _, x1, _ in rows)


def core_area(rows, units):
    """Area of the box around every row."""
    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[3] for r in rows)
    return (x1 - x0) * (y1 - y0) / units ** 2


def check(def_path, lef_paths, slvt_limit, hold_limit, figures=None, spare_limits=SPARE_SHARE):
    """Prints the figures of one layout and returns the names of the budgets it misses."""
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    kit_lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.lef")) + glob.glob(os.path.join(kit, "fakeram*.lef")))
    if not kit_lefs:
        raise Failure(f"no kit LEFs under {kit}")
    masters = read_lefs(kit_lefs + lef_paths)
    design, units, components, rows = read_def(def_path)

    unknown = sorted({m for _, m in components if m not in masters or masters[m]["size"] is None})
    if unknown:
        raise Failure(f"{len(unknown)} masters have no LEF: {' '.join(unknown[:5])}")

    # cell classes
    counted = {}
    physical = 0
    blocks = []
    for name, master in components:
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            blocks.append((name, master))
        elif kind in PHYSICAL_CLASSES or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            physical += 1
        elif kind.startswith("CORE"):
            counted[name] = master
        else:
            raise Failure(f"{name} ({master}) has class '{kind}'")
    if not counted:
        raise Failure(f"{def_path} has no standard cells")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # threshold voltage
    flavours = {}
    for master in counted.values():
        flavour = masters[master]["flavour"] or "other"
        flavours[flavour] = flavours.get(flavour, 0) + 1
    slvt_share = flavours.get("SLVT", 0) / len(counted)

    # hold buffers
    cell_area = sum(area(m) for m in counted.values())
    hold = {n: m for n, m in counted.items() if HOLD_NAME.match(n)}
    not_buffers = sorted({m for m in hold.values() if not re.match(r"(BUF|HB)", m)})
    hold_area = sum(area(m) for m in hold.values())
    hold_share = hold_area / cell_area

    # spare cells
    spares = {n: m for n, m in counted.items() if SPARE_NAME.match(n)}
    spare_groups = {SPARE_NAME.match(n).group(1) for n in spares}
    spare_area = sum(area(m) for m in spares.values())
    spare_share = spare_area / cell_area

    # utilization: standard cells, taps and macros over the core, and cells alone over the rows
    site_height = min(masters[m]["size"][1] for _, m in components if masters[m]["class"].startswith("CORE"))
    core = core_area(rows, units)
    free = row_area(rows, units, site_height)
    taps = sum(area(m) for _, m in components if m.startswith("TAPCELL") or masters[m]["class"] == "CORE WELLTAP")
    block_area = sum(area(m) for _, m in blocks)
    utilization = (cell_area + taps + block_area) / core
    row_utilization = (cell_area + taps) / free

    print(f"{def_path} ({design})")
    print(f"  counted: {len(counted)} standard cells (logic, buffers, flops, latches, clock gates, ties); "
          f"left out: {physical} fill, decap and tap cells, {len(blocks)} macros")
    print("  flavours: " + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))
    if figures is not None:
        figures.update(cells=len(counted), slvt=flavours.get("SLVT", 0), cell_area=cell_area, hold_area=hold_area,
                       spares=len(spares), spare_area=spare_area, blocks=[master for _, master in blocks])
    failures = []
    verdict = "pass" if slvt_share <= slvt_limit else "FAIL"
    print(f"  SLVT share of cells {slvt_share:.1%} (limit {slvt_limit:.0%}): {verdict}")
    if verdict != "pass":
        failures.append("slvt")
    verdict = "pass" if hold_share < hold_limit and not not_buffers else "FAIL"
    print(f"  hold buffers (instances hold<N>) {len(hold)}, {hold_area:.1f} of {cell_area:.1f} um2 of cell area, "
          f"{hold_share:.1%} (limit under {hold_limit:.0%}): {verdict}")
    if not_buffers:
        print(f"  hold instances that are no buffers: {' '.join(not_buffers)}")
    if verdict != "pass":
        failures.append("hold")
    verdict = "pass" if spare_limits[0] <= spare_share <= spare_limits[1] else "FAIL"
    print(f"  spare cells {len(spares)} in {len(spare_groups)} groups, {spare_area:.1f} of {cell_area:.1f} um2 of "
          f"cell area, {spare_share:.2%} (limits {spare_limits[0]:.1%} to {spare_limits[1]:.1%}): {verdict}")
    if verdict != "pass":
        failures.append("spares")
    print(f"  utilization {utilization:.1%} of a {core:.1f} um2 core "
          f"(cells {cell_area:.1f}, taps {taps:.1f}, macros {block_area:.1f} um2); "
          f"cells and taps fill {row_utilization:.1%} of {free:.1f} um2 of rows")
    if not 0 < utilization <= 1 or not 0 < row_utilization <= 1:
        print("  utilization out of range: FAIL")
        failures.append("utilization")
    return failures


def run(def_path, lef_paths, slvt_limit, hold_limit, figures=None):
    """One layout: its failures, or 'unreadable' when it can't be read."""
    try:
        if not os.path.isfile(def_path):
            raise Failure(f"no layout at {def_path}")
        return check(def_path, lef_paths, slvt_limit, hold_limit, figures)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {def_path}: {error}")
        return ["unreadable"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="layout to check; without it the routed slice, "
                        "the top if laid out, and the bad cases")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the layout")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT)
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.def_path:
        failures = run(args.def_path, args.lef, args.slvt_limit, args.hold_limit)
        print(f"{args.def_path}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    results = []
    slice_figures = {}
    top_figures = {}
    print(f"== {SLICE_DEF}")
    results.append((f"routed slice {SLICE_DEF}",
                    not run(SLICE_DEF, [], args.slvt_limit, args.hold_limit, slice_figures)))
    top = next((path for path in TOP_DEFS if os.path.exists(path)), None)
    if top:
        print(f"== {top}")
        results.append((f"top {top}", not run(top, [SLICE_LEF], args.slvt_limit, args.hold_limit, top_figures)))
    else:
        print("top: no layout yet, not checked")

    # the whole unit: the top's own cells and those of every slice it places
    if slice_figures and top_figures:
        copies = top_figures["blocks"].count("codec_slice")
        total = {key: top_figures[key] + copies * slice_figures[key]
                 for key in ("cells", "slvt", "cell_area", "hold_area", "spares", "spare_area")}
        slvt_share = total["slvt"] / total["cells"]
        hold_share = total["hold_area"] / total["cell_area"]
        unit_ok = slvt_share <= args.slvt_limit and hold_share < args.hold_limit
        print(f"== unit: the top and {copies} slices")
        print(f"  {total['cells']} standard cells, SLVT share {slvt_share:.1%}, "
              f"hold buffers {hold_share:.1%} of {total['cell_area']:.1f} um2 of cell area, "
              f"{total['spares']} spare cells {total['spare_area'] / total['cell_area']:.2%} of it")
        results.append((f"unit of the top and {copies} slices", unit_ok))

    # each bad case must miss the budgets its file names and nothing else
    for case in BAD_CASES:
        print(f"== {case}.def")
        found = set(run(case + ".def", [], args.slvt_limit, args.hold_limit))
        expected = set(open(case + ".expected").read().split())
        results.append((f"bad case {os.path.basename(case)} flags {' '.join(sorted(expected))}", found == expected))
        if found != expected:
            print(f"bad case flagged {' '.join(sorted(found)) or 'nothing'}")

    for name, ok in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}")
    failed = sum(not ok for _, ok in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
