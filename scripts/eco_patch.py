#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : stepping B patch of the routed base netlist
# ============================================================================
"""Usage: eco_patch.py --liberty LIB --base NETLIST --select NETLIST --changed NETLIST
                    --netlist OUT.v --changes OUT.tcl [--report FILE] [--max-cells N]

The nets of the lookup loop are found in the routed base netlist by their
values on biased random states, against a model of the loop. The patched
netlist is then simulated against the stepping B netlist (--changed) on
fresh states. Exit status: 0 when every compare point agrees and at most
--max-cells cells are added, 1 otherwise."""
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, Simulation, lookup_loop_patterns, read_liberty  # noqa: E402

LOOP = "u_fetch_unit.u_lookup_loop."
FULL = "u_fetch_unit.u_read_sequencer.full"
LIB = "sky130_fd_sc_hd__"
LINES = 32
WIDTHS = {"stage": 79, "remaining": 4, "line_valid": 32, "line_buffer": 128, "line_x": 224,
          "line_y": 224, "replaceable": 32, "pointer": 32, "pending_count": 4}

# ============================================================================
# Loop states and model
# ============================================================================
def stage_fields(stage):
    field = lambda high, size: (stage >> (high - size + 1)) & ((1 << size) - 1)
    return field(78, 4), field(74, 7), field(67, 7), field(60, 7), field(53, 7)


def candidate_lines(replaceable, pointer):
    from_pointer = [any((pointer >> earlier) & 1 for earlier in range(line + 1)) for line in range(LINES)]
    order = [line for line in range(LINES) if (replaceable >> line) & 1 and from_pointer[line]]
    order += [line for line in range(LINES) if (replaceable >> line) & 1 and not from_pointer[line]]
    return order[:4]


def draw_state(generator):
    """One state of the loop registers, with candidates that the group hits.

    Uniform tags would match once in 2^18 lookups. Candidate lines copy a
    lookup's tag often and other lines seldom, and the pointer is mostly one
    hot, as it is in operation."""
    state = {"stage": generator.getrandbits(79)}
    buffer, left, right, top, bottom = stage_fields(state["stage"])
    state["stage_valid"] = int(generator.random() < 0.9)
    state["remaining"] = generator.choice([15, 15, 15, generator.getrandbits(4)])
    pointer = 1 << generator.randrange(LINES) if generator.random() < 0.85 else generator.getrandbits(LINES)
    density = generator.choice([0.03, 0.06, 0.1, 0.2, 0.4, 0.8, 0.97])
    replaceable = sum((generator.random() < density) << line for line in range(LINES))
    state["pointer"] = pointer
    state["replaceable"] = replaceable
    candidates = candidate_lines(replaceable, pointer)
    on_candidate = generator.choice([0.0, 0.3, 0.6, 0.9])
    elsewhere = generator.choice([0.0, 0.05, 0.2])
    tags = [(buffer, left, top), (buffer, right, top), (buffer, left, bottom), (buffer, right, bottom)]
    for name in ("line_valid", "line_buffer", "line_x", "line_y"):
        state[name] = 0
    for line in range(LINES):
        if generator.random() < (on_candidate if line in candidates else elsewhere):
            tag, valid = generator.choice(tags), 1
        else:
            tag = (generator.getrandbits(4), generator.getrandbits(7), generator.getrandbits(7))
            valid = int(generator.random() < 0.8)
        state["line_valid"] |= valid << line
        state["line_buffer"] |= tag[0] << (4 * line)
        state["line_x"] |= tag[1] << (7 * line)
        state["line_y"] |= tag[2] << (7 * line)
    state["pending_count"] = generator.choice([0, 0, 1, 2, 3, 4, generator.getrandbits(4)])
    state["full"] = int(generator.random() < 0.1)
    return state


def pack_states(states):
    registers = {}
    for name, width in WIDTHS.items():
        for bit in range(width):
            registers[f"{LOOP}{name}[{bit}]"] = sum(((state[name] >> bit) & 1) << index
                                                    for index, state in enumerate(states))
    registers[LOOP + "stage_valid"] = sum(state["stage_valid"] << index for index, state in enumerate(states))
    registers[FULL] = sum(state["full"] << index for index, state in enumerate(states))
    return registers


def lookup_sets(index):
    """Sets of two or more lookups that can take candidate index."""
    lookups = list(range(index, 4))
    return [[lookup for bit, lookup in enumerate(lookups) if (mask >> bit) & 1]
            for mask in range(1, 1 << len(lookups)) if bin(mask).count("1") >= 2]


