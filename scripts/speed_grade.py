#!/usr/bin/env python3
# ============================================================================
# speed_grade.py : core clock period and design file of a speed grade
# ============================================================================
"""Reads the functional period of clk from a speed grade's limits. With
--design, writes a copy of a design file whose clk runs at that period;
without it, prints the period."""
import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("limits")
parser.add_argument("--design", nargs=2, metavar=("IN", "OUT"))
arguments = parser.parse_args()

# Functional clk period
limits = tomllib.load(open(arguments.limits, "rb"))
periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
           if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
if len(periods) != 1:
    sys.exit("speed_grade: %s gives %d functional periods of clk" % (arguments.limits, len(periods)))
period = periods[0]

if not arguments.design:
    print(period)
    sys.exit(0)

# Design file at the grade's period
design = json.load(open(arguments.design[0]))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("speed_grade: %s has no single clk" % arguments.design[0])
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
json.dump(design, open(arguments.design[1], "w"), indent=2)
