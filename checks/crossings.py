#!/usr/bin/env python3
"""Crossings among the synchronous clocks and the hclk bridge, from checks/crossings.tcl's tables."""

import argparse
import csv
import pathlib
import re
import sys
import tomllib

SYNCHRONOUS = ["clk_samp", "clk_half", "clk_qtr"]
BRIDGE = [("hclk", "clk_qtr"), ("clk_qtr", "hclk")]
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
MULTICYCLE_COLUMNS = ["launch", "capture", "command", "enable", "proof"]


class CheckError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text, delimiter="\t", quoting=csv.QUOTE_NONE))
    except FileNotFoundError:
        raise CheckError(f"{path} is missing")
    if not rows and pathlib.Path(path).read_text().split("\n")[0].split("\t") != columns:
        raise CheckError(f"{path}: no header {columns}")
    for number, row in enumerate(rows, 2):
        if list(row) != columns or None in row.values():
            raise CheckError(f"{path}:{number}: cannot parse {row}")
    return rows


def read_pairs(folder, side):
    rows = read_table(f"{folder}/pairs.tsv", ["phase", "launch", "capture", "side", "endpoints", "from_registers",
                                              "worst_slack", "worst_start", "worst_end", "register_slack",
                                              "register_start", "register_end", "kinds"])
    pairs = {}
    for row in rows:
        if row["side"] != side:
            raise CheckError(f"{folder}/pairs.tsv times {row['side']} paths, not {side}")
        row["endpoints"] = int(row["endpoints"])
        row["from_registers"] = int(row["from_registers"])
        for column in ("worst_slack", "register_slack"):
            row[column] = float(row[column]) if row[column] else None
        pairs[(row["phase"], row["launch"], row["capture"])] = row
    wanted = [(phase, launch, capture) for phase in ("bare", "constrained")
              for launch in SYNCHRONOUS for capture in SYNCHRONOUS]
    wanted += [("constrained", launch, capture) for launch, capture in BRIDGE]
    missing = [key for key in wanted if key not in pairs]
    if missing:
        raise CheckError(f"{folder}/pairs.tsv lacks {missing}")
    return pairs


def read_exceptions(folder):
    rows = read_table(f"{folder}/exceptions.tsv", ["index", "command", "sides", "pairs", "through", "words"])
    for row in rows:
        if row["command"] not in EXCEPTION_COMMANDS:
            raise CheckError(f"{folder}/exceptions.tsv: unknown command {row['command']}")
        row["pairs"] = {tuple(pair.split(">")) for pair in row["pairs"].split(",") if pair}
        if any(len(pair) != 2 for pair in row["pairs"]):
            raise CheckError(f"{folder}/exceptions.tsv: cannot parse the pairs of exception {row['index']}")
    return rows


def sdc_commands(path):
    """Exception commands of the constraints in file order: (line, text, reason)."""
    lines = pathlib.Path(path).read_text().split("\n")
    found = []
    number = 0
    while number < len(lines):
        start = number
        text = lines[number].strip()
        while lines[number].rstrip().endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1].rstrip() + " " + lines[number].strip()
        number += 1
        if text.split(" ")[0] not in EXCEPTION_COMMANDS:
            continue
        # The comment block above, past the commands that share it
        above = start - 1
        while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("#"):
            above -= 1
        comments = []
        while above >= 0 and lines[above].lstrip().startswith("#"):
            comments.insert(0, lines[above].lstrip()[1:].strip())
            above -= 1
        if len(comments) > 1 and not comments[0].endswith("."):
            comments = comments[1:]
        found.append((start + 1, " ".join(text.split()), " ".join(comments)))
    return found


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


def parse_check_setup(path):
    """Warnings of check_setup: {title: [names]}."""
    warnings = {}
    title = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        heading = re.match(r"Warning: There (?:is|are) (\d+) (.+?)\.$", line)
        if heading:
            title = heading.group(2)
            warnings[title] = []
        elif line.startswith("  ") and title:
            warnings[title].append(line.strip())
        else:
            raise CheckError(f"{path}: cannot parse {line!r}")
    return warnings