def base_signals(state):
    """Signals of the base revision's loop that the patch cuts or reads."""
    signal = {}
    buffer, left, right, top, bottom = stage_fields(state["stage"])
    active = [state["stage_valid"] & (state["remaining"] >> lookup) & 1 for lookup in range(4)]
    lookup_x = [left, right, left, right]
    lookup_y = [top, top, bottom, bottom]
    slot_hit = [[0] * LINES for _ in range(4)]
    for line in range(LINES):
        tag = ((state["line_buffer"] >> (4 * line)) & 15, (state["line_x"] >> (7 * line)) & 127,
               (state["line_y"] >> (7 * line)) & 127)
        valid = (state["line_valid"] >> line) & 1
        for lookup in range(4):
            slot_hit[lookup][line] = int(bool(active[lookup] and valid
                                              and tag == (buffer, lookup_x[lookup], lookup_y[lookup])))
    missed = [active[lookup] & (1 - int(any(slot_hit[lookup]))) for lookup in range(4)]
    order = [sum(missed[:lookup]) for lookup in range(4)]
    total = sum(missed)
    candidates = candidate_lines(state["replaceable"], state["pointer"])
    available = {count: int(bin(state["replaceable"]).count("1") >= count) for count in range(1, 5)}
    candidate = [[int(index < len(candidates) and candidates[index] == line) for line in range(LINES)]
                 for index in range(4)]
    candidate_hit = [[int(any(candidate[index][line] & slot_hit[lookup][line] for line in range(LINES)))
                      for lookup in range(4)] for index in range(4)]
    taken = [int(total > index) for index in range(4)]

    for lookup in range(4):
        signal[f"missed[{lookup}]"] = missed[lookup]
        signal[f"replayed[{lookup}]"] = int(any(taken[index] & candidate_hit[index][lookup] for index in range(4)))
        for index in range(lookup + 1):
            signal[f"lookup_candidate[{lookup}][{index}]"] = int(missed[lookup] and order[lookup] == index)
        for line in range(LINES):
            signal[f"slot_hit[{lookup}][{line}]"] = slot_hit[lookup][line]
    for index in range(4):
        for lookups in lookup_sets(index):
            signal[f"lookup_candidate[{'_'.join(map(str, lookups))}][{index}]"] = int(any(
                missed[lookup] and order[lookup] == index for lookup in lookups))
    for count in range(1, 5):
        signal[f"misses_at_least[{count}]"] = int(total >= count)
        signal[f"unavailable[{count}]"] = 1 - available[count]
    signal["victims_short"] = int(any(total >= count and not available[count] for count in range(1, 5)))
    for index in range(4):
        slot = candidates[index] if index < len(candidates) else 0
        for bit in range(5):
            signal[f"candidate_slot[{index}][{bit}]"] = (slot >> bit) & 1
        for line in range(LINES):
            signal[f"candidate[{index}][{line}]"] = candidate[index][line]
    return signal

# ============================================================================
# Net signatures
# ============================================================================
class Signatures:
    def __init__(self, values, signals, ones):
        self.ones = ones
        self.signals = signals
        self.nets = collections.defaultdict(list)
        for net, value in values.items():
            if net not in ("0", "1"):
                self.nets[value].append(net)

    def find(self, name, polarity="+"):
        value = self.signals[name]
        if value in (0, self.ones):
            sys.exit(f"eco_patch: {name} is constant on the states, so it cannot be matched")
        return self.nets.get(value if polarity == "+" else ~value & self.ones, [])

    def family(self, name):
        return [(net, "+") for net in self.find(name, "+")] + [(net, "-") for net in self.find(name, "-")]

    def classes(self, names):
        found = {}
        for name in names:
            for net, polarity in self.family(name):
                found.setdefault(net, (name, polarity))
        return found

