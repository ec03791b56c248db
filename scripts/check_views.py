#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the final DEF
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
CLOCKS = {"clk", "reg_clk"}
SUPPLIES = {"VPWR", "VGND"}

# Ports with required arcs
CLOCKED_OUTPUTS = ["cmd_ready", "fabric_req_valid", "fabric_rsp_ready", "pred_valid", "pred_last",
                   "motion_valid", "reg_ack", "reg_rdata[0]"]
CHECKED_INPUTS = ["cmd_valid", "cmd_data[0]", "fabric_req_ready", "fabric_rsp_valid", "fabric_rsp_data[0]",
                  "pred_ready", "motion_ready", "reg_req", "reg_write", "reg_addr[0]"]

# Allowed SDC commands and queries
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}
# Forbidden commands and helpers
FILE_COMMANDS = {"source", "read_sdc", "read_liberty", "read_verilog", "read_spef", "open", "load", "exec",
                 "package", "file", "cd", "include"}
HELPER_NAMES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b")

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


def read_sdc_commands(path):
    """Commands of an SDC file as (line number, text), continuations joined"""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, pending + line))
        pending = ""
    if pending:
        commands.append((start, pending))
    return commands


def split_braces(text):
    """The text outside braces, and every word with braces and brackets taken as separators"""
    outside, depth, escaped = [], 0, False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
            continue
        elif char == "}":
            depth -= 1
            continue
        if depth == 0:
            outside.append(char)
    words = re.split(r"[\s{}\[\]\"]+", text)
    return "".join(outside), [word for word in words if word]


def check_standalone_sdc(path, views):
    """Fails an SDC that sources a file, names a path outside the hand-off or calls a helper"""
    name = path.name
    found = 0
    for number, text in read_sdc_commands(path):
        outside, words = split_braces(text)
        command = words[0] if words else text.strip()
        where = f"{name} line {number}"
        if command in FILE_COMMANDS:
            fail(f"{where} sources or opens a file ({command})")
            found += 1
        elif command not in SDC_COMMANDS:
            fail(f"{where} runs {command}, which is no SDC command")
            found += 1
        for query in re.findall(r"\[\s*([^\s\]]+)", outside):
            if query not in SDC_QUERIES:
                fail(f"{where} calls {query} inside brackets")
                found += 1
        if re.search(r";\s*[^#\s]", outside):
            fail(f"{where} holds more than one command")
            found += 1
        if "$" in outside or "{*}" in text:
            fail(f"{where} substitutes a Tcl variable")
            found += 1
        if HELPER_NAMES.search(text):
            fail(f"{where} names the port budget helper")
            found += 1
        for word in words[1:]:
            if word.startswith(("/", "~", "$env(", "$::env(")):
                fail(f"{where} names the path {word}, outside the hand-off")
                found += 1
            elif word.startswith(("./", "../")) and not (views / word).resolve().is_relative_to(views.resolve()):
                fail(f"{where} names the path {word}, outside the hand-off")
                found += 1
    return found


