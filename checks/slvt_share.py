#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF, against the specification's 28%."""

import argparse
import re
import sys

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Fill, decap and taps are no logic and do not count as cells
NOT_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(path):
    flavours = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            if len(words) < 3:
                raise ValueError(f"cannot parse component line {line!r}")
            master = words[2]
            if NOT_CELLS.match(master):
                continue
            found = FLAVOUR.search(master)
            if found:
                flavours[found.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        flavours = count(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt share: {error}")
        return 1
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL slvt share: no standard cells in {args.def_file}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    lines = [f"{verdict} slvt share: {flavours['SL']} of {cells} cells (LVT {flavours['L']}, RVT {flavours['R']}),"
             f" limit {LIMIT_PCT:.0f}%",
             f"FIGURE slvt_pct {share:.2f}"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
