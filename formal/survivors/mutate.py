#!/usr/bin/env python3
import argparse
import json
import sys

# each change as mutants.csv places it: source line, cell type, pin, bit, the net
# that pin bit carries (or a constant) and the fault; "readers" forces the net
# at every cell that reads it
CHANGES = {
    0: ("rtl/bva_void_span.sv:46", "$aldff", "Q", 0, "u_analysis.u_void_seg.span_done", "readers1"),
    2: ("rtl/bva_void_label.sv:355", "$and", "A", 0, "u_analysis.u_void_label.slot_valid[1]", "1"),
    9: ("rtl/bva_vote_gen.sv:101", "$mux", "A", 3, "u_accum.u_vote_gen.a_y[3]", "invert"),
    15: ("rtl/bva_analysis.sv:81", "$logic_not", "A", 0, "u_analysis.state[0]", "0"),
    17: ("rtl/bva_sync.sv:12", "$aldff", "Q", 0, "u_link_rx.u_core_up_sync.stage1", "readers0"),
    22: (None, "sky130_fd_sc_hd__sdlclkp_4", "GATE", 0, "u_analysis.u_void_label.u_clock_gate.u_cell", "1"),
    25: ("rtl/bva_front_end.sv:282", "$mux", "A", 1, "0", "invert"),
    99: ("rtl/bva_void_seg.sv:272", "$mux", "B", 0, "1", "invert"),
    108: ("rtl/bva_void_label.sv:437", "$mux", "S", 0, "u_analysis.u_void_label.word_valid_now", "1"),
}

# where a line holds several such cells, another pin of the right one
OTHER_PIN = {
    25: ("Y", "fe_tile_mask[2]"),
    108: ("A", "u_analysis.u_void_label.group_first[0]"),
}


def net_names(module):
    table = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for i, b in enumerate(bits):
            if isinstance(b, int):
                table.setdefault(b, set()).add(f"{name}[{i}]" if len(bits) > 1 else name)
    return table


def carries(names, bit, wanted):
    if isinstance(bit, str):
        return bit == wanted
    return wanted in names.get(bit, ())


def find(module, number):
    src, kind, pin, index, net, fault = CHANGES[number]
    names = net_names(module)
    found = []
    for name, c in module["cells"].items():
        if c["type"] != kind or pin not in c["connections"]:
            continue
        if src and not c["attributes"].get("src", "").startswith(src):
            continue
        sig = c["connections"][pin]
        if kind.startswith("sky130"):
            if name != net:
                continue
        elif index >= len(sig) or not carries(names, sig[index], net):
            continue
        if number in OTHER_PIN:
            other, label = OTHER_PIN[number]
            if not any(carries(names, b, label) for b in c["connections"][other]):
                continue
        found.append(name)
    if len(found) != 1:
        sys.exit(f"mutant {number}: {len(found)} cells match {CHANGES[number]}")
    return found[0], pin, index, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_json")
    parser.add_argument("mutant", type=int)
    parser.add_argument("out")
    args = parser.parse_args()
    design = json.load(open(args.rtl_json))
    module = design["modules"]["bva"]
    cell_name, pin, index, fault = find(module, args.mutant)
    cell = module["cells"][cell_name]

    used = [b for n in module["netnames"].values() for b in n["bits"]]
    used += [b for c in module["cells"].values() for sig in c["connections"].values() for b in sig]
    next_bit = 1 + max(b for b in used if isinstance(b, int))
    select = list(range(next_bit, next_bit + 150))
    faulty = next_bit + 150
    on = select[args.mutant]
    module["cells"]["signoff_select"] = {
        "hide_name": 0, "type": "signoff_select", "parameters": {}, "attributes": {},
        "port_directions": {"on": "output"}, "connections": {"on": select}}
    module["netnames"]["signoff_on"] = {"hide_name": 0, "bits": select, "attributes": {}}
    module["netnames"]["signoff_faulty"] = {"hide_name": 0, "bits": [faulty], "attributes": {}}

    original = cell["connections"][pin][index]
    if fault in ("1", "readers1"):
        logic = ("$or", [original], [on])
    elif fault in ("0", "readers0"):
        logic = ("$and", [original], None)
    else:
        logic = ("$xor", [original], [on])
    kind, a, b = logic
    params = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
    if b is None:
        inverted = faulty + 1
        module["netnames"]["signoff_off"] = {"hide_name": 0, "bits": [inverted], "attributes": {}}
        module["cells"]["signoff_keep"] = {
            "hide_name": 0, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [on], "Y": [inverted]}}
        b = [inverted]
    module["cells"]["signoff_fault"] = {
        "hide_name": 0, "type": kind, "attributes": {},
        "parameters": {k: format(v, "032b") for k, v in params.items()},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": a, "B": b, "Y": [faulty]}}

    if fault.startswith("readers"):
        count = 0
        for name, c in module["cells"].items():
            if name == "signoff_fault":
                continue
            for p, sig in c["connections"].items():
                if c["port_directions"].get(p) == "input" and original in sig:
                    c["connections"][p] = [faulty if x == original else x for x in sig]
                    count += 1
        for p in module["ports"].values():
            if p["direction"] == "output" and original in p["bits"]:
                sys.exit("the forced net drives a port")
        print(f"mutant {args.mutant}: net of {cell_name} {pin}[{index}] forced at {count} readers")
    else:
        sig = list(cell["connections"][pin])
        sig[index] = faulty
        cell["connections"][pin] = sig
        print(f"mutant {args.mutant}: {cell_name} {pin}[{index}] {fault}")

    design["modules"] = {"bva": module}
    json.dump(design, open(args.out, "w"))


if __name__ == "__main__":
    main()
