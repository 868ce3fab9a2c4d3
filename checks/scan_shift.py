#!/usr/bin/env python3
"""Scan shift test of a stitched ozona_trg netlist: chain trace, stimulus and judgement."""

import argparse
import os
import random
import re
import subprocess
import sys

from floorplan_check import read_patch

CHAINS = 16
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS = ["R", "L", "SL"]
TESTBENCH = "checks/scan_shift.sv"
# Clock-to-output of the flop copies, in ns
FLOP_DELAY = "0.02"
# Bits beyond the longest chain in each part of the stimulus
MARGIN = 32
# Size of the testbench's stimulus memory
CYCLES_MAX = 1 << 14

SCAN_FLOP = re.compile(r"^SDFH(x\d+)?_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# Netlist
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.connections = {}
        self.parse(path)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if statement:
            raise ValueError(f"{path}: text after the last statement: {' '.join(statement[:8])}")

    def statement(self, tokens):
        if not tokens or tokens[0] in ("module", "wire", "input", "output", "inout", "supply0", "supply1"):
            return
        if tokens[0] == "assign":
            raise ValueError(f"assign statements are not handled: {' '.join(tokens[:8])}")
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"cannot parse statement: {' '.join(tokens[:8])}")
        master = tokens[0]
        instance = self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{instance}: cannot parse pin {pin}")
            depth = 1
            end = position + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self.nets(tokens[position + 3:end - 1])
            position = end
            if tokens[position] == ",":
                position += 1
        if tokens[position:] != [")"]:
            raise ValueError(f"{instance}: cannot parse the end of its pin list")
        self.cells[instance] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    self.connections.setdefault(net, []).append((instance, pin))

    def nets(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    nets.extend(self.nets(part))
                    part = []
                else:
                    part.append(token)
            nets.extend(self.nets(part))
            return nets
        if "'" in tokens[0]:
            return [None]
        return ["".join(self.name(token) for token in tokens)]


# Chain trace
# The router names a port's net after the port, and buffers or inverters may sit on any link.
def reach(netlist, net, inversions=0, seen=None):
    """Scan flops and scan outputs that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    reached = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        reached.append(("port", net, inversions))
    for instance, pin in netlist.connections.get(net, []):
        master, pins = netlist.cells[instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            reached.append(("flop", instance, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            step = 1 if INVERTER.match(master) else 0
            for output in pins.get("Y", []):
                reached.extend(reach(netlist, output, inversions + step, seen))
    return reached


def trace(netlist, spare_prefix="", patch=None):
    chains = []
    on_chain = {}
    chain_nets = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "fault": ""}
        net = f"scan_in[{index}]"
        while True:
            seen = set()
            reached = reach(netlist, net, seen=seen)
            chain_nets |= seen
            if not reached:
                last = chain["flops"][-1] if chain["flops"] else net
                chain["fault"] = f"nothing on the chain after {last}"
                break
            if len(reached) > 1:
                names = ", ".join(name for _, name, _ in reached[:4])
                chain["fault"] = f"the chain forks after {net} into {names}"
                break
            kind, name, inversions = reached[0]
            chain["inversions"] += inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["fault"] = f"the chain ends at {name}"
                break
            if name in on_chain:
                chain["fault"] = f"{name} is already on chain {on_chain[name]}"
                break
            on_chain[name] = index
            chain["flops"].append(name)
            chain["inversions"] += 1
            outputs = netlist.cells[name][1].get("QN", [])
            if len(outputs) != 1 or outputs[0] is None:
                chain["fault"] = f"{name} has no QN net"
                break
            net = outputs[0]
        chains.append(chain)
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}

    # Spare flops stay off the chains and off scan_en
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    enable_nets = set()
    queue = ["scan_en"]
    while queue:
        net = queue.pop()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for instance, pin in netlist.connections.get(net, []):
            master, pins = netlist.cells[instance]
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                queue.extend(pins.get("Y", []))
    spare_faults = []

    # Used spare flops that the patch table puts on a chain are expected there as any other scan flop
    patched = set()
    for name in sorted(spares & set(patch or {})):
        rows = patch[name]["pins"]
        if rows.get("SI") in chain_nets and rows.get("SE") in enable_nets:
            patched.add(name)
            for pin in ("SI", "SE"):
                nets = netlist.cells[name][1].get(pin, [])
                if nets != [rows[pin]]:
                    found = " ".join(str(net) for net in nets) or "no net"
                    spare_faults.append(f"used spare flop {name} has {pin} on {found}, the patch table {rows[pin]}")
    spares -= patched

    for name in sorted(spares):
        for pin in ("SI", "SE"):
            for net in netlist.cells[name][1].get(pin, []):
                if net in chain_nets or net in enable_nets:
                    kind = "scan_en" if net in enable_nets else "chain"
                    spare_faults.append(f"spare flop {name} has {pin} on the {kind} net {net}")
    return chains, sorted(scan_flops - spares - set(on_chain)), spare_faults, patched


# Run-time copies of the kit's cell models
def model_copies(folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for flavour in FLAVOURS:
        for name in MODEL_FILES:
            with open(os.path.join(KIT_MODELS, name)) as source:
                text = source.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # The flop outputs get a small delay, so that a flop whose clock comes through
            # more tree buffers never takes the data of the same edge in zero-delay simulation.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY}) (\1, \2);", text)
            path = os.path.join(folder, f"{flavour}_{name}")
            with open(path, "w") as copy:
                copy.write(text)
            copies.append(path)
    return copies


# Stimulus: a one walking through zeros, its inverse, then a random part of each chain's own
def stimulus(length, seed):
    generator = random.Random(seed)
    columns = []
    for index in range(CHAINS):
        walking = [1] + [0] * (length - 1)
        inverse = [1 - bit for bit in walking]
        own = [generator.randint(0, 1) for _ in range(length)]
        columns.append(walking + inverse + own)
    return columns


def spare_prefix(arguments):
    if arguments.spare_prefix is not None:
        return arguments.spare_prefix
    run = subprocess.run(["tclsh"], input=f"source {arguments.settings}\nputs $spare_prefix\n",
                         capture_output=True, text=True)
    if run.returncode:
        raise ValueError(f"no spare prefix from {arguments.settings}: {run.stderr.strip()}")
    return run.stdout.strip()


def prepare(arguments):
    netlist = Netlist(arguments.netlist)
    prefix = spare_prefix(arguments)
    patch = read_patch(arguments.patch) if arguments.patch else None
    chains, off_chain, spare_faults, patched = trace(netlist, prefix, patch)
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    known = [len(chain["flops"]) for chain in chains if not chain["fault"]]
    length = max(known + [1]) + MARGIN
    columns = stimulus(length, arguments.seed)
    if len(columns[0]) > CYCLES_MAX:
        raise ValueError(f"{len(columns[0])} stimulus cycles, more than the testbench holds ({CYCLES_MAX})")
    with open(os.path.join(out, "stimulus.mem"), "w") as memory:
        memory.write(f"// scan_in[15:0] each clk_samp cycle, written by {sys.argv[0]}\n")
        for cycle in range(len(columns[0])):
            memory.write("".join(str(columns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    with open(os.path.join(out, "chains.tsv"), "w") as table:
        table.write("chain\tflops\tinversions\tfirst\tlast\tfault\n")
        for chain in chains:
            flops = chain["flops"]
            table.write(f"{chain['index']}\t{len(flops)}\t{chain['inversions']}\t"
                        f"{flops[0] if flops else '-'}\t{flops[-1] if flops else '-'}\t{chain['fault'] or '-'}\n")
    with open(os.path.join(out, "off_chain.txt"), "w") as listing:
        listing.writelines(name + "\n" for name in off_chain)
    with open(os.path.join(out, "spare_faults.txt"), "w") as listing:
        listing.writelines(fault + "\n" for fault in spare_faults)

    copies = model_copies(os.path.join(out, "cells"))
    with open(os.path.join(out, "files.f"), "w") as files:
        macro_models = ["macros/fakeregfile_128x64.sv", f"macros/{arguments.record_macro}.sv"]
        files.writelines(path + "\n" for path in copies + macro_models + [arguments.netlist, TESTBENCH])

    for chain in chains:
        state = chain["fault"] or "traced"
        print(f"chain {chain['index']:2d}: {len(chain['flops']):4d} flops, "
              f"{chain['inversions']:4d} inversions, {state}")
    print(f"{len(off_chain)} scan flops on no chain")
    spares = sum(1 for name, (master, _) in netlist.cells.items()
                 if prefix and SCAN_FLOP.match(master) and name.startswith(prefix))
    if patch is not None:
        print(f"patch table {arguments.patch}: {len(patch)} used spares, {len(patched)} of them flops on chains")
    if spares:
        print(f"{spares - len(patched)} spare flops left out, {len(spare_faults)} of them on a chain or scan_en net")
    print(f"stimulus: {len(columns[0])} cycles")


# Judgement of the simulation
def read_chains(path):
    chains = []
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot parse {line!r}")
            chains.append({"index": int(fields[0]), "flops": int(fields[1]), "inversions": int(fields[2]),
                           "fault": "" if fields[5] == "-" else fields[5]})
    return chains


def read_stimulus(path):
    rows = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    return [[int(row[CHAINS - 1 - index]) for row in rows] for index in range(CHAINS)]


def read_log(path):
    samples = {}
    finished = False
    for line in open(path):
        words = line.split()
        if not words or words[0] != "SHIFT":
            continue
        if words[1:] == ["END"]:
            finished = True
        elif len(words) == 3 and words[1].isdigit() and len(words[2]) == CHAINS:
            samples[int(words[1])] = words[2].lower()
        else:
            raise ValueError(f"{path}: cannot parse {line!r}")
    return samples, finished


def judge_chain(chain, sent, seen):
    """Sample n is scan_out after n + 1 edges, so it shows the bit sent at n + 1 - flops."""
    flops = chain["flops"]
    polarity = chain["inversions"] % 2
    first_known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
    if first_known is None:
        return f"scan_out unknown at every one of {len(seen)} cycles"
    for cycle, value in enumerate(seen):
        if cycle < flops - 1:
            if value in "01":
                return f"scan_out known ({value}) at cycle {cycle}, before the {flops} flops are filled"
            continue
        expected = str(sent[cycle + 1 - flops] ^ polarity)
        if value != expected:
            return f"scan_out {value} at cycle {cycle}, expected {expected}, first known at cycle {first_known}"
    return ""


def judge(arguments):
    out = arguments.out
    chains = read_chains(os.path.join(out, "chains.tsv"))
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise ValueError(f"{out}/chains.tsv does not list chains 0 to {CHAINS - 1}")
    columns = read_stimulus(os.path.join(out, "stimulus.mem"))
    samples, finished = read_log(arguments.log)
    cycles = len(columns[0])
    faults = 0
    if not finished:
        print(f"FAIL the simulation did not reach its end ({len(samples)} of {cycles} cycles in {arguments.log})")
        faults += 1
    missing = [cycle for cycle in range(cycles) if cycle not in samples]
    if missing:
        print(f"FAIL scan shift: {len(missing)} cycles missing from the log, the first {missing[0]}")
        return 1

    longest = 0
    passed = 0
    for chain in chains:
        index = chain["index"]
        seen = [samples[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        if chain["fault"]:
            problem = f"trace: {chain['fault']}"
            simulated = judge_chain(chain, columns[index], seen) if chain["flops"] else ""
            if simulated:
                problem += f"; simulation: {simulated}"
        else:
            problem = judge_chain(chain, columns[index], seen)
        if problem:
            print(f"FAIL chain {index}: {problem}")
            faults += 1
            continue
        print(f"chain {index:2d}: {chain['flops']:4d} flops, pattern and inverse through, "
              f"{'inverted' if chain['inversions'] % 2 else 'true'} at scan_out")
        passed += 1
        longest = max(longest, chain["flops"])

    off_chain = [line.strip() for line in open(os.path.join(out, "off_chain.txt")) if line.strip()]
    if off_chain:
        print(f"FAIL {len(off_chain)} scan flops on no chain, the first {off_chain[0]}")
        faults += 1
    spare_faults = [line.strip() for line in open(os.path.join(out, "spare_faults.txt")) if line.strip()]
    for fault in spare_faults:
        print(f"FAIL {fault}")
    faults += len(spare_faults)
    print(f"FIGURE scan_chains_ok {passed}")
    print(f"FIGURE scan_chain_longest {longest}")
    print(f"FIGURE scan_shift_cycles {cycles}")
    if faults or passed != CHAINS:
        print(f"FAIL scan shift: {faults} faults")
        return 1
    print("PASS scan shift")
    return 0


# Faulty copies of the netlist: a cut link leaves a flop's SI undriven, and a flop whose
# SE is tied low takes its functional input while the chain shifts
def break_chain(arguments):
    netlist = Netlist(arguments.netlist)
    chains, _, _, _ = trace(netlist)
    if arguments.fault == "spare":
        prefix = spare_prefix(arguments)
        spares = sorted(name for name, (master, _) in netlist.cells.items()
                        if prefix and SCAN_FLOP.match(master) and name.startswith(prefix))
        if not spares:
            raise ValueError(f"no spare flop in {arguments.netlist}")
        victim = spares[0]
    else:
        victim = chains[arguments.chain]["flops"][arguments.position]
    with open(arguments.netlist) as source:
        text = source.read()
    name = victim if re.fullmatch(r"[A-Za-z_]\w*", victim) else "\\" + victim
    found = re.search(re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S)
    if not found:
        raise ValueError(f"cannot find {victim} in {arguments.netlist}")
    if arguments.fault == "cut":
        pins = re.sub(r"\.SI\((.*?)\)", ".SI(scan_cut)", found.group(1), count=1)
        text = text[:found.start(1)] + pins + text[found.end(1):]
        text = re.sub(r"\n( +)wire ", r"\n\1wire scan_cut;\n\1wire ", text, count=1)
        change = "SI left undriven"
    elif arguments.fault == "spare":
        pins = re.sub(r"\.SE\((.*?)\)", ".SE(scan_en)", found.group(1), count=1)
        text = text[:found.start(1)] + pins + text[found.end(1):]
        change = "SE on scan_en"
    else:
        pins = re.sub(r"\.SE\((.*?)\)", ".SE(1'b0)", found.group(1), count=1)
        text = text[:found.start(1)] + pins + text[found.end(1):]
        change = "SE tied low"
    with open(arguments.out, "w") as copy:
        copy.write(text)
    where = "a spare flop" if arguments.fault == "spare" else f"flop {arguments.position} of chain {arguments.chain}"
    print(f"{arguments.fault}: {victim}, {where}, {change}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--record-macro", default="fakeram_256x64")
    step.add_argument("--settings", default="flow/settings.tcl")
    step.add_argument("--spare-prefix", help="name prefix of the spare flops, by default the settings' own")
    step.add_argument("--patch", default=None,
                      help="patch table of a metal-only ECO, whose rows may put used spare flops on chains")
    step = steps.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step = steps.add_parser("break")
    step.add_argument("--fault", choices=["cut", "functional", "spare"], default="cut")
    step.add_argument("--settings", default="flow/settings.tcl")
    step.add_argument("--spare-prefix", help="name prefix of the spare flops, by default the settings' own")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--chain", type=int, default=5)
    step.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
            return 0
        if arguments.step == "break":
            break_chain(arguments)
            return 0
        return judge(arguments)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