# ============================================================================
# Patch
# ============================================================================
class Patch:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cells = netlist.cells
        self.added = []
        self.nets = []
        self.connections = []
        self.count = collections.Counter()
        self.complements = {}

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return "output" if pin.startswith("dout") else "input"
        return cell["pins"].get(pin, (None, None))[0]

    def maps(self):
        driver, loads = {}, collections.defaultdict(list)
        for instance, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if self.direction(master, pin) == "output":
                        driver[bit] = (instance, pin)
                    else:
                        loads[bit].append((instance, pin))
        return driver, loads

    def net(self, name):
        self.nets.append(name)
        return name

    def cell(self, master, name, pins, output=None):
        """Adds a cell; output names the output pin whose new net is returned."""
        master = LIB + master
        net = None
        if output:
            net = self.net(name + "_out")
            pins = dict(pins, **{output: net})
        self.cells[name] = (master, {pin: [bit] for pin, bit in pins.items()})
        self.added.append(name)
        self.count[master] += 1
        return net

    def rewire(self, instance, pin, net):
        master, pins = self.cells[instance]
        if pins[pin] != [net]:
            self.connections.append((instance, pin, pins[pin][0], net))
            pins[pin] = [net]

    def inverse(self, net):
        if net not in self.complements:
            name = f"eco_inverse_{len(self.added)}"
            output = self.cell("inv_2", name, {"A": net}, "Y")
            self.complements[net] = output
            self.complements[output] = net
        return self.complements[net]

    def tie(self, name, level, cache):
        """A tie cell's output; both outputs of one cell serve a group."""
        if not cache:
            cache["cell"] = name
            self.cells[name] = (LIB + "conb_1", {})
            self.added.append(name)
            self.count[LIB + "conb_1"] += 1
        if level not in cache:
            cache[level] = self.net(f"{cache['cell']}_{level.lower()}")
            self.cells[cache["cell"]][1][level] = [cache[level]]
        return cache[level]

    def buffer(self, net, name):
        return self.cell("buf_8", name, {"A": net}, "X")

    def trim_buffers(self, loads_needed=12):
        """Takes out the buffers of the patch that drive few loads."""
        _, loads = self.maps()
        for name in [name for name in self.added if self.cells[name][0] == LIB + "buf_8"]:
            master, pins = self.cells[name]
            source, output = pins["A"][0], pins["X"][0]
            if len(loads.get(output, [])) > loads_needed:
                continue
            for instance, pin in loads.get(output, []):
                self.cells[instance][1][pin] = [source]
            del self.cells[name]
            self.added.remove(name)
            self.count[master] -= 1
        _, loads = self.maps()
        for name in [name for name in self.added if self.cells[name][0] == LIB + "inv_2"]:
            if len(loads.get(self.cells[name][1]["Y"][0], [])) > loads_needed:
                self.cells[name] = (LIB + "inv_4", self.cells[name][1])
                self.count[LIB + "inv_2"] -= 1
                self.count[LIB + "inv_4"] += 1

    def redrive(self, net, master, name, pins, output):
        """Moves net to a new driver; the old driver keeps an open output."""
        driver, _ = self.maps()
        if net in driver:
            instance, pin = driver[net]
            self.rewire(instance, pin, self.net(name + "_open"))
        self.cells[name] = (LIB + master, {pin: [bit] for pin, bit in dict(pins, **{output: net}).items()})
        self.added.append(name)
        self.count[LIB + master] += 1

    def sweep(self):
        removed = []
        outputs = set(self.netlist.outputs)
        while True:
            driver, loads = self.maps()
            dead = []
            for instance, (master, pins) in self.cells.items():
                cell = self.library.get(master)
                if cell is None or cell["ff"] or cell["icg"]:
                    continue
                out = [bit for pin, bits in pins.items() if self.direction(master, pin) == "output" for bit in bits]
                if out and not any(loads.get(bit) or bit in outputs for bit in out):
                    dead.append(instance)
            if not dead:
                return removed
            for instance in dead:
                del self.cells[instance]
            removed += dead


def mux4(patch, name, data, selects):
    """data[index] for index = S0 + 2 S1, with selects given as (net, polarity)."""
    (low, low_polarity), (high, high_polarity) = selects
    pins = {"S0": low, "S1": high}
    for index in range(4):
        position = (index & 1) ^ (low_polarity == "-")
        position += 2 * (((index >> 1) & 1) ^ (high_polarity == "-"))
        pins[f"A{position}"] = data[index]
    return patch.cell("mux4_1", name, pins, "X")


def mux2(patch, name, data, select):
    net, polarity = select
    pins = {"S": net, "A0": data[polarity == "-"], "A1": data[polarity != "-"]}
    return patch.cell("mux2_1", name, pins, "X")

# ============================================================================
# Terms of the victim and slot logic
# ============================================================================
def pin_group(pin):
    return pin[0] if re.match(r"[A-D]\d", pin) else "*"


def lookup_terms(patch, classes):
    """Input groups that AND a lookup-candidate signal with a candidate bit.

    Each lookup-candidate term (lookup L takes candidate i) meets the
    candidate's line bit or slot bit in one input group of one gate, in
    either polarity."""
    terms = []
    for instance, (master, pins) in list(patch.cells.items()):
        cell = patch.library.get(master)
        if cell is None or cell["ff"]:
            continue
        groups = collections.defaultdict(list)
        for pin, bits in pins.items():
            if bits and patch.direction(master, pin) == "input" and bits[0] in classes:
                groups[pin_group(pin)].append((pin, classes[bits[0]]))
        for members in groups.values():
            selects = [m for m in members if m[1][0].startswith("lookup_candidate")]
            data = [m for m in members if m[1][0].startswith(("candidate[", "candidate_slot"))]
            if not selects or not data:
                continue
            if len(selects) != 1 or len(data) != 1:
                sys.exit(f"eco_patch: {instance} joins several lookup-candidate terms in one group")
            (select_pin, (select_name, select_polarity)), (data_pin, (data_name, data_polarity)) = selects[0], data[0]
            lookups, index = re.match(r"lookup_candidate\[([\d_]+)\]\[(\d)\]", select_name).groups()
            lookups, index = [int(lookup) for lookup in lookups.split("_")], int(index)
            kind, data_index, position = re.match(r"(candidate|candidate_slot)\[(\d)\]\[(\d+)\]", data_name).groups()
            if int(data_index) != index:
                sys.exit(f"eco_patch: {instance} pairs candidate {index} of lookups {lookups} with {data_name}")
            terms.append(dict(instance=instance, lookups=lookups, index=index, kind=kind, position=int(position),
                              select_pin=select_pin, select_polarity=select_polarity,
                              data_pin=data_pin, data_polarity=data_polarity))
    return terms


