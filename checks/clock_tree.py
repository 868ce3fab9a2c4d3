#!/usr/bin/env python3
"""Clock insertion at every sink and skew at every launch and capture pair, against the caps."""

import argparse
import collections
import os
import re
import sys

# The specification's caps, in ps
INSERTION_CAP = {"clk_samp": 350.0, "clk_half": 420.0, "clk_qtr": 420.0}
SKEW_CAP = 80.0
# Clocks of one root; hclk meets them only through the synchronized bridge
SYNCHRONOUS = {"clk_samp", "clk_half", "clk_qtr"}
KINDS = ("register", "macro", "gate")
WORST = 3

KIT_LIBS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


class CheckError(Exception):
    pass


def macro_clock_pins(masters):
    """Pin base name to its clock pin, for each macro, from the related_pin of its Liberty arcs."""
    pins = {}
    for master in masters:
        path = os.path.join(KIT_LIBS, master + ".lib")
        if not os.path.exists(path):
            raise CheckError(f"no Liberty view for macro {master} at {path}")
        current = None
        found = {}
        for line in open(path):
            group = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
            if group:
                current = group.group(1)
                continue
            related = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
            if related and current:
                found.setdefault(current, related.group(1))
        if not found:
            raise CheckError(f"no related_pin in {path}")
        pins[master] = found
    return pins


def base_name(pin):
    return pin.split("[")[0]


def read_sinks(path):
    sinks = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "master", "clock", "late_ps", "early_ps", "kind"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[6] not in KINDS:
                raise CheckError(f"{path}:{number}: cannot parse {line!r}")
            instance, pin, master, clock, late, early, kind = fields
            if "," in clock or not clock:
                raise CheckError(f"{path}:{number}: {instance}/{pin} has clocks {clock!r}, not one")
            try:
                sinks[(instance, pin)] = {"master": master, "clock": clock, "kind": kind,
                                          "late": float(late), "early": float(early)}
            except ValueError:
                raise CheckError(f"{path}:{number}: no arrival in {line!r}")
    if not sinks:
        raise CheckError(f"{path}: no sinks")
    return sinks


def read_graph(path):
    pins_of = collections.defaultdict(list)
    masters = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in ("in", "out"):
                raise CheckError(f"{path}:{number}: cannot parse {line!r}")
            instance, master, pin, direction, net = fields
            if instance == "PIN":
                instance = "PIN " + pin
            pins_of[instance].append((pin, direction, net))
            masters[instance] = master
    if not pins_of:
        raise CheckError(f"{path}: no cells")
    return pins_of, masters


class Tree:
    """Clock networks, sources, and the launch units that reach each capture, from the netlist."""

    def __init__(self, sinks, pins_of, masters):
        self.pins_of = pins_of
        self.masters = masters
        clock_pins = collections.defaultdict(set)
        for instance, pin in sinks:
            clock_pins[instance].add(pin)
        self.clock_pins = clock_pins
        gates = {instance for (instance, pin), sink in sinks.items() if sink["kind"] == "gate"}
        sequential = set(clock_pins) - gates

        drivers = {}
        for instance, pins in pins_of.items():
            for pin, direction, net in pins:
                if direction == "out":
                    if net in drivers:
                        raise CheckError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)

        # Clock networks: every net from which a register clock pin is reached through
        # logic. A register that drives one (a divider flop) is a source, not a sink.
        clock_nets = set()
        work = [net for instance in clock_pins for pin, direction, net in pins_of[instance]
                if pin in clock_pins[instance]]
        while work:
            net = work.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            driver = drivers.get(net)
            if driver and driver[0] not in sequential and not driver[0].startswith("PIN "):
                # A clock gate passes its clock alone; its enable is data.
                gate = driver[0] in gates or masters[driver[0]].startswith("ICG")
                work.extend(n for p, d, n in pins_of[driver[0]]
                            if d == "in" and (not gate or p in clock_pins[driver[0]] or p == "CLK"))
        self.clock_nets = clock_nets
        self.sources = {instance for instance in sequential
                        if any(d == "out" and n in clock_nets for p, d, n in pins_of[instance])}
        self.registers = sequential - self.sources
        self.macro_pins = macro_clock_pins(sorted({sink["master"] for sink in sinks.values()
                                                   if sink["kind"] == "macro"}))

        # Launch units (instance and clock pin) and the nets that each reaches through logic
        self.units = sorted({(instance, self.clock_pin_of(instance, pin)) for instance in self.registers
                             for pin, direction, net in pins_of[instance] if direction == "out"})
        index = {unit: number for number, unit in enumerate(self.units)}
        self.launched = {}
        for instance in self.registers:
            for pin, direction, net in pins_of[instance]:
                if direction == "out":
                    self.launched[net] = (instance, self.clock_pin_of(instance, pin))
        self.drivers = drivers
        reach = {}
        for net, unit in self.launched.items():
            reach[net] = 1 << index[unit]
        self.reach = self.fold(reach, union)

        # Capture units and the launch units behind their data pins
        self.captures = collections.defaultdict(int)
        self.capture_nets = collections.defaultdict(set)
        for instance in self.registers:
            for pin, direction, net in pins_of[instance]:
                if direction != "in" or pin in clock_pins[instance] or net in clock_nets:
                    continue
                unit = (instance, self.clock_pin_of(instance, pin))
                self.captures[unit] |= self.value(self.reach, net)
                self.capture_nets[unit].add(net)

        # Clock gate enables, which the gating checks time and no pair includes
        self.enable_nets = collections.defaultdict(set)
        for instance in gates:
            for pin, direction, net in pins_of[instance]:
                if direction == "in" and pin not in clock_pins[instance] and net not in clock_nets:
                    self.enable_nets[(instance, self.clock_pin_of(instance, pin))].add(net)

    def clock_pin_of(self, instance, pin):
        own = self.clock_pins[instance]
        if len(own) == 1 and self.masters[instance] not in self.macro_pins:
            return next(iter(own))
        related = self.macro_pins.get(self.masters[instance], {}).get(base_name(pin))
        if related not in own:
            raise CheckError(f"{instance}/{pin}: no clock pin among {sorted(own)}")
        return related

    def fold(self, start, merge):
        """Values of start carried forward through the logic, merged at each cell; lazily per net."""
        return {"start": start, "merge": merge, "done": {}}

    def value(self, fold, net):
        done = fold["done"]
        stack = [net]
        state = {}
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            if current in fold["start"]:
                done[current] = fold["start"][current]
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0].startswith("PIN ") or driver[0] in self.clock_pins \
                    or current in self.clock_nets:
                done[current] = fold["merge"]([])
                stack.pop()
                continue
            inputs = [n for p, d, n in self.pins_of[driver[0]] if d == "in"]
            pending = [n for n in inputs if n not in done]
            if pending:
                if state.get(current) == "open":
                    raise CheckError(f"combinational loop through {driver[0]}")
                state[current] = "open"
                stack.extend(pending)
                continue
            done[current] = fold["merge"]([done[n] for n in inputs])
            stack.pop()
        return done[net]


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def union(values):
    merged = 0
    for value in values:
        merged |= value
    return merged


