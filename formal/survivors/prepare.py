#!/usr/bin/env python3
import argparse
import copy
import json
import sys

SELECT = "signoff_select"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOPS = ("$dff", "$adff", "$aldff")


def width(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module):
        self.m = module
        used = [b for n in module["netnames"].values() for b in n["bits"]]
        used += [b for c in module["cells"].values() for s in c["connections"].values() for b in s]
        self.next_bit = 1 + max(b for b in used if isinstance(b, int))
        self.count = sum(1 for name in module["cells"] if name.startswith("$prepare$"))

    def bits(self, n):
        out = list(range(self.next_bit, self.next_bit + n))
        self.next_bit += n
        return out

    def cell(self, kind, params, inputs, out_width):
        y = self.bits(out_width)
        self.count += 1
        name = f"$prepare${self.count}"
        conns = dict(inputs)
        conns["Y"] = y
        dirs = {k: "input" for k in inputs}
        dirs["Y"] = "output"
        self.m["cells"][name] = {
            "hide_name": 1, "type": kind,
            "parameters": {k: format(v, "032b") for k, v in params.items()},
            "attributes": {}, "port_directions": dirs, "connections": conns}
        return y

    def gate2(self, kind, a, b):
        return self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a),
                                "B_WIDTH": len(b), "Y_WIDTH": len(a)},
                         {"A": a, "B": b}, len(a))

    def inv(self, a):
        return self.cell("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)},
                         {"A": a}, len(a))

    def mux(self, a, b, s):
        return self.cell("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": s}, len(a))

    def eq(self, a, b):
        return self.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a),
                                 "B_WIDTH": len(b), "Y_WIDTH": 1}, {"A": a, "B": b}, 1)

    def flop(self, q, d, clock):
        self.count += 1
        self.m["cells"][f"$prepare${self.count}"] = {
            "hide_name": 1, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": "1", "WIDTH": format(len(q), "032b")},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": clock, "D": d, "Q": q}}

    def port(self, name, direction, bits):
        if name in self.m["ports"]:
            sys.exit(f"port {name} exists already")
        self.m["ports"][name] = {"direction": direction, "bits": bits}
        self.m["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def substitute(module, mapping):
    for c in module["cells"].values():
        for port, sig in c["connections"].items():
            if c["port_directions"].get(port) == "input":
                c["connections"][port] = [mapping.get(b, b) for b in sig]
    for p in module["ports"].values():
        if p["direction"] == "output":
            p["bits"] = [mapping.get(b, b) for b in p["bits"]]


def names_by_bit(module):
    table = {}
    for name, net in module["netnames"].items():
        for b in net["bits"]:
            if isinstance(b, int):
                table.setdefault(b, []).append(name)
    return table


def inside(names, prefixes):
    return any(n.startswith(p) for n in names for p in prefixes)


def last_write(net, name, conns, clock, mask):
    # flags a read of the chosen word while its last write used the given mask
    chosen = net.bits(9)
    net.port(f"{name}.track", "input", chosen)
    started = net.bits(1)
    held = net.bits(9)
    net.flop(started, ["1"], clock)
    address = net.mux(chosen, held, started)
    net.flop(held, address, clock)
    select0 = net.gate2("$and", conns["clk0"], net.inv(conns["csb0"]))
    write0 = net.gate2("$and", select0, net.inv(conns["web0"]))
    read0 = net.gate2("$and", select0, conns["web0"])
    read1 = net.gate2("$and", conns["clk1"], net.inv(conns["csb1"]))
    hit_write = net.gate2("$and", write0, net.eq(conns["addr0"], address))
    masked = net.gate2("$and", hit_write, net.eq(conns["wmask0"], [c for c in reversed(mask)]))
    flag = net.bits(1)
    net.flop(flag, net.mux(flag, masked, hit_write), clock)
    hit_read = net.gate2("$or", net.gate2("$and", read0, net.eq(conns["addr0"], address)),
                         net.gate2("$and", read1, net.eq(conns["addr1"], address)))
    return net.gate2("$and", hit_read, net.gate2("$or", flag, masked))


def build(base, mutant, prefixes, mask=None):
    m = copy.deepcopy(base["modules"]["bva"])
    net = Netlist(m)
    port_bit = {k: v["bits"][0] for k, v in m["ports"].items()}

    # mutant selector and functional mode
    mapping = {}
    for name, c in list(m["cells"].items()):
        if c["type"] == SELECT:
            for i, b in enumerate(c["connections"]["on"]):
                mapping[b] = "1" if i == mutant else "0"
            del m["cells"][name]
    for tie in ("scan_en", "test_mode"):
        for b in m["ports"][tie]["bits"]:
            mapping[b] = "0"
    substitute(m, mapping)

    # clocks become ticks of one global clock
    tick_core = net.bits(1)
    tick_link = net.bits(1)
    net.port("tick_core", "input", tick_core)
    net.port("tick_link", "input", tick_link)
    enable = {port_bit["clk_core"]: tick_core, port_bit["clk_link"]: tick_link}
    for name, c in list(m["cells"].items()):
        if c["type"] == GATE_CELL:
            conns = c["connections"]
            if conns["CLK"][0] not in enable or conns["SCE"] != ["0"]:
                sys.exit(f"{name}: unexpected clock gate connection")
            enable[conns["GCLK"][0]] = net.gate2("$and", enable[conns["CLK"][0]], conns["GATE"])
            del m["cells"][name]
    global_clock = [port_bit["clk_core"]]

    for name, c in list(m["cells"].items()):
        if c["type"] in FLOPS:
            clock = c["connections"]["CLK"][0]
            if clock not in enable or width(c["parameters"]["CLK_POLARITY"]) != 1:
                sys.exit(f"{name}: clock {clock} is not a known rising edge")
            c["connections"]["D"] = net.mux(c["connections"]["Q"], c["connections"]["D"],
                                            enable[clock])
            c["connections"]["CLK"] = global_clock
        elif c["type"].startswith("$") and any(p in c["connections"] for p in ("CLK", "EN")):
            sys.exit(f"{name}: cell type {c['type']} is not handled")

    # flops outside the kept blocks are cut, their q shared and their next state compared
    by_bit = names_by_bit(m)
    cut = []
    if prefixes:
        for name in sorted(m["cells"]):
            c = m["cells"][name]
            if c["type"] not in FLOPS:
                continue
            names = {n for b in c["connections"]["Q"] for n in by_bit.get(b, [])}
            names.add(name.removeprefix("$driver$"))
            if not inside(names, prefixes):
                cut.append((name, sorted(names)))
        for index, (name, names) in enumerate(cut):
            c = m["cells"].pop(name)
            net.port(f"cut{index}_q", "input", c["connections"]["Q"])
            net.port(f"cut{index}_d", "output", c["connections"]["D"])
            if c["type"] == "$adff":
                net.port(f"cut{index}_arst", "output", c["connections"]["ARST"])
            if c["type"] == "$aldff":
                net.port(f"cut{index}_aload", "output", c["connections"]["ALOAD"])
                net.port(f"cut{index}_ad", "output", c["connections"]["AD"])

    # macros
    flags = []
    for name, c in sorted(m["cells"].items()):
        if c["type"] != MACRO:
            continue
        conns = c["connections"]
        for clk in ("clk0", "clk1"):
            if conns[clk][0] not in enable:
                sys.exit(f"{name}: {clk} is not a known clock")
            conns[clk] = enable[conns[clk][0]]
        del m["cells"][name]
        if mask and name.startswith("g_tile["):
            flags += last_write(net, name, conns, global_clock, mask)
        net.port(f"{name}.dout0", "input", conns["dout0"])
        net.port(f"{name}.dout1", "input", conns["dout1"])
        select0 = net.gate2("$and", conns["clk0"], net.inv(conns["csb0"]))
        write0 = net.gate2("$and", select0, net.inv(conns["web0"]))
        mask0 = net.gate2("$and", conns["wmask0"], write0 * 4)
        data0 = net.gate2("$and", conns["din0"], [b for b in mask0 for _ in range(8)])
        select1 = net.gate2("$and", conns["clk1"], net.inv(conns["csb1"]))
        net.port(f"{name}.select0", "output", select0)
        net.port(f"{name}.write0", "output", write0)
        net.port(f"{name}.addr0", "output", net.gate2("$and", conns["addr0"], select0 * 9))
        net.port(f"{name}.mask0", "output", mask0)
        net.port(f"{name}.data0", "output", data0)
        net.port(f"{name}.select1", "output", select1)
        net.port(f"{name}.addr1", "output", net.gate2("$and", conns["addr1"], select1 * 9))

    if mask:
        for name in [n for n, p in m["ports"].items() if p["direction"] == "output"]:
            del m["ports"][name]
        net.port("bad", "output", net.cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(flags),
                                                           "Y_WIDTH": 1}, {"A": flags}, 1))
    return {"creator": base.get("creator", ""), "modules": {"bva": m}}, cut


