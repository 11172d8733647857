#!/usr/bin/env python3
"""Runs the memory BIST of every macro on the routed slice netlist, or on the top, and reports its length."""

import argparse
import glob
import json
import os
import re
import shutil

from netlist_sim import (CLOCK_GATES, ROOT, SRAM_MODELS, TAP_SOURCES, Failure, Netlist, cell_models,
                         main_guard, routed_netlist, simulate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["codec_slice", "depth_codec"], default="codec_slice")
    parser.add_argument("--netlist", action="append", default=[],
                        help="routed netlist; for the top, its own and the slice's")
    parser.add_argument("--rtl", action="store_true", help="the level's RTL in place of a netlist")
    parser.add_argument("--model", action="append", default=[], help="SRAM model that replaces the project's")
    parser.add_argument("--out", help="build folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--simulator", default=os.environ.get("BIST_SIM"),
                        help="four-state simulator command that takes -f FILE (make passes it as BIST_SIM); "
                             "without it Verilator")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = args.out or f"build/checks/bist/{args.level}{'_rtl' if args.rtl else ''}"
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    models = list(SRAM_MODELS)
    for replacement in args.model:
        name = os.path.basename(replacement)
        models = [replacement if os.path.basename(model) == name else model for model in models]
    if args.rtl:
        design = json.load(open(f"designs/{args.level}.json"))["files"]
        # the RTL instantiates a few kit cells (clock gates, the reset bypass)
        sources = models + sorted(glob.glob("tb/cells/*.sv")) + design
        print(f"RTL of {args.level}")
    else:
        netlists = args.netlist or [routed_netlist(args.level)]
        if args.level == "depth_codec" and len(netlists) < 2:
            raise Failure("the top needs its own routed netlist and the slice's")
        sources = [cell_models()] + CLOCK_GATES + models
        for index, path in enumerate(netlists):
            print(f"netlist {path}")
            stripped = os.path.join(out, f"netlist{index}.v")
            Netlist(path).without_physical(stripped)
            sources.append(stripped)
    if args.level == "depth_codec":
        sources = ["+define+BIST_TOP"] + TAP_SOURCES + sources
    sources.append("tests/bist/bist_tb.sv")

    problems = []
    cycles = None
    for status, lines, log in simulate("bist_tb", sources, out, args.simulator, seeds=(1,), timeout=args.timeout):
        for line in lines:
            if line.startswith("BIST FAIL"):
                problems.append(line[10:])
            figure = re.match(r"FIGURE (bist_cycles\w*) (\d+)", line)
            if figure:
                cycles = (figure.group(1), int(figure.group(2)))
        if status or "BIST PASS" not in lines:
            problems.append(f"the bench did not pass (exit {status}, {log})")
    if cycles:
        print(f"{cycles[0]} {cycles[1]} core cycles, March C- alone 2,560")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{args.level} BIST: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    main_guard(main)