def measure(tree, sinks):
    """Insertion by clock and skew by launch and capture clock at one corner."""
    insertion = collections.defaultdict(list)
    for (instance, pin), sink in sinks.items():
        kind = "divider" if instance in tree.sources else sink["kind"]
        insertion[sink["clock"]].append((sink["late"], f"{instance}/{pin}", kind))
    for clock in insertion:
        insertion[clock].sort(reverse=True)

    # Latest and earliest launch latency carried by each net, for each clock
    start = {}
    for net, (instance, pin) in tree.launched.items():
        sink = sinks[(instance, pin)]
        start[net] = {sink["clock"]: ((sink["late"], instance), (sink["late"], instance))}

    def merge(values):
        merged = {}
        for value in values:
            for clock, (least, most) in value.items():
                if clock in merged:
                    merged[clock] = (min(merged[clock][0], least), max(merged[clock][1], most))
                else:
                    merged[clock] = (least, most)
        return merged

    carried = tree.fold(start, merge)
    clock_of = {unit: sinks[unit]["clock"] for unit in tree.units}
    clock_masks = collections.defaultdict(int)
    for number, unit in enumerate(tree.units):
        clock_masks[clock_of[unit]] |= 1 << number

    skews = collections.defaultdict(list)
    pairs = collections.Counter()
    for unit, reach in tree.captures.items():
        capture = sinks[unit]
        launches = merge([tree.value(carried, net) for net in tree.capture_nets[unit]])
        for clock, ((least, early_launch), (most, late_launch)) in launches.items():
            if clock != capture["clock"] and not {clock, capture["clock"]} <= SYNCHRONOUS:
                continue
            key = clock if clock == capture["clock"] else f"{clock}->{capture['clock']}"
            pairs[key] += (reach & clock_masks[clock]).bit_count()
            if abs(most - capture["late"]) >= abs(least - capture["late"]):
                skew, launch, launch_late = abs(most - capture["late"]), late_launch, most
            else:
                skew, launch, launch_late = abs(least - capture["late"]), early_launch, least
            skews[key].append((skew, launch, launch_late, f"{unit[0]}/{unit[1]}", capture["late"]))
    for key in skews:
        skews[key].sort(reverse=True)
    if not skews:
        raise CheckError("no launch and capture pairs found")

    enables = []
    for unit, nets in tree.enable_nets.items():
        gate = sinks[unit]["late"]
        for clock, ((least, _), (most, launch)) in merge([tree.value(carried, net) for net in nets]).items():
            enables.append((max(abs(most - gate), abs(least - gate)), f"{clock}->{sinks[unit]['clock']}",
                            f"{unit[0]}/{unit[1]}"))
    enables.sort(reverse=True)
    return insertion, skews, pairs, enables


