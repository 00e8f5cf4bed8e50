#!/usr/bin/env python3
# Power breakdown by cell group
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
CLOCK_ORDER = ["clk_core", "clk_d2", "clk_d4", "pclk"]

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
MUX = re.compile(r"^sg13g2_mux2")
TIE = re.compile(r"^sg13g2_tie")
DIODE = re.compile(r"^sg13g2_antenna")
FILL = re.compile(r"^sg13g2_(fill|decap)")
STANDARD_CELL = re.compile(r"^sg13g2_")
SRAM = re.compile(r"^RM_IHPSG13_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}

# Repair cells keep the name prefix that the layout tool gives them
REPAIR_KINDS = [
    ("timing", "Timing repair (rebuffer, split, remap)", re.compile(r"^(rebuffer|split|remap|clone)")),
    ("design", "Design repair (fanout, slew, capacitance)", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire\d)")),
    ("hold", "Hold repair (delay cells and buffers)", re.compile(r"^hold\d")),
    ("port", "Port buffers", re.compile(r"^(input|output)\d")),
]


def fail(message):
    sys.exit(f"breakdown: FAIL {message}")


def note(message):
    print(f"breakdown: {message}", file=sys.stderr)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


def clock_pin(master):
    if SEQUENTIAL.match(master):
        if master.startswith("sg13g2_dll"):
            return "GATE_N"
        if master.startswith("sg13g2_dlh"):
            return "GATE"
        return "CLK"
    if CLOCK_GATE.match(master):
        return "CLK"
    if SRAM.match(master):
        return "A_CLK"
    return None


# Read sign-off's figures

def read_instances(path):
    text = read_text(path, "instance power table")
    rows = csv.reader(text.splitlines(), delimiter="\t")
    header = next(rows, None)
    if header is None:
        fail(f"{path} is empty")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            fail(f"{path} has no column {column}")
    name_at, cell_at, power_at = header.index("instance"), header.index("cell"), header.index("total_w")
    instances = {}
    for number, row in enumerate(rows, start=2):
        if len(row) != len(header):
            fail(f"{path} line {number} has {len(row)} fields, not {len(header)}")
        try:
            power = float(row[power_at])
        except ValueError:
            fail(f"{path} line {number} has no number in total_w: {row[power_at]!r}")
        instances[row[name_at]] = (row[cell_at], power * 1e3)
    if not instances:
        fail(f"{path} lists no instances")
    return instances


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{path} has no figure power_mw")
    if not report.get("top"):
        fail(f"{path} names no top module")
    return report["top"], float(power)


# Read clocks and case values from the constraints

def read_clocks(path):
    text = read_text(path, "constraints file")
    text = re.sub(r"\\\n", " ", text)
    port_clocks = {}
    pin_clocks = {}
    port_generated = {}
    aliases = {}
    cases = {}
    target = re.compile(r"\[get_(ports|pins)\s+\{?([^\]\}]+)\}?\]\s*$")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            found = target.search(line)
            if not name or not found:
                fail(f"{path}: can't read the clock of: {line}")
            name = name.group(1)
            kind, objects = found.group(1), found.group(2).split()
            if words[0] == "create_generated_clock" and "-combinational" in words:
                source = re.search(r"-source\s+\[get_ports\s+(\S+?)\]", line)
                if source:
                    aliases[name] = source.group(1)
            for item in objects:
                if kind == "pins":
                    pin_clocks[item] = name
                elif words[0] == "create_clock":
                    port_clocks[item] = name
                else:
                    port_generated[item] = name
        elif words[0] == "set_case_analysis":
            found = re.search(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            if found:
                for port in found.group(2).split():
                    cases[port] = int(found.group(1))

    # Name a combinational copy after the clock of its source port
    for name, port in aliases.items():
        aliases[name] = port_clocks.get(port, name)
    rename = lambda clock: aliases.get(clock, clock)
    return ({port: rename(clock) for port, clock in port_clocks.items()},
            {pin: rename(clock) for pin, clock in pin_clocks.items()},
            {port: rename(clock) for port, clock in port_generated.items()},
            cases)


# Read the flat netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[[^\]]*\])|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, bits, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif bits is not None:
            tokens.append(("range", bits[1:-1].strip()))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(read_text(path, "netlist"))
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.module = None
        self.parse()
        self.connect()

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path} ends inside the module")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token[1] != expected:
            fail(f"{self.path}: expected '{expected}' but read '{token[1]}'")
        return token[1]

    def parse(self):
        if self.take() != "module":
            fail(f"{self.path} does not start with a module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            else:
                self.instance(word)
        if self.position < len(self.tokens):
            fail(f"{self.path} holds more than one module; a flat netlist is expected")

    def declaration(self, kind):
        width = None
        if self.peek()[0] == "range":
            width = self.take()
        while True:
            name = self.take()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name, selection):
        if selection is None:
            selection = self.widths.get(name)
            if selection is None:
                return [name]
        if ":" not in selection:
            return [f"{name}[{selection}]"]
        high, low = (int(value) for value in selection.split(":"))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if kind == "number":
            self.take()
            size = value.split("'")[0] if "'" in value else "1"
            return [None] * int(size or 1)
        if kind == "id":
            self.take()
            selection = self.take() if self.peek()[0] == "range" else None
            return self.bits(value, selection)
        return []

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        for index, (target, source) in enumerate(zip(left, right)):
            name = f"assign_{len(self.cells)}_{index}"
            self.cells[name] = ("assign", {"A": [source], "Y": [target]})

    def instance(self, master):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                fail(f"{self.path}: instance {name} connects by position")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for net in self.bits(port, None):
                if direction == "input":
                    self.driver[net] = (None, port)
                else:
                    self.loads[net].append((None, port))
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Follow the clocks from their roots

class Clocks:
    def __init__(self, netlist, constraints):
        self.netlist = netlist
        port_clocks, pin_clocks, port_generated, self.cases = constraints
        self.sources = []
        self.generators = {}
        self.cell_clock = {}
        self.sink_clock = {}
        self.sink_gate = {}
        self.conflicts = []

        # Start at the clock ports
        for port, clock in port_clocks.items():
            if port not in netlist.ports:
                fail(f"clock {clock} is defined on port {port}, which the netlist lacks")
            self.sources.append((port, clock))

        # Start at the divider's gates, named on a pin or found behind a port
        for pin, clock in pin_clocks.items():
            name, _, pin_name = pin.rpartition("/")
            if name not in netlist.cells:
                fail(f"clock {clock} is defined on {pin}, which the netlist lacks")
            self.generators[name] = clock
            self.sources.append((netlist.net(name, pin_name), clock))
        for port, clock in port_generated.items():
            gate = self.gate_behind(port)
            if gate is None:
                fail(f"clock {clock} on port {port} comes from no clock gate")
            self.generators.setdefault(gate, clock)
            self.sources.append((netlist.net(gate, "GCLK"), self.generators[gate]))

        for net, clock in self.sources:
            self.spread(net, clock, None)

    def gate_behind(self, port):
        net = port
        for _ in range(64):
            name, pin = self.netlist.driver.get(net, (None, None))
            if name is None:
                return None
            master = self.netlist.cells[name][0]
            if CLOCK_GATE.match(master):
                return name
            if not (PASS_CELL.match(master) or master == "assign"):
                return None
            net = self.netlist.net(name, "A")
        return None

    def case_value(self, net):
        inverted = 0
        for _ in range(64):
            name, pin = self.netlist.driver.get(net, (None, None))
            if name is None:
                value = self.cases.get(pin)
                return None if value is None else value ^ inverted
            master = self.netlist.cells[name][0]
            if not (PASS_CELL.match(master) or master == "assign"):
                return None
            inverted ^= bool(INVERTER.match(master))
            net = self.netlist.net(name, "A")
        return None

    def claim(self, name, clock):
        if name in self.cell_clock:
            if self.cell_clock[name] != clock:
                self.conflicts.append((name, self.cell_clock[name], clock))
            return False
        self.cell_clock[name] = clock
        return True

    def spread(self, start, clock, gate):
        cells = self.netlist.cells
        pending = [(start, gate)]
        while pending:
            net, gate = pending.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if name is None:
                    continue
                master, pins = cells[name]
                if PASS_CELL.match(master) or master == "assign":
                    if self.claim(name, clock):
                        output = "Y" if "Y" in pins else "X"
                        pending.append((self.netlist.net(name, output), gate))
                elif MUX.match(master) and pin in ("A0", "A1"):
                    # Pass only the input that the mode's case values select,
                    # so that the register file's mux carries pclk alone.
                    value = self.case_value(self.netlist.net(name, "S"))
                    if value is None or pin == ("A1" if value else "A0"):
                        if self.claim(name, clock):
                            pending.append((self.netlist.net(name, "X"), gate))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    if name not in self.generators and self.claim(name, clock):
                        self.sink_clock[name] = clock
                        self.sink_gate[name] = gate
                        pending.append((self.netlist.net(name, "GCLK"), name))
                elif clock_pin(master) == pin and name not in self.sink_clock:
                    self.sink_clock[name] = clock
                    self.sink_gate[name] = gate

    # Sort every clock buffer by the sinks below it
    def load_kinds(self, registers_gated):
        kinds = {}
        cells = self.netlist.cells

        def below(name):
            if name in kinds:
                return kinds[name]
            kinds[name] = set()
            master, pins = cells[name]
            output = "GCLK" if CLOCK_GATE.match(master) else ("Y" if "Y" in pins else "X")
            found = set()
            for load, pin in self.netlist.loads.get(self.netlist.net(name, output), []):
                if load is None:
                    found.add("port")
                    continue
                load_master = cells[load][0]
                if load in self.cell_clock and not SEQUENTIAL.match(load_master) and not CLOCK_GATE.match(load_master):
                    found |= below(load)
                elif CLOCK_GATE.match(load_master):
                    found.add("gate")
                elif SEQUENTIAL.match(load_master):
                    found.add("gated register" if registers_gated.get(load) else "ungated register")
                elif SRAM.match(load_master):
                    found.add("sram")
                elif not STANDARD_CELL.match(load_master):
                    found.add("block")
                else:
                    found.add("other")
            kinds[name] = found
            return found

        return {name: below(name) for name in self.cell_clock
                if cells[name][0] != "assign" and not CLOCK_GATE.match(cells[name][0])}


# Group the cells

def clock_rank(clock):
    return (CLOCK_ORDER.index(clock) if clock in CLOCK_ORDER else len(CLOCK_ORDER), clock or "")


def unit_of(name, module):
    head = name.split(".", 1)
    return head[0] if len(head) == 2 else module


def breakdown(args):
    note(f"reading {args.instances}")
    instances = read_instances(args.instances)
    level, power_mw = read_report(args.report)
    blocks = {}
    for path in args.block:
        master, block_power = read_report(path)
        blocks[master] = (block_power, path)
    note(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    if netlist.module != level:
        fail(f"{args.netlist} holds {netlist.module}, but {args.report} signs off {level}")
    note(f"{len(netlist.cells)} cells in {netlist.module}, {len(instances)} rows in the power table")

    # Match the power table to the netlist
    missing = [name for name, (master, _) in instances.items()
               if name not in netlist.cells and not FILL.match(master)]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    unpowered = [name for name, (master, _) in netlist.cells.items()
                 if master != "assign" and name not in instances]
    if unpowered:
        fail(f"{len(unpowered)} cells of the netlist have no row in the power table, first {unpowered[0]}")
    for name, (master, _) in instances.items():
        if name in netlist.cells and netlist.cells[name][0] != master:
            fail(f"{name} is {master} in the power table but {netlist.cells[name][0]} in the netlist")

    # Trace the clocks
    note(f"tracing clocks from {args.constraints}")
    clocks = Clocks(netlist, read_clocks(args.constraints))
    for name, first, second in clocks.conflicts[:5]:
        note(f"{name} is reached by {first} and {second}; counted with {first}")

    groups = defaultdict(lambda: [0, 0.0])
    order = {}
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    registers_gated = {}
    untraced = []

    def add(key, label, rank, power):
        order[key] = (rank, label)
        groups[key][0] += 1
        groups[key][1] += power

    for name, (master, power) in instances.items():
        if FILL.match(master):
            add("fill", "Fill and decap cells", (9,), power)
            continue
        if master in blocks or not (STANDARD_CELL.match(master) or SRAM.match(master)):
            if master not in blocks:
                fail(f"{name} is a {master}, and no --block report gives its power")
            add(("block", master), f"{master} partitions, at {blocks[master][0]:.3f} mW each", (0, master), power)
            continue
        if SEQUENTIAL.match(master):
            clock = clocks.sink_clock.get(name)
            gate = clocks.sink_gate.get(name)
            if clock is None:
                untraced.append(name)
            registers_gated[name] = gate is not None
            state = "behind a clock gate" if gate else "without a clock gate"
            rank = (1 if gate else 2,) + clock_rank(clock)
            add(("register", bool(gate), clock), f"Registers {state}, {clock or 'no clock found'}", rank, power)
            unit = units[(unit_of(name, level), clock)]
            unit[0 if gate else 2] += 1
            unit[1 if gate else 3] += power
            continue
        if CLOCK_GATE.match(master):
            if name in clocks.generators:
                add("divider", "Clock divider gates", (5, 1), power)
            else:
                add("gate", "Clock gates", (5, 0), power)
            continue
        if SRAM.match(master):
            add("sram", "SRAMs", (6,), power)
            continue
        if name in clocks.cell_clock:
            clock = clocks.cell_clock[name]
            add(("tree", clock), f"Clock buffers, {clock} tree", (3,) + clock_rank(clock), power)
            continue
        if TIE.match(master):
            add("tie", "Tie cells", (8, 4), power)
            continue
        if DIODE.match(master):
            add("diode", "Antenna diodes", (8, 5), power)
            continue
        for rank, (key, label, pattern) in enumerate(REPAIR_KINDS):
            if pattern.match(name):
                add(key, label, (8, rank), power)
                break
        else:
            add("logic", "Combinational logic", (7,), power)

    if untraced:
        note(f"{len(untraced)} registers reach no defined clock, first {untraced[0]}")

    # Move buffers that feed partition pins alone to the trunks
    kinds = clocks.load_kinds(registers_gated)
    trunks = [name for name, found in kinds.items() if found == {"block"}]
    for name in trunks:
        clock = clocks.cell_clock[name]
        power = instances[name][1]
        groups[("tree", clock)][0] -= 1
        groups[("tree", clock)][1] -= power
        add(("trunk", clock), f"Clock trunks to the partitions, {clock}", (4,) + clock_rank(clock), power)
    for key in [key for key, (count, _) in groups.items() if count == 0]:
        del groups[key]

    # Count each partition at the power of its own sign-off
    for master, (block_power, path) in blocks.items():
        key = ("block", master)
        if key not in groups:
            fail(f"{args.instances} has no instance of {master}, for which {path} was given")
        groups[key][1] += groups[key][0] * block_power

    total = sum(power for _, power in groups.values())
    difference = (total - power_mw) / power_mw
    return {
        "level": level, "power_mw": power_mw, "groups": groups, "order": order, "total": total,
        "difference": difference, "units": units, "kinds": kinds, "clocks": clocks,
        "instances": instances, "untraced": untraced,
    }


# Print the tables

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def share(power, whole):
    return f"{100 * power / whole:.1f}"


def report(result):
    level, power_mw = result["level"], result["power_mw"]
    groups, order = result["groups"], result["order"]
    lines = [f"Power of ``{level}``", "-" * (len(level) + 13), ""]

    rows = []
    for key in sorted(groups, key=lambda key: order[key][0]):
        count, power = groups[key]
        rows.append((order[key][1], f"{count:,}", f"{power:.3f}", share(power, power_mw)))
    rows.append(("Sum of the groups", f"{sum(count for count, _ in groups.values()):,}",
                 f"{result['total']:.3f}", share(result["total"], power_mw)))
    rows.append(("Sign-off power_mw", "", f"{power_mw:.3f}", "100.0"))
    lines += [table(("group", "cells", "mW", "%"), rows), ""]
    difference = round(100 * result["difference"], 3) + 0.0
    lines += [f"The groups add up to {result['total']:.3f} mW against sign-off's {power_mw:.3f} mW, "
              f"a difference of {difference:+.3f}% (limit {100 * TOLERANCE:.1f}%).", ""]

    # List registers by RTL unit
    rows = []
    units = result["units"]
    for (unit, clock), (gated, gated_mw, ungated, ungated_mw) in sorted(
            units.items(), key=lambda item: -(item[1][1] + item[1][3])):
        rows.append((f"``{unit}``", clock or "none", f"{gated:,}", f"{gated_mw:.3f}",
                     f"{ungated:,}", f"{ungated_mw:.3f}"))
    gated = sum(values[0] for values in units.values())
    ungated = sum(values[2] for values in units.values())
    rows.append(("all", "", f"{gated:,}", f"{sum(values[1] for values in units.values()):.3f}",
                 f"{ungated:,}", f"{sum(values[3] for values in units.values()):.3f}"))
    lines += [f"Registers of ``{level}`` by RTL unit:", ""]
    lines += [table(("unit", "clock", "gated", "gated mW", "ungated", "ungated mW"), rows), ""]

    # List clock buffers by their loads
    loads = defaultdict(lambda: [0, 0.0])
    clocks, instances = result["clocks"], result["instances"]
    for name, found in result["kinds"].items():
        if found == {"block"}:
            kind = "partition pins only"
        elif found == {"ungated register"}:
            kind = "ungated registers only"
        elif found == {"gated register"}:
            kind = "registers behind a gate only"
        else:
            kind = "mixed loads, gates, SRAMs or ports"
        clock = clocks.cell_clock[name]
        loads[(clock, kind)][0] += 1
        loads[(clock, kind)][1] += instances[name][1]
    rows = [(clock, kind, f"{count:,}", f"{power:.3f}")
            for (clock, kind), (count, power) in sorted(loads.items(), key=lambda item: (clock_rank(item[0][0]), item[0][1]))]
    lines += [f"Clock buffers of ``{level}`` by their loads:", ""]
    lines += [table(("clock", "loads", "cells", "mW"), rows), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of one level by cell group, from its sign-off run")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same level")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level (final.v)")
    parser.add_argument("--constraints", required=True, help="functional constraints of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="report.json of a hardened partition placed in this level")
    args = parser.parse_args()

    result = breakdown(args)
    print(report(result))
    if result["untraced"]:
        fail(f"{len(result['untraced'])} registers of {result['level']} reach no defined clock")
    if abs(result["difference"]) > TOLERANCE:
        fail(f"the groups of {result['level']} add up to {result['total']:.3f} mW, "
             f"{100 * result['difference']:+.2f}% off power_mw {result['power_mw']:.3f} mW")
    note(f"{result['level']}: groups add up to {result['total']:.3f} mW of {result['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
