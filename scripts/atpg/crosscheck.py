#!/usr/bin/env python3
"""Cross-check of the generator's fault classes on a fixed-seed sample."""

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import atpg  # noqa: E402
import model as capture  # noqa: E402
from faults import Structure  # noqa: E402


def fail(message):
    sys.exit(f"crosscheck: {message}")


def read_faults(path):
    faults = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        site, value, cls, pattern, key, *reason = line.split(" ")
        faults.append({"site": site, "value": int(value), "class": cls, "pattern": int(pattern),
                       "reason": " ".join(reason)})
    return faults


class Netlist:
    def __init__(self, path, liberty):
        self.ports, instances = capture.read_netlist(path)
        instances = [instance for instance in instances if instance[2]]
        types = {cell for cell, _, _ in instances if cell != capture.SRAM_MASTER}
        self.library = capture.read_liberty(liberty, types)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, connections in instances:
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("port", port))

    def direction(self, cell, pin):
        if cell == capture.SRAM_MASTER:
            return "output" if capture.SRAM_OUTPUT.match(pin.split("[")[0]) else "input"
        return self.library[cell][pin]["direction"]

    def outputs(self, name):
        cell, connections = self.cells[name]
        return [net for pin, net in connections.items() if self.direction(cell, pin) == "output"]

    def inputs(self, name):
        cell, connections = self.cells[name]
        return [net for pin, net in connections.items() if self.direction(cell, pin) == "input"]

    def endpoints(self, site):
        """Pins and ports that a site reaches forward, through combinational cells and clock gates."""
        name, pin = split(site)
        if pin is None:
            nets = [name]
        else:
            cell, connections = self.cells[name]
            nets = [connections[pin]] if self.direction(cell, pin) == "output" else self.outputs(name)
        ends = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in self.loads[net]:
                if load == "port":
                    ends.add(("port", load_pin))
                    continue
                cell = self.cells[load][0]
                if cell == capture.SRAM_MASTER:
                    ends.add(("sram", load_pin))
                elif capture.FLOP.match(cell):
                    ends.add(("flop", load_pin))
                else:
                    nets.extend(self.outputs(load))
        return ends

    def sources(self, site):
        """Drivers that a site depends on, back through combinational cells."""
        name, pin = split(site)
        if pin is None:
            return {("port", name)}
        cell, connections = self.cells[name]
        nets = [connections[pin]] if self.direction(cell, pin) == "input" else self.inputs(name)
        found = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                found.add(("port", net))
                continue
            cell = self.cells[driver[0]][0]
            if cell == capture.SRAM_MASTER:
                found.add(("sram", driver[1]))
            elif capture.FLOP.match(cell):
                found.add(("flop", driver[1]))
            elif cell == capture.TIE:
                found.add(("tie", driver[1]))
            else:
                nets.extend(self.inputs(driver[0]))
        return found


PORTS = set()


def split(site):
    """(instance, pin) of a cell pin, or (port, None); port bits have no slash."""
    if site in PORTS or "/" not in site:
        return site, None
    name, pin = site.rsplit("/", 1)
    return name, pin


