#!/usr/bin/env python3
# ============================================================================
# gating_coverage.py : flops behind clock gates, by unit
# ============================================================================
import argparse
import collections
import json
import re
import sys

FLOP = re.compile(r"__(s?e?dfxtp|s?e?dfxbp|s?dfrtp|s?dfrbp|s?dfstp|s?dfsbp|dfrtn)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"gating_coverage: FAIL: {message}")
    sys.exit(1)


def unit_of(name, depth):
    path = [part for part in name.split(".")[:-1] if part.startswith("u_")]
    return ".".join(path[:depth]) or "top"


def main():
    parser = argparse.ArgumentParser(description="Clock-gating coverage of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", default=[], help="clock port names (default clk, reg_clk)")
    parser.add_argument("--depth", type=int, default=2, help="unit levels to group by")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    clocks = set(args.clock or ["clk", "reg_clk"])

    with open(args.netlist) as netlist:
        text = netlist.read()
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    missing = clocks - ports
    if missing:
        fail(f"clock ports {sorted(missing)} are not inputs of the netlist")

    driver = {}
    repeater_input = {}
    flops = {}
    gates = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.replace("\\", "").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            if pins.get(pin):
                driver[pins[pin]] = (name, cell, pin)
        if REPEATER.search(cell):
            repeater_input[name] = pins.get("A")
        if FLOP.search(cell):
            if not pins.get("CLK"):
                fail(f"flop {name} has no clock connection")
            flops[name] = pins["CLK"]
        elif GATE.search(cell):
            gates[name] = pins.get("CLK")
    if not flops:
        fail(f"{args.netlist}: no flops")

    # Walk each clock pin back through repeaters to a port or a gate
    def source(net):
        for _ in range(64):
            if net in clocks:
                return ("port", net)
            if net not in driver:
                return (None, net)
            name, cell, pin = driver[net]
            if pin == "GCLK":
                return ("gate", name)
            if name in repeater_input and repeater_input[name]:
                net = repeater_input[name]
                continue
            return (None, f"{name} ({cell})")
        return (None, net)

    total = collections.Counter()
    gated = collections.Counter()
    unit_gates = collections.defaultdict(set)
    for name, net in flops.items():
        kind, origin = source(net)
        if kind is None:
            fail(f"clock of flop {name} comes from {origin}, neither a clock port nor a clock gate")
        unit = unit_of(name, args.depth)
        total[unit] += 1
        if kind == "gate":
            gated[unit] += 1
            unit_gates[unit].add(origin)
    for name, net in gates.items():
        kind, origin = source(net)
        if kind != "port":
            fail(f"clock of gate {name} comes from {origin}, not a clock port")
    gate_count = {unit: len(unit_gates[unit]) for unit in total}

    all_flops = sum(total.values())
    all_gated = sum(gated.values())
    print(f"clock-gating coverage: {all_gated} of {all_flops} flops behind {len(gates)} gates, "
          f"{100 * all_gated / all_flops:.1f} %")
    print()
    print(f"{'unit':<40} {'flops':>6} {'gated':>6} {'gates':>6} {'coverage':>9}")
    for unit in sorted(total, key=lambda key: (-(total[key] - gated[key]), key)):
        print(f"{unit:<40} {total[unit]:>6} {gated[unit]:>6} {gate_count[unit]:>6} "
              f"{100 * gated[unit] / total[unit]:>8.1f}%")
    if args.json:
        with open(args.json, "w") as json_file:
            json.dump({"flops": all_flops, "gated": all_gated, "gates": len(gates),
                       "units": {unit: {"flops": total[unit], "gated": gated[unit], "gates": gate_count[unit]}
                                 for unit in total}}, json_file, indent=1)


if __name__ == "__main__":
    main()
