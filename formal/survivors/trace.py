#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys


def read_vcd(path):
    codes, values = {}, {}
    step = -1
    with open(path) as f:
        for line in f:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$var":
                codes.setdefault(parts[3], []).append(parts[4])
            elif parts[0].startswith("#"):
                step += 1
            elif parts[0][0] in "01xz" and len(parts) == 1:
                for name in codes.get(parts[0][1:], []):
                    values.setdefault(name, {})[step] = parts[0][0]
            elif parts[0][0] == "b":
                for name in codes.get(parts[1], []):
                    values.setdefault(name, {})[step] = parts[0][1:]
    return values, step + 1


def at(history, step):
    value = None
    for s in sorted(history):
        if s > step:
            break
        value = history[s]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("engine")
    args = parser.parse_args()
    run = args.run

    latches = int(open(f"{run}/miter.aig", "rb").readline().split()[3])
    # the first line holds the latches of the network that ABC reduced; every
    # latch starts at 0, so it is written again for the full network
    lines = [line.strip() for line in open(f"{run}/cex_{args.engine}.aiw")]
    frames = [line for line in lines[1:] if line and not line.startswith("#") and line != "."]
    with open(f"{run}/cex.aiw", "w") as f:
        f.write("1\nb0\n" + "0" * latches + "\n" + "\n".join(frames) + "\n.\n")
    subprocess.run(["yosys-witness", "aiw2yw", f"{run}/cex.aiw", f"{run}/miter.ywa",
                    f"{run}/cex.yw"], check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["yosys", "-q", "-p", f"read_rtlil {run}/miter.il; "
                    f"sim -r {run}/cex.yw -vcd {run}/cex.vcd -w miter"],
                   check=True, stdout=subprocess.DEVNULL)

    values, _ = read_vcd(f"{run}/cex.vcd")
    source = f"{run}/watch.json" if os.path.exists(f"{run}/watch.json") else f"{run}/gold.json"
    ports = json.load(open(source))["modules"]["bva"]["ports"]
    outputs = {n for n, p in ports.items() if p["direction"] == "output"}
    cuts = {}
    for line in open(f"{run}/cut.txt"):
        index, cell, *names = line.split()
        cuts[index] = names[0] if names else cell
    print(f"{len(frames)} frames")
    shown = ("rst_core_n", "rst_link_n", "tick_core", "tick_link", "s_axis_tvalid", "m_axis_tready")
    # the simulation writes two time points a step
    for frame in range(len(frames)):
        step = 2 * frame
        inputs = " ".join(f"{n}={at(values[f'in_{n}'], step)}" for n in shown if f"in_{n}" in values)
        print(f"frame {frame}: {inputs}")
        changes = []
        for port in sorted(outputs):
            if f"gold.{port}" not in values or f"gate.{port}" not in values:
                continue
            name = f"gold.{port}"
            a = at(values[name], step)
            b = at(values[f"gate.{port}"], step)
            if a != b:
                label = re.sub(r"^(cut\d+)", lambda m: cuts.get(m.group(1), m.group(1)) + " ", port)
                changes.append(f"{label} gold={a} mutant={b}")
        for c in changes[:20]:
            print("   differs:", c)
    return 0


if __name__ == "__main__":
    sys.exit(main())