def implied_terms(patch, classes, terms, signatures):
    """Groups that AND a line's candidate 0 bit with a signal that implies a
    miss of lookup 0, such as the last-victim select of the pointer."""
    missed = signatures.signals["lookup_candidate[0][0]"]
    ones = signatures.ones
    value = {net: known for known, nets in signatures.nets.items() for net in nets}
    seen = {(term["instance"], term["data_pin"]) for term in terms}
    found = []
    for instance, (master, pins) in patch.cells.items():
        cell = patch.library.get(master)
        if cell is None or cell["ff"]:
            continue
        groups = collections.defaultdict(list)
        for pin, bits in pins.items():
            if bits and patch.direction(master, pin) == "input":
                groups[pin_group(pin)].append((pin, bits[0]))
        for members in groups.values():
            for data_pin, net in members:
                kind = classes.get(net)
                if not kind or not re.match(r"candidate\[0\]\[\d+\]$", kind[0]) or (instance, data_pin) in seen:
                    continue
                for select_pin, other in members:
                    known = value.get(other)
                    if other == net or known is None:
                        continue
                    for polarity, signal in (("+", known), ("-", ~known & ones)):
                        if signal and signal & ~missed & ones == 0:
                            found.append(dict(instance=instance, lookups=[0], index=0, kind="candidate",
                                              position=int(re.findall(r"\d+", kind[0])[1]),
                                              select_pin=select_pin, select_polarity=polarity,
                                              data_pin=data_pin, data_polarity=kind[1]))
                            seen.add((instance, data_pin))
                            break
                    if (instance, data_pin) in seen:
                        break
    return found


def pick(nets, loads):
    return min(nets, key=lambda net: (len(loads.get(net, [])), net)) if nets else None

