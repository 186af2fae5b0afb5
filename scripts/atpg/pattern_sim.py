#!/usr/bin/env python3
"""Gate-level simulation of scan test patterns, with flipped-bit and stuck-at self-tests."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_pattern_tb.sv"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
CELL_MODELS = [
    PDK / "libs.ref" / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    PDK / "libs.ref" / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_MODEL = PDK / "libs.ref" / "sky130_sram_macros" / "verilog" / f"{SRAM_MASTER}.v"
SRAM_OUTPUTS = {"dout0", "dout1"}
CHAINS = 8
PERIOD_NS = 40
KINDS = {
    ("shift", None): 0,
    ("capture", "clk_core"): 1,
    ("capture", "clk_link"): 2,
    ("reset", "rst_core_n"): 3,
    ("reset", "rst_link_n"): 4,
}
# driven by the test protocol, never by a 'pi' string
PROTOCOL_PORTS = {"clk_core", "clk_link", "rst_core_n", "rst_link_n", "scan_en", "test_mode", "scan_in"}
SUMMARY = re.compile(r"scan patterns: (\d+) patterns, (\d+) bits compared, (\d+) mismatches, (\d+) patterns failed")
FAILURE = re.compile(r"scan patterns: pattern (\d+) fails, (\d+) mismatches, first at (.*)")
PREFIX = "pattern_sim"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_chains(path):
    chains = json.loads(path.read_text())["chains"]
    by_index = {chain["index"]: chain for chain in chains}
    if sorted(by_index) != list(range(CHAINS)):
        fail(f"{path} has chains {sorted(by_index)}, not 0 to {CHAINS - 1}")
    for chain in chains:
        if chain["length"] < 1 or chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} in {path}: length {chain['length']} for {len(chain['flops'])} flops")
    return by_index


def netlist_ports(text):
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    ports = {}
    for match in declaration.finditer(text):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            ports[name.strip()] = (direction, None if high is None else (int(high), int(low)))
    return ports


def port_bits(ports, direction):
    bits = set()
    for name, (kind, width) in ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.add(name)
        else:
            high, low = width
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return bits


def split_bit(name):
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"bad port name {name}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


# pattern file

def read_patterns(path, chains):
    header = {"chains": {}}
    patterns = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = f"{path}:{number}"
        if key == "pattern":
            if current is not None:
                fail(f"{where}: pattern {current['number']} has no 'end'")
            if len(words) not in (3, 4) or not words[1].isdigit():
                fail(f"{where}: bad pattern line")
            kind = (words[2], words[3] if len(words) == 4 else None)
            if kind not in KINDS:
                fail(f"{where}: unknown kind {' '.join(words[2:])}")
            if int(words[1]) != len(patterns):
                fail(f"{where}: pattern {words[1]} where {len(patterns)} is due")
            current = {"number": int(words[1]), "kind": KINDS[kind], "load": {}, "unload": {}}
        elif key in ("pi", "po"):
            if current is None or len(words) != 2:
                fail(f"{where}: bad {key} line")
            current[key] = words[1]
        elif key in ("load", "unload") and current is not None:
            if len(words) != 3 or not words[1].isdigit():
                fail(f"{where}: bad {key} line")
            current[key][int(words[1])] = words[2]
        elif key == "end":
            check_pattern(current, header, chains, where)
            patterns.append(current)
            current = None
        elif key == "chain":
            if len(words) != 4:
                fail(f"{where}: bad chain line")
            header["chains"][int(words[1])] = (words[2], int(words[3]))
        elif key in ("inputs", "outputs"):
            header[key] = words[1:]
        elif key in ("format", "design", "netlist_sha256", "shift_period_ns", "shift_cycles"):
            header[key] = " ".join(words[1:])
        else:
            fail(f"{where}: unknown line '{key}'")
    if current is not None:
        fail(f"{path}: pattern {current['number']} has no 'end'")
    if not patterns:
        fail(f"{path} holds no patterns")
    return header, patterns


def check_header(header, path, chains, ports, netlist_hash):
    for key in ("format", "design", "netlist_sha256", "shift_period_ns", "shift_cycles", "inputs", "outputs"):
        if key not in header:
            fail(f"{path} has no '{key}' line")
    if header["format"] != "bva-scan-patterns 1":
        fail(f"{path}: format '{header['format']}' is not bva-scan-patterns 1")
    if header["shift_period_ns"] != str(PERIOD_NS):
        fail(f"{path}: shift period {header['shift_period_ns']} ns, the testbench runs {PERIOD_NS} ns")
    if header["netlist_sha256"] != netlist_hash:
        fail(f"{path} was made for netlist {header['netlist_sha256'][:16]}..., not this one ({netlist_hash[:16]}...)")
    for index in range(CHAINS):
        clock, length = chains[index]["clock"], chains[index]["length"]
        if header["chains"].get(index) != (clock, length):
            fail(f"{path}: chain {index} is {header['chains'].get(index)}, the chain record says {(clock, length)}")
    longest = max(chain["length"] for chain in chains.values())
    if int(header["shift_cycles"]) != longest:
        fail(f"{path}: shift_cycles {header['shift_cycles']}, the longest chain has {longest} flops")

    inputs = port_bits(ports, "input")
    outputs = port_bits(ports, "output")
    for name in header["inputs"]:
        if name not in inputs or split_bit(name)[0] in PROTOCOL_PORTS:
            fail(f"{path}: '{name}' is no data input of the netlist")
    for name in header["outputs"]:
        if name not in outputs or split_bit(name)[0] == "scan_out":
            fail(f"{path}: '{name}' is no data output of the netlist")
    for key in ("inputs", "outputs"):
        if len(set(header[key])) != len(header[key]):
            fail(f"{path}: '{key}' names a port twice")


def check_pattern(pattern, header, chains, where):
    if pattern is None:
        fail(f"{where}: 'end' outside a pattern")
    number = pattern["number"]
    for key, names, alphabet in (("pi", "inputs", "01"), ("po", "outputs", "01X")):
        value = pattern.get(key)
        if value is None:
            fail(f"{where}: pattern {number} has no {key} line")
        if len(value) != len(header.get(names, [])) or value.strip(alphabet):
            fail(f"{where}: pattern {number}: {key} does not fit '{names}'")
    for key, alphabet in (("load", "01"), ("unload", "01X")):
        if sorted(pattern[key]) != list(range(CHAINS)):
            fail(f"{where}: pattern {number} has {key} lines for chains {sorted(pattern[key])}")
        for index, value in pattern[key].items():
            if len(value) != chains[index]["length"] or value.strip(alphabet):
                fail(f"{where}: pattern {number}: {key} of chain {index} is not {chains[index]['length']} "
                     f"characters over {alphabet}")


def flip_pattern_file(source, target, spec, chains):
    try:
        number, chain, flop = (int(field) for field in spec.split(":"))
    except ValueError:
        fail(f"--flip takes PATTERN:CHAIN:FLOP, not {spec}")
    if chain not in chains or not 0 <= flop < chains[chain]["length"]:
        fail(f"--flip {spec}: no flop {flop} in chain {chain}")
    lines = source.read_text().splitlines(keepends=True)
    pattern = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["pattern"]:
            pattern = int(words[1])
        elif words[:2] == ["unload", str(chain)] and pattern == number:
            bits = list(words[2])
            if bits[flop] not in "01":
                fail(f"--flip {spec}: that expected bit is {bits[flop]}, choose a compared one")
            bits[flop] = "1" if bits[flop] == "0" else "0"
            lines[index] = f"unload {chain} {''.join(bits)}\n"
            target.write_text("".join(lines))
            return number
    fail(f"--flip {spec}: no unload line for chain {chain} in pattern {number}")


# run data

class Stream:
    def __init__(self, patterns, chains, shift_cycles, keep):
        self.patterns = patterns
        self.keep = keep
        self.lengths = [chains[index]["length"] for index in range(CHAINS)]
        self.shift_cycles = shift_cycles
        self.loads = {}
        self.unloads = {}

    def interleave(self, columns):
        return [sum(column[cycle] << chain for chain, column in enumerate(columns))
                for cycle in range(self.shift_cycles)]

    def load(self, number):
        # the first bit in is the last flop's; short chains get their zero padding first
        if number not in self.loads:
            columns = []
            for chain, length in enumerate(self.lengths):
                value = self.patterns[number]["load"][chain] + "0" * (self.shift_cycles - length)
                columns.append([int(bit) for bit in reversed(value)])
            self.loads[number] = self.interleave(columns)
        return self.loads[number]

    def unload(self, number):
        if number not in self.unloads:
            expected, mask = [], []
            for chain, length in enumerate(self.lengths):
                value = self.patterns[number]["unload"][chain][::-1] + "X" * (self.shift_cycles - length)
                expected.append([1 if bit == "1" else 0 for bit in value])
                mask.append([0 if bit == "X" else 1 for bit in value])
            self.unloads[number] = [high << 16 | low << 8
                                    for high, low in zip(self.interleave(mask), self.interleave(expected))]
        return self.unloads[number]

    def words(self, selection):
        idle = [0] * self.shift_cycles
        for position in range(len(selection) + 1):
            load = self.load(selection[position]) if position < len(selection) else idle
            unload = self.unload(selection[position - 1]) if position > 0 else idle
            for cycle in range(self.shift_cycles):
                yield load[cycle] | unload[cycle]
            if not self.keep and position > 0:
                self.loads.pop(selection[position - 1], None)
                self.unloads.pop(selection[position - 1], None)


def bits_to_hex(bits, width):
    value = sum(1 << index for index, bit in enumerate(bits) if bit == "1")
    return f"{value:0{(width + 3) // 4}x}"


def sv_name(name):
    return name + " " if name.startswith("\\") else name


def write_run(work, header, stream, selection, chains, srams, stop_at_fail):
    work.mkdir(parents=True, exist_ok=True)
    patterns = stream.patterns
    inputs = header["inputs"]
    outputs = header["outputs"]
    input_width = max(len(inputs), 1)
    output_width = max(len(outputs), 1)

    with (work / "scan_pattern_shift.hex").open("w") as stream_file:
        stream_file.writelines(f"{word:06x}\n" for word in stream.words(selection))
    with (work / "scan_pattern_inputs.hex").open("w") as stream_file:
        for number in selection:
            stream_file.write(bits_to_hex(patterns[number]["pi"], input_width) + "\n")
    with (work / "scan_pattern_outputs.hex").open("w") as stream_file:
        for number in selection:
            po = patterns[number]["po"]
            expected = ["1" if bit == "1" else "0" for bit in po] + ["0"] * (output_width - len(po))
            mask = ["0" if bit == "X" else "1" for bit in po] + ["0"] * (output_width - len(po))
            stream_file.write(bits_to_hex(expected + mask, 2 * output_width) + "\n")
    with (work / "scan_pattern_info.hex").open("w") as stream_file:
        for number in selection:
            stream_file.write(f"{number << 4 | patterns[number]['kind']:08x}\n")

    lengths = ", ".join(str(chains[index]["length"]) for index in range(CHAINS))
    names = ", ".join(f'"{name}"' for name in outputs) or '""'
    lines = [
        "// generated by scripts/atpg/pattern_sim.py",
        f"localparam int PATTERNS = {len(selection)};",
        f"localparam int SHIFT_CYCLES = {stream.shift_cycles};",
        f"localparam int INPUTS = {input_width};",
        f"localparam int OUTPUTS = {output_width};",
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};",
        f"localparam bit STOP_AT_FAIL = 1'b{int(stop_at_fail)};",
        f"localparam string OUTPUT_NAME [{output_width}] = '{{{names}}};",
        "",
        f"task automatic apply_inputs(input logic [{input_width - 1}:0] value);",
    ]
    lines += [f"  {name} = value[{index}];" for index, name in enumerate(inputs)]
    lines += [
        "endtask",
        "",
        f"function automatic logic [{output_width - 1}:0] sample_outputs();",
        f"  logic [{output_width - 1}:0] value;",
        "  value = '0;",
    ]
    lines += [f"  value[{index}] = {name};" for index, name in enumerate(outputs)]
    lines += ["  return value;", "endfunction", ""]
    # the SRAM model reports every access
    lines += [f"defparam dut.{sv_name(name)}.VERBOSE = 0;" for name in srams]
    (work / "scan_pattern_setup.svh").write_text("\n".join(lines) + "\n")


def sram_instances(text):
    pattern = re.compile(rf"^\s*{SRAM_MASTER}\s+(\\\S+|[\w$]+)\s*\(", re.M)
    return [match.group(1) for match in pattern.finditer(text)]


def simulate(work, netlist, simulator, timeout):
    files = work / "scan_pattern.f"
    files.write_text("\n".join(
        ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{work}"]
        + [str(path) for path in CELL_MODELS + [SRAM_MODEL, netlist, BENCH]]) + "\n")
    command = shlex.split(simulator) + ["-f", str(files)]
    log = work / "scan_pattern.log"
    start = time.monotonic()
    try:
        with log.open("w") as channel:
            process = subprocess.Popen(command, cwd=work, stdout=channel, stderr=subprocess.STDOUT,
                                       start_new_session=True)
    except FileNotFoundError as error:
        fail(f"simulator not found: {error}")
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        # the simulator runs its build in child processes, so end the whole group
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"simulation ran past {timeout} s; see {log}")
    seconds = time.monotonic() - start

    summary = None
    failures = []
    for line in log.read_text(errors="replace").splitlines():
        match = FAILURE.search(line)
        if match:
            failures.append((int(match.group(1)), int(match.group(2)), match.group(3).strip()))
        match = SUMMARY.search(line)
        if match:
            summary = tuple(int(field) for field in match.groups())
    if summary is None:
        fail(f"the log has no summary line (exit {returncode}); see {log}")
    patterns, compared, mismatches, failed = summary
    if failed != len(failures):
        fail(f"the log names {len(failures)} failed patterns, its summary {failed}; see {log}")
    if (failed != 0) != (returncode != 0):
        fail(f"simulator exit {returncode} with {failed} failed patterns; see {log}")
    return {"patterns": patterns, "compared": compared, "mismatches": mismatches, "failures": failures,
            "seconds": seconds, "log": log}


# fault injection

class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.ports = netlist_ports(self.text)
        self.instances = {}
        instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        for match in instance.finditer(self.text):
            if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = match.group(2).lstrip("\\")
            self.instances[name] = (match.group(1), match.end())
        if not self.instances:
            fail(f"no cell instances in {path}")
        self.body_start = min(start for _, start in self.instances.values())
        self.body_start = self.text.rindex("\n", 0, self.body_start) + 1
        self.body_end = self.text.rindex("endmodule")

        self.outputs = {SRAM_MASTER: SRAM_OUTPUTS}
        models = CELL_MODELS[1].read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", models, re.M | re.S):
            pins = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)\s*;", match.group(2), re.M))
            self.outputs.setdefault(match.group(1), set()).update(pins)

    def cell_outputs(self, master):
        if master not in self.outputs:
            fail(f"no model of cell {master}, so the direction of its pins is unknown")
        return self.outputs[master]

    def connection(self, instance, pin):
        if instance not in self.instances:
            fail(f"no instance {instance} in {self.path}")
        master, start = self.instances[instance]
        end = self.text.index(");", start)
        for match in re.finditer(r"\.(\w+)\s*\(", self.text[start:end]):
            if match.group(1) != pin:
                continue
            position = start + match.end()
            net_start = position
            while self.text[position] != ")":
                if self.text[position] == "\\":
                    while not self.text[position].isspace():
                        position += 1
                position += 1
            return master, net_start, position
        fail(f"instance {instance} ({master}) has no pin {pin}")

    def inject(self, site, value):
        if "/" in site:
            instance, pin = site.rsplit("/", 1)
            master, start, end = self.connection(instance, pin)
            net = self.text[start:end].strip()
            if net.startswith("{"):
                fail(f"{site} is a bus; stuck-at faults on bus pins are not supported")
            if pin not in self.cell_outputs(master):
                return self.text[:start] + f"1'b{value}" + self.text[end:], f"input pin tied to 1'b{value}"
            if not net:
                fail(f"{site} is unconnected")
            edited = self.text[:start] + self.text[end:self.body_end]
            return (edited + f" assign {sv_name(net)} = 1'b{value};\n" + self.text[self.body_end:],
                    f"output pin open, net {net} driven to 1'b{value}")

        port, bit = split_bit(site)
        if port not in self.ports:
            fail(f"no port {port} in {self.path}")
        direction, width = self.ports[port]
        if (width is None) != (bit is None) or (bit is not None and site not in port_bits(self.ports, direction)):
            fail(f"{site} is no bit of port {port}")
        select = r"(?![\w$])(?!\s*\[)" if bit is None else rf"\s*\[\s*{bit}\s*\]"
        reference = re.compile(rf"(?<=[\s(,{{]){re.escape(port)}{select}")
        body = self.text[self.body_start:self.body_end]
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{self.path} has assign statements, which port faults do not handle")
        if direction == "input":
            body, count = reference.subn(f"1'b{value}", body)
            if count == 0:
                fail(f"input {site} drives nothing")
            return (self.text[:self.body_start] + body + self.text[self.body_end:],
                    f"{count} loads tied to 1'b{value}")
        if direction != "output":
            fail(f"{site} is an {direction} port")
        wire = re.sub(r"\W", "_", site).strip("_") + "_stuck"
        while re.search(rf"(?<![\w$]){wire}(?![\w$])", self.text):
            wire += "_"
        body, count = reference.subn(wire, body)
        if count == 0:
            fail(f"output {site} has no driver")
        return (self.text[:self.body_start] + f" wire {wire};\n" + body + f" assign {site} = 1'b{value};\n"
                + self.text[self.body_end:], f"{count} connections moved to wire {wire}, port tied to 1'b{value}")


def parse_site(spec):
    site, separator, value = spec.rpartition(":")
    if not separator or value not in ("0", "1") or not site:
        fail(f"a fault is SITE:0 or SITE:1, not {spec}")
    return site, value


def parse_list(text, count):
    numbers = []
    for field in text.split(","):
        field = field.strip()
        if not field:
            continue
        low, _, high = field.partition("-")
        try:
            numbers.extend(range(int(low), int(high or low) + 1))
        except ValueError:
            fail(f"bad pattern list '{text}'")
    if not numbers or any(not 0 <= number < count for number in numbers):
        fail(f"pattern list '{text}' is empty or outside 0 to {count - 1}")
    return numbers


def run_fault(netlist, site, value, selection, work, args, header, stream, chains, srams, keep=True):
    text, change = netlist.inject(site, value)
    work.mkdir(parents=True, exist_ok=True)
    faulty = work / "fault.v"
    faulty.write_text(text)
    write_run(work, header, stream, selection, chains, srams, stop_at_fail=True)
    try:
        result = simulate(work, faulty, args.simulator, args.timeout)
    finally:
        if not keep:
            for path in [faulty] + list(work.glob("*.hex")):
                path.unlink(missing_ok=True)
    return change, result


def fault_outcome(result):
    if result["failures"]:
        number, count, where = result["failures"][0]
        return f"detected by pattern {number} ({where})"
    return f"not detected by {result['patterns']} patterns ({result['compared']} bits compared)"


# modes

def slices(selection, jobs):
    jobs = max(1, min(jobs, len(selection)))
    size, extra = divmod(len(selection), jobs)
    start = 0
    for index in range(jobs):
        end = start + size + (1 if index < extra else 0)
        yield selection[start:end]
        start = end


def run_patterns(args, header, stream, selection, chains, srams, netlist):
    shift_cycles = stream.shift_cycles
    parts = list(slices(selection, args.jobs))
    works = [args.work / f"slice{index}" if len(parts) > 1 else args.work for index in range(len(parts))]
    for work in works:
        if work.exists() and work != args.work:
            shutil.rmtree(work)
    print(f"{PREFIX}: {len(selection)} patterns in {len(parts)} slices, "
          f"{shift_cycles + len(selection) * (shift_cycles + 3)} tester cycles")

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(parts)) as pool:
        def one(index):
            write_run(works[index], header, stream, parts[index], chains, srams, stop_at_fail=False)
            return simulate(works[index], netlist, args.simulator, args.timeout)
        futures = [pool.submit(one, index) for index in range(len(parts))]
        results = []
        errors = []
        for index, future in enumerate(futures):
            try:
                results.append(future.result())
            except Failure as error:
                errors.append(f"slice {index}: {error}")
    seconds = time.monotonic() - start
    if errors:
        fail("; ".join(errors))

    simulated_cycles = 0
    for part, result in zip(parts, results):
        cycles = shift_cycles + len(part) * (shift_cycles + 3)
        simulated_cycles += cycles
        if result["patterns"] != len(part):
            fail(f"patterns {part[0]} to {part[-1]}: the log reports {result['patterns']} patterns, not {len(part)}")
        print(f"patterns {part[0]:5d} to {part[-1]:5d}  cycles {cycles:8d}  compared {result['compared']:9d}  "
              f"mismatches {result['mismatches']:6d}  {result['seconds']:7.1f} s  "
              f"{cycles / result['seconds']:7.0f} cycles/s")
    failures = [failure for result in results for failure in result["failures"]]
    for number, count, where in failures:
        print(f"pattern {number} fails: {count} mismatches, first at {where}")
    compared = sum(result["compared"] for result in results)
    mismatches = sum(result["mismatches"] for result in results)
    print(f"{PREFIX}: {len(selection)} patterns, {compared} bits compared, {mismatches} mismatches, "
          f"{len(failures)} patterns failed; {simulated_cycles} cycles in {seconds:.1f} s "
          f"({simulated_cycles / seconds:.0f} cycles/s)")
    if compared == 0:
        fail("no bit was compared")
    return failures


def run_faults(args, header, stream, patterns, chains, srams, netlist):
    faults = []
    for number, line in enumerate(args.faults.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in ("0", "1"):
            fail(f"{args.faults}:{number}: want SITE VALUE PATTERNS")
        faults.append((words[0], words[1], parse_list(words[2], len(patterns))))
    if not faults:
        fail(f"{args.faults} lists no faults")
    report = args.report or args.work / "faults.txt"
    print(f"{PREFIX}: {len(faults)} faults from {args.faults}, {args.jobs} at a time")

    def one(index):
        site, value, selection = faults[index]
        try:
            _, result = run_fault(netlist, site, value, selection, args.work / "faults" / str(index), args,
                                  header, stream, chains, srams, keep=False)
            return ("detected" if result["failures"] else "not detected"), f"{site} {value} {fault_outcome(result)}"
        except Failure as error:
            return "error", f"{site} {value} error: {error}"

    start = time.monotonic()
    # pattern data are built once, before the threads share them
    for _, _, selection in faults:
        for number in selection:
            stream.load(number)
            stream.unload(number)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(one, range(len(faults))))
    seconds = time.monotonic() - start
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("".join(f"{line}\n" for _, line in outcomes))
    counts = {state: sum(1 for outcome, _ in outcomes if outcome == state)
              for state in ("detected", "not detected", "error")}
    missed = [line for outcome, line in outcomes if outcome != "detected"]
    for line in missed[:20]:
        print(line)
    if len(missed) > 20:
        print(f"... and {len(missed) - 20} more in {report}")
    print(f"{PREFIX}: {len(faults)} faults, {counts['detected']} detected, {counts['not detected']} not detected, "
          f"{counts['error']} errors in {seconds:.0f} s; report {report}")
    if counts["error"]:
        return 2
    return 1 if counts["not detected"] else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json of the same layout")
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder for the run")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list follows it")
    parser.add_argument("--first", type=int, default=0, help="first pattern to simulate")
    parser.add_argument("--count", type=int, help="number of patterns to simulate (default: to the end)")
    parser.add_argument("--only", help="comma-separated pattern numbers (a-b for a range), in place of --first/--count")
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--flip", metavar="PATTERN:CHAIN:FLOP",
                        help="invert one expected unload bit in a copy of the patterns; passes only if that pattern fails")
    parser.add_argument("--fault", metavar="SITE:VALUE",
                        help="stuck-at fault in a copy of the netlist; exit 0 if detected, 1 if not, 2 on errors")
    parser.add_argument("--faults", type=Path, metavar="FILE", help="lines of SITE VALUE PATTERNS, run --jobs at a time")
    parser.add_argument("--report", type=Path, help="result of each fault of --faults (default WORK/faults.txt)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one simulation")
    args = parser.parse_args()

    checks = args.fault is not None or args.faults is not None
    try:
        for path in [args.netlist, args.chains, args.patterns, BENCH, SRAM_MODEL] + CELL_MODELS \
                + ([args.faults] if args.faults else []):
            if not path.is_file():
                fail(f"missing {path}")
        if sum(option is not None for option in (args.flip, args.fault, args.faults)) > 1:
            fail("--flip, --fault and --faults go one at a time")
        if args.jobs < 1:
            fail("--jobs must be 1 or more")
        args.work.mkdir(parents=True, exist_ok=True)
        args.work = args.work.resolve()
        netlist_path = args.netlist.resolve()

        chains = read_chains(args.chains)
        patterns_path = args.patterns
        if args.flip:
            patterns_path = args.work / "flipped.pat"
            flip_pattern_file(args.patterns, patterns_path, args.flip, chains)
            print(f"{PREFIX}: expected bit {args.flip} inverted in {patterns_path}")
        netlist = Netlist(netlist_path)
        header, patterns = read_patterns(patterns_path, chains)
        check_header(header, patterns_path, chains, netlist.ports, sha256(netlist_path))
        srams = sram_instances(netlist.text)
        stream = Stream(patterns, chains, int(header["shift_cycles"]), keep=checks)

        if args.only:
            selection = parse_list(args.only, len(patterns))
        else:
            end = len(patterns) if args.count is None else args.first + args.count
            if not 0 <= args.first < end <= len(patterns):
                fail(f"--first {args.first} --count {args.count} is outside the {len(patterns)} patterns")
            selection = list(range(args.first, end))

        if args.faults:
            return run_faults(args, header, stream, patterns, chains, srams, netlist)

        if args.fault:
            site, value = parse_site(args.fault)
            change, result = run_fault(netlist, site, value, selection, args.work, args, header, stream, chains,
                                       srams)
            outcome = fault_outcome(result)
            (args.work / "fault.txt").write_text(f"{site} {value} {outcome}\n{change}\n")
            print(f"{PREFIX}: {site} stuck at {value}: {outcome}")
            return 0 if result["failures"] else 1

        failures = run_patterns(args, header, stream, selection, chains, srams, netlist_path)
        if args.flip:
            number = int(args.flip.split(":")[0])
            if number not in selection:
                fail(f"pattern {number} of --flip was not simulated")
            _, chain, flop = args.flip.split(":")
            if [failure[0] for failure in failures] == [number] and failures[0][1] == 1 \
                    and failures[0][2].startswith(f"chain {chain} flop {flop} "):
                print(f"{PREFIX}: pattern {number} alone failed, on the inverted bit: the check works")
                return 0
            print(f"{PREFIX}: FAIL, with bit {args.flip} inverted, patterns {[failure[0] for failure in failures]} failed")
            return 1
        if failures:
            print(f"{PREFIX}: FAIL, {len(failures)} patterns failed")
            return 1
        print(f"{PREFIX}: pass")
        return 0
    except Failure as error:
        print(f"{PREFIX}: error: {error}", file=sys.stderr)
        return 2 if checks else 1


if __name__ == "__main__":
    sys.exit(main())
