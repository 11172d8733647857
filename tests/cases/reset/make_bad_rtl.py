#!/usr/bin/env python3
"""Copies the top's RTL into a build folder with a define that takes the reset off the slices' memory request valid."""

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
DEFINE = "RESET_CHECK_NO_VALID_RESET"
TARGET = "rtl/slice/slice_mem_port.sv"
LINE = "      mf_req_valid <= 1'b0;\n"


def main():
    out = os.path.abspath(sys.argv[1])
    files = json.load(open(os.path.join(ROOT, "designs/depth_codec.json")))["files"]
    copied = []
    found = 0
    for path in files:
        text = open(os.path.join(ROOT, path)).read()
        if path == TARGET:
            found = text.count(LINE)
            text = text.replace(LINE, f"`ifndef {DEFINE}\n{LINE}`endif\n")
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write(text)
        copied.append(target)
    if found != 1:
        sys.exit(f"expected one reset of mf_req_valid in {TARGET}, found {found}")
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(copied) + "\n")
    print(f"{len(copied)} files in {out}, {TARGET} with `ifndef {DEFINE} around the reset of mf_req_valid")


if __name__ == "__main__":
    main()
