#!/usr/bin/env python3
"""Break-even group size of a clock gate, from the kit's typical Liberty."""

import argparse
import bisect
import glob
import gzip
import itertools
import os
import re
import sys

GATE = "ICGx2_ASAP7_75t_L"
FLOPS = ["SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_SL", "SDFHx2_ASAP7_75t_R",
         "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_R"]
CLOCKS = [("clk_samp", 1.25e9), ("clk_half", 0.625e9), ("clk_qtr", 0.3125e9)]
SHARES = [("1/64", 1 / 64), ("0.1", 0.1), ("0.3", 0.3), ("0.5", 0.5)]
VOLTAGE = 0.7
TEXTS = {}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!+\-*]+|[(){};:,]')


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse(text):
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = args
                position = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise Failure(f"Liberty parse stopped at token {token!r}")
    return root


# the text of one cell, taken from the first TT Liberty file that has it
def find_cell(folder, name):
    header = re.compile(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", re.M)
    for path in sorted(glob.glob(os.path.join(folder, "*TT*.lib*")), key=lambda path: ("_SEQ_" not in path, path)):
        if path not in TEXTS:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                TEXTS[path] = file.read()
        text = TEXTS[path]
        match = header.search(text)
        if not match:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        position = match.end() - 1 + brace.end()
        cell = parse(text[match.start():position]).groups[0]
        return cell, os.path.basename(path)
    raise Failure(f"cell {name} is in no TT Liberty file of {folder}")


def interpolate(axis, values, point):
    if len(values) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


def table_value(group, slew, load):
    numbers = lambda text: [float(item) for item in text.replace('"', "").split(",") if item.strip()]
    rows = [numbers(row) for row in group.attributes["values"]]
    first = numbers(group.attributes["index_1"][0]) if "index_1" in group.attributes else [0.0]
    if len(rows) == 1:
        return interpolate(first, rows[0], slew)
    second = numbers(group.attributes["index_2"][0])
    column = [interpolate(second, row, load) for row in rows]
    return interpolate(first, column, slew)


# Probability that a when condition holds, the pins being independent as the timer takes them.
def probability(condition, chances):
    if not condition:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    missing = [name for name in names if name not in chances]
    if missing:
        raise Failure(f"no state given for pin {', '.join(missing)} in when {condition!r}")
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= chances[name] if value else 1.0 - chances[name]
        if weight and eval(expression, {}, dict(zip(names, values))):
            total += weight
    return total


# Energy in fJ of one rise and one fall of CLK, the VDD and VSS groups added as in the sign-off's power analysis.
def clock_energy(cell, pin_name, related, chances, slew, load):
    energy = 0.0
    pins = {group.args[0]: group for group in cell.find("pin")}
    if pin_name not in pins:
        raise Failure(f"{cell.args[0]} has no pin {pin_name}")
    owners = [pins[pin_name]] if related is None else [pins[name] for name in pins if name != pin_name]
    for owner in owners:
        for power in owner.find("internal_power"):
            if related is not None and power.attributes.get("related_pin") != related:
                continue
            weight = probability(power.attributes.get("when", ""), chances)
            for edge in ("rise_power", "fall_power"):
                for table in power.find(edge):
                    energy += weight * table_value(table, slew, load)
    return energy


def capacitance(cell, pin_name):
    pin = cell.find("pin", pin_name)
    if not pin or "capacitance" not in pin[0].attributes:
        raise Failure(f"{cell.args[0]} has no capacitance on pin {pin_name}")
    return float(pin[0].attributes["capacitance"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--gate", default=GATE)
    parser.add_argument("--flops", nargs="+", default=FLOPS)
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the pins, ps")
    parser.add_argument("--load", type=float, default=11.52, help="load on the gated clock, fF")
    args = parser.parse_args()

    squared = VOLTAGE ** 2
    try:
        gate, gate_file = find_cell(args.lib_dir, args.gate)
        gate_pin = capacitance(gate, "CLK")
        held = {"CLK": 0.5, "ENA": 0.0, "SE": 0.0, "GCLK": 0.0}
        open_gate = {"CLK": 0.5, "ENA": 1.0, "SE": 0.0, "GCLK": 0.5}
        gate_held = clock_energy(gate, "CLK", None, held, args.slew, args.load)
        gate_open = gate_open_pin = clock_energy(gate, "CLK", None, open_gate, args.slew, args.load)
        gate_open += clock_energy(gate, "CLK", "CLK", open_gate, args.slew, args.load)
        flops = []
        for name in args.flops:
            flop, flop_file = find_cell(args.lib_dir, name)
            chances = {"CLK": 0.5, "D": 0.5, "SE": 0.0, "SI": 0.5, "QN": 0.5, "Q": 0.5, "RESETN": 1.0, "SETN": 1.0}
            flops.append((name, flop_file, capacitance(flop, "CLK"), clock_energy(flop, "CLK", None, chances, args.slew, args.load)))
    except Failure as failure:
        print(f"GATE BREAK-EVEN FAIL: {failure}", file=sys.stderr)
        return 1

    print(f"Typical Liberty of {args.lib_dir}, {VOLTAGE} V, clock slew {args.slew:g} ps, gated load {args.load:g} fF")
    print("Energies per clock cycle (one rise and one fall), fJ; a pin's switching is C V^2 a cycle\n")
    print(f"{'cell':<26} {'file':<44} {'CLK pin fF':>10} {'switching':>9} {'internal':>9}")
    gate_switching = gate_pin * squared
    print(f"{args.gate + ' held':<26} {gate_file:<44} {gate_pin:>10.4f} {gate_switching:>9.4f} {gate_held:>9.4f}")
    print(f"{args.gate + ' open':<26} {gate_file:<44} {gate_pin:>10.4f} {gate_switching:>9.4f} {gate_open:>9.4f}"
          f"  (of which {gate_open_pin:.4f} at the CLK pin itself)")
    for name, file_name, pin, internal in flops:
        print(f"{name:<26} {file_name:<44} {pin:>10.4f} {pin * squared:>9.4f} {internal:>9.4f}")

    name, _, pin, internal = flops[0]
    flop_cycle = internal + pin * squared
    print(f"\nHeld flop saves (1 - p) * {flop_cycle:.4f} fJ a cycle ({name}); the gate costs"
          f" {gate_switching:.4f} + p * {gate_open:.4f} + (1 - p) * {gate_held:.4f} fJ a cycle")
    print("N = (C_gate V^2 + p E_open + (1 - p) E_held) / ((1 - p) (E_flop + C_flop V^2))\n")
    heading = "".join(f" {'uW/flop ' + clock:>18}" for clock, _ in CLOCKS)
    print(f"{'p':>6} {'break-even N':>13}{heading}")
    for label, share in SHARES:
        cost = gate_switching + share * gate_open + (1 - share) * gate_held
        saving = (1 - share) * flop_cycle
        figures = "".join(f" {saving * frequency * 1e-9:>18.4f}" for _, frequency in CLOCKS)
        print(f"{label:>6} {cost / saving:>13.2f}{figures}")
    print("\n(uW/flop: what one held flop saves at each clock, before the gate's own cost)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
