"""Stuck-at fault list of the routed netlist, its equivalence collapsing and structural classes."""

from collections import defaultdict

from model import CLOCK_GATE, CLOCKS, CONST0, CONST1, FLOP, INPUT, RESETS, SOP, SRAM_MASTER, XSRC

DETECTED = "detected"
SHIFT = "shift"
TIED = "tied"
REDUNDANT = "redundant"
UNTESTABLE = "untestable"
UNDETECTED = "undetected"
CLASSES = (DETECTED, SHIFT, TIED, REDUNDANT, UNTESTABLE, UNDETECTED)


class Fault:
    __slots__ = ("site", "pin", "value", "node", "cls", "reason", "pattern", "key")

    def __init__(self, site, pin, value):
        self.site = site
        self.pin = pin
        self.value = value
        self.node = None
        self.cls = None
        self.reason = ""
        self.pattern = -1
        self.key = None

    @property
    def name(self):
        return self.site if self.pin is None else f"{self.site}/{self.pin}"


def enumerate_faults(context):
    """Both stuck values on every connected pin of every logic cell, and on every port bit."""
    library = context["library"]
    faults = []
    for name, (cell, connections) in sorted(context["cells"].items()):
        if cell == SRAM_MASTER:
            continue
        pins = library[cell]
        if not any(info["direction"] == "output" for info in pins.values()):
            continue
        for pin in sorted(connections):
            for value in (0, 1):
                faults.append(Fault(name, pin, value))
    for port in sorted(context["ports"]):
        for value in (0, 1):
            faults.append(Fault(port, None, value))
    return faults


def single_literal(model, node):
    """(source, inverted) for a buffer or inverter node, else None."""
    if model.kind[node] != SOP or len(model.fanin[node]) != 1:
        return None
    products = model.sop[node]
    if len(products) == 1 and len(products[0]) == 1:
        return model.fanin[node][0], products[0][0][1]
    return None


def propagate_constants(model, fixed):
    """Three-valued constants of every node with the given INPUT nodes fixed and the rest unknown."""
    value = [None] * len(model.kind)
    for node in model.order:
        kind = model.kind[node]
        if kind == INPUT:
            value[node] = fixed.get(node)
        elif kind == CONST0:
            value[node] = 0
        elif kind == CONST1:
            value[node] = 1
        elif kind == XSRC:
            value[node] = None
        else:
            inputs = [value[source] for source in model.fanin[node]]
            result = 0
            for product in model.sop[node]:
                term = 1
                for position, negated in product:
                    literal = inputs[position]
                    if literal is not None and negated:
                        literal = 1 - literal
                    if literal == 0:
                        term = 0
                        break
                    if literal is None:
                        term = None
                if term == 1:
                    result = 1
                    break
                if term is None:
                    result = None
            value[node] = result
    return value


class Structure:
    """Reachability facts of the capture model that the classes need."""

    def __init__(self, model, context):
        self.model = model
        self.context = context
        count = len(model.kind)
        pin_node = context["pin_node"]
        flops = context["flops"]
        kind_inputs = context["kind_inputs"]

        self.observe_nodes = {node for node, _, _ in model.observe}
        self.sram_inputs = {node for (name, pin), node in pin_node.items()
                            if name != "port" and context["cells"][name][0] == SRAM_MASTER}
        self.observable = self.backward(self.observe_nodes)
        self.observable_full = self.backward(self.observe_nodes | self.sram_inputs)

        # support: does the node depend on any pattern input
        controlled = [False] * count
        for node in model.order:
            if model.kind[node] == INPUT:
                controlled[node] = True
            elif model.kind[node] == SOP:
                controlled[node] = any(controlled[source] for source in model.fanin[node])
        self.controlled = controlled

        # values in capture whatever the kind, and in shift
        capture_fixed = {}
        self.constant = propagate_constants(model, capture_fixed)
        shift_fixed = {kind_inputs["rst_core_n"]: 1, kind_inputs["rst_link_n"]: 1}
        self.shift_value = propagate_constants(model, shift_fixed)

        # scan path: SCD pins, scan_out pins, flop outputs, and what only feeds them
        # A load that reaches nothing, such as an antenna load cell beside a
        # scan_out buffer, does not take a node off the scan path.
        scan_only = [False] * count
        for name in flops:
            scan_only[pin_node[(name, "SCD")]] = True
        for port in context["ports"]:
            if port.startswith("scan_out["):
                scan_only[pin_node[("port", port)]] = True
        for node in reversed(model.order):
            outs = model.fanout[node]
            if any(scan_only[target] for target in outs) \
                    and all(scan_only[target] or not self.observable_full[target] for target in outs):
                scan_only[node] = True
        self.scan_only = scan_only
        self.flop_outputs = {info["q"] for info in flops.values()}

        # scan enable tree and reset trees: buffers and inverters up from the flop pins
        self.enable_reach = self.tree_reach([(pin_node[(name, "SCE")], "flop") for name in flops]
                                            + [(pin_node[(gate, "SCE")], "gate")
                                               for gate in context["gate_enable"]])
        resets = []
        for name, info in flops.items():
            if info["variant"] == "r":
                resets.append((pin_node[(name, "RESET_B")], "flop"))
            elif info["variant"] == "s":
                resets.append((pin_node[(name, "SET_B")], "flop"))
        self.reset_reach = self.tree_reach(resets)

    def backward(self, targets):
        seen = [False] * len(self.model.kind)
        stack = list(targets)
        for node in stack:
            seen[node] = True
        while stack:
            node = stack.pop()
            for source in self.model.fanin[node]:
                if not seen[source]:
                    seen[source] = True
                    stack.append(source)
        return seen

    def tree_reach(self, ends):
        """For nodes that reach the given pins through buffers, inverters and branches: the kinds of end reached."""
        reach = defaultdict(set)
        stack = []
        for node, what in ends:
            reach[node].add(what)
            stack.append((node, what))
        while stack:
            node, what = stack.pop()
            single = single_literal(self.model, node)
            if single is None:
                continue
            source = single[0]
            if what not in reach[source]:
                reach[source].add(what)
                stack.append((source, what))
        return reach


