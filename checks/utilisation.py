#!/usr/bin/env python3
"""Utilisation of the frozen outline: the netlist's starting figure and the final figure of a placed DEF."""

import argparse
import os
import re
import sys

# The outline was fixed at RTL freeze for 52% starting utilisation of that netlist
# (4096d14, 10,581.0 um2 of cells and macros, 51.9%); later netlists keep it.
START_PCT = 52.0
FROZEN_CORE = (127.44, 159.84)
FROZEN_START_PCT = 51.9
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]
# Fill and decap are left out of the used area, as the sign-off placement figure does
NOT_USED = re.compile(r"^(FILLER|DECAP)")


def master_areas(record_macro):
    areas = {}
    name = None
    for lef in LEFS + [f"{record_macro}.lef"]:
        for line in open(os.path.join(KIT, lef)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "ROW":
            site_x, site_y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11])
            rows.append((site_x, site_y, site_x + count_x * step_x if count_y == 1 else site_x + step_x, site_y))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-":
            components.append(words[2])
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no units, rows or components")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--report")
    parser.add_argument("--record-macro", default="fakeram_256x64")
    args = parser.parse_args()
    try:
        areas = master_areas(args.record_macro)
        units, rows, components = read_def(args.def_file)
        row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                           sorted(rows, key=lambda r: r[1])[1:])
                         if b[1] != a[1])
        left = min(r[0] for r in rows) / units
        right = max(r[2] for r in rows) / units
        bottom = min(r[1] for r in rows) / units
        top = max(r[3] for r in rows) / units + row_height / units
        core = (right - left) * (top - bottom)
        unknown = sorted({m for m in components if m not in areas})
        if unknown:
            raise ValueError(f"masters without a LEF size: {unknown[:5]}")
        used = sum(areas[m] for m in components if not NOT_USED.match(m))
        netlist = open(args.netlist).read()
        synthesized = [m for m in re.findall(r"^\s*(\S+)\s+\S+\s*\(", netlist, re.M) if m in areas]
        if not synthesized:
            raise ValueError(f"{args.netlist}: no cells of the kit")
        start = sum(areas[m] for m in synthesized)
    except (OSError, ValueError) as error:
        print(f"FAIL utilisation: {error}")
        return 1
    start_pct = 100.0 * start / core
    final_pct = 100.0 * used / core
    frozen = abs(right - left - FROZEN_CORE[0]) < 0.01 and abs(top - bottom - FROZEN_CORE[1]) < 0.01
    verdict = "PASS" if frozen else "FAIL"
    lines = [f"{verdict} utilisation: core {right - left:.2f} x {top - bottom:.2f} um"
             f"{',' if frozen else ', not'} the outline frozen for the specification's {START_PCT:.0f}% of the freeze"
             f" netlist ({FROZEN_START_PCT:.1f}%); this netlist starts at {start_pct:.1f}%, final {final_pct:.1f}%"
             f" with taps, tree and repair",
             f"FIGURE utilisation_pct {final_pct:.1f}"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
