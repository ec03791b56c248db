#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power and area by class and origin
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys
import tomllib

CELL_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_lef_cells(path):
    cells = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "area": 0.0}
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def read_def_components(path):
    components = {}
    core = None
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        x_low = min(int(r[0]) for r in rows)
        y_low = min(int(r[1]) for r in rows)
        x_high = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
        y_high = max(int(r[1]) for r in rows)
        core = (x_low / scale, y_low / scale, x_high / scale, y_high / scale)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} but {len(components)} were read")
    return components, core


def read_names(path):
    with open(path) as names:
        return {line.strip().replace("\\", "") for line in names if line.strip()}


def read_synthesis_names(path):
    names = set()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).replace("\\", ""))
    if not names:
        fail(f"{path}: no cell instances")
    return names


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power value")
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Classes and origins
# ----------------------------------------------------------------------------
def cell_class(cell, lef_class):
    short = cell.replace(CELL_PREFIX, "")
    if lef_class.startswith("BLOCK"):
        return "macro"
    if "SPACER" in lef_class or "WELLTAP" in lef_class or "ANTENNACELL" in lef_class:
        return "physical"
    if re.match(r"(s?e?dfxtp|s?e?dfxbp|s?dfrtp|s?dfrbp|s?dfstp|s?dfsbp|dfrtn|dlxtp|dlxbp|dlrtp)", short):
        return "sequential"
    if re.match(r"(s?dlclkp|dlclkp)", short):
        return "clock network"
    return "combinational"


CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clk_trunk|reg_clk_root|delaybuf_)")


