#!/usr/bin/env python3
"""Holds the spare cells of a final ozona_trg layout to their record and their tie-offs."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

from floorplan_check import Report, read_patch
from scan_shift import Netlist

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SETTINGS = ["spare_prefix", "spare_group", "spare_tie", "spare_pitch", "max_fanout", "record_macro"]
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")
NINTHS = [["south-west", "south", "south-east"],
          ["west", "centre", "east"],
          ["north-west", "north", "north-east"]]
FLOP_PINS = ("CLK", "D", "SE", "SI")


def read_settings(path):
    names = " ".join(SETTINGS)
    script = f"source {path}\nforeach name {{{names}}} {{ puts \"$name\\t[join [set $name]]\" }}\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise RuntimeError(f"{path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings without {missing}")
    group = settings["spare_group"]
    if len(group) % 2:
        raise RuntimeError(f"spare_group is not a list of cells and counts: {group}")
    return {"prefix": settings["spare_prefix"][0],
            "group": [(group[index], int(group[index + 1])) for index in range(0, len(group), 2)],
            "tie": settings["spare_tie"][0],
            "pitch": float(settings["spare_pitch"][0]),
            "max_fanout": int(settings["max_fanout"][0]),
            "record_macro": settings["record_macro"][0]}


def read_lefs(record_macro):
    paths = ["lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
             "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeregfile_128x64.lef", f"lef/{record_macro}.lef"]
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(os.path.join(KIT, path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, pin = words[1], None
                cells[name] = {"size": None, "class": "", "inputs": [], "outputs": []}
            elif name and words[0] == "CLASS" and not cells[name]["class"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(words[1])
                if kind and pin not in ("VDD", "VSS"):
                    cells[name][kind].append(pin)
            elif name and words == ["END", name]:
                name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Rows, components and the pins of each net; routing is skipped."""
    design = {"dbu": None, "rows": [], "components": {}, "nets": {}, "uses": {}}
    section = None
    net = None
    head = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                                 line)
                if not match:
                    raise ValueError(f"{path}: cannot parse {line.strip()[:80]}")
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = {
                    "master": master, "status": status or "UNPLACED",
                    "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    head = line.split(None, 2)[2] if len(words) > 2 else ""
                    design["nets"][net] = []
                elif head is not None:
                    head += line
                if head is not None and re.search(r"[+;]", head):
                    design["nets"][net] += [(unescape(inst), pin) for inst, pin in
                                            re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[+;]", head)[0])]
                    head = None
                use = re.search(r"\+ USE (\w+)", line)
                if use and net:
                    design["uses"][net] = use.group(1)
    if design["dbu"] is None or not design["rows"] or not design["components"] or not design["nets"]:
        raise ValueError(f"{path} lacks units, rows, components or nets")
    return design


def read_record(path):
    spares = {}
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        if header != ["name", "master", "x", "y", "orient", "group"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot parse {line.strip()!r}")
            name, master, x, y, orient, group = fields
            spares[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient, "group": group}
    return spares


def connections(design, netlist):
    """Pin to net of every instance, from the DEF and from the netlist."""
    from_def = collections.defaultdict(dict)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            from_def[inst][pin] = net
    from_netlist = collections.defaultdict(dict)
    for inst, (_, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and nets[0] is not None:
                from_netlist[inst][pin] = nets[0]
    return {"DEF": (from_def, design["nets"]), "netlist": (from_netlist, netlist.connections)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--record", default="build/flow/spares.tsv")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--table", help="write the tables as reStructuredText to this file")
    parser.add_argument("--target", default="spare-table", help="make target named in the table's first line")
    parser.add_argument("--patch", help="patch table of a metal-only ECO: the used spares and the net of each pin")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        cells = read_lefs(settings["record_macro"])
        design = read_def(arguments.def_file)
        netlist = Netlist(arguments.netlist)
        record = read_record(arguments.record)
        patch = read_patch(arguments.patch) if arguments.patch else {}
    except (OSError, ValueError, RuntimeError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL spare cells: {error}")
        return 1
    if not settings["group"]:
        print(f"FAIL spare cells: {arguments.settings} asks for no spare group")
        return 1
    prefix = settings["prefix"]
    dbu = design["dbu"]
    components = design["components"]

    # Expected mix of a group: the gates and flops of the settings and as many tie cells
    # as max_fanout asks for, gates and flops apart
    unknown = [master for master, _ in settings["group"] + [(settings["tie"], 0)] if master not in cells]
    if unknown:
        print(f"FAIL spare cells: no LEF view of {', '.join(unknown)}")
        return 1
    flop_masters = {master for master, _ in settings["group"] if "CLK" in cells[master]["inputs"]}
    inputs = {"gates": 0, "flops": 0}
    mix = collections.Counter()
    for master, count in settings["group"]:
        mix[master] += count
        inputs["flops" if master in flop_masters else "gates"] += count * len(cells[master]["inputs"])
    ties = sum(math.ceil(count / settings["max_fanout"]) for count in inputs.values())
    mix[settings["tie"]] += ties
    groups = collections.defaultdict(list)
    for name, spare in record.items():
        groups[spare["group"]].append(name)

    # Record: every group holds the mix, every name the prefix
    faults = []
    for group, names in sorted(groups.items()):
        found = collections.Counter(record[name]["master"] for name in names)
        if found != mix:
            extra = found - mix
            short = mix - found
            faults.append(f"group {group} holds {dict(extra) or 'nothing'} more and {dict(short) or 'nothing'} "
                          f"less than the settings' mix")
    faults += [f"{name} does not start with {prefix}" for name in record if not name.startswith(prefix)]
    if not groups:
        faults.append(f"{arguments.record} lists no spare")
    # Lattice points without a group, which the flow drops where a macro covers their square
    core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu,
            max(row[1] for row in design["rows"]) / dbu + 0.27)
    columns = math.ceil((core[2] - core[0]) / settings["pitch"] - 1e-6)
    lines = math.ceil((core[3] - core[1]) / settings["pitch"] - 1e-6)
    dropped = [f"c{column}r{line}" for line in range(lines) for column in range(columns)
               if f"c{column}r{line}" not in groups]
    report.check("spare record", faults,
                 f"{len(groups)} groups of {sum(mix.values())} cells, {len(record)} cells, "
                 f"{len(dropped)} of {columns} x {lines} lattice points without a group"
                 + (f" ({', '.join(dropped)})" if dropped else ""))

    # Placement as recorded and fixed
    faults = []
    for name, spare in sorted(record.items()):
        component = components.get(name)
        if component is None:
            faults.append(f"{name} is missing from the layout")
            continue
        if component["master"] != spare["master"]:
            faults.append(f"{name} is a {component['master']}, recorded {spare['master']}")
        if (component["x"], component["y"], component["orient"]) != (spare["x"], spare["y"], spare["orient"]):
            faults.append(f"{name} at {component['x']} {component['y']} {component['orient']}, recorded "
                          f"{spare['x']} {spare['y']} {spare['orient']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
    strays = sorted(name for name in components if name.startswith(prefix) and name not in record)
    faults += [f"{name} carries the spare prefix but is not in the record" for name in strays]
    report.check("spare placement", faults, f"{len(record)} cells fixed where they were placed")

    # Patch table: rows of recorded spares, of their cells and pins, every pin listed
    used = {name: entry for name, entry in patch.items() if name in record}
    if arguments.patch:
        faults = [f"{name} in the patch table is not a spare" for name in sorted(patch) if name not in record]
        for name, entry in sorted(used.items()):
            master = record[name]["master"]
            if entry["cell"] != master:
                faults.append(f"{name} is a {master}, the patch table gives {entry['cell']}")
            pins = cells[master]["inputs"] + cells[master]["outputs"]
            faults += [f"{name} has no pin {pin}, the patch table gives it {net}"
                       for pin, net in entry["pins"].items() if pin not in pins]
            faults += [f"no row for {name}/{pin}" for pin in pins if pin not in entry["pins"]]
        report.check("spare patch", faults, f"{len(used)} used spares, every pin of each in {arguments.patch}")

    # Tie-offs and open outputs, in the DEF and in the netlist alike
    def kind_of(net, nets, pin_of):
        if net.startswith(prefix):
            return "spare"
        if design["uses"].get(net) == "CLOCK":
            return "clock"
        pins = nets.get(net, [])
        if "scan_en" in net or any(inst == "PIN" and pin == "scan_en" for inst, pin in pins):
            return "scan_en"
        if re.search(r"scan_(in|out)", net) or any(pin == "SI" and not inst.startswith(prefix) for inst, pin in pins):
            return "chain"
        return "functional"

    tie_faults = []
    output_faults = []
    flop_faults = []
    for source, (pin_of, nets) in connections(design, netlist).items():
        if source == "netlist":
            missing = [name for name in record if name not in netlist.cells]
            tie_faults += [f"{name} is missing from the netlist" for name in missing[:5]]
        tie_nets = collections.defaultdict(set)
        for name, spare in record.items():
            if spare["master"] == settings["tie"]:
                for pin in cells[spare["master"]]["outputs"]:
                    if pin in pin_of.get(name, {}):
                        tie_nets[spare["group"]].add(pin_of[name][pin])
        present = components if source == "DEF" else netlist.cells
        for name, spare in sorted(record.items()):
            if name not in present or name in used:
                continue
            master = spare["master"]
            pins = pin_of.get(name, {})
            group_ties = tie_nets[spare["group"]]
            for pin in cells[master]["inputs"]:
                net = pins.get(pin)
                if net in group_ties:
                    continue
                where = "open" if net is None else f"on {kind_of(net, nets, pin_of)} net {net}"
                fault = f"{source}: {name}/{pin} is {where}, not on a tie net of group {spare['group']}"
                (flop_faults if master in flop_masters and pin in FLOP_PINS else tie_faults).append(fault)
            for pin in cells[master]["outputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
                if master == settings["tie"]:
                    strangers = [f"{inst}/{other}" for inst, other in others
                                 if record.get(inst, {}).get("group") != spare["group"]]
                    if strangers:
                        output_faults.append(f"{source}: tie net {net} of {name} also reaches {', '.join(strangers[:3])}")
                elif others:
                    loads = ", ".join(f"{inst}/{other}" for inst, other in others[:3])
                    output_faults.append(f"{source}: {name}/{pin} drives {loads}")
    unused = "unused " if arguments.patch else ""
    report.check("spare inputs", tie_faults, f"every {unused}gate input on a tie net of its own group")
    report.check("spare outputs", output_faults, f"every {unused}gate and flop output open, tie nets within their group")
    spare_flops = sum(1 for name, spare in record.items() if spare["master"] in flop_masters and name not in used)
    report.check("spare flops", flop_faults,
                 f"{spare_flops} {unused}flops with {', '.join(FLOP_PINS)} on tie nets, off chains, scan_en and clocks")

    # Used spares connected as the patch table says, in the DEF and in the netlist alike
    if arguments.patch:
        faults = []
        for source, (pin_of, _) in connections(design, netlist).items():
            for name, entry in sorted(used.items()):
                if name not in (components if source == "DEF" else netlist.cells):
                    continue
                master = record[name]["master"]
                if source == "netlist" and netlist.cells[name][0] != master:
                    faults.append(f"netlist: {name} is a {netlist.cells[name][0]}, recorded {master}")
                pins = pin_of.get(name, {})
                for pin in cells[master]["inputs"] + cells[master]["outputs"]:
                    wanted = entry["pins"].get(pin)
                    if wanted is not None and pins.get(pin) != wanted:
                        faults.append(f"{source}: {name}/{pin} is on {pins.get(pin) or 'no net'}, "
                                      f"the patch table gives {wanted}")
                faults += [f"{source}: {name}/{pin} on {net} is no pin of {master}"
                           for pin, net in sorted(pins.items())
                           if pin not in cells[master]["inputs"] + cells[master]["outputs"]]
        report.check("used spares", faults, f"{len(used)} spares connected as the patch table gives, "
                     f"{sum(len(entry['pins']) for entry in used.values())} pins")

    # Reach: the largest distance from a standard cell to the centre of the nearest group
    def centre(name, component):
        width, height = cells[component["master"]]["size"]
        return component["x"] / dbu + width / 2, component["y"] / dbu + height / 2

    centres = {}
    for group, names in groups.items():
        placed = [centre(name, components[name]) for name in names if name in components]
        if placed:
            xs = [x for x, _ in placed]
            ys = [y for _, y in placed]
            centres[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    def ninth(x, y):
        column = min(2, max(0, int(3 * (x - core[0]) / (core[2] - core[0]))))
        line = min(2, max(0, int(3 * (y - core[1]) / (core[3] - core[1]))))
        return NINTHS[line][column]

    farthest = collections.defaultdict(lambda: (0.0, None))
    standard = 0
    standard_area = 0.0
    faults = []
    for name, component in components.items():
        master = component["master"]
        if name in record or master not in cells or cells[master]["class"].split()[:1] != ["CORE"]:
            if master not in cells:
                faults.append(f"no LEF view of {master} ({name})")
            continue
        if cells[master]["class"] in PHYSICAL_CLASSES or component["x"] is None:
            continue
        standard += 1
        standard_area += cells[master]["size"][0] * cells[master]["size"][1]
        x, y = centre(name, component)
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in centres.values()), default=math.inf)
        region = ninth(x, y)
        if distance > farthest[region][0]:
            farthest[region] = (distance, name)
    worst = max(farthest.values(), default=(math.inf, None))
    if not centres:
        faults.append("no group is placed")
    report.check("spare reach", faults,
                 f"every one of {standard} standard cells within {worst[0]:.1f} um (Manhattan) of a group's centre, "
                 f"farthest {worst[1]}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(record)}")
    print(f"FIGURE spare_reach_um {worst[0]:.1f}")

    # Tables by cell and by region
    area = {master: cells[master]["size"][0] * cells[master]["size"][1] for master in mix}
    total_area = sum(area[spare["master"]] for spare in record.values())
    print(f"FIGURE spare_area_um2 {total_area:.2f}")
    print(f"FIGURE spare_area_share {100 * total_area / (standard_area + total_area):.2f}%")
    print(f"FIGURE spare_cell_share {100 * len(record) / (standard + len(record)):.2f}%")
    if arguments.patch:
        print(f"FIGURE spare_used {len(used)}")
        print(f"FIGURE spare_free {len(record) - len(used)}")
    by_region = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for group, names in groups.items():
        region = ninth(*centres[group]) if group in centres else "unplaced"
        by_region[region][0] += 1
        by_region[region][1] += len(names)
        by_region[region][2] += sum(area[record[name]["master"]] for name in names)
        by_region[region][3] += sum(1 for name in names if name in used)
    used_by_master = collections.Counter(record[name]["master"] for name in used)
    type_rows = [(master, str(mix[master]), str(mix[master] * len(groups)), f"{mix[master] * len(groups) * area[master]:.2f}")
                 for master in mix]
    type_rows.append(("All", str(sum(mix.values())), str(len(record)), f"{total_area:.2f}"))
    order = [region for line in reversed(NINTHS) for region in line] + ["unplaced"]
    region_rows = [(region, str(by_region[region][0]), str(by_region[region][1]), f"{by_region[region][2]:.2f}",
                    f"{farthest[region][0]:.1f}") for region in order if region in by_region or region in farthest]
    type_header = ["Cell", "Per group", "Cells", "Area (um2)"]
    region_header = ["Core ninth", "Groups", "Cells", "Area (um2)", "Reach (um)"]
    if arguments.patch:
        cells_by_master = collections.Counter(spare["master"] for spare in record.values())
        type_rows = [row + (str(used_by_master[row[0]]), str(cells_by_master[row[0]] - used_by_master[row[0]]))
                     for row in type_rows[:-1]]
        type_rows.append(("All", str(sum(mix.values())), str(len(record)), f"{total_area:.2f}",
                          str(len(used)), str(len(record) - len(used))))
        region_rows = [row + (str(by_region[row[0]][3]), str(by_region[row[0]][1] - by_region[row[0]][3]))
                       for row in region_rows]
        type_header += ["Used", "Free"]
        region_header += ["Used", "Free"]
    tables = [(type_header, type_rows), (region_header, region_rows)]
    for header, rows in tables:
        print()
        print("  ".join(header))
        for row in rows:
            print("  ".join(row))
    if arguments.table:
        with open(arguments.table, "w") as output:
            source = f"the final layout and the patch table {arguments.patch}" if arguments.patch else "the final layout"
            output.write(f".. Generated by make {arguments.target} from checks/spare_cells.py on {source}.\n")
            for header, rows in tables:
                widths = [max(len(text) for text in column) for column in zip(header, *rows)]
                rule = " ".join("=" * width for width in widths)
                output.write("\n" + rule + "\n")
                output.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
                output.write(rule + "\n")
                for row in rows:
                    output.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
                output.write(rule + "\n")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