def report(corner, judged, insertion, skews, pairs, enables, caps, skew_cap):
    kinds = collections.Counter(kind for sinks in insertion.values() for _, _, kind in sinks)
    names = {"register": "register", "macro": "SRAM clock pin", "gate": "clock gate", "divider": "divider flop"}
    lines = [f"clock tree at {corner}: {counted(sum(kinds.values()), 'sink')} ("
             + ", ".join(counted(kinds[kind], names[kind]) for kind in names if kinds[kind])
             + f"), {counted(sum(pairs.values()), 'register pair')}"]
    failed = 0
    for clock in sorted(insertion):
        latency, where, kind = insertion[clock][0]
        cap = caps.get(clock)
        if cap is None:
            verdict, limit = "----", "no cap"
        elif not judged:
            verdict, limit = "----", f"cap {cap:.0f}, recorded only"
        else:
            verdict, limit = ("PASS" if latency <= cap else "FAIL"), f"cap {cap:.0f}"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} insertion {clock:9s} {corner} {latency:7.1f} ps ({limit}) "
                     f"over {counted(len(insertion[clock]), 'sink')}, at {where}")
    for key in sorted(skews):
        skew, launch, launch_late, capture, capture_late = skews[key][0]
        verdict = "PASS" if skew <= skew_cap else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} skew {key:19s} {corner} {skew:7.1f} ps (cap {skew_cap:.0f}) "
                     f"over {counted(pairs[key], 'pair')}, {launch} to {capture}")
    if enables:
        distance, key, gate = enables[0]
        lines.append(f"note clock gate enables at {corner}: {counted(len({name for _, _, name in enables}), 'gate')}, "
                     f"launched up to {distance:.1f} ps from the gate's clock ({key} at {gate}), "
                     f"held by the gating checks and not by the cap")
    lines.append(f"worst sinks at {corner}:")
    for clock in sorted(insertion):
        for latency, where, kind in insertion[clock][:WORST]:
            lines.append(f"  {clock:9s} {latency:7.1f} ps  {kind:8s} {where}")
    lines.append(f"worst pairs at {corner}:")
    ranked = sorted(((entry, key) for key, entries in skews.items() for entry in entries[:WORST]), reverse=True)
    for (skew, launch, launch_late, capture, capture_late), key in ranked[:WORST + 2]:
        lines.append(f"  {skew:6.1f} ps  {key:19s} {launch} ({launch_late:.1f}) to {capture} ({capture_late:.1f})")
    return lines, failed


def parse_caps(values):
    caps = dict(INSERTION_CAP)
    for value in values or []:
        clock, _, number = value.partition("=")
        if clock not in caps:
            raise CheckError(f"--insertion-cap {value}: no cap for {clock!r}")
        caps[clock] = float(number)
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="arrivals at the slow corner, which are judged")
    parser.add_argument("--fast-sinks", help="arrivals at the fast corner, recorded")
    parser.add_argument("--graph", required=True)
    parser.add_argument("--insertion-cap", action="append", metavar="CLOCK=PS", help="a cap in place of the specification's")
    parser.add_argument("--skew-cap", type=float, default=SKEW_CAP)
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()
    caps = parse_caps(args.insertion_cap)

    slow = read_sinks(args.sinks)
    pins_of, masters = read_graph(args.graph)
    tree = Tree(slow, pins_of, masters)
    corners = [("ss", slow, True)]
    if args.fast_sinks:
        fast = read_sinks(args.fast_sinks)
        if set(fast) != set(slow) or any(fast[key]["clock"] != slow[key]["clock"] for key in slow):
            raise CheckError("the fast corner's sinks or their clocks differ from the slow corner's")
        corners.append(("ff", fast, False))

    lines = []
    failed = 0
    figures = {}
    for corner, sinks, judged in corners:
        insertion, skews, pairs, enables = measure(tree, sinks)
        missing = [clock for clock in INSERTION_CAP if clock not in insertion]
        if missing:
            raise CheckError(f"no sinks on {missing} at {corner}")
        section, count = report(corner, judged, insertion, skews, pairs, enables, caps, args.skew_cap)
        lines.extend(section)
        failed += count
        figures[corner] = (max(entries[0][0] for entries in skews.values()),
                           max((insertion[clock][0][0] - caps[clock], clock) for clock in caps))
    if tree.sources:
        lines.append(f"divider flops {' '.join(sorted(tree.sources))} are clocked ahead of the tree: "
                     f"counted as sinks, left out of the pairs")
    worst_skew, (over, clock) = figures["ss"]
    lines.append(f"FIGURE clock_skew_ps {worst_skew:.1f}")
    lines.append(f"FIGURE clock_insertion_margin_ps {-over:.1f} ({clock})")
    if "ff" in figures:
        lines.append(f"FIGURE clock_skew_ff_ps {figures['ff'][0]:.1f}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report_file:
            report_file.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL clock tree: {error}")
        sys.exit(1)
