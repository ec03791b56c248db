#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : frozen check's exceptions from the ECO's removed cells
# ============================================================================
"""Rewrites the except list of the [frozen] table in a sign-off
configuration with the cells that the stepping B patch removed. Every name
must be a component of the start DEF, and the list is written nowhere else."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--removed", required=True)
arguments = parser.parse_args()

removed = [line.strip() for line in open(arguments.removed) if line.strip()]
if not removed:
    sys.exit("frozen_except: the ECO removed no cell")

# Start DEF components, unescaped
components = set()
with open(arguments.start) as start:
    inside = False
    for line in start:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            components.add(line.split()[1].replace("\\", ""))
missing = [name for name in removed if name.replace("\\", "") not in components]
if missing:
    sys.exit("frozen_except: not in the start DEF: " + ", ".join(missing[:5]))

# New except list
entries = ", ".join('"%s"' % name.replace("\\", "") for name in removed)
lines, line = [], "except = ["
for entry in entries.split(", "):
    if len(line) + len(entry) > 100:
        lines.append(line.rstrip())
        line = "          "
    line += entry + ", "
lines.append(line.rstrip(", ") + "]")

# Except list replaced
config = open(arguments.config).read()
pattern = re.compile(r"^except = \[.*?\]$", re.S | re.M)
if len(pattern.findall(config)) != 1:
    sys.exit("frozen_except: %s has no single except list" % arguments.config)
config = pattern.sub(lambda _: "\n".join(lines), config)
open(arguments.config, "w").write(config)
print("frozen_except: %d removed cells" % len(removed))
