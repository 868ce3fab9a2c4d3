#!/usr/bin/env python3
"""Puts the wiring of release 2.1's changed nets, from the routing session, into the patched DEF."""

import argparse
import sys


def net_entries(path):
    """Lines of each entry of the NETS section, by net name."""
    entries = {}
    section = False
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not section:
                section = bool(words) and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words and words[0] == "-":
                name = words[1]
                entries[name] = []
            if name is None:
                raise ValueError(f"{path}: line outside a net entry: {line.strip()[:80]}")
            entries[name].append(line)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    return entries


def wiring(lines):
    """The routing statements of an entry, the first as a NEW statement."""
    text = "".join(lines).rstrip().rstrip(";").rstrip()
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    statements = []
    for line in text[start:].splitlines():
        line = line.strip()
        if line.startswith("+ ROUTED"):
            line = "NEW" + line[len("+ ROUTED"):]
        if not line.startswith("NEW"):
            raise ValueError(f"unexpected routing line {line[:80]}")
        statements.append("      " + line + "\n")
    return statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--full", required=True, help="nets routed in full, one a line")
    parser.add_argument("--branches", required=True, help="branch net and the net it joins, a tab between")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    full = set(open(arguments.full).read().split())
    joins = {}
    for line in open(arguments.branches):
        if line.strip():
            branch, name = line.split()
            joins[name] = branch
    routed = net_entries(arguments.routed)
    missing = [name for name in sorted(full) + sorted(joins.values()) if name not in routed]
    unrouted = [name for name in sorted(full) + sorted(joins.values()) if name in routed and not wiring(routed[name])]
    if missing or unrouted:
        print(f"splice: no routing for {', '.join((missing + unrouted)[:5])}", file=sys.stderr)
        return 1

    spliced = set()
    with open(arguments.patched) as text, open(arguments.out, "w") as output:
        section = False
        entry = []
        for line in text:
            words = line.split()
            if not section:
                section = bool(words) and words[0] == "NETS"
                output.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                section = False
                output.write(line)
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = entry[0].split()[1]
            added = []
            if name in full:
                added = wiring(routed[name])
            elif name in joins:
                added = wiring(routed[joins[name]])
            if added:
                body = "".join(entry).rstrip().rstrip(";").rstrip()
                if "+ ROUTED" not in body:
                    added[0] = added[0].replace("NEW", "+ ROUTED", 1)
                output.write(body + "\n" + "".join(added) + "    ;\n")
                spliced.add(name)
            else:
                output.write("".join(entry))
            entry = []
    expected = full | set(joins)
    if spliced != expected:
        print(f"splice: {len(expected - spliced)} nets not found in {arguments.patched}", file=sys.stderr)
        return 1
    print(f"splice: {len(full)} nets routed in full, {len(joins)} nets branched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
