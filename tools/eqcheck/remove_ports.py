#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires, in place: remove_ports.py NETLIST PORT.."""
import re
import sys

path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
for port in ports:
    declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"{path}: no output declaration of {port}")
    text = declaration.sub(lambda found: f"wire {found.group(1)}{port};", text, count=1)
    header = re.compile(r"(\bmodule\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
    found = header.search(text)
    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        sys.exit(f"{path}: {port} is not in the port list")
    names.remove(port)
    text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]
open(path, "w").write(text)