def check_reason(fault, netlist, sat):
    """(agrees, what was checked)."""
    reason = fault["reason"]
    site = fault["site"]
    name, pin = split(site)
    if reason.startswith("reaches no register or output"):
        ends = netlist.endpoints(site)
        return not ends, f"forward walk reaches {len(ends)} pins or ports"
    if reason.startswith("loads only SRAM inputs"):
        ends = netlist.endpoints(site)
        kinds = Counter(kind for kind, _ in ends)
        return set(kinds) == {"sram"}, f"forward walk reaches {dict(kinds)}"
    if reason.startswith("sources only SRAM read data"):
        found = netlist.sources(site)
        kinds = Counter(kind for kind, _ in found)
        return "sram" in kinds and set(kinds) <= {"sram", "tie"}, f"backward walk reaches {dict(kinds)}"
    if reason.startswith("clock path of SRAM macros only"):
        ends = netlist.endpoints(site)
        kinds = Counter((kind, pin_name.split("[")[0]) for kind, pin_name in ends)
        return bool(ends) and all(kind == "sram" and pin_name.startswith("clk") for kind, pin_name in ends), \
            f"forward walk reaches {dict(kinds)}"
    if reason.startswith("load-only cell"):
        outputs = netlist.outputs(name)
        return not outputs, f"{len(outputs)} output nets"
    if reason.startswith("spare cell"):
        inputs = netlist.inputs(name)
        ties = [net for net in inputs if netlist.cells[netlist.driver[net][0]][0] == capture.TIE]
        return name.startswith("spare_") and len(ties) == len(inputs), f"{len(ties)} of {len(inputs)} inputs tied"
    if reason.startswith("scan enable stuck low: D and the scan input"):
        cell, connections = netlist.cells[name]

        def root(net):
            while True:
                driver = netlist.driver.get(net)
                if driver is None:
                    return net
                driver_cell, driver_connections = netlist.cells[driver[0]]
                function = netlist.library.get(driver_cell, {}).get(driver[1], {}).get("function") or ""
                inputs = netlist.inputs(driver[0])
                if len(inputs) == 1 and function.replace(" ", "").strip("()") in ("A",):
                    net = inputs[0]
                else:
                    return net
        return root(connections["D"]) == root(connections["SCD"]), "D and SCD traced through buffers"
    if reason.startswith("held by a constant"):
        answer = sat(fault, "constant")
        return answer == "unsat", f"second solver on 'value differs from the constant': {answer}"
    if reason.startswith("SAT: no test in the full-scan model"):
        answers = [sat(fault, kind) for kind in ("full capture clk_core", "full capture clk_link")]
        return all(answer == "unsat" for answer in answers), f"second solver, full-scan model: {answers}"
    if reason.startswith("needs SRAM read data"):
        protocol = [sat(fault, kind) for kind in atpg.KINDS]
        full = [sat(fault, kind) for kind in ("full capture clk_core", "full capture clk_link")]
        return all(answer == "unsat" for answer in protocol) and "sat" in full, \
            f"second solver: protocol {protocol}, full-scan {full}"
    return False, f"no check for reason '{reason}'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, default=capture.LIBERTY, help="cell functions")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--atpg", type=Path, required=True, help="the generator's work folder")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="pattern simulation command; --faults FILE --report FILE follow")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--detected", type=int, default=200)
    parser.add_argument("--shift", type=int, default=40)
    parser.add_argument("--untestable", type=int, default=60)
    parser.add_argument("--solver", default="yices-sat --model", help="a solver other than the generator's")
    parser.add_argument("--bad", action="store_true",
                        help="give the first sampled detection pattern 0 and the first sampled SRAM fault a wrong "
                             "reason; passes only if both disagree")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    faults = read_faults(args.atpg / "faults.txt")
    generator = random.Random(args.seed)
    by_class = defaultdict(list)
    for fault in faults:
        by_class[fault["class"]].append(fault)
    detected = generator.sample(by_class["detected"], min(args.detected, len(by_class["detected"])))
    shifted = generator.sample(by_class["shift"], min(args.shift, len(by_class["shift"])))
    pool = by_class["redundant"] + by_class["untestable"]
    unproven = generator.sample(pool, min(args.untestable, len(pool)))
    if len(detected) < args.detected or len(unproven) < args.untestable:
        fail(f"sample too small: {len(detected)} detected, {len(unproven)} redundant or untestable")
    planted = []
    if args.bad:
        # pattern 0 is the shift test, which detects no capture fault
        detected[0] = dict(detected[0], pattern=0)
        victim = next(index for index, fault in enumerate(unproven) if "SRAM" in fault["reason"])
        unproven[victim] = dict(unproven[victim], reason="reaches no register or output")
        planted = [detected[0], unproven[victim]]

    # simulation of the claimed detections
    listing = args.work / "sample.txt"
    with listing.open("w") as channel:
        for fault in detected + shifted:
            channel.write(f"{fault['site']} {fault['value']} {fault['pattern']}\n")
    report = args.work / "simulated.txt"
    command = shlex.split(args.simulate) + ["--faults", str(listing), "--report", str(report)]
    print(f"crosscheck: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if not report.is_file():
        fail(f"the simulation wrote no report (exit {result.returncode})")
    simulated = {}
    for line in report.read_text().splitlines():
        parts = line.split()
        if len(parts) >= 3 and parts[0] != "#":
            simulated[(parts[0], int(parts[1]))] = parts[2]

    # reasons of the redundant and untestable sample
    netlist = Netlist(args.netlist, args.liberty)
    PORTS.update(netlist.ports)
    built, context = capture.build(args.netlist, args.liberty, args.chains)
    structure = Structure(built, context)
    built.input_name = {node: name for name, node in built.inputs.items()}
    built.observe_nodes = structure.observe_nodes
    built.observe_po = {node for node, what, _ in built.observe if what == "port"}
    built.observe_full = structure.observe_nodes | structure.sram_inputs
    built.reach = structure.observable
    built.reach_full = structure.observable_full
    atpg.sat_worker_init(built, None, False, shlex.split(args.solver), 120)

    def node_of(fault):
        name, pin = split(fault["site"])
        if pin is None:
            if context["ports"][name] == "input":
                return context["node_of_net"][name]
            return context["pin_node"][("port", name)]
        cell, connections = context["cells"][name]
        if netlist.direction(cell, pin) == "output":
            return context["node_of_net"][connections[pin]]
        return context["pin_node"][(name, pin)]

    def sat(fault, kind):
        node = node_of(fault)
        if kind == "constant":
            return constant_check(built, node, fault["value"], args.solver)
        full = kind.startswith("full ")
        kind = kind.replace("full ", "")
        _, bits, _ = atpg.sat_test((node, fault["value"], kind, full))
        if bits is None:
            return "unsat"
        if isinstance(bits, dict):
            return "sat"
        return bits

    lines = ["# cross-check of the generator's classes, written by scripts/atpg/crosscheck.py",
             f"# seed {args.seed}; site value class pattern result detail"]
    misses = []
    for fault in detected + shifted:
        outcome = simulated.get((fault["site"], fault["value"]), "missing")
        agrees = outcome == "detected"
        lines.append(f"{fault['site']} {fault['value']} {fault['class']} {fault['pattern']} "
                     f"{'agree' if agrees else 'DISAGREE'} simulation: {outcome}")
        if not agrees:
            misses.append(fault)
    for fault in unproven:
        agrees, detail = check_reason(fault, netlist, sat)
        lines.append(f"{fault['site']} {fault['value']} {fault['class']} - {'agree' if agrees else 'DISAGREE'} "
                     f"{fault['reason']}: {detail}")
        if not agrees:
            misses.append(fault)
    summary = {
        "seed": args.seed,
        "detected_sampled": len(detected), "shift_sampled": len(shifted), "unproven_sampled": len(unproven),
        "detected_agree": sum(simulated.get((f["site"], f["value"])) == "detected" for f in detected),
        "shift_agree": sum(simulated.get((f["site"], f["value"])) == "detected" for f in shifted),
        "disagreements": len(misses),
        "unproven_reasons": dict(Counter(f["reason"] for f in unproven)),
    }
    lines.append("# " + json.dumps(summary))
    (args.work / "crosscheck.txt").write_text("\n".join(lines) + "\n")
    print(json.dumps(summary, indent=1))
    if args.bad:
        if misses == planted:
            print("crosscheck: both planted claims disagree and nothing else does: the check works")
            return 0
        fail(f"with two planted claims, {len(misses)} disagreements: {[fault['site'] for fault in misses]}")
    if misses:
        fail(f"{len(misses)} disagreements; see {args.work / 'crosscheck.txt'}")
    print("crosscheck: every sampled class agrees")
    return 0


def constant_check(built, node, value, solver):
    """Whether the node can differ from the stuck value in any capture kind, asked of the second solver."""
    answers = []
    for kind, values in atpg.KINDS.items():
        cnf = atpg.Cnf()
        good = {}
        support = set()
        stack = [node]
        while stack:
            item = stack.pop()
            if item in support:
                continue
            support.add(item)
            stack.extend(built.fanin[item])
        for item in sorted(support, key=lambda entry: built.level[entry]):
            item_kind = built.kind[item]
            if item_kind == capture.INPUT:
                name = built.input_name[item]
                if name in values:
                    bit = bool(values[name])
                    good[item] = (bit, not bit)
                else:
                    variable = cnf.new()
                    good[item] = (variable, -variable)
            elif item_kind == capture.CONST0:
                good[item] = (False, True)
            elif item_kind == capture.CONST1:
                good[item] = (True, False)
            elif item_kind == capture.XSRC:
                variable = cnf.new()
                good[item] = (variable, -variable)
            else:
                good[item] = atpg.encode_gate(cnf, built.sop[item], [good[source] for source in built.fanin[item]])
        one, zero = good[node]
        differ = zero if value else one
        if differ is False:
            answers.append("unsat")
            continue
        if differ is True:
            answers.append("sat")
            continue
        cnf.clauses.append((differ,))
        text = [f"p cnf {cnf.variables} {len(cnf.clauses)}"] + [" ".join(map(str, c)) + " 0" for c in cnf.clauses]
        result = subprocess.run(shlex.split(solver) + ["/dev/stdin"], input="\n".join(text) + "\n",
                                capture_output=True, text=True, timeout=120)
        answers.append(atpg.read_answer(result.stdout)[0])
    return "unsat" if all(answer == "unsat" for answer in answers) else "sat"


if __name__ == "__main__":
    sys.exit(main())
