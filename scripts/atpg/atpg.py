#!/usr/bin/env python3
"""Stuck-at pattern generator for the full-scan netlist."""

import argparse
import ctypes
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from multiprocessing import Pool
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import model as capture  # noqa: E402
from faults import (CLASSES, DETECTED, REDUNDANT, SHIFT, TIED, UNDETECTED, UNTESTABLE,  # noqa: E402
                    Structure, classify_structural, collapse, enumerate_faults)

HERE = Path(__file__).resolve().parent
WORD = 64
ALL = (1 << WORD) - 1

# pattern kinds: reset port values and which clock pulses
KINDS = {
    "capture clk_core": {"rst_core_n": 1, "rst_link_n": 1, "clock_clk_core": 1, "clock_clk_link": 0},
    "capture clk_link": {"rst_core_n": 1, "rst_link_n": 1, "clock_clk_core": 0, "clock_clk_link": 1},
    "reset rst_core_n": {"rst_core_n": 0, "rst_link_n": 1, "clock_clk_core": 0, "clock_clk_link": 0},
    "reset rst_link_n": {"rst_core_n": 1, "rst_link_n": 0, "clock_clk_core": 0, "clock_clk_link": 0},
}


def log(message):
    print(f"atpg: {message}", flush=True)


def fail(message):
    sys.exit(f"atpg: {message}")


class Simulator:
    """The C fault simulator over one model."""

    def __init__(self, model, library_path):
        self.model = model
        self.lib = ctypes.CDLL(str(library_path))
        count = len(model.kind)
        self.count = count
        def ints(values):
            values = list(values)
            return (ctypes.c_int * max(1, len(values)))(*values)

        fanin_start, fanin, sop_start, sop = [], [], [], []
        for node in range(count):
            fanin_start.append(len(fanin))
            fanin.extend(model.fanin[node])
            sop_start.append(len(sop))
            products = model.sop[node]
            sop.append(len(products))
            for product in products:
                sop.append(len(product))
                sop.extend(position << 1 | int(negated) for position, negated in product)
        fanin_start.append(len(fanin))
        fanout_start, fanout = [], []
        for node in range(count):
            fanout_start.append(len(fanout))
            fanout.extend(model.fanout[node])
        fanout_start.append(len(fanout))
        self.arrays = [ints(model.kind), ints(fanin_start), ints(fanin), ints(sop_start), ints(sop),
                       ints(model.order), ints(model.level), ints(fanout_start), ints(fanout)]
        self.observed = (ctypes.c_int * count)()
        self.observe_po = [node for node, what, _ in model.observe if what == "port"]
        for node, _, _ in model.observe:
            self.observed[node] = 1
        if self.lib.fs_setup(count, *self.arrays, self.observed) != 0:
            fail("fault simulator set-up failed")
        self.input_one = (ctypes.c_uint64 * count)()
        self.input_zero = (ctypes.c_uint64 * count)()
        self.good_one = (ctypes.c_uint64 * count)()
        self.good_zero = (ctypes.c_uint64 * count)()
        self.lib.fs_faults.restype = ctypes.c_int
        self.one_view = numpy.ctypeslib.as_array(self.input_one)
        self.zero_view = numpy.ctypeslib.as_array(self.input_zero)
        self.good_one_view = numpy.ctypeslib.as_array(self.good_one)
        self.good_zero_view = numpy.ctypeslib.as_array(self.good_zero)
        self.columns = None

    def good(self, kind, words):
        """Good machine for one block: words holds a 64-bit word for each pattern input, in their order."""
        self.one_view[self.columns] = words
        self.zero_view[self.columns] = ~words
        for name, value in KINDS[kind].items():
            node = self.model.inputs[name]
            self.input_one[node] = ALL if value else 0
            self.input_zero[node] = 0 if value else ALL
        observe_po = 0 if kind.startswith("reset") else 1
        for node in self.observe_po:
            self.observed[node] = observe_po
        self.lib.fs_good(self.input_one, self.input_zero, self.good_one, self.good_zero)

    def faults(self, targets, valid, drop=True, masks=False):
        """Simulate (node, value) targets against the last good machine."""
        count = len(targets)
        sites = (ctypes.c_int * count)(*[node for node, _ in targets])
        values = (ctypes.c_int * count)(*[value for _, value in targets])
        detected = (ctypes.c_ubyte * count)()
        first = (ctypes.c_int * count)()
        mask_array = (ctypes.c_uint64 * count)() if masks else None
        self.lib.fs_faults(count, sites, values, detected, first, ctypes.c_uint64(valid), int(drop), mask_array)
        return detected, first, mask_array


class Patterns:
    def __init__(self):
        self.items = []     # (kind, bits over the pattern inputs)

    def add(self, kind, bits):
        self.items.append((kind, bits))
        return len(self.items) - 1


def random_words(count, generator, width=WORD):
    return numpy.array([generator.getrandbits(width) for _ in range(count)], dtype=numpy.uint64)


def block_words(block):
    stack = numpy.array([bits for _, bits in block], dtype=numpy.uint64)
    shifts = numpy.arange(len(block), dtype=numpy.uint64)[:, None]
    return numpy.bitwise_or.reduce(stack << shifts, axis=0)