def base_register(pin):
    instance = pin.rsplit("/", 1)[0]
    return re.sub(r"\\?\[\d+\\?\]", "", instance.split("$")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="crossings.tcl's folder at the slow corner")
    parser.add_argument("--fast", required=True, help="crossings.tcl's folder at the fast corner")
    parser.add_argument("--sdc", required=True, help="the constraints that both sessions read")
    parser.add_argument("--multicycles", required=True, help="multicycle paths with their enables")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    setup = read_pairs(args.slow, "max")
    hold = read_pairs(args.fast, "min")
    exceptions = read_exceptions(args.slow)
    fast_exceptions = read_exceptions(args.fast)
    if [(row["command"], row["words"]) for row in exceptions] != \
            [(row["command"], row["words"]) for row in fast_exceptions]:
        raise CheckError("the two corners read different exceptions")

    # Each exception with its line and reason in the constraints
    written = sdc_commands(args.sdc)
    if [command.split(" ")[0] for _, command, _ in written] != [row["command"] for row in exceptions]:
        raise CheckError(f"the exceptions read ({len(exceptions)}) do not follow the commands in {args.sdc} "
                         f"({len(written)}) one to one")
    for row, (line, command, reason) in zip(exceptions, written):
        row.update(line=line, text=command, reason=reason)

    listed = {(" ".join(row["command"].split()), row["launch"], row["capture"]): row
              for row in read_table(args.multicycles, MULTICYCLE_COLUMNS)}
    used_listing = set()

    lines = ["Crossings: setup at " + pathlib.Path(args.slow, "session.txt").read_text().strip(),
             "           hold at " + pathlib.Path(args.fast, "session.txt").read_text().strip(), ""]
    failed = 0

    # Synchronous clocks
    lines.append(f"{'':5s}{'launch':9s} {'capture':9s} {'endpoints':>9s} {'reg to reg':>10s} "
                 f"{'setup ss ps':>11s} {'hold ff ps':>10s}  exceptions")
    findings = []
    multicycles = []
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            bare_setup = setup[("bare", launch, capture)]
            bare_hold = hold[("bare", launch, capture)]
            timed_setup = setup[("constrained", launch, capture)]
            timed_hold = hold[("constrained", launch, capture)]
            if not bare_setup["endpoints"] and not bare_hold["endpoints"]:
                lines.append(f"{'----':5s}{launch:9s} {capture:9s} {'no paths':>9s}")
                continue
            problems = []
            names = []
            for row in exceptions:
                if (launch, capture) not in row["pairs"]:
                    continue
                names.append(f"line {row['line']}")
                where = f"at line {row['line']} ({row['text']})"
                if row["command"] in ("set_false_path", "set_clock_groups"):
                    problems.append(f"false path {where}")
                elif row["command"] == "set_multicycle_path":
                    entry = listed.get((row["text"], launch, capture))
                    if entry is None or not entry["enable"].strip() or not entry["proof"].strip():
                        problems.append(f"multicycle without a listed enable and proof {where}")
                    elif not row["reason"]:
                        problems.append(f"multicycle without a reason in the constraints {where}")
                    else:
                        used_listing.add((row["text"], launch, capture))
                        multicycles.append((launch, capture, row, entry))
                else:
                    findings.append(f"note {launch} -> {capture}: {row['command']} {where}")
            for name, bare, timed in (("ss setup", bare_setup, timed_setup), ("ff hold", bare_hold, timed_hold)):
                lost = bare["endpoints"] - timed["endpoints"]
                if lost > 0:
                    problems.append(f"{lost} of {bare['endpoints']} endpoints untimed at {name}")
                if timed["worst_slack"] is not None and timed["worst_slack"] < 0:
                    findings.append(f"note {launch} -> {capture}: {name} slack {timed['worst_slack']:.1f} ps "
                                    f"at {timed['worst_end']}, for the timing sign-off to judge")
            verdict = "FAIL" if problems else "PASS"
            failed += bool(problems)
            lines.append(f"{verdict:5s}{launch:9s} {capture:9s} {bare_setup['endpoints']:9d} "
                         f"{bare_setup['from_registers']:10d} {slack(timed_setup['worst_slack']):>11s} "
                         f"{slack(timed_hold['worst_slack']):>10s}  {', '.join(names) or 'none'}")
            for problem in problems:
                findings.append(f"FAIL crossing {launch} -> {capture}: {problem}")
    lines.append("")
    lines.extend(findings)
    lines.append("Worst register to register paths between two clocks, setup at ss / hold at ff:")
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            late = setup[("constrained", launch, capture)]
            early = hold[("constrained", launch, capture)]
            if launch == capture or late["register_slack"] is None:
                continue
            lines.append(f"  {launch + ' -> ' + capture:20s} {slack(late['register_slack']):>8s} / "
                         f"{slack(early['register_slack']):>6s} ps  {late['register_start']} to {late['register_end']}")
    lines.append("")

    # Multicycle paths and their enables
    stale = [key for key in listed if key not in used_listing]
    for command, launch, capture in stale:
        failed += 1
        lines.append(f"FAIL multicycle listed in {args.multicycles} but not set from {launch} to {capture}: {command}")
    if multicycles:
        for launch, capture, row, entry in multicycles:
            lines.append(f"PASS multicycle {launch} -> {capture} at line {row['line']}: {row['text']}")
            lines.append(f"     enable {entry['enable']}; reason: {row['reason']}; held by {entry['proof']}")
    elif not stale:
        lines.append(f"PASS multicycles: none among {', '.join(SYNCHRONOUS)} in {args.sdc}, "
                     f"and none listed in {args.multicycles}")

    # Clocks and endpoints that nothing constrains
    warnings = parse_check_setup(f"{args.slow}/check_setup.txt")
    unclocked = []
    for title, names in warnings.items():
        if "unconstrained endpoint" in title:
            registers = [name for name in names if "/" in name]
            ports = [name for name in names if "/" not in name]
            if registers:
                unclocked.append(f"{len(registers)} untimed register pins, first {registers[0]}")
            if ports:
                lines.append(f"note untimed ports: {' '.join(ports)}")
        else:
            # Spare flops keep their clock pins tied off until a metal change clocks them
            spares = [name for name in names
                      if "unclocked" in title and name.startswith(args.spare_prefix) and name.endswith("/CLK")]
            if spares:
                lines.append(f"note {len(spares)} spare flops with their clock pins tied off, first {spares[0]}")
            names = [name for name in names if name not in spares]
            if names:
                unclocked.append(f"{title}: {' '.join(names[:4])}")
    for problem in unclocked:
        failed += 1
        lines.append(f"FAIL constraints: {problem}")
    if not unclocked:
        lines.append("PASS constraints: every register clock pin has a clock, and every register input is timed")

    # hclk bridge: constraints, then the registers that capture across it
    lines.append("")
    lines.append("hclk bridge")
    bridge_exceptions = [row for row in exceptions if row["pairs"] & set(BRIDGE)]
    for row in bridge_exceptions:
        lines.append(f"  line {row['line']}: {row['text']}")
    for reason in sorted({row["reason"] for row in bridge_exceptions}):
        lines.append(f"  reason: {reason or 'none in the constraints'}")

    # The entries may stand in the configuration or in a file that it includes
    config = tomllib.loads(pathlib.Path(args.config).read_text())
    included = config.get("include", [])
    entries = list(config.get("crossing", []))
    for path in [included] if isinstance(included, str) else included:
        entries += tomllib.loads(pathlib.Path(path).read_text()).get("crossing", [])
    declared = {}
    for entry in entries:
        for name in entry.get("to", []):
            declared[name] = entry.get("scheme", "")
    captures = read_table(f"{args.slow}/bridge.tsv", ["launch", "capture", "endpoint", "slack", "startpoint",
                                                      "kind", "loads"])
    for launch, capture in BRIDGE:
        timed = setup[("constrained", launch, capture)]
        ends = [row for row in captures if (row["launch"], row["capture"]) == (launch, capture)]
        if not ends:
            failed += 1
            lines.append(f"FAIL bridge {launch} -> {capture}: no paths found")
            continue
        kinds = sorted({row["kind"] for row in ends})
        unbounded = [row["endpoint"] for row in ends if row["kind"] != "path_delay"]
        verdict = "FAIL" if unbounded else "PASS"
        failed += bool(unbounded)
        held = hold[("constrained", launch, capture)]["endpoints"]
        lines.append(f"{verdict} bridge {launch} -> {capture}: {len(ends)} endpoints, {'/'.join(kinds)}, "
                     f"worst slack {slack(timed['worst_slack'])} ps at {timed['worst_end']}, "
                     f"{held} hold checks at ff")
        registers = {}
        for row in ends:
            registers.setdefault(base_register(row["endpoint"]), []).append(row)
        for name, rows in sorted(registers.items()):
            scheme = declared.get(name)
            if scheme is None:
                failed += 1
                lines.append(f"FAIL bridge register {name} captures {launch} but no [[crossing]] in {args.config} "
                             f"names it")
                continue
            if scheme == "synchroniser":
                second = sorted({base_register(load) for row in rows for load in row["loads"].split(",")
                                 if load.endswith("/D")})
                if not second:
                    failed += 1
                    lines.append(f"FAIL bridge synchronizer {name} has no second register")
                else:
                    lines.append(f"  synchronizer {name} -> {', '.join(second)}")
            else:
                lines.append(f"  {scheme:12s} {name} ({len(rows)} {'bit' if len(rows) == 1 else 'bits'})")

    lines.append("")
    timed = [(setup[("constrained", launch, capture)], hold[("constrained", launch, capture)])
             for launch in SYNCHRONOUS for capture in SYNCHRONOUS]
    worst_setup = min(late["worst_slack"] for late, _ in timed if late["worst_slack"] is not None)
    worst_hold = min(early["worst_slack"] for _, early in timed if early["worst_slack"] is not None)
    lines.append(f"FIGURE crossing_setup_slack_ps {worst_setup:.1f}")
    lines.append(f"FIGURE crossing_hold_slack_ps {worst_hold:.1f}")
    lines.append(f"{'FAIL' if failed else 'PASS'} crossings: {failed} failed")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL crossings: {error}")
        sys.exit(1)