# ============================================================================
# Build
# ============================================================================
def build(patch, signatures, select_netlist, hit_logic):
    _, loads = patch.maps()

    def existing(name, polarity="+"):
        return pick(signatures.find(name, polarity), loads)

    def either(name):
        """A net of the signal, or of its complement through a new inverter."""
        net = existing(name, "+")
        return net if net else patch.inverse(existing(name, "-"))

    # Hit on each line, and on each candidate through its slot
    line_free = []
    for line in range(LINES):
        positive = [existing(f"slot_hit[{lookup}][{line}]", "+") for lookup in range(4)]
        negative = [existing(f"slot_hit[{lookup}][{line}]", "-") for lookup in range(4)]
        inverted = [lookup for lookup in range(4) if positive[lookup] is None]
        plain = [lookup for lookup in range(4) if positive[lookup] is not None]
        inputs = [positive[lookup] for lookup in plain] + [negative[lookup] for lookup in inverted]
        master = {0: "nor4_1", 1: "nor4b_1", 2: "nor4bb_1"}[len(inverted)]
        names = {0: "ABCD", 1: ["A", "B", "C", "D_N"], 2: ["A", "B", "C_N", "D_N"]}[len(inverted)]
        line_free.append(patch.cell(master, f"eco_line_free_{line}", dict(zip(names, inputs)), "Y"))

    def slot_select(index, bit):
        net = existing(f"candidate_slot[{index}][{bit}]", "+")
        return (net, "+") if net else (existing(f"candidate_slot[{index}][{bit}]", "-"), "-")

    hit_free = []
    for index in range(4):
        name = f"eco_hit_free_{index}"
        if hit_logic == "slot":
            first = [mux4(patch, f"{name}_a{group}", line_free[4 * group:4 * group + 4],
                          (slot_select(index, 0), slot_select(index, 1))) for group in range(8)]
            second = [mux4(patch, f"{name}_b{half}", first[4 * half:4 * half + 4],
                           (slot_select(index, 2), slot_select(index, 3))) for half in range(2)]
            hit_free.append(mux2(patch, f"{name}_c", second, slot_select(index, 4)))
            continue
        # The hit bit as the RTL builds it, an OR over the candidate's lines
        pairs = []
        for line in range(0, LINES, 2):
            pins = {}
            for pin, position in (("A", line), ("B", line + 1)):
                other = existing(f"candidate[{index}][{position}]", "-")
                if other is None:
                    other = patch.inverse(existing(f"candidate[{index}][{position}]", "+"))
                pins[pin + "1"] = other
                pins[pin + "2"] = line_free[position]
            pairs.append(patch.cell("o22ai_1", f"{name}_pair_{line}", pins, "Y"))
        quads = [patch.cell("nor4_1", f"{name}_quad_{group}", dict(zip("ABCD", pairs[4 * group:4 * group + 4])), "Y")
                 for group in range(4)]
        hit = patch.cell("nand4_1", f"{name}_any", dict(zip("ABCD", quads)), "Y")
        hit_free.append(patch.inverse(hit))

    # Victim select block
    inputs = {f"missed[{lookup}]": either(f"missed[{lookup}]") for lookup in range(4)}
    inputs.update({f"misses_at_least[{count}]": either(f"misses_at_least[{count}]") for count in range(1, 5)})
    inputs.update({f"unavailable[{count}]": either(f"unavailable[{count}]") for count in range(1, 5)})
    inputs.update({f"hit_free[{index}]": hit_free[index] for index in range(4)})
    outputs = {}
    for port in select_netlist.outputs:
        outputs[port] = patch.net("eco_select_" + re.sub(r"\W", "_", port).strip("_"))
    ports = dict(inputs, **outputs)
    for instance, (master, pins) in select_netlist.cells.items():
        name = "eco_select_" + re.sub(r"\W", "_", instance).strip("_")
        mapped = {}
        for pin, bits in pins.items():
            bit = bits[0]
            if bit in ("0", "1"):
                mapped[pin] = bit
            elif bit in ports:
                mapped[pin] = ports[bit]
            else:
                mapped[pin] = "eco_select_net_" + re.sub(r"\W", "_", bit).strip("_")
                if mapped[pin] not in patch.nets and patch.direction(master, pin) == "output":
                    patch.net(mapped[pin])
        patch.cells[name] = (master, {pin: [bit] for pin, bit in mapped.items()})
        patch.added.append(name)
        patch.count[master] += 1
    target = [[(patch.buffer(outputs[f"target[{2 * lookup + bit}]"], f"eco_target_{lookup}_{bit}"), "+")
               for bit in range(2)] for lookup in range(3)]

    classes = signatures.classes(
        [f"lookup_candidate[{lookup}][{index}]" for lookup in range(4) for index in range(lookup + 1)]
        + [f"lookup_candidate[{'_'.join(map(str, lookups))}][{index}]"
           for index in range(4) for lookups in lookup_sets(index)]
        + [f"candidate[{index}][{line}]" for index in range(4) for line in range(LINES)]
        + [f"candidate_slot[{index}][{bit}]" for index in range(4) for bit in range(5)])
    terms = lookup_terms(patch, classes)
    terms += implied_terms(patch, classes, terms, signatures)

    # Lookups 0 to 2: the terms of one candidate index (the kept index) take
    # the selected candidate, in every gate that holds them, and the other
    # terms are cleared. Each gate that reads a lookup's victim or slot reads
    # a term of every index, so it then sees the selected candidate once. A
    # term shared by several lookups keeps at most one of them.
    kept = {}
    for kind in ("candidate",):
        for position in range(LINES):
            local = [term for term in terms if term["kind"] == kind and term["position"] == position]
            forbidden = set()
            for term in local:
                shared = term["lookups"]
                if len(shared) > 1:
                    owners = [lookup for lookup in shared if lookup < 3]
                    allowed = [] if 3 in shared else owners[:1]
                    forbidden.update((lookup, term["index"]) for lookup in owners if lookup not in allowed)
            for lookup in range(3):
                mine = [term for term in local if lookup in term["lookups"]]
                if not mine:
                    continue
                data = {polarity: [existing(f"{kind}[{index}][{position}]", polarity) for index in range(4)]
                        for polarity in "+-"}
                choice = None
                for index in sorted({term["index"] for term in mine} - {i for l, i in forbidden if l == lookup}):
                    wanted = {term["data_polarity"] for term in mine if term["index"] == index}
                    for polarity in "+-":
                        other = data["+" if polarity == "-" else "-"]
                        missing = sum(net is None and other[number] not in patch.complements
                                      for number, net in enumerate(data[polarity]))
                        extra = missing + (len(wanted) == 2 or polarity not in wanted)
                        if choice is None or extra < choice[0]:
                            choice = (extra, index, polarity)
                if choice is None:
                    sys.exit(f"eco_patch: no index of lookup {lookup} is free at {kind} {position}")
                _, index, polarity = choice
                inputs = [net or patch.inverse(data["+" if polarity == "-" else "-"][number])
                          for number, net in enumerate(data[polarity])]
                name = f"eco_{'line' if kind == 'candidate' else 'slot'}_{lookup}_{position}"
                kept[(lookup, kind, position)] = (index, {polarity: mux4(patch, name, inputs, target[lookup])})

    last = {}
    missed_net = {}
    for term in terms:
        kind, position, index = term["kind"], term["position"], term["index"]
        if kind == "candidate_slot" and term["lookups"] != [3]:
            continue
        owners = [lookup for lookup in term["lookups"]
                  if lookup < 3 and kept[(lookup, kind, position)][0] == index]
        if len(owners) > 1 or (owners and 3 in term["lookups"]):
            sys.exit(f"eco_patch: {term['instance']} holds the kept terms of several lookups")
        if owners:
            lookup = owners[0]
            chosen = kept[(lookup, kind, position)][1]
            if term["data_polarity"] not in chosen:
                present = next(iter(chosen.values()))
                chosen[term["data_polarity"]] = patch.inverse(present)
            patch.rewire(term["instance"], term["data_pin"], chosen[term["data_polarity"]])
            if term["lookups"] != [0]:
                key = (lookup, term["select_polarity"])
                if key not in missed_net:
                    gate = f"missed[{lookup}]"
                    net = existing(gate, key[1])
                    if net is None:
                        net = either(gate) if key[1] == "+" else patch.inverse(either(gate))
                    missed_net[key] = patch.buffer(net, f"eco_missed_{lookup}_{'n' if key[1] == '-' else 'p'}")
                patch.rewire(term["instance"], term["select_pin"], missed_net[key])
        elif 3 in term["lookups"]:
            # Lookup 3 already selects among all four candidates: its selects are rewired
            key = (index, term["select_polarity"])
            if key not in last:
                net = outputs[f"last_lookup_candidate[{index}]"]
                last[key] = (patch.buffer(net, f"eco_last_lookup_{index}") if key[1] == "+"
                             else patch.inverse(net))
            patch.rewire(term["instance"], term["select_pin"], last[key])
        else:
            clear_term(patch, term, existing, kind, position)

    # Requests take the candidate of their order, and so do the slots of the
    # lookups 0 to 2, whose terms already select by miss order. A missing
    # candidate of order 1 or 2 selects a low input.
    tie = {}
    orders = {0: [outputs["target[0]"], outputs["target[1]"]],
              1: [outputs["second_order_candidate[0]"], outputs["second_order_candidate[1]"]],
              2: [outputs["third_order_candidate[0]"], outputs["third_order_candidate[1]"]]}
    term_pins = {(term["instance"], term[pin]) for term in terms for pin in ("data_pin", "select_pin")}
    new_cells = set(patch.added)
    _, loads = patch.maps()
    users = collections.defaultdict(list)
    for order in orders:
        for bit in range(5):
            family = signatures.family(f"candidate_slot[{order}][{bit}]")
            nets = {net for net, _ in family}
            for net, polarity in family:
                for instance, pin in loads.get(net, []):
                    if instance in new_cells or (instance, pin) in term_pins:
                        continue
                    master, pins = patch.cells[instance]
                    outs = [b[0] for p, b in pins.items() if patch.direction(master, p) == "output" and b]
                    if any(out in nets for out in outs):
                        continue
                    users[(order, bit)].append((instance, pin, polarity))
    for term in [term for term in terms if term["kind"] == "candidate_slot"]:
        lookups, index = term["lookups"], term["index"]
        if lookups == [3]:
            continue
        if 3 in lookups:
            sys.exit(f"eco_patch: {term['instance']} joins the slot terms of lookup 3 and others")
        if len(lookups) > 1:
            sys.exit(f"eco_patch: {term['instance']} joins the slot terms of several lookups")
        users[(index, term["position"])].append((term["instance"], term["data_pin"], term["data_polarity"]))

    for (order, bit), pins in sorted(users.items()):
        data = {polarity: [existing(f"candidate_slot[{index}][{bit}]", polarity) for index in range(4)]
                for polarity in "+-"}
        wanted = collections.Counter(polarity for _, _, polarity in pins)
        usable = [polarity for polarity in "+-" if all(data[polarity][order:])]
        polarity = max(usable, key=lambda p: wanted[p]) if usable else "+"
        level = "LO" if polarity == "+" else "HI"
        inputs = [(data[polarity][index] or patch.inverse(data["-" if polarity == "+" else "+"][index]))
                  if index >= order else patch.tie("eco_tie_request", level, tie) for index in range(4)]
        chosen = {polarity: mux4(patch, f"eco_request_{order}_{bit}", inputs,
                                 [(select, "+") for select in orders[order]])}
        for instance, pin, wanted_polarity in pins:
            if wanted_polarity not in chosen:
                chosen[wanted_polarity] = patch.inverse(chosen[polarity])
            patch.rewire(instance, pin, chosen[wanted_polarity])

    for term in [term for term in terms if term["kind"] == "candidate_slot"]:
        lookups, index = term["lookups"], term["index"]
        if lookups == [3]:
            continue
        if index == 0:
            taken = outputs[f"first_order_taken[{lookups[0]}]"]
            patch.rewire(term["instance"], term["select_pin"],
                         taken if term["select_polarity"] == "+" else patch.inverse(taken))

    # Waits
    short = outputs["victims_short"]
    redriven = 0
    for net, polarity in roots(patch, signatures.family("victims_short")):
        if polarity == "+":
            patch.redrive(net, "buf_4", f"eco_victims_short_{redriven}", {"A": short}, "X")
        else:
            patch.redrive(net, "inv_4", f"eco_victims_short_{redriven}", {"A": short}, "Y")
        redriven += 1

    # No hit is replayed: the taken inputs of the replay logic are tied off,
    # since the counters share its partial terms
    leaves = signatures.classes([f"candidate[{index}][{line}]" for index in range(4) for line in range(LINES)]
                                + [f"slot_hit[{lookup}][{line}]" for lookup in range(4) for line in range(LINES)])
    taken = signatures.classes([f"misses_at_least[{count}]" for count in range(1, 5)])
    forward = reach(patch, set(leaves), "forward")
    ties = {}
    for lookup in range(4):
        tree = reach(patch, {net for net, _ in roots(patch, signatures.family(f"replayed[{lookup}]"))},
                     "backward", stop=set(leaves) | set(taken))
        for instance in sorted(tree):
            master, pins = patch.cells[instance]
            if not any(bits and bits[0] in forward for pin, bits in pins.items()
                       if patch.direction(master, pin) == "output"):
                continue
            for pin, bits in list(pins.items()):
                if patch.direction(master, pin) == "input" and bits and bits[0] in taken:
                    level = "LO" if taken[bits[0]][1] == "+" else "HI"
                    patch.rewire(instance, pin, patch.tie("eco_no_replay", level, ties))
    patch.trim_buffers()


