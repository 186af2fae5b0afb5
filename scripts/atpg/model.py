"""Capture model of the routed netlist for the pattern generator."""

import json
import os
import re
from collections import defaultdict
from pathlib import Path

LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
           / "libs.ref" / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_OUTPUT = re.compile(r"^dout[01]$")
FLOP = re.compile(r"sky130_fd_sc_hd__sdf([xrs])tp_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"

# ports held by the test protocol in capture
HELD = {"scan_en": 0, "test_mode": 1}
RESETS = {"rst_core_n": "clk_core", "rst_link_n": "clk_link"}
CLOCKS = ("clk_core", "clk_link")

# node types, as the fault simulator numbers them
INPUT, CONST0, CONST1, XSRC, SOP = 0, 1, 2, 3, 4


class ModelError(Exception):
    pass


# liberty

def parse_expression(text, pins):
    """Liberty function to a sum of products over pin indices: [[(index, negated)]]."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()&|^+*']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # truth table over the cell's inputs
    size = len(pins)
    full = (1 << (1 << size)) - 1

    def variable(index):
        table = 0
        for row in range(1 << size):
            if row >> index & 1:
                table |= 1 << row
        return table

    def primary():
        token = take()
        if token == "(":
            value = expr()
            if take() != ")":
                raise ModelError(f"unbalanced function {text}")
        elif token == "!":
            value = full ^ primary()
        elif token == "1":
            value = full
        elif token == "0":
            value = 0
        elif token in pins:
            value = variable(pins.index(token))
        else:
            raise ModelError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = full ^ value
        return value

    def term():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value ^= term()
        return value

    def expr():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value |= xor_term()
        return value

    table = expr()
    if position != len(tokens):
        raise ModelError(f"could not read function {text}")
    return table


def table_to_sop(table, size):
    """Irredundant sum of prime implicants of a small truth table."""
    rows = [row for row in range(1 << size) if table >> row & 1]
    if not rows:
        return []
    if len(rows) == 1 << size:
        return [[]]
    # implicants as (mask of cared bits, value)
    implicants = {((1 << size) - 1, row) for row in rows}
    primes = set()
    while implicants:
        merged = set()
        used = set()
        listed = sorted(implicants)
        for first in range(len(listed)):
            mask, value = listed[first]
            for bit in range(size):
                if mask >> bit & 1 and not value >> bit & 1:
                    partner = (mask, value | 1 << bit)
                    if partner in implicants:
                        merged.add((mask & ~(1 << bit), value))
                        used.add((mask, value))
                        used.add(partner)
        primes |= implicants - used
        implicants = merged

    def covers(implicant, row):
        mask, value = implicant
        return row & mask == value

    # greedy cover, essential primes first
    uncovered = set(rows)
    chosen = []
    primes = sorted(primes, key=lambda item: (bin(item[0]).count("1"), item))
    while uncovered:
        best = max(primes, key=lambda item: sum(1 for row in uncovered if covers(item, row)))
        chosen.append(best)
        uncovered = {row for row in uncovered if not covers(best, row)}
    products = []
    for mask, value in chosen:
        products.append([(bit, not value >> bit & 1) for bit in range(size) if mask >> bit & 1])
    return products


def read_liberty(path, wanted):
    """Pins, directions and output functions of the wanted cells."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            depth = 1
            position = pin.end()
            while depth:
                character = body[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            pin_body = body[pin.end():position]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
            }
        cells[name] = pins
    missing = set(wanted) - set(cells)
    if missing:
        raise ModelError(f"no Liberty cell for {sorted(missing)[:5]}")
    return cells


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+(?::\d+)?\]|[(){},;.:=]")


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = []
    assigns = []

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net_name():
        name = take()
        if name.startswith("\\"):
            name = name[1:]
        if position < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[position]):
            name += take()
        return name

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    take()
    take()
    while take() != ";":
        pass
    while position < len(tokens):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if re.fullmatch(r"\[\d+:\d+\]", tokens[position]):
                high, low = map(int, take()[1:-1].split(":"))
                width = (high, low)
            names = []
            while tokens[position] != ";":
                token = take()
                if token != ",":
                    names.append(token.lstrip("\\"))
            take()
            if word == "wire":
                continue
            for name in names:
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word == "assign":
            left = net_name()
            if take() != "=":
                raise ModelError("assign without =")
            right = net_name()
            if take() != ";":
                raise ModelError("assign of more than one net")
            assigns.append((left, right))
            continue
        cell = word
        name = net_name()
        if take() != "(":
            raise ModelError(f"instance {name} of {cell} has no connection list")
        connections = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise ModelError(f"instance {name}: named connections only")
            pin = take()
            take()
            if tokens[position] == ")":
                take()
                continue
            if tokens[position] == "{":
                take()
                nets = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        take()
                        continue
                    nets.append(net_name())
                take()
                take()
                # a concatenation lists the most significant bit first
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
                continue
            connections[pin] = net_name()
            take()
        take()
        instances.append((cell, name, connections))
    if assigns:
        raise ModelError(f"the netlist has {len(assigns)} assign statements; the model takes instances only")
    return ports, instances