def pattern_of(words, position):
    return ((words >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)


# SAT step

SAT_STATE = {}


def sat_worker_init(model, inputs, full, solver, timeout):
    SAT_STATE.update(model=model, inputs=inputs, solver=solver, timeout=timeout, full=full)


class Cnf:
    def __init__(self):
        self.variables = 0
        self.clauses = []

    def new(self):
        self.variables += 1
        return self.variables

    def conj(self, literals):
        literals = [literal for literal in literals if literal is not True]
        if any(literal is False for literal in literals):
            return False
        if not literals:
            return True
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append((-out, literal))
        self.clauses.append(tuple([out] + [-literal for literal in literals]))
        return out

    def disj(self, literals):
        literals = [literal for literal in literals if literal is not False]
        if any(literal is True for literal in literals):
            return True
        if not literals:
            return False
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append((out, -literal))
        self.clauses.append(tuple([-out] + list(literals)))
        return out


def negate(literal):
    if literal is True:
        return False
    if literal is False:
        return True
    return -literal


def encode_gate(cnf, products, rails):
    """Dual-rail sum of products: rails[i] = (one, zero) of input i."""
    ones = []
    zeros = []
    for product in products:
        ones.append(cnf.conj([rails[position][1] if negated else rails[position][0]
                              for position, negated in product]))
        zeros.append(cnf.disj([rails[position][0] if negated else rails[position][1]
                               for position, negated in product]))
    return cnf.disj(ones), cnf.conj(zeros)


def sat_test(job):
    """One fault, one kind: a test (input bits) or None if none exists; 'timeout' if the solver gave up."""
    node, value, kind, full = job
    model = SAT_STATE["model"]
    observe = model.observe_full if full else model.observe_nodes
    if kind.startswith("reset"):
        observe = observe - model.observe_po

    # fault cone, kept to nodes that reach an observation point
    reach = model.reach_full if full else model.reach
    cone = set()
    stack = [node]
    while stack:
        item = stack.pop()
        if item in cone:
            continue
        cone.add(item)
        for target in model.fanout[item]:
            if reach[target] and target not in cone:
                stack.append(target)
    points = [item for item in cone if item in observe]
    if not points:
        return job, None, 0

    support = set()
    stack = list(cone)
    while stack:
        item = stack.pop()
        if item in support:
            continue
        support.add(item)
        stack.extend(model.fanin[item])

    cnf = Cnf()
    good = {}
    inputs = {}
    kind_values = KINDS[kind]
    for item in sorted(support, key=lambda entry: model.level[entry]):
        item_kind = model.kind[item]
        if item_kind == capture.INPUT:
            name = model.input_name[item]
            if name in kind_values:
                bit = bool(kind_values[name])
                good[item] = (bit, not bit)
            else:
                variable = cnf.new()
                inputs[item] = variable
                good[item] = (variable, -variable)
        elif item_kind == capture.CONST0:
            good[item] = (False, True)
        elif item_kind == capture.CONST1:
            good[item] = (True, False)
        elif item_kind == capture.XSRC:
            if full:
                variable = cnf.new()
                good[item] = (variable, -variable)
            else:
                good[item] = (False, False)
        else:
            good[item] = encode_gate(cnf, model.sop[item], [good[source] for source in model.fanin[item]])

    bad = {node: (bool(value), not value)}
    for item in sorted(cone - {node}, key=lambda entry: model.level[entry]):
        rails = [bad.get(source, good[source]) for source in model.fanin[item]]
        bad[item] = encode_gate(cnf, model.sop[item], rails)

    differences = []
    for item in points:
        good_one, good_zero = good[item]
        bad_one, bad_zero = bad[item]
        differences.append(cnf.disj([cnf.conj([good_one, bad_zero]), cnf.conj([good_zero, bad_one])]))
    detect = cnf.disj(differences)
    if detect is False:
        return job, None, 0
    if detect is not True:
        cnf.clauses.append((detect,))
    text = [f"p cnf {cnf.variables} {len(cnf.clauses)}"]
    text.extend(" ".join(map(str, clause)) + " 0" for clause in cnf.clauses)
    try:
        result = subprocess.run(SAT_STATE["solver"] + ["/dev/stdin"], input="\n".join(text) + "\n",
                                capture_output=True, text=True, timeout=SAT_STATE["timeout"])
    except subprocess.TimeoutExpired:
        return job, "timeout", len(cnf.clauses)
    status, literals = read_answer(result.stdout)
    if status == "unsat":
        return job, None, len(cnf.clauses)
    if status == "limit":
        return job, "limit", len(cnf.clauses)
    if status != "sat":
        return job, "error", len(cnf.clauses)
    assignment = {}
    for literal in literals:
        if literal:
            assignment[abs(literal)] = literal > 0
    bits = {item: int(assignment.get(variable, False)) for item, variable in inputs.items()}
    return job, bits, len(cnf.clauses)


def read_answer(text):
    """Status and model of a solver's answer, in either the short or the competition form."""
    tokens = [token for token in text.split() if token not in ("s", "v")]
    if not tokens:
        return "error", []
    status = {"sat": "sat", "unsat": "unsat", "SATISFIABLE": "sat", "UNSATISFIABLE": "unsat",
              "unknown": "limit", "UNKNOWN": "limit"}.get(tokens[0], "error")
    try:
        literals = [int(token) for token in tokens[1:]]
    except ValueError:
        return "error", []
    return status, literals


# the run

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, default=capture.LIBERTY, help="cell functions")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    # a conflict limit, unlike a time limit, gives the same answers on any machine
    parser.add_argument("--solver", default="z3 -dimacs sat.max_conflicts=100000", help="DIMACS SAT solver command")
    parser.add_argument("--sat-timeout", type=float, default=600.0, help="seconds per SAT call, a safety limit")
    parser.add_argument("--random-stall", type=int, default=8,
                        help="blocks of 64 random patterns without a new detection before the SAT step")
    parser.add_argument("--sat-limit", type=int, default=0, help="largest number of SAT faults (0: all)")
    parser.add_argument("--shift-starts", type=int, default=3,
                        help="random power-up states for the scan-enable faults that an unknown state leaves open")
    args = parser.parse_args()

    start = time.monotonic()
    for path in (args.netlist, args.liberty, args.chains):
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    library_path = args.work / "faultsim.so"
    source = HERE / "faultsim.c"
    compiled = subprocess.run(["cc", "-O2", "-shared", "-fPIC", "-o", str(library_path), str(source)],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        fail(f"could not compile {source}: {compiled.stderr}")

    model, context = capture.build(args.netlist, args.liberty, args.chains)
    log(f"model: {len(model.kind)} nodes, {len(model.inputs)} inputs, {len(model.observe)} observation points, "
        f"{max(model.level)} levels")
    structure = Structure(model, context)
    faults = enumerate_faults(context)
    classify_structural(faults, model, context, structure)
    collapsed = collapse(faults, model)
    log(f"faults: {len(faults)} uncollapsed, {collapsed} collapsed")
    log("structural classes: " + ", ".join(f"{key} {value}" for key, value in
                                          sorted(Counter(fault.cls or 'atpg' for fault in faults).items())))

    # model facts for the SAT step
    model.input_name = {node: name for name, node in model.inputs.items()}
    model.observe_nodes = structure.observe_nodes
    model.observe_po = {node for node, what, _ in model.observe if what == "port"}
    model.observe_full = structure.observe_nodes | structure.sram_inputs
    model.reach = structure.observable
    model.reach_full = structure.observable_full

    simulator = Simulator(model, library_path.resolve())
    pattern_inputs = simulator_inputs(model)
    column = {node: index for index, node in enumerate(pattern_inputs)}
    simulator.columns = numpy.array(pattern_inputs)
    generator = random.Random(args.seed)

    targets = sorted({(fault.node, fault.value) for fault in faults if fault.cls is None})
    undetected = set(targets)
    first_pattern = {}
    patterns = Patterns()

    def simulate_block(kind, words, size):
        """Fault-simulate a block; keep patterns that detect something new."""
        simulator.good(kind, words)
        listed = sorted(undetected)
        valid = (1 << size) - 1
        detected, first, _ = simulator.faults(listed, valid)
        found = []
        for index, target in enumerate(listed):
            if detected[index]:
                found.append((target, first[index]))
        useful = sorted({position for _, position in found})
        kept = {}
        for position in useful:
            kept[position] = patterns.add(kind, pattern_of(words, position))
        for target, position in found:
            undetected.discard(target)
            first_pattern[target] = kept[position]
        return found, useful

    # random patterns, by kind, until a stall
    phase = time.monotonic()
    for kind, share in (("capture clk_core", 1), ("capture clk_link", 1), ("reset rst_core_n", 1),
                        ("reset rst_link_n", 1)):
        stall = 0
        blocks = 0
        limit = args.random_stall if kind.startswith("capture") else 1
        while stall < limit and undetected:
            words = random_words(len(pattern_inputs), generator)
            found, useful = simulate_block(kind, words, WORD)
            blocks += 1
            stall = 0 if found else stall + 1
        log(f"random {kind}: {blocks} blocks, {len(undetected)} targets left, {len(patterns.items)} patterns, "
            f"{time.monotonic() - phase:.0f} s")
    # a second pass over the capture kinds after the reset patterns
    for kind in ("capture clk_core", "capture clk_link"):
        stall = 0
        while stall < args.random_stall // 2 and undetected:
            words = random_words(len(pattern_inputs), generator)
            found, _ = simulate_block(kind, words, WORD)
            stall = 0 if found else stall + 1
    random_count = len(patterns.items)
    log(f"random phase: {random_count} patterns kept, {len(undetected)} of {len(targets)} targets left, "
        f"{time.monotonic() - phase:.0f} s")

    # deterministic step: SAT per remaining target, protocol model first, then the full-scan model
    target_class = {}
    disagreements = []
    sat_stats = Counter()
    flop_domain = {}
    for name, info in context["flops"].items():
        flop_domain[info["next"]] = info["clock"]

    def kinds_for(node):
        seen = set()
        stack = [node]
        domains = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in flop_domain:
                domains.add(flop_domain[item])
            if item in model.observe_po:
                domains.add("clk_core")
            stack.extend(target for target in model.fanout[item] if structure.observable[target])
        kinds = [f"capture {domain}" for domain in ("clk_core", "clk_link") if domain in domains]
        return kinds + ["reset rst_core_n", "reset rst_link_n"]

    phase = time.monotonic()
    pool = Pool(args.threads, initializer=sat_worker_init,
                initargs=(model, pattern_inputs, False, args.solver.split(), args.sat_timeout))
    queue = sorted(undetected, key=lambda item: (model.level[item[0]], item))
    if args.sat_limit:
        queue = queue[:args.sat_limit]
    attempts = {target: kinds_for(target[0]) for target in queue}
    batch_size = WORD * args.threads // 2
    while queue:
        batch = [target for target in queue[:batch_size] if target in undetected]
        queue = queue[batch_size:]
        jobs = [(node, value, attempts[(node, value)][0], False) for node, value in batch]
        pending = list(jobs)
        tests = defaultdict(list)
        while pending:
            results = pool.map(sat_test, pending, chunksize=1)
            pending = []
            for (node, value, kind, full), bits, clauses in results:
                target = (node, value)
                sat_stats["calls"] += 1
                if bits in ("timeout", "error", "limit"):
                    sat_stats[bits] += 1
                    target_class[target] = (UNDETECTED, f"SAT aborted: {bits} ({kind})")
                    continue
                if bits is None:
                    remaining = attempts[target][attempts[target].index(kind) + 1:] if kind in attempts[target] else []
                    if remaining:
                        pending.append((node, value, remaining[0], False))
                        continue
                    target_class[target] = None
                    continue
                tests[kind].append((target, bits))
        # proven untestable under the protocol: try the full-scan model
        unproven = [target for target, cls in target_class.items() if cls is None]
        full_jobs = [(node, value, "capture clk_core", True) for node, value in unproven]
        full_jobs += [(node, value, "capture clk_link", True) for node, value in unproven]
        results = pool.map(sat_test, full_jobs, chunksize=1) if full_jobs else []
        verdict = defaultdict(list)
        for (node, value, kind, full), bits, clauses in results:
            verdict[(node, value)].append(bits)
        for target in unproven:
            answers = verdict[target]
            if any(answer in ("timeout", "error", "limit") for answer in answers) and not any(
                    isinstance(answer, dict) for answer in answers):
                target_class[target] = (UNDETECTED, "SAT gave no answer in the full-scan model")
            elif any(isinstance(answer, dict) for answer in answers):
                target_class[target] = (UNTESTABLE, "needs SRAM read data or observation of SRAM inputs")
            else:
                target_class[target] = (REDUNDANT, "SAT: no test in the full-scan model")
            undetected.discard(target)

        # simulate the new tests with random fill
        for kind, items in tests.items():
            for offset in range(0, len(items), WORD):
                chunk = items[offset:offset + WORD]
                block = []
                for target, bits in chunk:
                    filled = pattern_of(random_words(len(pattern_inputs), generator, 1), 0)
                    for node, bit in bits.items():
                        filled[column[node]] = bit
                    block.append((kind, filled))
                simulate_block(kind, block_words(block), len(block))
                for target, _ in chunk:
                    if target in undetected:
                        disagreements.append((target, kind))
                        undetected.discard(target)
                        target_class[target] = (UNDETECTED, "SAT test not confirmed by fault simulation")
        log(f"SAT: {sat_stats['calls']} calls, {len(undetected)} targets left, {len(patterns.items)} patterns, "
            f"{time.monotonic() - phase:.0f} s")
    pool.close()
    for target in undetected:
        target_class.setdefault(target, (UNDETECTED, "not reached by the SAT step (limit)"))
    log(f"deterministic step: {len(patterns.items) - random_count} patterns, {sat_stats['calls']} SAT calls, "
        f"{sat_stats['limit']} at the conflict limit, {sat_stats['timeout']} timeouts, {sat_stats['error']} errors, "
        f"{len(disagreements)} disagreements, "
        f"{time.monotonic() - phase:.0f} s")

    # static compaction: reverse order, keep patterns that detect a target not yet detected
    phase = time.monotonic()
    detected_targets = set(first_pattern)
    order = list(range(len(patterns.items)))
    by_kind = defaultdict(list)
    for index in reversed(order):
        by_kind[patterns.items[index][0]].append(index)
    keep = set()
    remaining = set(detected_targets)
    for kind in ("reset rst_link_n", "reset rst_core_n", "capture clk_link", "capture clk_core"):
        indices = by_kind.get(kind, [])
        for offset in range(0, len(indices), WORD):
            chunk = indices[offset:offset + WORD]
            words = block_words([patterns.items[index] for index in chunk])
            simulator.good(kind, words)
            listed = sorted(remaining)
            detected, first, masks = simulator.faults(listed, (1 << len(chunk)) - 1, drop=False, masks=True)
            for index, target in enumerate(listed):
                if detected[index]:
                    keep.add(chunk[first[index]])
                    remaining.discard(target)
    if remaining:
        fail(f"compaction lost {len(remaining)} detected targets")
    final_order = sorted(keep, key=lambda index: (patterns.items[index][0], index))
    log(f"compaction: {len(patterns.items)} -> {len(final_order)} patterns, {time.monotonic() - phase:.0f} s")

    # final fault simulation of the kept patterns, in file order, for the expected values and first detections
    phase = time.monotonic()
    final = [patterns.items[index] for index in final_order]
    remaining = set(detected_targets)
    first_pattern = {}
    observe_nodes = numpy.array([node for node, _, _ in model.observe])
    expected = [None] * len(final)
    for offset in range(0, len(final), WORD):
        chunk = final[offset:offset + WORD]
        for kind in sorted({kind for kind, _ in chunk}):
            positions = [position for position, (item_kind, _) in enumerate(chunk) if item_kind == kind]
            block = [chunk[position] for position in positions]
            simulator.good(kind, block_words(block))
            ones = simulator.good_one_view[observe_nodes].copy()
            zeros = simulator.good_zero_view[observe_nodes].copy()
            listed = sorted(remaining)
            detected, first, _ = simulator.faults(listed, (1 << len(block)) - 1)
            for index, target in enumerate(listed):
                if detected[index]:
                    first_pattern[target] = offset + positions[first[index]] + 1
                    remaining.discard(target)
            for local, position in enumerate(positions):
                expected[offset + position] = (pattern_of(ones, local), pattern_of(zeros, local))
    if remaining:
        fail(f"the final patterns miss {len(remaining)} targets that the generation detected")
    log(f"final simulation: {len(final)} patterns, {time.monotonic() - phase:.0f} s")

    # scan-enable faults show in the shift alone: simulate the shift test with each
    for fault in faults:
        if fault.reason in ("scan enable of scan registers", "scan enable of clock gates only: shows in shift alone"):
            if (fault.pin == "SCE" and fault.site in context["flops"]
                    and same_signal(model, context["pin_node"][(fault.site, "D")],
                                    context["pin_node"][(fault.site, "SCD")])):
                fault.cls, fault.reason = REDUNDANT, "scan enable stuck low: D and the scan input carry one signal"
            else:
                fault.cls, fault.reason = None, "enable"
    enable_targets = sorted({fault.node for fault in faults if fault.reason == "enable"})
    phase = time.monotonic()
    tree = EnableTree(model, context)
    enable_flops = {node: tree.flops(node) for node in enable_targets}
    next_bits = dict(zip(pattern_inputs, final[0][1].tolist())) if final else {}
    bench = ShiftBench(model, context, simulator, next_bits, pattern_inputs)
    shown = bench.whole_test([enable_flops[node] for node in enable_targets])
    proven = {node for node, flag in zip(enable_targets, shown) if flag}
    # a register that holds its own value stays unknown from an unknown state; for a single
    # register the unload is tried with it at 0 and at 1, which covers every state
    single = [node for node in enable_targets if node not in proven
              and len(enable_flops[node][0]) == 1 and not enable_flops[node][1]]
    shown = bench.unload_window([enable_flops[node][0][0] for node in single])
    windowed = {node for node, flag in zip(single, shown) if flag}
    # the rest are run from random power-up states, which is evidence and not proof
    rest = [node for node in enable_targets if node not in proven and node not in windowed]
    every_start = set(rest)
    for _ in range(args.shift_starts):
        state = {flop: generator.getrandbits(1) for flop in context["flops"]}
        shown = bench.whole_test([enable_flops[node] for node in rest], state)
        every_start &= {node for node, flag in zip(rest, shown) if flag}
    for fault in faults:
        if fault.reason == "enable":
            if fault.node in proven:
                fault.cls, fault.reason = SHIFT, "scan enable at its capture value: shown by the shift test from an unknown state"
            elif fault.node in windowed:
                fault.cls, fault.reason = SHIFT, "scan enable at its capture value: shown by the unload with the register at 0 and at 1"
            elif fault.node in every_start:
                fault.cls, fault.reason = SHIFT, f"scan enable at its capture value: shown by the shift test from {args.shift_starts} random states"
            else:
                fault.cls, fault.reason = UNDETECTED, "scan enable at its capture value: not shown by the shift test"
    log(f"shift test: {len(enable_targets)} scan-enable targets simulated, {len(proven)} shown from an unknown state, "
        f"{len(windowed)} by the unload with the register at 0 and 1, "
        f"{len(every_start)} more from {args.shift_starts} random states, {time.monotonic() - phase:.0f} s")

    # classes of every fault
    for fault in faults:
        if fault.cls is not None:
            continue
        target = (fault.node, fault.value)
        if target in first_pattern:
            fault.cls, fault.pattern, fault.reason = DETECTED, first_pattern[target], ""
        else:
            fault.cls, fault.reason = target_class.get(target, (UNDETECTED, "no class"))
    for fault in faults:
        if fault.cls == SHIFT:
            fault.pattern = 0

    write_outputs(args, model, context, faults, final, expected, sat_stats, disagreements, start)
    return 0


def same_signal(model, first, second):
    """Whether two nodes are one stem through buffers and branches."""
    def root(node):
        while model.kind[node] == capture.SOP and len(model.fanin[node]) == 1 and model.sop[node] == [[(0, False)]]:
            node = model.fanin[node][0]
        return node
    return root(first) == root(second)


class ShiftBench:
    """The shift test in the fault simulator, with scan-enable faults in lanes (lane 0 is the good machine).

    The test is pattern 0's load (the 0011 sequence) and its unload, during
    which pattern 1 loads.
    """

    def __init__(self, model, context, simulator, next_bits, pattern_inputs):
        self.model = model
        self.simulator = simulator
        chains = sorted(context["chains"], key=lambda chain: chain["index"])
        self.chains = chains
        self.cycles = cycles = max(chain["length"] for chain in chains)
        self.flops = flops = [flop for chain in chains for flop in chain["flops"]]
        self.index_of = {flop: index for index, flop in enumerate(flops)}
        self.place = {flop: (chain["index"], position) for chain in chains
                      for position, flop in enumerate(chain["flops"])}
        count = self.count = len(flops)
        c_int = ctypes.c_int
        self.flop_node = (c_int * count)(*[model.inputs[f"flop:{flop}"] for flop in flops])
        self.flop_chain = (c_int * count)()
        self.flop_position = (c_int * count)()
        self.chain_start = (c_int * len(chains))()
        self.chain_length = (c_int * len(chains))()
        self.chain_flops = (c_int * count)(*range(count))
        self.compare = (c_int * len(chains))()
        self.scan_in = (ctypes.c_ubyte * (len(chains) * 2 * cycles))()
        self.unload_in = (ctypes.c_ubyte * (len(chains) * cycles))()
        self.load0 = {}
        offset = 0
        for chain in chains:
            index = chain["index"]
            length = chain["length"]
            self.chain_start[index] = offset
            self.chain_length[index] = length
            self.compare[index] = length
            for position in range(length):
                self.flop_chain[offset + position] = index
                self.flop_position[offset + position] = position
            load0 = [int("0011"[position % 4]) for position in range(length)]
            self.load0[index] = load0
            load1 = [next_bits.get(model.inputs[f"flop:{flop}"], 0) for flop in chain["flops"]]
            for cycle in range(cycles):
                target = cycles - 1 - cycle
                self.scan_in[index * 2 * cycles + cycle] = load0[target] if target < length else 0
                self.scan_in[index * 2 * cycles + cycles + cycle] = load1[target] if target < length else 0
                self.unload_in[index * cycles + cycle] = load1[target] if target < length else 0
            offset += length
        data_inputs = [node for node in pattern_inputs if not model.input_name[node].startswith("flop:")]
        constants = [(model.inputs[name], value) for name, value in KINDS["capture clk_core"].items()]
        input_nodes = data_inputs + [node for node, _ in constants]
        phase_one = []
        phase_zero = []
        for node in data_inputs:
            bit = next_bits.get(node, 0)
            phase_one += [0, ALL if bit else 0]
            phase_zero += [ALL, 0 if bit else ALL]
        for _, value in constants:
            phase_one += [ALL if value else 0] * 2
            phase_zero += [0 if value else ALL] * 2
        self.inputs_count = len(input_nodes)
        self.input_array = (c_int * self.inputs_count)(*input_nodes)
        self.one_array = (ctypes.c_uint64 * (2 * self.inputs_count))(*phase_one)
        self.zero_array = (ctypes.c_uint64 * (2 * self.inputs_count))(*phase_zero)
        pin_node = context["pin_node"]
        self.pin_node = pin_node
        self.d_node = (c_int * count)(*[pin_node[(flop, "D")] for flop in flops])
        self.gate_of = {}
        for flop in flops:
            gates = context["flop_gates"].get(flop, [])
            if len(gates) > 1:
                fail(f"{flop} is behind {len(gates)} clock gates")
            self.gate_of[flop] = gates[0] if gates else None
        self.gate_node = (c_int * count)(*[pin_node[(self.gate_of[flop], "GATE")] if self.gate_of[flop] else 0
                                           for flop in flops])
        self.position_of = {node: position for position, node in enumerate(model.order)}
        simulator.good("capture clk_core", numpy.zeros(len(simulator.columns), dtype=numpy.uint64))
        simulator.lib.fs_shift.restype = ctypes.c_uint64

    def run(self, batch, init_one, init_zero, window):
        """batch: (flops that take D, flops clocked by their gate's enable) for lanes 1 on."""
        model = self.model
        take_d = (ctypes.c_uint64 * self.count)()
        gated = (ctypes.c_uint64 * self.count)()
        roots = set()
        for lane, (takers, gated_flops) in enumerate(batch, start=1):
            for flop in takers:
                take_d[self.index_of[flop]] |= 1 << lane
                roots.add(self.pin_node[(flop, "D")])
            for flop in gated_flops:
                gated[self.index_of[flop]] |= 1 << lane
                roots.add(self.pin_node[(self.gate_of[flop], "GATE")])
        cone = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in cone or model.kind[node] != capture.SOP:
                continue
            cone.add(node)
            stack.extend(model.fanin[node])
        ordered = sorted(cone, key=self.position_of.get)
        eval_array = (ctypes.c_int * max(1, len(ordered)))(*ordered)
        if window:
            cycles, scan_in, compare_from, phase_cycle = self.cycles, self.unload_in, 0, 0
        else:
            cycles, scan_in, compare_from, phase_cycle = 2 * self.cycles, self.scan_in, self.cycles, self.cycles
        return self.simulator.lib.fs_shift(
            self.count, self.flop_node, self.flop_chain, self.flop_position, len(self.chains), self.chain_start,
            self.chain_length, self.chain_flops, cycles, scan_in, compare_from, self.compare, self.inputs_count,
            self.input_array, self.one_array, self.zero_array, phase_cycle, self.d_node, take_d, gated,
            self.gate_node, len(ordered), eval_array, init_one, init_zero)

    def whole_test(self, targets, start_state=None):
        """Detected flag of each target over the whole shift test, from an unknown state or start_state."""
        init_one = (ctypes.c_uint64 * self.count)()
        init_zero = (ctypes.c_uint64 * self.count)()
        if start_state is not None:
            for index, flop in enumerate(self.flops):
                if start_state[flop]:
                    init_one[index] = ALL
                else:
                    init_zero[index] = ALL
        results = []
        for start in range(0, len(targets), WORD - 1):
            batch = targets[start:start + WORD - 1]
            detected = self.run(batch, init_one, init_zero, window=False)
            results += [bool(detected >> lane & 1) for lane in range(1, len(batch) + 1)]
        return results

    def unload_window(self, flops):
        """Single registers whose stuck scan enable the unload shows whatever their own value.

        The unload starts from pattern 0's loaded state, except that the
        register (tried at 0 and at 1 in two lanes) and every register after
        it in its chain are unknown, since the fault has changed them during
        the load. Registers before it, and other chains, hold their loaded bits.
        """
        base_one = (ctypes.c_uint64 * self.count)()
        base_zero = (ctypes.c_uint64 * self.count)()
        for index, flop in enumerate(self.flops):
            chain, position = self.place[flop]
            if self.load0[chain][position]:
                base_one[index] = ALL
            else:
                base_zero[index] = ALL
        results = []
        pairs = (WORD - 1) // 2
        for start in range(0, len(flops), pairs):
            batch = flops[start:start + pairs]
            init_one = (ctypes.c_uint64 * self.count)(*base_one)
            init_zero = (ctypes.c_uint64 * self.count)(*base_zero)
            lanes = []
            for pair, flop in enumerate(batch):
                low, high = 2 * pair + 1, 2 * pair + 2
                chain, position = self.place[flop]
                mask = ~((1 << low) | (1 << high)) & ALL
                offset = self.chain_start[chain]
                for later in range(position, self.chain_length[chain]):
                    init_one[offset + later] &= mask
                    init_zero[offset + later] &= mask
                index = self.index_of[flop]
                init_zero[index] |= 1 << low
                init_one[index] |= 1 << high
                lanes += [([flop], []), ([flop], [])]
            detected = self.run(lanes, init_one, init_zero, window=True)
            for pair in range(len(batch)):
                results.append(bool(detected >> (2 * pair + 1) & 1) and bool(detected >> (2 * pair + 2) & 1))
        return results


class EnableTree:
    """Flops that a stuck scan-enable node makes take D, and flops whose gate then follows its enable."""

    def __init__(self, model, context):
        pin_node = context["pin_node"]
        self.model = model
        self.sce_flop = {pin_node[(flop, "SCE")]: flop for flop in context["flops"]}
        self.sce_gate = {pin_node[(gate, "SCE")]: gate for gate in context["gate_enable"]}
        self.behind = defaultdict(list)
        for flop in context["flops"]:
            for gate in context["flop_gates"].get(flop, []):
                self.behind[gate].append(flop)

    def flops(self, node):
        from faults import single_literal
        takers, gated = set(), set()
        stack = [node]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in self.sce_flop:
                takers.add(self.sce_flop[item])
            if item in self.sce_gate:
                gated.update(self.behind[self.sce_gate[item]])
            for target in self.model.fanout[item]:
                if single_literal(self.model, target) is not None:
                    stack.append(target)
        return sorted(takers), sorted(gated)


def simulator_inputs(model):
    return [node for name, node in model.inputs.items() if name not in KINDS["capture clk_core"]]


def write_outputs(args, model, context, faults, final, expected, sat_stats, disagreements, start):
    work = args.work
    netlist_hash = hashlib.sha256(args.netlist.read_bytes()).hexdigest()
    chains = sorted(context["chains"], key=lambda chain: chain["index"])
    shift_cycles = max(chain["length"] for chain in chains)
    data_inputs = sorted(name for name in model.inputs if not name.startswith("flop:") and name not in
                         KINDS["capture clk_core"])
    outputs = [name for _, what, name in model.observe if what == "port"]
    po_node = {name: node for node, what, name in model.observe if what == "port"}
    flops = context["flops"]

    lines = [
        "# scan test patterns of bva, written by scripts/atpg/atpg.py",
        "format bva-scan-patterns 1",
        "design bva",
        f"netlist_sha256 {netlist_hash}",
        "shift_period_ns 40",
        f"shift_cycles {shift_cycles}",
    ]
    lines += [f"chain {chain['index']} {chain['clock']} {chain['length']}" for chain in chains]
    lines.append("inputs " + " ".join(data_inputs))
    lines.append("outputs " + " ".join(outputs))

    # pattern 0: the shift test, a 0011 sequence through every chain
    lines.append("pattern 0 shift")
    lines.append("pi " + "0" * len(data_inputs))
    for chain in chains:
        bits = "".join("0011"[position % 4] for position in range(chain["length"]))
        lines.append(f"load {chain['index']} {bits}")
    lines.append("po " + "X" * len(outputs))
    for chain in chains:
        bits = "".join("0011"[position % 4] for position in range(chain["length"]))
        lines.append(f"unload {chain['index']} {bits}")
    lines.append("end")

    column = {node: index for index, node in enumerate(simulator_inputs(model))}
    observe_index = {node: index for index, (node, _, _) in enumerate(model.observe)}
    po_columns = numpy.array([observe_index[po_node[name]] for name in outputs])
    pi_columns = numpy.array([column[model.inputs[name]] for name in data_inputs])
    load_columns = {chain["index"]: numpy.array([column[model.inputs[f"flop:{flop}"]] for flop in chain["flops"]])
                    for chain in chains}
    unload_columns = {chain["index"]: numpy.array([observe_index[flops[flop]["next"]] for flop in chain["flops"]])
                      for chain in chains}
    digits = numpy.frombuffer(b"01", dtype=numpy.uint8)

    def text(values):
        return values.tobytes().decode()

    masked = 0
    for number, ((kind, bits), (ones, zeros)) in enumerate(zip(final, expected), start=1):
        symbols = numpy.where(ones == 1, ord("1"), numpy.where(zeros == 1, ord("0"), ord("X"))).astype(numpy.uint8)
        lines.append(f"pattern {number} {kind}")
        lines.append("pi " + text(digits[bits[pi_columns]]))
        for chain in chains:
            lines.append(f"load {chain['index']} " + text(digits[bits[load_columns[chain['index']]]]))
        if kind.startswith("reset"):
            lines.append("po " + "X" * len(outputs))
        else:
            lines.append("po " + text(symbols[po_columns]))
        for chain in chains:
            unload = text(symbols[unload_columns[chain["index"]]])
            masked += unload.count("X")
            lines.append(f"unload {chain['index']} {unload}")
        lines.append("end")
    (work / "bva.pat").write_text("\n".join(lines) + "\n")

    with (work / "faults.txt").open("w") as channel:
        channel.write("# every stuck-at fault of the netlist, written by scripts/atpg/atpg.py\n")
        channel.write("# site value class first-pattern collapsed-class reason\n")
        for fault in faults:
            key = fault.key
            key_text = f"n{key[1]}.{key[2]}" if key[0] == "n" else "-"
            channel.write(f"{fault.name} {fault.value} {fault.cls} {fault.pattern} {key_text} {fault.reason}\n")

    counts = Counter(fault.cls for fault in faults)
    priority = {name: index for index, name in enumerate(CLASSES)}
    key_class = {}
    for fault in faults:
        current = key_class.get(fault.key)
        if current is None or priority[fault.cls] < priority[current]:
            key_class[fault.key] = fault.cls
    collapsed_counts = Counter(key_class.values())
    total = len(faults)
    detected = counts[DETECTED] + counts[SHIFT]
    excluded = counts[TIED] + counts[REDUNDANT]
    ctotal = len(key_class)
    cdetected = collapsed_counts[DETECTED] + collapsed_counts[SHIFT]
    cexcluded = collapsed_counts[TIED] + collapsed_counts[REDUNDANT]
    patterns = len(final) + 1
    cycles = shift_cycles + patterns * (shift_cycles + 3)
    reasons = Counter((fault.cls, re.sub(r" \(cycle \d+\)", "", fault.reason)) for fault in faults
                      if fault.cls not in (DETECTED,))
    report = {
        "netlist": str(args.netlist), "netlist_sha256": netlist_hash, "seed": args.seed, "threads": args.threads,
        "faults": total, "collapsed": ctotal,
        "classes": {name: counts[name] for name in CLASSES},
        "collapsed_classes": {name: collapsed_counts[name] for name in CLASSES},
        "fault_coverage": detected / total, "test_coverage": detected / (total - excluded),
        "collapsed_fault_coverage": cdetected / ctotal, "collapsed_test_coverage": cdetected / (ctotal - cexcluded),
        "patterns": patterns, "patterns_by_kind": dict(Counter(kind for kind, _ in final)),
        "tester_cycles": cycles, "test_time_ms": cycles * 40e-6,
        "masked_unload_bits": masked,
        "sat": dict(sat_stats), "disagreements": len(disagreements),
        "reasons": [{"class": cls, "reason": reason, "faults": count}
                    for (cls, reason), count in sorted(reasons.items(), key=lambda item: -item[1])],
        "seconds": round(time.monotonic() - start, 1),
    }
    (work / "coverage.json").write_text(json.dumps(report, indent=1) + "\n")
    log(f"faults {total} ({ctotal} collapsed): " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    log(f"fault coverage {100 * report['fault_coverage']:.2f}%, test coverage {100 * report['test_coverage']:.2f}% "
        f"(collapsed {100 * report['collapsed_fault_coverage']:.2f}% and {100 * report['collapsed_test_coverage']:.2f}%)")
    log(f"{patterns} patterns, {cycles} tester cycles, {report['test_time_ms']:.2f} ms at 25 MHz; "
        f"{report['seconds']:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
