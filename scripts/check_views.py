#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the final DEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = {"clk", "reg_clk"}
SUPPLIES = {"VPWR", "VGND"}

# Ports whose arcs every timing view must hold, by kind
CLOCKED_OUTPUTS = ["cmd_ready", "fabric_req_valid", "fabric_rsp_ready", "pred_valid", "pred_last",
                   "motion_valid", "reg_ack", "reg_rdata[0]"]
CHECKED_INPUTS = ["cmd_valid", "cmd_data[0]", "fabric_req_ready", "fabric_rsp_valid", "fabric_rsp_data[0]",
                  "pred_ready", "motion_ready", "reg_req", "reg_write", "reg_addr[0]"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ============================================================================
# Readers
# ============================================================================
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for name, use in re.findall(r"- (\S+) \+ NET \S+.*?\+ USE (\w+)", pins_section, re.S):
        pins[name.replace("\\", "")] = use
    return die, pins


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    return (macro.group(1) if macro else None), (tuple(map(float, size.groups())) if size else None), pins


def read_liberty(path):
    text = Path(path).read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    cell = re.search(r"^\s*cell ?\(\"?(\w+)\"?\)", text, re.M)
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*pin\(\"([^\"]+)\"\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        arcs = re.findall(r"related_pin : \"([^\"]+)\";\s*timing_type : (\w+);", body)
        delays = [float(value) for block in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(([^;]*)\);", body)
                  for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", block)]
        pins[name] = {"arcs": arcs, "delays": delays}
    return (library.group(1) if library else None), (cell.group(1) if cell else None), pins


def read_spef(path):
    design = None
    nets = 0
    total = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
                total += float(line.split()[2])
    return design, nets, total


def read_netlist_ports(path):
    with open(path) as stream:
        head = ""
        for line in stream:
            head += line
            if ");" in line and "module" in head:
                break
    match = re.search(r"module (\w+)\s*\((.*?)\);", head, re.S)
    if not match:
        return None, set()
    return match.group(1), {name.strip().replace("\\", "") for name in match.group(2).split(",") if name.strip()}


# ============================================================================
# Checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    views = Path(arguments.view_dir)

    die, def_pins = read_def(arguments.def_file)
    signal_pins = {name for name, use in def_pins.items() if use not in ("POWER", "GROUND")}
    buses = {re.sub(r"\[\d+\]$", "", name) for name in signal_pins}

    expected = ["luma_inter.lef", "luma_inter.v", "luma_inter.gds", "luma_inter_func.sdc", "luma_inter_shift.sdc"]
    expected += [f"luma_inter_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"luma_inter_func_{corner}.sdc" for corner in CORNERS]
    for name in expected:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{name} is missing or empty")
    if failures:
        return 1

    # Abstract
    macro, size, lef_pins = read_lef(views / "luma_inter.lef")
    width, height = die[2] - die[0], die[3] - die[1]
    if macro != "luma_inter":
        fail(f"the LEF describes {macro}, not luma_inter")
    if size is None or abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        fail(f"the LEF size {size} is not the die {width:.3f} by {height:.3f}")
    if lef_pins != set(def_pins):
        fail(f"the LEF pins differ from the DEF: {len(set(def_pins) - lef_pins)} missing, "
             f"{len(lef_pins - set(def_pins))} extra, for example {sorted(set(def_pins) ^ lef_pins)[:3]}")
    print(f"lef      {macro} {size[0]} by {size[1]} um, {len(lef_pins)} pins")

    # Netlist
    module, ports = read_netlist_ports(views / "luma_inter.v")
    if module != "luma_inter" or not ports <= buses | signal_pins or not buses <= ports:
        fail(f"the netlist's module {module} has ports that differ from the DEF's")
    print(f"netlist  module {module}, {len(ports)} ports and buses")

    # Layout
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is not available, so the GDS is not read")
    else:
        layout = kdb.Layout()
        layout.read(str(views / "luma_inter.gds"))
        tops = [top.name for top in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
        if tops != ["luma_inter"]:
            fail(f"the GDS top cells are {tops}, not luma_inter alone")
        elif box.width() < width - 0.005 or box.height() < height - 0.005:
            fail(f"the GDS top cell {box} does not cover the die {width:.3f} by {height:.3f}")
        else:
            print(f"gds      top cell {tops[0]}, {box.width():.2f} by {box.height():.2f} um")

    # Timing views and parasitics
    output_delay = {}
    capacitance = {}
    for corner in CORNERS:
        library, cell, pins = read_liberty(views / f"luma_inter_{corner}.lib")
        if library != f"luma_inter_{corner}" or cell != "luma_inter":
            fail(f"luma_inter_{corner}.lib holds library {library}, cell {cell}")
        if set(pins) != signal_pins:
            fail(f"luma_inter_{corner}.lib pins differ from the DEF's signal pins: "
                 f"for example {sorted(set(pins) ^ signal_pins)[:3]}")
        for name in CLOCKED_OUTPUTS:
            kinds = {kind for related, kind in pins.get(name, {}).get("arcs", []) if related in CLOCKS}
            if "rising_edge" not in kinds:
                fail(f"{corner}: output {name} has no clock-to-output arc")
        for name in CHECKED_INPUTS:
            kinds = {kind for related, kind in pins.get(name, {}).get("arcs", []) if related in CLOCKS}
            if not {"setup_rising", "hold_rising"} <= kinds:
                fail(f"{corner}: input {name} lacks a setup or hold arc ({sorted(kinds)})")
        delays = pins.get("pred_valid", {}).get("delays", [])
        output_delay[corner] = max(delays) if delays else None

        design, nets, total = read_spef(views / f"luma_inter_{corner}.spef")
        if design != "luma_inter" or nets < len(signal_pins):
            fail(f"luma_inter_{corner}.spef holds design {design} with {nets} nets")
        capacitance[corner] = total
        print(f"{corner}  {len(pins)} pins, pred_valid clock-to-output at most {output_delay[corner]} ns, "
              f"{nets} nets, {total:.1f} pF of wire and pin capacitance")

    # The slow view must be slower than the typical and fast ones, which a
    # view written with several corners loaded is not
    delays = [output_delay[corner] for corner in CORNERS]
    if None in delays or not delays[0] > delays[1] > delays[2]:
        fail(f"clock-to-output of pred_valid is not ordered slow > typical > fast: {delays}")
    caps = [capacitance[corner] for corner in CORNERS]
    if not caps[0] > caps[1] > caps[2]:
        fail(f"extracted capacitance is not ordered maximum > nominal > minimum RC: {caps}")

    if failures:
        print(f"VIEWS FAIL: {len(failures)} failures")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