def read_sdc_facts(path, core_period=None):
    """Clock periods and case analysis values of an SDC, as plain lines give
    them; a period of $core_period takes the speed grade's"""
    text = Path(path).read_text()
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\S+)\s+-period (\S+)", text, re.M):
        if period == "$core_period":
            if core_period is None:
                fail(f"{Path(path).name} takes the core period, and no --period is given")
                continue
            periods[name] = core_period
        else:
            periods[name] = float(period)
    cases = {port: int(value) for value, port in re.findall(
        r"^set_case_analysis (\d) \[get_ports \{?([\w\[\]]+)\}?\]", text, re.M)}
    propagated = set(re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", text, re.M))
    return periods, cases, propagated


def read_slack(path):
    text = Path(path).read_text()
    return {side: float(value) for side, value in re.findall(r"worst slack (max|min) (-?[\d.]+)", text)}


def read_sdc_messages(path):
    """Warnings and errors printed while the SDC was read, between the script's markers"""
    text = Path(path).read_text()
    match = re.search(r"^SDC READ START .*?$(.*?)^SDC READ END$", text, re.M | re.S)
    if not match:
        return None
    return [line for line in match.group(1).splitlines() if re.search(r"\b(WARNING|ERROR|Error)\b", line)]


def read_netlist_instances(path):
    """Instance names of the netlist, with the escapes taken off"""
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\(", re.M)
    return {name.replace("\\", "") for _, name in pattern.findall(Path(path).read_text())}


def read_def_components(path):
    """Component names of the DEF, with the escapes taken off"""
    names = set()
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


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
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--period", type=float, help="core period of the views' speed grade, ns")
    arguments = parser.parse_args()
    views = Path(arguments.view_dir)
    work = views / "work"

    die, def_pins = read_def(arguments.def_file)
    signal_pins = {name for name, use in def_pins.items() if use not in ("POWER", "GROUND")}
    buses = {re.sub(r"\[\d+\]$", "", name) for name in signal_pins}

    # Expected files
    expected = ["luma_inter.lef", "luma_inter.v", "luma_inter.gds"]
    expected += [f"luma_inter_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"luma_inter_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    for name in expected:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{name} is missing or empty")
    if failures:
        return 1

    # LEF abstract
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

    # Netlist ports and cells
    module, ports = read_netlist_ports(views / "luma_inter.v")
    if module != "luma_inter" or not ports <= buses | signal_pins or not buses <= ports:
        fail(f"the netlist's module {module} has ports that differ from the DEF's")
    print(f"netlist  module {module}, {len(ports)} ports and buses")
    instances = read_netlist_instances(views / "luma_inter.v")
    components = read_def_components(arguments.def_file)
    if instances != components:
        fail(f"the netlist's cells differ from the DEF's components: {len(components - instances)} missing, "
             f"{len(instances - components)} extra, for example {sorted(components ^ instances)[:3]}")
    print(f"netlist  {len(instances)} cells, as the DEF's components")

    # GDS top cell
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

    # Standalone and read-back constraints
    for path in sorted(views.rglob("*.sdc")):
        check_standalone_sdc(path, views)
    for mode in MODES:
        periods, cases, _ = read_sdc_facts(Path(arguments.constraints) / f"luma_inter_{mode}.sdc", arguments.period)
        texts = []
        for corner in CORNERS:
            name = f"luma_inter_{mode}_{corner}.sdc"
            texts.append((views / name).read_text().splitlines())
            given_periods, given_cases, propagated = read_sdc_facts(views / name)
            if given_periods != periods or set(periods) != CLOCKS:
                fail(f"{name} clocks {given_periods} differ from the mode's {periods}")
            if given_cases != cases:
                fail(f"{name} case analysis {given_cases} differs from the mode's {cases}")
            if propagated != CLOCKS:
                fail(f"{name} propagates {sorted(propagated)}, not every clock")

            readback = work / f"luma_inter_{mode}_{corner}.readback.sdc"
            slacks = {}
            for role in ("source", "readback"):
                log = work / f"sdc_{mode}_{corner}.{role}.log"
                slack = work / f"sdc_{mode}_{corner}.{role}.txt"
                if not log.is_file() or not slack.is_file():
                    fail(f"{name}: the {role} session left no log or slack report")
                    continue
                messages = read_sdc_messages(log)
                if messages is None:
                    fail(f"{name}: the {role} session did not finish reading its SDC")
                elif messages:
                    fail(f"{name}: the {role} session printed {len(messages)} warnings or errors "
                         f"reading its SDC, for example {messages[0].strip()}")
                slacks[role] = read_slack(slack)
                if set(slacks[role]) != {"max", "min"}:
                    fail(f"{name}: the {role} session reported no worst setup and hold slack")
            if not readback.is_file():
                fail(f"{name} was not read back")
            elif readback.read_text() != (views / name).read_text():
                fail(f"{name} reads back as different constraints")
            if len(slacks) == 2 and slacks["source"] != slacks["readback"]:
                fail(f"{name} times otherwise than the mode's SDC: {slacks['readback']} against {slacks['source']}")
            source = slacks.get("source", {})
            print(f"{mode:5} {corner}  clocks {given_periods}, case {given_cases}, "
                  f"setup {source.get('max')} ns, hold {source.get('min')} ns")
        varying = sum(1 for lines in zip(*texts) if len(set(lines)) > 1)
        print(f"{mode:5} corner files differ in {varying} lines")

    # The slow view must be slower than the typical and fast ones, which a
    # view written with several corners loaded is not
    delays = [output_delay[corner] for corner in CORNERS]
    if None in delays or not delays[0] > delays[1] > delays[2]:
        fail(f"clock-to-output of pred_valid is not ordered slow > typical > fast: {delays}")
    caps = [capacitance[corner] for corner in CORNERS]
    if not caps[0] > caps[1] > caps[2]:
        fail(f"extracted capacitance is not ordered maximum > nominal > minimum RC: {caps}")

    # Overall verdict
    if failures:
        print(f"VIEWS FAIL: {len(failures)} failures")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
