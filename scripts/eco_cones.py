#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two flat netlists
# ============================================================================
"""Usage: eco_cones.py --liberty LIB --base NETLIST --changed NETLIST
                    [--patterns N] [--max-cells N] [--report FILE]

Both netlists are simulated on the same random patterns, with every
register output, macro output and input port free, scan_en and scan_mode
held at 0. Registers are matched by instance name. A compare point (the next
state of a register, an input pin of a macro, an output port) that differs
is a changed point. The patch cone holds the cells of the changed netlist
between the changed points and the nets whose values a net of the base
netlist repeats, directly or inverted.

Exit status: 0 when the patch cone has at most --max-cells cells, 1 when it
has more, 2 when no compare point changed."""
import argparse
import collections
import hashlib
import random
import re
import sys

HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
LOOP = "u_fetch_unit.u_lookup_loop."

# ============================================================================
# Liberty
# ============================================================================
def group_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.end()) - 1]

        # The scan view of a flop describes the same pins again
        test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test:
            body = body[:test.start()] + body[group_end(body, test.end()):]

        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            attributes = body[pin.end():group_end(body, pin.end()) - 1]
            while "{" in attributes:
                attributes = re.sub(r"\{[^{}]*\}", "", attributes)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', attributes)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', attributes)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)

        flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
        cells[match.group(1)] = {
            "pins": pins,
            "ff": (flop.group(1), dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', flop.group(3)))) if flop else None,
            "icg": "clock_gating_integrated_cell" in body,
        }
    return cells


def python_expression(function):
    function = function.replace("+", "|").replace("*", "&").replace("!", "~")
    function = re.sub(r"(\w+)'", r"(~\1)", function)
    function = re.sub(r"([\w\)])\s+(?=[\w\(~])", r"\1 & ", function)
    return re.sub(r"\b1\b", "ONES", function)

# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = ("id", "id", "const", "num", "punct")[match.lastindex - 1]
            self.tokens.append((kind, match.group(match.lastindex)))
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.cells = {}
        self.parse()

    def expression(self, index):
        tokens = self.tokens
        kind, value = tokens[index]
        if (kind, value) == ("punct", "{"):
            bits = []
            index += 1
            while tokens[index] != ("punct", "}"):
                part, index = self.expression(index)
                bits += part
                if tokens[index] == ("punct", ","):
                    index += 1
            return bits, index + 1
        if kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return ["1" if (number >> bit) & 1 else "0" for bit in reversed(range(int(width)))], index + 1
        if kind != "id":
            raise ValueError(f"unexpected {value!r} in a connection")
        index += 1
        if tokens[index] == ("punct", "["):
            high = int(tokens[index + 1][1])
            if tokens[index + 2] == ("punct", ":"):
                low = int(tokens[index + 3][1])
                return self.bits(value, high, low), index + 5
            return [f"{value}[{high}]"], index + 3
        if value in self.buses:
            return self.bits(value, *self.buses[value]), index
        return [value], index

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse(self):
        tokens = self.tokens
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value == "module":
                while tokens[index] != ("punct", ";"):
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value in ("input", "output", "wire", "inout"):
                index += 1
                width = None
                if tokens[index] == ("punct", "["):
                    width = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                names = []
                while tokens[index] != ("punct", ";"):
                    if tokens[index][0] == "id":
                        names.append(tokens[index][1])
                    index += 1
                index += 1
                for name in names:
                    bits = [name]
                    if width:
                        self.buses[name] = width
                        bits = self.bits(name, *width)
                    if value == "input":
                        self.inputs += bits
                    elif value == "output":
                        self.outputs += bits
            elif value == "assign":
                raise ValueError("assign statements are not handled")
            else:
                master, instance = value, tokens[index + 1][1]
                index += 3
                pins = {}
                while tokens[index] != ("punct", ")"):
                    pin = tokens[index + 1][1]
                    index += 3
                    bits = []
                    if tokens[index] != ("punct", ")"):
                        bits, index = self.expression(index)
                    index += 1
                    pins[pin] = bits
                    if tokens[index] == ("punct", ","):
                        index += 1
                index += 2
                self.cells[instance] = (master, pins)

# ============================================================================
# Patterns
# ============================================================================
def random_bits(key, width):
    digest = hashlib.blake2b(key.encode(), digest_size=8).digest()
    return random.Random(int.from_bytes(digest, "little")).getrandbits(width)


def biased_bits(key, width, eighths):
    first, second, third = (random_bits(f"{key}#{part}", width) for part in range(3))
    return {1: first & second & third, 2: first & second, 4: first, 6: first | second,
            7: first | second | third}[eighths]


def register_name(instance):
    return instance.split("$")[0]


def lookup_loop_patterns(width):
    """Register values that make the lookup loop hit its own candidates.

    Uniform values give a tag match once in 2^18 lookups, so the victim
    choice, which differs only when a candidate is hit, would never be
    exercised. Lines copy the stage's tags, the low lines more often, since
    the candidates come from them, and the waits are mostly released."""
    ones = (1 << width) - 1
    own = lambda name: random_bits("reg:" + name, width)
    stage = [own(f"{LOOP}stage[{bit}]") for bit in range(79)]
    field = lambda high, size: [stage[high - size + 1 + bit] for bit in range(size)]
    buffer, left, right, top, bottom = field(78, 4), field(74, 7), field(67, 7), field(60, 7), field(53, 7)
    sparse = biased_bits("sparse", width, 2)

    values = {}
    for line in range(32):
        match = biased_bits(f"match{line}", width, 4 if line < 8 else 1)
        right_side = random_bits(f"right{line}", width)
        bottom_side = random_bits(f"bottom{line}", width)
        for bit in range(4):
            name = f"{LOOP}line_buffer[{line * 4 + bit}]"
            values[name] = (match & buffer[bit]) | (~match & own(name) & ones)
        for bit in range(7):
            name = f"{LOOP}line_x[{line * 7 + bit}]"
            tag = (right_side & right[bit]) | (~right_side & left[bit] & ones)
            values[name] = (match & tag) | (~match & own(name) & ones)
            name = f"{LOOP}line_y[{line * 7 + bit}]"
            tag = (bottom_side & bottom[bit]) | (~bottom_side & top[bit] & ones)
            values[name] = (match & tag) | (~match & own(name) & ones)
        valid = biased_bits(f"valid{line}", width, 6)
        values[f"{LOOP}line_valid[{line}]"] = valid
        values[f"{LOOP}replaceable[{line}]"] = (valid & biased_bits(f"free{line}", width, 6)
                                                & ~(sparse & ~biased_bits(f"kept{line}", width, 1)))

    small = biased_bits("pending", width, 6)
    for bit in (2, 3):
        name = f"{LOOP}pending_count[{bit}]"
        values[name] = ~small & own(name) & ones
    queue = biased_bits("queue", width, 6)
    for bit in (2, 3):
        name = f"u_fetch_unit.u_read_sequencer.count[{bit}]"
        values[name] = ~queue & own(name) & ones
    values["u_fetch_unit.u_read_sequencer.full"] = biased_bits("full", width, 1)
    values[f"{LOOP}stage_valid"] = biased_bits("stage_valid", width, 7)
    for bit in range(4):
        values[f"{LOOP}remaining[{bit}]"] = biased_bits(f"remaining{bit}", width, 7)
    return values

# ============================================================================
# Simulation
# ============================================================================
class Simulation:
    def __init__(self, netlist, library, width, registers):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.ones = (1 << width) - 1
        self.kind = {}
        self.driver = {}
        self.code = {}
        values = {"0": 0, "1": self.ones}

        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            self.kind[instance] = ("macro" if cell is None else "flop" if cell["ff"]
                                   else "gate" if cell["icg"] else "logic")
            for pin, bits in pins.items():
                if self.direction(master, pin) == "output":
                    for bit in bits:
                        self.driver[bit] = instance

        for port in netlist.inputs:
            name = port.split("[")[0]
            values[port] = (self.ones if HELD_PORTS[name] else 0) if name in HELD_PORTS \
                else random_bits("port:" + port, width)

        for instance, (master, pins) in netlist.cells.items():
            if self.kind[instance] == "macro":
                for pin, bits in pins.items():
                    if pin.startswith("dout"):
                        for offset, bit in enumerate(bits):
                            values[bit] = random_bits(f"macro:{instance}/{pin}[{len(bits) - 1 - offset}]", width)
            elif self.kind[instance] == "flop":
                name = register_name(instance)
                state = registers.get(name, random_bits("reg:" + name, width))
                state_name = library[master]["ff"][0]
                for pin, bits in pins.items():
                    direction, function = library[master]["pins"].get(pin, (None, None))
                    if direction == "output" and bits:
                        values[bits[0]] = state if function == state_name else ~state & self.ones

        self.values = values
        for instance in self.order():
            self.evaluate(instance)

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return "output" if pin.startswith("dout") else "input"
        return cell["pins"].get(pin, (None, None))[0]

    def inputs_of(self, instance):
        master, pins = self.netlist.cells[instance]
        return [bit for pin, bits in pins.items() if self.direction(master, pin) == "input" for bit in bits]

    def outputs_of(self, instance):
        master, pins = self.netlist.cells[instance]
        return [bit for pin, bits in pins.items() if self.direction(master, pin) == "output" for bit in bits]

    def order(self):
        # Gates behind a clock gate are clock buffers and stay unevaluated
        waiting = collections.defaultdict(list)
        missing = {}
        ready = []
        for instance, kind in self.kind.items():
            if kind != "logic":
                continue
            needed = {bit for bit in self.inputs_of(instance) if bit not in self.values}
            missing[instance] = len(needed)
            for bit in needed:
                waiting[bit].append(instance)
            if not needed:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for bit in self.outputs_of(instance):
                for load in waiting.pop(bit, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        return order

    def functions(self, master):
        if master not in self.code:
            self.code[master] = [(pin, compile(python_expression(function), master, "eval"))
                                 for pin, (direction, function) in self.library[master]["pins"].items()
                                 if direction == "output" and function]
        return self.code[master]

    def pin_values(self, instance):
        master, pins = self.netlist.cells[instance]
        scope = {"ONES": self.ones}
        for pin, bits in pins.items():
            if bits and self.direction(master, pin) == "input":
                scope[pin] = self.values.get(bits[0], 0)
        return scope

    def evaluate(self, instance):
        master, pins = self.netlist.cells[instance]
        scope = self.pin_values(instance)
        for pin, code in self.functions(master):
            if pins.get(pin):
                self.values[pins[pin][0]] = eval(code, scope) & self.ones

    def clock_enable(self, net):
        enable = self.ones
        for _ in range(64):
            instance = self.driver.get(net)
            if instance is None:
                break
            master, pins = self.netlist.cells[instance]
            if self.kind[instance] == "gate":
                test = self.values.get(pins["SCE"][0], 0) if pins.get("SCE") else 0
                enable &= self.values.get(pins["GATE"][0], 0) | test
                net = pins["CLK"][0]
            elif self.kind[instance] == "logic" and len(self.inputs_of(instance)) == 1:
                net = self.inputs_of(instance)[0]
            else:
                break
        return enable

    def compare_points(self):
        points = {}
        for instance, (master, pins) in self.netlist.cells.items():
            if self.kind[instance] == "flop":
                state_name, attributes = self.library[master]["ff"]
                scope = self.pin_values(instance)
                name = register_name(instance)
                state = next(self.values[bits[0]] for pin, bits in pins.items() if bits
                             and self.library[master]["pins"].get(pin, (None, None))[1] == state_name)
                scope[state_name] = state
                following = eval(python_expression(attributes["next_state"]), scope) & self.ones
                enable = self.clock_enable(pins["CLK"][0])
                points["next:" + name] = (following & enable) | (state & ~enable & self.ones)
                for attribute in ("clear", "preset"):
                    if attribute in attributes:
                        points[f"{attribute}:{name}"] = eval(python_expression(attributes[attribute]), scope) & self.ones
            elif self.kind[instance] == "macro":
                for pin, bits in pins.items():
                    if not pin.startswith(("dout", "clk")):
                        for offset, bit in enumerate(bits):
                            points[f"macro:{instance}/{pin}[{len(bits) - 1 - offset}]"] = self.values.get(bit, 0)
        for port in self.netlist.outputs:
            points["port:" + port] = self.values.get(port, 0)
        return points

    def point_nets(self, point):
        kind, name = point.split(":", 1)
        if kind == "port":
            return [name]
        if kind == "macro":
            instance, pin = name.split("/")
            master, pins = self.netlist.cells[instance]
            bits = pins[pin.split("[")[0]]
            return [bits[len(bits) - 1 - int(pin.split("[")[1].rstrip("]"))]]
        if not hasattr(self, "registers"):
            self.registers = {register_name(cell): cell for cell, kind in self.kind.items() if kind == "flop"}
        pins = self.netlist.cells[self.registers[name]][1]
        return [bits[0] for pin, bits in pins.items() if pin in ("D", "DE", "SET_B", "RESET_B") and bits]

# ============================================================================
# Cones
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    registers = lookup_loop_patterns(arguments.patterns)
    base = Simulation(Netlist(arguments.base), library, arguments.patterns, registers)
    changed = Simulation(Netlist(arguments.changed), library, arguments.patterns, registers)
    base_points = base.compare_points()
    changed_points = changed.compare_points()

    unmatched = sorted(set(base_points) ^ set(changed_points))
    if unmatched:
        sys.exit(f"compare points without a partner, first {unmatched[0]}")
    different = sorted(point for point in changed_points if changed_points[point] != base_points[point])

    # Nets of the changed netlist that a base net repeats stop the cone
    ones = changed.ones
    repeated = set()
    for value in base.values.values():
        repeated.add(value)
        repeated.add(~value & ones)
    cone = set()
    pending = [net for point in different for net in changed.point_nets(point)]
    while pending:
        net = pending.pop()
        instance = changed.driver.get(net)
        if changed.values.get(net) in repeated or instance is None or instance in cone:
            continue
        if changed.kind[instance] != "logic":
            continue
        cone.add(instance)
        pending += changed.inputs_of(instance)

    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", point) for point in different)
    masters = collections.Counter(changed.netlist.cells[instance][0] for instance in cone)
    lines = [f"{'patterns':<40} {arguments.patterns:>8}",
             f"{'compare points':<40} {len(changed_points):>8}",
             f"{'changed compare points':<40} {len(different):>8}",
             f"{'patch cone cells':<40} {len(cone):>8}",
             f"{'limit':<40} {arguments.max_cells:>8}", "", "Changed compare points by register"]
    lines += [f"  {group:<60} {count:>6}" for group, count in groups.most_common()]
    lines += ["", "Patch cone by cell"]
    lines += [f"  {master:<60} {count:>6}" for master, count in masters.most_common()]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    print(text, end="")

    if not different:
        print("ECO CONES FAIL: no compare point changed")
        sys.exit(2)
    if len(cone) > arguments.max_cells:
        print(f"ECO CONES FAIL: {len(cone)} cells against a limit of {arguments.max_cells}")
        sys.exit(1)
    print(f"ECO CONES PASS: {len(cone)} cells")


if __name__ == "__main__":
    main()
