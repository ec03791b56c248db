#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced in the routed DEF
# ============================================================================
import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv|clkdlyinv\w*)_\d+$")
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w*|dl\w*latch\w*|dlx\w*|dlr\w*|sdlclkp|dlclkp)_\d+$")
MAX_CONE_GATES = 16
MAX_CONE_BUFFERS = 64
PASSING = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def fail(message):
    print(f"SCAN TRACE FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# DEF reading
# ============================================================================
def read_def(path):
    masters = {}
    port_direction = {}
    drivers = {}
    pin_nets = {}
    section = None
    net = None
    in_connections = False

    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[unescape(fields[1])] = fields[2]

            elif section == "pins":
                match = re.search(r"^\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", line)
                if match:
                    port_direction[unescape(match.group(1))] = match.group(3)

            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    in_connections = True
                if not in_connections:
                    continue
                head = stripped.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst = unescape(inst)
                    pin = unescape(pin)
                    if inst == "PIN":
                        pin_nets[("PIN", pin)] = net
                        if port_direction.get(pin) == "INPUT":
                            drivers[net] = ("PIN", pin)
                    else:
                        pin_nets[(inst, pin)] = net
                        if pin in OUTPUT_PINS or pin.startswith("dout"):
                            drivers[net] = (inst, pin)
                if "+" in stripped or stripped.endswith(";"):
                    in_connections = False

    if not masters or not drivers:
        fail(f"{path} has no components or nets")
    return masters, drivers, pin_nets


# ============================================================================
# Tracing
# ============================================================================
class Netlist:
    def __init__(self, masters, drivers, pin_nets):
        self.masters = masters
        self.drivers = drivers
        self.pin_nets = pin_nets
        self.inputs = {}
        for inst, pin in pin_nets:
            if inst != "PIN" and pin not in OUTPUT_PINS and not pin.startswith("dout"):
                self.inputs.setdefault(inst, []).append(pin)

    # Leaves of a net's cone
    def cone_leaves(self, net, index):
        leaves = set()
        gates = 0
        buffers = 0
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"the cone of scan_out[{index}] holds the undriven net {net}")
            inst, pin = driver
            master = self.masters.get(inst, "")
            if inst == "PIN" or SEQUENTIAL.match(master) or not master.startswith("sky130_fd_sc_hd__"):
                leaves.add(driver)
                continue
            # Buffers and inverters of repair, such as scan_mode's tree, count apart
            if PASSING.match(master) or INVERTING.match(master):
                buffers += 1
                if buffers > MAX_CONE_BUFFERS:
                    fail(f"the cone of scan_out[{index}] has more than {MAX_CONE_BUFFERS} buffers")
            else:
                gates += 1
                if gates > MAX_CONE_GATES:
                    fail(f"the cone of scan_out[{index}] has more than {MAX_CONE_GATES} gates")
            stack.extend(self.pin_nets[(inst, input_pin)] for input_pin in self.inputs.get(inst, ()))
        return leaves

    def is_scan_flop(self, inst):
        return (inst, "SCD") in self.pin_nets or re.search(r"__s(e)?df", self.masters.get(inst, ""))

    # Source past buffers and inverters
    def source(self, net):
        inverted = False
        buffers = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted, buffers
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin), inverted, buffers
            master = self.masters.get(inst, "")
            if INVERTING.match(master):
                inverted = not inverted
            elif not PASSING.match(master):
                return driver, inverted, buffers
            buffers += 1
            net = self.pin_nets.get((inst, "A"))
            if net is None:
                return None, inverted, buffers
        return None, inverted, buffers

    # Clock port of a flop
    def clock_port(self, inst):
        net = self.pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            driver, _, _ = self.source(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            net = self.pin_nets.get((driver[0], "CLK"))
        return "none"


def trace_chain(netlist, index):
    net = netlist.pin_nets.get(("PIN", f"scan_out[{index}]"))
    if net is None:
        fail(f"scan_out[{index}] is not connected")
    flops = []
    inverted = False
    buffers = 0

    # Check the output gate's cone rather than its cell, since timing repair
    # may have remapped the gate into several cells. The scan shift and reset
    # X simulations check its function.
    leaves = netlist.cone_leaves(net, index)
    flops_in_cone = [leaf for leaf in leaves if leaf[0] != "PIN"]
    if ("PIN", "scan_mode") not in leaves or len(flops_in_cone) != 1 or len(leaves) != 2:
        fail(f"the cone of scan_out[{index}] reaches {sorted(leaves)}, not scan_mode and one scan flop")
    last, pin = flops_in_cone[0]
    if pin != "Q" or not netlist.is_scan_flop(last):
        fail(f"the cone of scan_out[{index}] ends at {last} ({netlist.masters.get(last)}) pin {pin}")
    net = netlist.pin_nets[(last, "Q")]

    # Back to scan_in
    while True:
        driver, flipped, count = netlist.source(net)
        inverted ^= flipped
        buffers += count
        if driver is None:
            fail(f"chain {index} ends in an undriven net {net} after {len(flops)} flops")
        inst, pin = driver
        if inst == "PIN":
            if pin != f"scan_in[{index}]":
                fail(f"chain {index} starts at port {pin}")
            break
        if pin != "Q" or not netlist.is_scan_flop(inst):
            fail(f"chain {index} passes through {inst} ({netlist.masters.get(inst)}) pin {pin}")
        if len(flops) > 100000:
            fail(f"chain {index} loops")
        flops.append(inst)
        net = netlist.pin_nets.get((inst, "SCD"))
        if net is None:
            fail(f"chain {index} is open at the SCD pin of {inst}, {len(flops)} flops from scan_out")
    flops.reverse()
    return flops, inverted, buffers


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    netlist = Netlist(*read_def(arguments.def_file))

    lengths = []
    inversions = []
    seen = set()
    status = 0
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6} {'buffers':>8} {'inverted':>8}")
    # Trace every chain
    for index in range(CHAINS):
        flops, inverted, buffers = trace_chain(netlist, index)
        clocks = sorted({netlist.clock_port(inst) for inst in flops})
        expected_clock = "reg_clk" if index == CHAINS - 1 else "clk"
        if clocks != [expected_clock]:
            print(f"chain {index} is clocked from {', '.join(clocks)}, not {expected_clock} alone")
            status = 1
        repeated = seen.intersection(flops)
        if repeated:
            print(f"chain {index} shares {len(repeated)} flops with another chain")
            status = 1
        seen.update(flops)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        print(f"{index:>5}  {'/'.join(clocks):<8} {len(flops):>6} {buffers:>8} {int(inverted):>8}")

    # Flops on no chain
    all_flops = {inst for inst in netlist.masters if netlist.is_scan_flop(inst)}
    missing = all_flops - seen
    print(f"{'all':>5}  {'':<8} {sum(lengths):>6}  of {len(all_flops)} scan flops")
    if missing:
        print(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
        status = 1

    # Testbench include
    with open(arguments.include, "w") as stream:
        stream.write(f"// Generated by tb/scan/scan_chains.py from {arguments.def_file}\n")
        stream.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")

    if status:
        print("SCAN TRACE FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