# model

class Model:
    def __init__(self):
        self.kind = []          # node type
        self.fanin = []         # input nodes of a SOP node
        self.sop = []           # products over fanin positions
        self.label = []         # net or pin the node stands for
        self.inputs = {}        # name -> node, for pattern inputs
        self.observe = []       # (node, what, name)

    def add(self, kind, fanin=(), sop=None, label=""):
        self.kind.append(kind)
        self.fanin.append(list(fanin))
        self.sop.append(sop if sop is not None else [])
        self.label.append(label)
        return len(self.kind) - 1

    def gate(self, fanin, sop, label=""):
        return self.add(SOP, fanin, sop, label)

    def buffer(self, source, label=""):
        return self.gate([source], [[(0, False)]], label)


def build(netlist_path, liberty_path, chains_path):
    ports, instances = read_netlist(netlist_path)
    # tap, fill and end-cap cells have supply pins only
    instances = [instance for instance in instances if instance[2]]
    chains = json.loads(Path(chains_path).read_text())["chains"]
    cell_types = {cell for cell, _, _ in instances if cell != SRAM_MASTER}
    library = read_liberty(liberty_path, cell_types)

    chain_of = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            chain_of[flop] = (chain["index"], position)

    # nets: driver and loads
    driver = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    cells = {}
    for cell, name, connections in instances:
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if re.fullmatch(r"\d+'[bB][01]", net):
                raise ModelError(f"{name}/{pin} is tied to a literal constant")
            if cell == SRAM_MASTER:
                direction = "output" if SRAM_OUTPUT.match(pin.split("[")[0]) else "input"
            else:
                direction = library[cell].get(pin, {}).get("direction")
                if direction is None:
                    raise ModelError(f"{cell} has no pin {pin}")
            if direction == "output":
                if net in driver:
                    raise ModelError(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for net, items in loads.items():
        if net not in driver:
            raise ModelError(f"net {net} has no driver")

    # a spare that an ECO has taken is logic like any other: only a spare whose
    # inputs all sit on tie cells is left out
    def is_spare(name):
        if not name.startswith("spare_"):
            return False
        cell, connections = cells[name]
        for pin, net in connections.items():
            if library[cell][pin]["direction"] != "input":
                continue
            source = driver.get(net)
            if source is None or source[0] == "port" or cells[source[0]][0] != TIE:
                return False
        return True

    def single_input(cell):
        pins = library[cell]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not pins[outputs[0]]["function"]:
            return None
        function = pins[outputs[0]]["function"].replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return inputs[0], outputs[0], True
        return None

    # clock network: buffers, inverters and clock gates from the clock ports
    clock_cells = {}
    clock_nets = {}
    flop_clock = {}
    flop_gates = {}
    sram_clock = {}
    for port in CLOCKS:
        clock_nets[port] = port
        stack = [(port, [])]
        while stack:
            net, gates = stack.pop()
            for name, pin in loads[net]:
                if name == "port":
                    raise ModelError(f"clock net {net} reaches an output port")
                cell, connections = cells[name]
                if FLOP.match(cell) and pin == "CLK":
                    flop_clock[name] = port
                    flop_gates[name] = gates
                elif cell == SRAM_MASTER:
                    sram_clock[(name, pin)] = port
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    clock_cells[name] = port
                    out = connections["GCLK"]
                    clock_nets[out] = port
                    stack.append((out, gates + [name]))
                elif single_input(cell):
                    clock_cells[name] = port
                    out = connections.get(single_input(cell)[1])
                    if out is not None:
                        clock_nets[out] = port
                        stack.append((out, gates))
                else:
                    raise ModelError(f"clock net {net} reaches {name}/{pin} ({cell})")

    model = Model()
    node_of_net = {}
    pin_node = {}
    kind_inputs = {}
    for name in ("rst_core_n", "rst_link_n", "clock_clk_core", "clock_clk_link"):
        kind_inputs[name] = model.add(INPUT, label=f"<{name}>")
    model.inputs.update(kind_inputs)

    # stems
    flops = {}
    for net, source in driver.items():
        if net in clock_nets:
            continue
        name, pin = source
        if name == "port":
            if net in HELD:
                node = model.add(CONST1 if HELD[net] else CONST0, label=net)
            elif net in RESETS:
                node = kind_inputs[net]
                model.label[node] = net
            elif net.startswith("scan_in["):
                # the tester drives scan_in low outside the shift
                node = model.add(CONST0, label=net)
            else:
                node = model.add(INPUT, label=net)
                model.inputs[net] = node
        else:
            cell, connections = cells[name]
            if cell == SRAM_MASTER:
                node = model.add(XSRC, label=net)
            elif cell == TIE:
                node = model.add(CONST1 if pin == "HI" else CONST0, label=net)
            elif FLOP.match(cell):
                if pin != "Q":
                    raise ModelError(f"{name} drives {pin}; only Q is modelled")
                if name in chain_of:
                    node = model.add(INPUT, label=net)
                    model.inputs[f"flop:{name}"] = node
                    flops[name] = node
                elif is_spare(name):
                    node = model.add(XSRC, label=net)
                else:
                    raise ModelError(f"flop {name} is on no chain and is no spare")
            elif CLOCK_GATE.match(cell):
                raise ModelError(f"clock gate {name} output {net} is not on a clock net")
            else:
                node = model.add(SOP, label=net)
        node_of_net[net] = node

    # pins: a net with more than one load gets a branch node per load
    for net, items in loads.items():
        if net in clock_nets:
            continue
        stem = node_of_net[net]
        for item in items:
            pin_node[item] = model.buffer(stem, f"{item[0]}/{item[1]}") if len(items) > 1 else stem

    # logic cells
    functions = {}
    for name, (cell, connections) in cells.items():
        if cell == SRAM_MASTER or FLOP.match(cell) or CLOCK_GATE.match(cell) or cell == TIE:
            continue
        if name in clock_cells:
            continue
        pins = library[cell]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        if not outputs:
            continue
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        for out in outputs:
            if out not in connections:
                continue
            function = pins[out]["function"]
            if not function:
                raise ModelError(f"{cell}/{out} has no function")
            key = (cell, out)
            if key not in functions:
                functions[key] = table_to_sop(parse_expression(function, inputs), len(inputs))
            missing = [pin for pin in inputs if pin not in connections]
            if missing:
                raise ModelError(f"{name} ({cell}) has unconnected inputs {missing}")
            node = node_of_net[connections[out]]
            model.fanin[node] = [pin_node[(name, pin)] for pin in inputs]
            model.sop[node] = functions[key]

    # clock gate enables: the latch passes GATE or SCE while the clock is low
    gate_enable = {}
    for name, (cell, connections) in cells.items():
        if CLOCK_GATE.match(cell) and name in clock_cells:
            gate_enable[name] = model.gate([pin_node[(name, "GATE")], pin_node[(name, "SCE")]],
                                           [[(0, False)], [(1, False)]], f"{name}/enable")

    # registers: next state of each chain flop for the kind of the pattern
    mux = [[(0, True), (1, False)], [(0, False), (2, False)]]   # S ? B : A over (S, A, B)
    flop_info = {}
    for name, q_node in flops.items():
        cell, connections = cells[name]
        variant = FLOP.match(cell).group(1)
        clock = flop_clock.get(name)
        if clock is None:
            raise ModelError(f"flop {name} has no clock from a clock port")
        data = model.gate([pin_node[(name, "SCE")], pin_node[(name, "D")], pin_node[(name, "SCD")]],
                          mux, f"{name}/capture")
        enables = [kind_inputs[f"clock_{clock}"]] + [gate_enable[gate] for gate in flop_gates[name]]
        enable = model.gate(enables, [[(index, False) for index in range(len(enables))]], f"{name}/clocked")
        state = model.gate([enable, q_node, data], mux, f"{name}/next")
        if variant == "r":
            state = model.gate([pin_node[(name, "RESET_B")], state], [[(0, False), (1, False)]], f"{name}/reset")
        elif variant == "s":
            state = model.gate([pin_node[(name, "SET_B")], state], [[(0, True)], [(1, False)]], f"{name}/set")
        chain, position = chain_of[name]
        model.observe.append((state, "flop", name))
        flop_info[name] = {"chain": chain, "position": position, "clock": clock, "q": q_node,
                           "next": state, "variant": variant}

    for port, direction in ports.items():
        if direction == "output" and not port.startswith("scan_out["):
            node = model.buffer(pin_node[("port", port)], f"port:{port}")
            model.observe.append((node, "port", port))


    context = {
        "ports": ports, "cells": cells, "library": library, "driver": driver, "loads": loads,
        "clock_cells": clock_cells, "clock_nets": clock_nets, "flop_clock": flop_clock,
        "flop_gates": flop_gates, "sram_clock": sram_clock, "node_of_net": node_of_net,
        "pin_node": pin_node, "flops": flop_info, "chains": chains, "kind_inputs": kind_inputs,
        "gate_enable": gate_enable, "is_spare": is_spare,
    }
    levelize(model)
    return model, context


def levelize(model):
    count = len(model.kind)
    fanout = [[] for _ in range(count)]
    pending = [0] * count
    for node in range(count):
        for source in model.fanin[node]:
            fanout[source].append(node)
        pending[node] = len(model.fanin[node])
    order = [node for node in range(count) if pending[node] == 0]
    level = [0] * count
    head = 0
    while head < len(order):
        node = order[head]
        head += 1
        for target in fanout[node]:
            level[target] = max(level[target], level[node] + 1)
            pending[target] -= 1
            if pending[target] == 0:
                order.append(target)
    if len(order) != count:
        stuck = [model.label[node] for node in range(count) if pending[node]][:5]
        raise ModelError(f"the capture model has a combinational loop through {stuck}")
    model.order = order
    model.level = level
    model.fanout = fanout