def reach(patch, start, direction, stop=frozenset(), limit=40):
    """Cells of the logic cone from the start nets, and for forward the nets."""
    driver, loads = patch.maps()
    if direction == "forward":
        nets, frontier = set(start), list(start)
        for _ in range(limit):
            following = []
            for net in frontier:
                for instance, pin in loads.get(net, []):
                    master, pins = patch.cells[instance]
                    cell = patch.library.get(master)
                    if cell is None or cell["ff"] or cell["icg"]:
                        continue
                    for p, bits in pins.items():
                        if patch.direction(master, p) == "output" and bits and bits[0] not in nets:
                            nets.add(bits[0])
                            following.append(bits[0])
            frontier = following
        return nets
    cells, frontier = set(), list(start)
    for _ in range(limit):
        following = []
        for net in frontier:
            if net in stop or net not in driver:
                continue
            instance, _ = driver[net]
            master, pins = patch.cells[instance]
            cell = patch.library.get(master)
            if instance in cells or cell is None or cell["ff"] or cell["icg"]:
                continue
            cells.add(instance)
            following += [bits[0] for p, bits in pins.items() if patch.direction(master, p) == "input" and bits]
        frontier = following
    return cells


def clear_term(patch, term, existing, kind, position):
    """Feeds a term a signal and its complement, so that it is never true."""
    pairs = [(existing(f"{kind}[{index}][{position}]", "+"), existing(f"{kind}[{index}][{position}]", "-"))
             for index in [term["index"]] + [i for i in range(4) if i != term["index"]]]
    pairs += [(existing("missed[0]", "+"), existing("missed[0]", "-"))]
    positive, negative = next(pair for pair in pairs if all(pair))
    same = term["select_polarity"] != term["data_polarity"]
    data = positive if term["data_polarity"] == "+" else negative
    select = data if same else (negative if data == positive else positive)
    patch.rewire(term["instance"], term["data_pin"], data)
    patch.rewire(term["instance"], term["select_pin"], select)