def watch(design, conditions):
    # conditions: groups split by "|", each a list split by "," of net=value,
    # net!=value or net!=net
    m = design["modules"]["bva"]
    net = Netlist(m)
    groups = []
    for group in conditions.split("|"):
        terms = []
        for condition in group.split(","):
            kind = "$ne" if "!=" in condition else "$eq"
            name, value = condition.split("!=" if kind == "$ne" else "=")
            bits = m["netnames"][name]["bits"]
            if value in m["netnames"]:
                other = m["netnames"][value]["bits"]
            else:
                other = ["1" if int(value) >> i & 1 else "0" for i in range(len(bits))]
            terms += net.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(bits),
                                     "B_WIDTH": len(other), "Y_WIDTH": 1},
                              {"A": bits, "B": other}, 1)
        groups += net.cell("$reduce_and", {"A_SIGNED": 0, "A_WIDTH": len(terms), "Y_WIDTH": 1},
                           {"A": terms}, 1)
    bad = net.cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(groups), "Y_WIDTH": 1},
                   {"A": groups}, 1)
    for name in [n for n, p in m["ports"].items() if p["direction"] == "output"]:
        del m["ports"][name]
    net.port("bad", "output", bad)
    return design


def step(design):
    # one state, two next-state functions: the cone of the fault is copied with
    # the fault on, and every flop input, port and macro pin it reaches is compared
    m = design["modules"]["bva"]
    net = Netlist(m)
    fault = m["cells"]["signoff_fault"]
    readers = {}
    for name, c in m["cells"].items():
        for port, sig in c["connections"].items():
            if c["port_directions"].get(port) == "input":
                for b in sig:
                    if isinstance(b, int):
                        readers.setdefault(b, set()).add(name)
    copied = {}
    todo = ["signoff_fault"]
    while todo:
        name = todo.pop()
        if name in copied or m["cells"][name]["type"] in FLOPS:
            continue
        c = m["cells"][name]
        copied[name] = {p: net.bits(len(sig)) for p, sig in c["connections"].items()
                        if c["port_directions"][p] == "output"}
        for port, sig in c["connections"].items():
            if c["port_directions"][port] == "output":
                for b in sig:
                    todo.extend(readers.get(b, ()))
    twin = {}
    for name, outs in copied.items():
        for port, bits in outs.items():
            for old, new in zip(m["cells"][name]["connections"][port], bits):
                twin[old] = new
    for name, outs in copied.items():
        c = copy.deepcopy(m["cells"][name])
        for port, sig in c["connections"].items():
            if c["port_directions"][port] == "output":
                c["connections"][port] = outs[port]
            else:
                c["connections"][port] = [twin.get(b, b) for b in sig]
        if name == "signoff_fault":
            c["connections"]["B"] = ["1"] if fault["type"] != "$and" else c["connections"]["B"]
        m["cells"][name + "$twin"] = c
    if fault["type"] == "$and":
        on = m["cells"]["signoff_keep"]["connections"]["Y"][0]
        twin_fault = m["cells"]["signoff_fault$twin"]
        twin_fault["connections"]["B"] = ["0" if b == on else b for b in twin_fault["connections"]["B"]]
    ends = []
    for c in m["cells"].values():
        if c["type"] in FLOPS:
            for port in ("D", "ARST", "ALOAD", "AD"):
                ends += c["connections"].get(port, [])
    for p in m["ports"].values():
        if p["direction"] == "output":
            ends += p["bits"]
    ends = sorted({b for b in ends if b in twin})
    differ = net.cell("$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(ends),
                              "B_WIDTH": len(ends), "Y_WIDTH": 1},
                      {"A": ends, "B": [twin[b] for b in ends]}, 1)
    for name in [n for n, p in m["ports"].items() if p["direction"] == "output"]:
        del m["ports"][name]
    net.port("bad", "output", differ)
    return design, len(copied), len(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("mutant", type=int)
    parser.add_argument("outdir")
    parser.add_argument("--keep", default="", help="comma-separated register name prefixes")
    parser.add_argument("--watch", default="", help="net=value,... that the original must never reach together")
    parser.add_argument("--step", action="store_true", help="compare one step of the mutant from the original's states")
    parser.add_argument("--against", help="another netlist of the same mutant, taken as the original")
    parser.add_argument("--last-write", help="tile RAM write mask (bits 3..0) whose words must never be read")
    args = parser.parse_args()
    prefixes = [p for p in args.keep.split(",") if p]
    base = json.load(open(args.base))
    if args.last_write:
        design, cut = build(base, 150, prefixes, args.last_write)
        json.dump(design, open(f"{args.outdir}/watch.json", "w"))
    elif args.step:
        design, cut = build(base, 150, prefixes)
        design, cells, ends = step(design)
        json.dump(design, open(f"{args.outdir}/watch.json", "w"))
        print(f"{cells} cells copied, {ends} bits compared")
    elif args.against:
        other = json.load(open(args.against))
        design, cut = build(other, args.mutant, prefixes)
        json.dump(design, open(f"{args.outdir}/gold.json", "w"))
        design, cut = build(base, args.mutant, prefixes)
        json.dump(design, open(f"{args.outdir}/gate.json", "w"))
    elif args.watch:
        design, cut = build(base, 150, prefixes)
        json.dump(watch(design, args.watch), open(f"{args.outdir}/watch.json", "w"))
    else:
        for label, number in (("gold", 150), ("gate", args.mutant)):
            design, cut = build(base, number, prefixes)
            json.dump(design, open(f"{args.outdir}/{label}.json", "w"))
    with open(f"{args.outdir}/cut.txt", "w") as f:
        for index, (name, names) in enumerate(cut):
            f.write(f"cut{index} {name} {' '.join(names[:3])}\n")
    print(f"{len(cut)} flops cut")


if __name__ == "__main__":
    main()