def origin(name, cell, lef_class, synthesis, stages):
    base = name.split(".")[-1] if name.startswith("u_") else name
    if lef_class.startswith("BLOCK"):
        return "macros"
    if "WELLTAP" in lef_class:
        return "taps"
    if "SPACER" in lef_class:
        return "fill and decap"
    if "ANTENNACELL" in lef_class or base.startswith("antbuf"):
        return "antenna repair"
    if CLOCK_TREE.match(base):
        return "clock tree"
    if re.match(r"hold\d+$", base):
        return "hold buffers"
    if base.startswith("sram_input_"):
        return "SRAM input buffers"
    if re.match(r"(input|output)\d+$", base):
        return "port buffers"
    if name in synthesis:
        return "synthesis"
    if cell.endswith("conb_1"):
        return "tie cells"
    for stage, names in stages:
        if name in names:
            return f"{stage} repair"
    return "unassigned"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power and area of a layout by class and origin")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF the power was computed on")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=FILE, instance names of a stage database, earliest first")
    parser.add_argument("--limits", required=True, help="limits TOML with power.macro_mw")
    parser.add_argument("--name", default="", help="run name for the heading")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    for path in [report_path, table_path, args.def_file, args.synthesis, args.limits, *args.lef]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    with open(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path}: no power_mw figure, so the power check did not run")
    with open(args.limits, "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    cells = {}
    for lef in args.lef:
        cells.update(read_lef_cells(lef))
    components, core = read_def_components(args.def_file)
    synthesis = read_synthesis_names(args.synthesis)
    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"stage {item}: no such file")
        stages.append((stage, read_names(path)))
    rows = read_instances(table_path)

    # Power and area by class and origin
    power = collections.defaultdict(float)
    count = collections.Counter()
    area = collections.defaultdict(float)
    units = collections.defaultdict(float)
    seen = set()
    for name, cell, internal, switching, leakage, total in rows:
        if cell not in cells:
            fail(f"instance {name}: cell {cell} is in no LEF")
        if components.get(name) != cell:
            fail(f"instance {name}: {cell} in the power table, {components.get(name)} in the DEF")
        seen.add(name)
        lef_class = cells[cell]["class"]
        milliwatts = total * 1e3 + macro_mw.get(cell, 0.0)
        kind = cell_class(cell, lef_class)
        source = origin(name, cell, lef_class, synthesis, stages)
        if source == "clock tree":
            kind = "clock network"
        for key in [("class", kind), ("origin", source), ("class and origin", f"{kind} / {source}")]:
            power[key] += milliwatts
            count[key] += 1
            area[key] += cells[cell]["area"]
        if kind == "sequential":
            path = [part for part in name.split(".")[:-1] if part.startswith("u_")]
            units[".".join(path[:2]) or "top"] += milliwatts
    missing = set(components) - seen
    if missing:
        fail(f"{len(missing)} DEF instances have no power row, such as {sorted(missing)[0]}")
    if power[("origin", "unassigned")] > 0:
        fail(f"{count[('origin', 'unassigned')]} instances have no origin")

    total_mw = sum(value for (group, _), value in power.items() if group == "class")
    if abs(total_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"table sums to {total_mw:.3f} mW, the sign-off report gives {figures['power_mw']:.3f} mW")
    for kind, figure in [("sequential", "sequential_power_mw"), ("clock network", "clock_power_mw"),
                         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]:
        if abs(power[("class", kind)] - figures[figure]) > 0.01 * max(figures[figure], 1.0):
            fail(f"{kind} {power[('class', kind)]:.3f} mW against the report's {figures[figure]:.3f} mW")

    # Standard-cell area leaves out taps, fill, decap and macros
    macro_area = area[("class", "macro")]
    physical_area = area[("origin", "taps")] + area[("origin", "fill and decap")]
    standard_area = sum(value for (group, _), value in area.items() if group == "class") \
        - macro_area - physical_area
    core_area = (core[2] - core[0]) * (core[3] - core[1] + 2.72) if core else None

    title = f"Power and area by class and origin{': ' + args.name if args.name else ''}"
    print(title)
    print("=" * len(title))
    print(f"power {total_mw:.2f} mW (sign-off report {figures['power_mw']:.2f} mW), "
          f"workload {figures.get('workload_ns', 0) / 1e3:.1f} us")
    print(f"standard-cell area {standard_area:.0f} um2 (taps, fill, decap and macros left out)")
    if core_area:
        placed_area = standard_area + area[("origin", "taps")] + macro_area
        print(f"utilization {100 * placed_area / core_area:.1f} % of {core_area:.0f} um2 core "
              f"(cells, taps and macros)")
    for group in ["class", "origin"]:
        print()
        print(f"{group:<28} {'cells':>8} {'area um2':>10} {'power mW':>9} {'share':>6}")
        keys = sorted((key for key in power if key[0] == group), key=lambda key: -power[key])
        for key in keys:
            print(f"{key[1]:<28} {count[key]:>8} {area[key]:>10.0f} {power[key]:>9.3f} "
                  f"{100 * power[key] / total_mw:>5.1f}%")
    print()
    print(f"{'sequential power by unit':<40} {'mW':>7}")
    for unit in sorted(units, key=lambda key: -units[key]):
        print(f"{unit:<40} {units[unit]:>7.3f}")
    print()
    print("sign-off report classes")
    for figure in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        print(f"{figure:<28} {figures.get(figure, float('nan')):>9.3f}")

    if args.json:
        result = {
            "power_mw": total_mw,
            "standard_cell_area_um2": standard_area,
            "utilization_pct": 100 * (standard_area + area[("origin", "taps")] + macro_area) / core_area
            if core_area else None,
            "by_class": {key[1]: {"cells": count[key], "area_um2": area[key], "power_mw": power[key]}
                         for key in power if key[0] == "class"},
            "by_origin": {key[1]: {"cells": count[key], "area_um2": area[key], "power_mw": power[key]}
                          for key in power if key[0] == "origin"},
            "sequential_by_unit_mw": dict(units),
            "signoff": {key: figures[key] for key in figures if key.endswith("_mw")},
        }
        with open(args.json, "w") as json_file:
            json.dump(result, json_file, indent=1)


if __name__ == "__main__":
    main()
