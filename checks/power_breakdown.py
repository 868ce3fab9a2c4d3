#!/usr/bin/env python3
"""Power of a sign-off run by cell category, by unit and by register group."""

import argparse
import collections
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 1e-3
GROUPS_SHOWN = 25

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class Failure(Exception):
    pass


Row = collections.namedtuple("Row", "name cell internal switching leakage total")


def read_table(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")
    if not lines:
        raise Failure(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}: missing column {', '.join(missing)} in the header")
    index = [header.index(column) for column in COLUMNS]
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell = fields[index[0]], fields[index[1]]
            figures = [float(fields[position]) for position in index[2:]]
            if not name or not cell or not all(math.isfinite(value) for value in figures):
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]!r}")
        rows.append(Row(name, cell, *figures))
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows


def read_clocks(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")
    clock_cells = {line.split()[2] for line in lines if line.startswith("GROUP clock ") and len(line.split()) == 3}
    if not clock_cells:
        raise Failure(f"{path}: no 'GROUP clock' lines, so the clock tree cannot be told")
    return clock_cells


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")
    drives = {}
    loads = collections.defaultdict(list)
    count = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        count += 1
        drives[name] = []
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            if pin in OUTPUT_PINS and STANDARD.search(master):
                drives[name].append(net)
            else:
                loads[net].append(name)
    if count == 0:
        raise Failure(f"{path}: no instances found")
    return drives, loads


# u_deskew.g_trio[0].u_queue.entry[3][2]$_DFFE_PP_ -> scope u_deskew.g_trio[0].u_queue, register entry
def split_name(name):
    parts = name.split(".")
    register = re.sub(r"\$.*$", "", parts[-1])
    register = re.sub(r"\[[^\]]*\]", "", register)
    return parts[:-1], register


def unit_of(name):
    scope, _ = split_name(name)
    if not scope:
        return None
    depth = 1
    while depth < len(scope) and scope[depth].startswith("g_"):
        depth += 1
    if depth < len(scope):
        return ".".join(scope[: depth + 1])
    return f"{scope[0]} (own)"


def category(row, clock_cells):
    if not STANDARD.search(row.cell):
        return "macros"
    if FLOP.match(row.cell):
        return "flops"
    if GATE.match(row.cell):
        return "clock gates"
    if row.name in clock_cells:
        return "clock tree"
    return "other cells"


# Cells that the flow named lie at the top; each is charged to the unit that most of its loads belong to.
def attribute(rows, drives, loads):
    units = {row.name: unit_of(row.name) for row in rows}
    strangers = sorted(set(drives) - set(units))
    if strangers:
        raise Failure(f"{len(strangers)} netlist instances are not in the power file, first {strangers[0]}")
    sys.setrecursionlimit(max(10000, 4 * len(rows)))
    done = {}

    def resolve(name):
        if name in done:
            return done[name]
        if units.get(name):
            return units[name]
        done[name] = "(flow cells without loads)"
        votes = collections.Counter()
        for net in drives.get(name, ()):
            targets = loads.get(net, ())
            if not targets:
                votes["(ports and open outputs)"] += 1
            for target in targets:
                votes[resolve(target)] += 1
        votes.pop("(flow cells without loads)", None)
        if votes:
            done[name] = votes.most_common(1)[0][0]
        return done[name]

    result = {}
    for row in rows:
        if row.name in drives:
            result[row.name] = resolve(row.name)
        elif row.total == 0.0:
            result[row.name] = "(physical cells)"
        else:
            raise Failure(f"instance {row.name} ({row.cell}) has power but is not in the netlist")
    return result


def check_sum(label, value, total):
    if abs(value - total) > TOLERANCE * abs(total):
        raise Failure(f"{label}: {value * 1e3:.6f} mW against the file's total of {total * 1e3:.6f} mW")


def table(title, heading, lines, total):
    out = [title, "-" * len(title)]
    out.append(f"{heading:<52} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for label, entry in lines:
        out.append(f"{label:<52} {entry['cells']:>7d} {entry['internal'] * 1e3:>9.4f} {entry['switching'] * 1e3:>9.4f}"
                   f" {entry['leakage'] * 1e3:>9.4f} {entry['total'] * 1e3:>9.4f} {100 * entry['total'] / total:>6.2f}%")
    return "\n".join(out) + "\n"


def summed(rows, key):
    sums = collections.defaultdict(lambda: collections.Counter(cells=0))
    for row in rows:
        label = key(row)
        if label is None:
            continue
        entry = sums[label]
        entry["cells"] += 1
        entry["internal"] += row.internal
        entry["switching"] += row.switching
        entry["leakage"] += row.leakage
        entry["total"] += row.total
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clocks", required=True, help="power/clocks.log of the same run")
    parser.add_argument("--netlist", help="layout/final.v of the same run, to charge the flow's cells to units")
    parser.add_argument("--output", help="file for the tables (standard output otherwise)")
    args = parser.parse_args()

    try:
        rows = read_table(args.instances)
        clock_cells = read_clocks(args.clocks)
        names = {row.name for row in rows}
        unknown = sorted(clock_cells - names)
        if unknown:
            raise Failure(f"{args.clocks}: {len(unknown)} clock cells are not in {args.instances}, first {unknown[0]}")

        total = sum(row.total for row in rows)
        if total <= 0.0:
            raise Failure(f"{args.instances}: total power is {total} W")
        check_sum(f"{args.instances}: internal + switching + leakage", sum(row.internal + row.switching + row.leakage for row in rows), total)

        if args.netlist:
            units = attribute(rows, *read_netlist(args.netlist))
        else:
            units = {row.name: unit_of(row.name) or "(top level)" for row in rows}

        kinds = summed(rows, lambda row: category(row, clock_cells))
        top_units = summed(rows, lambda row: units[row.name] if units[row.name].startswith("(")
                           else units[row.name].split(".")[0].split(" ")[0])
        sub_units = summed(rows, lambda row: units[row.name])
        groups = summed(rows, lambda row: ".".join(filter(None, [".".join(split_name(row.name)[0]), split_name(row.name)[1]]))
                        if FLOP.match(row.cell) else None)

        for label, sums in (("categories", kinds), ("units", top_units), ("second-level units", sub_units)):
            check_sum(f"sum over {label}", sum(entry["total"] for entry in sums.values()), total)
        check_sum("register groups against flops", sum(entry["total"] for entry in groups.values()),
                  kinds["flops"]["total"] if "flops" in kinds else 0.0)
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}", file=sys.stderr)
        return 1

    order = ["flops", "clock tree", "clock gates", "other cells", "macros"]
    ranked = lambda sums: sorted(sums.items(), key=lambda item: -item[1]["total"])
    text = f"Source {args.instances}, {len(rows)} instances, total {total * 1e3:.4f} mW (all figures in mW)\n\n"
    text += table("By category", "category", [(name, kinds[name]) for name in order if name in kinds], total) + "\n"
    text += table("By unit", "unit", ranked(top_units), total) + "\n"
    text += table("By second-level unit", "unit", ranked(sub_units), total) + "\n"
    text += table(f"Top {GROUPS_SHOWN} register groups of {len(groups)}", "group", ranked(groups)[:GROUPS_SHOWN], total)
    if args.output:
        with open(args.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)
    print(f"POWER BREAKDOWN PASS: {len(rows)} instances, {total * 1e3:.4f} mW, sums within {TOLERANCE:.1%}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
