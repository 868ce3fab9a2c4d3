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
            if len(fields) != 7 or fields[6] not in ("register", "macro"):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--graph", required=True)
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    sinks = read_sinks(args.sinks)
    pins_of, masters = read_graph(args.graph)

    clock_pins = collections.defaultdict(set)
    for instance, pin in sinks:
        clock_pins[instance].add(pin)
    sequential = set(clock_pins)

    drivers = {}
    loads = collections.defaultdict(list)
    for instance, pins in pins_of.items():
        for pin, direction, net in pins:
            if direction == "out":
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    # Clock networks: every net from which a register clock pin is reached through
    # logic. A register that drives one (a divider flop) is a source, not a sink.
    clock_nets = set()
    work = [net for instance in sequential for pin, direction, net in pins_of[instance]
            if pin in clock_pins[instance]]
    while work:
        net = work.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver and driver[0] not in sequential and not driver[0].startswith("PIN "):
            # A clock gate passes its clock alone; its enable is data.
            gate = masters[driver[0]].startswith("ICG")
            work.extend(n for p, d, n in pins_of[driver[0]] if d == "in" and (p == "CLK" or not gate))
    sources = {instance for instance in sequential
               if any(d == "out" and n in clock_nets for p, d, n in pins_of[instance])}
    macro_pins = macro_clock_pins(sorted({sinks[key]["master"] for key in sinks if sinks[key]["kind"] == "macro"}))

    def clock_pin_of(instance, pin):
        own = clock_pins[instance]
        if len(own) == 1 and masters[instance] not in macro_pins:
            return next(iter(own))
        related = macro_pins[masters[instance]].get(base_name(pin))
        if related not in own:
            raise CheckError(f"{instance}/{pin}: no clock pin among {sorted(own)}")
        return related

    # Launch latencies carried by each net: {clock: [least, most]}
    values = {}
    for instance in sequential - sources:
        for pin, direction, net in pins_of[instance]:
            if direction != "out":
                continue
            sink = sinks[(instance, clock_pin_of(instance, pin))]
            values[net] = {sink["clock"]: [sink["late"], sink["late"]]}

    state = {}

    def carried(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or driver[0].startswith("PIN ") or driver[0] in sequential or current in clock_nets:
                values[current] = {}
                stack.pop()
                continue
            inputs = [n for p, d, n in pins_of[driver[0]] if d == "in"]
            pending = [n for n in inputs if n not in values]
            if pending:
                if state.get(current) == "open":
                    raise CheckError(f"combinational loop through {driver[0]}")
                state[current] = "open"
                stack.extend(pending)
                continue
            merged = {}
            for n in inputs:
                for clock, (least, most) in values[n].items():
                    if clock in merged:
                        merged[clock] = [min(merged[clock][0], least), max(merged[clock][1], most)]
                    else:
                        merged[clock] = [least, most]
            values[current] = merged
            state[current] = "done"
            stack.pop()
        return values[net]

    # Insertion at every sink
    insertion = {}
    for (instance, pin), sink in sinks.items():
        if instance in sources:
            continue
        clock = sink["clock"]
        if clock not in insertion or sink["late"] > insertion[clock][0]:
            insertion[clock] = (sink["late"], f"{instance}/{pin}")
    missing = [clock for clock in INSERTION_CAP if clock not in insertion]
    if missing:
        raise CheckError(f"no sinks on {missing}")

    # Skew at every launch and capture pair
    worst = {}
    pairs = 0
    for instance in sequential - sources:
        for pin, direction, net in pins_of[instance]:
            if direction != "in" or pin in clock_pins[instance] or net in clock_nets:
                continue
            capture = sinks[(instance, clock_pin_of(instance, pin))]
            for clock, (least, most) in carried(net).items():
                if clock != capture["clock"] and not {clock, capture["clock"]} <= SYNCHRONOUS:
                    continue
                skew = max(abs(most - capture["late"]), abs(least - capture["late"]))
                key = clock if clock == capture["clock"] else f"{clock}->{capture['clock']}"
                pairs += 1
                if key not in worst or skew > worst[key][0]:
                    worst[key] = (skew, f"{instance}/{pin}")
    if not pairs:
        raise CheckError("no launch and capture pairs found")

    lines = [f"clock tree: {len(sinks) - len(sources)} sinks, {pairs} pin pairs, sources {' '.join(sorted(sources))}"]
    failed = 0
    for clock in sorted(insertion):
        latency, where = insertion[clock]
        cap = INSERTION_CAP.get(clock)
        verdict = "----" if cap is None else ("PASS" if latency <= cap else "FAIL")
        failed += verdict == "FAIL"
        limit = f"cap {cap:.0f}" if cap else "no cap"
        lines.append(f"{verdict} insertion {clock:9s} {latency:7.1f} ps ({limit}) at {where}")
    for key in sorted(worst):
        skew, where = worst[key]
        verdict = "PASS" if skew <= SKEW_CAP else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} skew {key:19s} {skew:7.1f} ps (cap {SKEW_CAP:.0f}) captured at {where}")
    worst_insertion = max((insertion[c][0] - INSERTION_CAP[c], c) for c in INSERTION_CAP)
    worst_skew = max(worst.values())[0]
    lines.append(f"FIGURE clock_skew_ps {worst_skew:.1f}")
    lines.append(f"FIGURE clock_insertion_margin_ps {-worst_insertion[0]:.1f} ({worst_insertion[1]})")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL clock tree: {error}")
        sys.exit(1)
