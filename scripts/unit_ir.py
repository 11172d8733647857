#!/usr/bin/env python3
"""Static IR drop of the whole unit from the two levels' sign-off reports."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?) %")


class Failure(Exception):
    pass


def level_drops(path):
    """Worst drop of each rail, in percent of the supply, from one level's sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Failure(f"{path}: no drop analysis in the report")
    if check.get("status") != "pass":
        raise Failure(f"{path}: the level's own drop check did not pass ({check.get('status')})")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Failure(f"{path}: unparsed drop item {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failure(f"{path}: no drop figure for {' '.join(missing)}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=2, metavar="REPORT", help="report.json of the slice and of the top")
    parser.add_argument("--scale", type=float, default=SCALE, help="power of the check over the workload's")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit per rail, percent of the supply")
    args = parser.parse_args()

    try:
        levels = [level_drops(path) for path in args.reports]
    except Failure as error:
        print(f"UNIT IR FAIL: {error}")
        return 1

    # The drops add up along the path from bump to cell, and a static drop grows with the current.
    failed = False
    for rail in RAILS:
        parts = " + ".join(f"{drops[rail]:.3f} ({name})" for name, drops in levels)
        total = args.scale * sum(drops[rail] for _, drops in levels)
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= verdict != "pass"
        print(f"{rail}: {args.scale} x ({parts}) = {total:.3f} % (at most {args.limit}): {verdict}")
    print("UNIT IR FAIL" if failed else "UNIT IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