def classify_structural(faults, model, context, structure):
    """Classes that follow from the netlist alone; ATPG faults keep cls None."""
    cells = context["cells"]
    pin_node = context["pin_node"]
    node_of_net = context["node_of_net"]
    clock_cells = context["clock_cells"]
    clock_nets = context["clock_nets"]
    flops = context["flops"]
    loads = context["loads"]

    # clock nets that reach a chain flop's clock pin
    reaches_flop = {}

    def clock_reach(net):
        if net in reaches_flop:
            return reaches_flop[net]
        reaches_flop[net] = False
        result = False
        for name, pin in loads[net]:
            if name == "port":
                continue
            cell, connections = cells[name]
            if FLOP.match(cell) and name in flops:
                result = True
            elif name in clock_cells:
                out = connections.get("GCLK") if CLOCK_GATE.match(cell) else next(
                    (net_name for pin_name, net_name in connections.items()
                     if context["library"][cell][pin_name]["direction"] == "output"), None)
                if out is not None and clock_reach(out):
                    result = True
        reaches_flop[net] = result
        return result

    for fault in faults:
        name, pin, value = fault.site, fault.pin, fault.value
        if pin is None:
            port = name
            if port in CLOCKS:
                fault.cls, fault.reason = SHIFT, "clock port"
                continue
            if port.startswith("scan_in[") or port.startswith("scan_out["):
                fault.cls, fault.reason = SHIFT, "scan port"
                continue
            if context["ports"][port] == "input":
                fault.node = node_of_net[port]
            else:
                fault.node = pin_node[("port", port)]
        else:
            cell, connections = cells[name]
            net = connections[pin]
            if context["is_spare"](name):
                fault.cls, fault.reason = TIED, "spare cell, inputs tied"
                continue
            if net in clock_nets:
                if clock_reach(net):
                    fault.cls, fault.reason = SHIFT, "clock path of scan registers"
                elif name in clock_cells and not any(
                        connections.get(out) for out in connections
                        if context["library"][cell][out]["direction"] == "output"):
                    fault.cls, fault.reason = REDUNDANT, "load-only cell on a clock net, output unconnected"
                else:
                    fault.cls, fault.reason = UNTESTABLE, "clock path of SRAM macros only"
                continue
            direction = context["library"][cell][pin]["direction"]
            if direction == "output":
                fault.node = node_of_net[net]
            else:
                fault.node = pin_node[(name, pin)]
        node = fault.node

        # scan path and flop outputs
        if structure.scan_only[node] or node in structure.flop_outputs:
            fault.cls, fault.reason = SHIFT, "scan path"
            continue

        # scan enable tree: a value that stops a register shifting
        # scan_en is 0 in capture, so a node of its tree is 1 - its capture value in shift
        ends = structure.enable_reach.get(node)
        if ends and structure.constant[node] is not None and value == structure.constant[node]:
            if "flop" in ends:
                fault.cls, fault.reason = SHIFT, "scan enable of scan registers"
            else:
                fault.cls, fault.reason = UNDETECTED, "scan enable of clock gates only: shows in shift alone"
            continue

        # reset trees: a value that holds registers in reset or set during the shift
        ends = structure.reset_reach.get(node)
        if ends and structure.shift_value[node] is not None and value != structure.shift_value[node]:
            fault.cls, fault.reason = SHIFT, "reset held during shift"
            continue

        constant = structure.constant[node]
        if constant is not None and constant == value:
            fault.cls, fault.reason = TIED, "held by a constant in capture"
            continue
        if not structure.observable[node]:
            if structure.observable_full[node]:
                fault.cls, fault.reason = UNTESTABLE, "loads only SRAM inputs"
            else:
                fault.cls, fault.reason = REDUNDANT, "reaches no register or output"
            continue
        if not structure.controlled[node] and constant is None:
            fault.cls, fault.reason = UNTESTABLE, "sources only SRAM read data"
            continue


def collapse(faults, model):
    """Equivalence classes of the faults: same model node and value, and gate input-output equivalence."""
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    fanout_count = [len(outs) for outs in model.fanout]
    observe = {node for node, _, _ in model.observe}
    for node in range(len(model.kind)):
        if model.kind[node] != SOP:
            continue
        products = model.sop[node]
        for position, source in enumerate(model.fanin[node]):
            if fanout_count[source] != 1 or source in observe:
                continue
            for value in (0, 1):
                forced = forced_output(products, len(model.fanin[node]), position, value)
                if forced is not None:
                    union(("n", source, value), ("n", node, forced))
    for fault in faults:
        if fault.node is not None:
            fault.key = find(("n", fault.node, fault.value))
        else:
            fault.key = ("f", fault.name, fault.value)
    return len({fault.key for fault in faults})


def forced_output(products, size, position, value):
    """Output value when one input is fixed, if the other inputs cannot change it."""
    outputs = set()
    for row in range(1 << size):
        if (row >> position & 1) != value:
            continue
        result = 0
        for product in products:
            if all((row >> index & 1) != negated for index, negated in product):
                result = 1
                break
        outputs.add(result)
        if len(outputs) > 1:
            return None
    return outputs.pop()
