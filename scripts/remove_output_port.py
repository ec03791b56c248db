#!/usr/bin/env python3
# ============================================================================
# remove_output_port.py : turn a netlist's output port into a wire
# ============================================================================
"""Usage: remove_output_port.py NETLIST PORT OUT

The port leaves the module's port list and its declaration becomes a wire,
so that the cells that drive it stay as they are. Fails when the port is not
found exactly once."""
import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()

# Port list
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module header in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
if names.count(port) != 1:
    sys.exit(f"port {port} is not in the port list of {netlist} exactly once")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

# Output declaration to wire
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "") + port + ";", text)
if count != 1:
    sys.exit(f"output declaration of {port} found {count} times in {netlist}")

open(out, "w").write(text)