def roots(patch, family):
    """Members of a net family whose driver reads no member."""
    nets = {net for net, _ in family}
    driver, _ = patch.maps()
    found = []
    for net, polarity in family:
        if net not in driver:
            continue
        instance, _ = driver[net]
        master, pins = patch.cells[instance]
        if not any(b and b[0] in nets for p, b in pins.items() if patch.direction(master, p) == "input"):
            found.append((net, polarity))
    return found

# ============================================================================
# Output
# ============================================================================
def verilog_name(name, buses):
    base = name.split("[")[0]
    if base in buses and re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, header):
    buses = netlist.buses
    ports = sorted({bit.split("[")[0] for bit in netlist.inputs + netlist.outputs})
    used = set()
    for master, pins in netlist.cells.values():
        for bits in pins.values():
            used.update(bits)
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    lines = [header, f"module luma_inter ({', '.join(ports)});"]
    for kind, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for name in sorted({bit.split("[")[0] for bit in bits}):
            if name in buses:
                lines.append(f" {kind} [{buses[name][0]}:{buses[name][1]}] {name};")
            else:
                lines.append(f" {kind} {name};")
    for net in sorted(used - port_bits - {"0", "1"}):
        lines.append(f" wire {verilog_name(net, {})};")
    for instance, (master, pins) in netlist.cells.items():
        connections = []
        for pin, bits in pins.items():
            text = ", ".join({"0": "1'b0", "1": "1'b1"}.get(bit) or verilog_name(bit, buses) for bit in bits)
            connections.append(f".{pin}({text if len(bits) == 1 else '{' + text + '}'})")
        lines.append(f" {master} {verilog_name(instance, {})} ({', '.join(connections)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_changes(patch, removed, path, header):
    quote = lambda name: "{" + name + "}"
    lines = [header]
    used = {bit for master, pins in patch.cells.values() for bits in pins.values() for bit in bits}
    lines.append("# New nets")
    for net in [net for net in patch.nets if net in used]:
        lines.append(f"eco_net_create {quote(net)}")
    lines.append("")
    lines.append("# New cells")
    for instance in patch.added:
        lines.append(f"eco_cell_create {quote(instance)} {patch.cells[instance][0]}")
    lines.append("")
    lines.append("# Rewired pins of base cells")
    added = set(patch.added)
    moved = []
    for instance, pin, _, _ in patch.connections:
        if instance not in added and instance not in removed and (instance, pin) not in moved:
            moved.append((instance, pin))
    for instance, pin in moved:
        lines.append(f"eco_pin_move {quote(instance)} {pin} {quote(patch.cells[instance][1][pin][0])}")
    lines.append("")
    lines.append("# Pins of new cells")
    for instance in patch.added:
        for pin, bits in patch.cells[instance][1].items():
            lines.append(f"eco_pin_move {quote(instance)} {pin} {quote(bits[0])}")
    lines.append("")
    lines.append("# Dead cells")
    for instance in sorted(removed):
        lines.append(f"eco_cell_remove {quote(instance)}")
    open(path, "w").write("\n".join(lines) + "\n")

# ============================================================================
# Check
# ============================================================================
def compare(netlist, changed, library, registers, width):
    first = Simulation(netlist, library, width, registers).compare_points()
    second = Simulation(changed, library, width, registers).compare_points()
    common = set(first) & set(second)
    if len(common) != len(second):
        sys.exit(f"eco_patch: {len(second) - len(common)} compare points of the changed netlist have no partner")
    return sorted(point for point in common if first[point] != second[point])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--select", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--hit-logic", choices=("slot", "lines"), default="slot")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    width = arguments.patterns
    states = [draw_state(random.Random(f"match{index}")) for index in range(width)]
    registers = pack_states(states)
    simulation = Simulation(base, library, width, registers)
    per_state = [base_signals(state) for state in states]
    signals = {name: sum(values[name] << index for index, values in enumerate(per_state)) for name in per_state[0]}
    signatures = Signatures(simulation.values, signals, simulation.ones)

    patch = Patch(base, library)
    build(patch, signatures, Netlist(arguments.select), arguments.hit_logic)
    removed = patch.sweep()
    unused = [name for name in patch.added if name not in patch.cells]
    if unused:
        print(f"new cells left without loads: {' '.join(unused)}")
        patch.added = [name for name in patch.added if name in patch.cells]
        removed = [name for name in removed if name not in unused]
    added = len(patch.added)

    header_text = "generated by scripts/eco_patch.py from the routed base netlist"
    write_verilog(base, arguments.netlist, "// " + header_text)
    write_changes(patch, set(removed), arguments.changes, "# " + header_text)

    changed = Netlist(arguments.changed)
    check_states = [draw_state(random.Random(f"check{index}")) for index in range(width)]
    patched = Netlist(arguments.netlist)
    different = compare(patched, changed, library, pack_states(check_states), width)
    different += compare(patched, changed, library, lookup_loop_patterns(width), width)

    rewired = [c for c in patch.connections if c[0] not in set(patch.added)]
    lines = [f"{'cells added':<40} {added:>8}",
             f"{'cells removed':<40} {len(removed):>8}",
             f"{'base pins rewired':<40} {len(rewired):>8}",
             f"{'limit':<40} {arguments.max_cells:>8}",
             f"{'compare points that differ':<40} {len(set(different)):>8}", "", "Added cells"]
    lines += [f"  {master:<40} {count:>8}" for master, count in patch.count.most_common()]
    lines += ["", "Differing compare points"] + [f"  {point}" for point in sorted(set(different))[:50]]
    lines += ["", "Removed cells"] + [f"  {instance}" for instance in sorted(removed)]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    print(text, end="")

    if different:
        print(f"ECO PATCH FAIL: {len(set(different))} compare points differ from the stepping B netlist")
        sys.exit(1)
    if added > arguments.max_cells:
        print(f"ECO PATCH FAIL: {added} cells added against a limit of {arguments.max_cells}")
        sys.exit(1)
    print(f"ECO PATCH PASS: {added} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
