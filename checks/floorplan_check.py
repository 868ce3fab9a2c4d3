#!/usr/bin/env python3
"""Holds a placed ozona_trg and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "lef/fakeregfile_128x64.lef", "lef/fakeram_256x64.lef", "lef/fakeram_256x128.lef"]

# Clock sources of the functional mode, by the driver of the clock net
CLOCK_ROOTS = {"PIN clk_samp": "clk_samp",
               "u_clocks.u_half_mux.u_cell": "clk_half",
               "u_clocks.u_qtr_mux.u_cell": "clk_qtr",
               "u_clocks.u_hclk_mux.u_cell": "hclk"}
CLOCK_GROUP = ["clk_samp", "hclk", "rst_n", "hresetn", "div_sync"]
AHB_PORTS = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hreadyout", "hresp", "hrdata"]
EDGES = {"west": ["samp_data", "samp_valid"],
         "north": CLOCK_GROUP + AHB_PORTS,
         "east": ["trig_valid", "trig_pos", "trig_src", "rec_valid", "rec_data", "rec_ready"],
         "south": ["scan_in", "scan_out", "scan_en", "test_mode"]}
# Outline fixed at RTL freeze (core width and height, margin), in um
FROZEN_CORE = (127.44, 159.84)
FROZEN_MARGIN = 2.16
SETTINGS = ["core_width", "core_height", "core_margin", "macro_halo_x", "macro_halo_y", "macro_channel",
            "signal_layers", "scan_chains", "scan_keep_out", "pin_layer_west_east",
            "pin_layer_north_south", "deskew_orientation", "record_orientation", "record_macro", "record_count",
            "spare_prefix"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"     {fault}")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def read_settings(path):
    words = " ".join(f"[list {name} ${name}]" for name in SETTINGS)
    script = f"source {path}\nforeach item [list {words}] {{ puts $item }}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings without {missing}")
    return settings


def read_lefs():
    cells = {}
    for lef in LEFS:
        name = None
        pin = None
        for line in open(os.path.join(KIT, lef)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    current = None
    text = open(path).read()
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            design["die"] = numbers
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            name = unescape(words[1])
            at = words.index("(") if "(" in words else None
            placed = at is not None
            design["components"][name] = {
                "master": words[2],
                "status": words[at - 1] if placed else "UNPLACED",
                "x": int(words[at + 1]) if placed else None,
                "y": int(words[at + 2]) if placed else None,
                "orient": words[at + 4] if placed else None}
        elif section == "PINS" and words[0] == "-":
            name = unescape(words[1])
            pin = {"layers": [], "location": None, "use": "SIGNAL", "direction": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS" and words[0] == "-":
            name = unescape(words[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
    if "die" not in design or not design["components"]:
        raise RuntimeError(f"{path} holds no die or no components")
    return design


def unescape(name):
    return name.replace("\\", "")


def read_patch(path):
    """Used spares of a metal-only ECO's patch table: the cell of each and the net of each pin."""
    used = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header.split("\t") != ["spare", "cell", "pin", "net"]:
            raise ValueError(f"{path}: header {header!r}, not spare, cell, pin and net")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields) or any(len(field.split()) != 1 for field in fields):
                raise ValueError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            spare, cell, pin, net = fields
            entry = used.setdefault(spare, {"cell": cell, "pins": {}})
            if entry["cell"] != cell:
                raise ValueError(f"{path}:{number}: {spare} is a {cell} here and a {entry['cell']} above")
            if pin in entry["pins"]:
                raise ValueError(f"{path}:{number}: a second row for {spare}/{pin}")
            entry["pins"][pin] = unescape(net)
    return used


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/9_place.def")
    parser.add_argument("--netlist", default="build/flow/synth/ozona_trg.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, by default the settings' own")
    parser.add_argument("--patch", help="patch table of a metal-only ECO, whose rows may put used spare flops on chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    patch = read_patch(arguments.patch) if arguments.patch else {}
    cells = read_lefs()
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    report = Report()

    die_left, die_bottom, die_right, die_top = [value / dbu for value in design["die"]]
    core_left = min(row[0] for row in design["rows"]) / dbu
    core_bottom = min(row[1] for row in design["rows"]) / dbu
    site_width = 0.054
    core_right = max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu
    core_top = max(row[1] for row in design["rows"]) / dbu + 0.27
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    core_area = core_width * core_height

    def area(master):
        width, height = cells[master]["size"]
        return width * height

    def is_macro(master):
        return cells[master]["class"].startswith("BLOCK")

    # Outline, fixed at RTL freeze
    faults = []
    frozen = {"core_width": FROZEN_CORE[0], "core_height": FROZEN_CORE[1], "core_margin": FROZEN_MARGIN}
    for name, value in frozen.items():
        if abs(float(settings[name]) - value) > 1e-6:
            faults.append(f"settings give {name} {settings[name]}, the frozen outline {value}")
    die_width = die_right - die_left
    die_height = die_top - die_bottom
    outline = [(core_width, FROZEN_CORE[0]), (core_height, FROZEN_CORE[1]),
               (die_width, FROZEN_CORE[0] + 2 * FROZEN_MARGIN), (die_height, FROZEN_CORE[1] + 2 * FROZEN_MARGIN)]
    if any(abs(measured - wanted) > 0.001 for measured, wanted in outline):
        faults.append(f"core {core_width:.3f} x {core_height:.3f} um and die {die_width:.3f} x {die_height:.3f} um, "
                      f"not the frozen outline")
    aspect = core_height / core_width
    if abs(aspect - 1.25) > 0.02:
        faults.append(f"core is {core_height:.2f} tall by {core_width:.2f} wide, {aspect:.3f} to 1")
    synthesized = 0.0
    for line in open(arguments.netlist):
        match = re.match(r"\s*(\w+)\s+\\?\S+\s*\($", line)
        if match and match.group(1) in cells:
            synthesized += area(match.group(1))
    if synthesized == 0.0:
        faults.append(f"no cells read from {arguments.netlist}")
    start = synthesized / core_area
    placed = sum(area(component["master"]) for component in design["components"].values())
    report.check("outline", faults,
                 f"core {core_width:.2f} x {core_height:.2f} um ({aspect:.3f} to 1), die {die_width * die_height:.1f} um2, "
                 f"starting utilisation {100 * start:.1f}%, placed {100 * placed / core_area:.1f}%")

    # Pin sides
    faults = []
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        distance = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(distance, key=distance.get)
        sides[name] = (side, x, y)
        planned = [edge for edge, bases in EDGES.items() if port_base(name) in bases]
        if planned != [side]:
            faults.append(f"{name} is on the {side} edge, planned {planned or 'nowhere'}")
        layer = settings["pin_layer_west_east"] if side in ("west", "east") else settings["pin_layer_north_south"]
        if pin["layers"] != [layer]:
            faults.append(f"{name} is on {pin['layers']}, not {layer}")
    die_width = die_right - die_left
    for name in CLOCK_GROUP:
        x = sides.get(name, (None, -1))[1]
        if abs(x - die_width / 2) > 0.1 * die_width:
            faults.append(f"{name} at x {x:.1f} is not at the centre of the north edge")
    samples = sorted((bus_index(name), sides[name][2]) for name in sides if port_base(name) == "samp_data")
    if len(samples) != 144:
        faults.append(f"{len(samples)} samp_data pins, not 144")
    for (bit, y), (_, next_y) in zip(samples, samples[1:]):
        if next_y <= y:
            faults.append(f"samp_data[{bit + 1}] is not north of samp_data[{bit}]")
    for bit, y in samples:
        band = (y - die_bottom) / (die_top - die_bottom) * 3
        if int(band) != bit // 48:
            faults.append(f"samp_data[{bit}] lies outside the band of trio {bit // 48}")
    report.check("pin sides", faults, f"{len(sides)} signal pins on their planned edges")

    # Macros
    faults = []
    macros = {name: component for name, component in design["components"].items() if is_macro(component["master"])}

    def box(name):
        component = macros[name]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + width, component["y"] / dbu + height)

    deskew = sorted((name for name in macros if macros[name]["master"] == "fakeregfile_128x64"),
                    key=lambda name: int(re.search(r"g_trio\[(\d)\]", name).group(1)))
    records = [name for name in macros if macros[name]["master"] == settings["record_macro"]]
    if len(deskew) != 3 or len(records) != int(settings["record_count"]):
        faults.append(f"{len(deskew)} deskew and {len(records)} record SRAMs, not 3 and {settings['record_count']}")
    planned = {"fakeregfile_128x64": settings["deskew_orientation"], settings["record_macro"]: settings["record_orientation"]}
    for name, component in macros.items():
        orient = {"N": "R0"}.get(component["orient"], component["orient"])
        if orient != "R0" or planned[component["master"]] != "R0":
            faults.append(f"{name} is turned {component['orient']}; its pins must face west")
        if component["status"] not in ("FIXED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {component['status']}, not fixed")
    if len({round(box(name)[0], 3) for name in deskew}) != 1:
        faults.append("the deskew register files are not one column")
    for trio, name in enumerate(deskew):
        left, bottom, right, top = box(name)
        middle = ((bottom + top) / 2 - core_bottom) / core_height * 3
        if int(middle) != trio:
            faults.append(f"{name} lies outside the band of trio {trio}")
        if abs((left + right) / 2 - (core_left + core_right) / 2) > 0.25 * core_width:
            faults.append(f"{name} is far from the centre column")
    columns = sorted({round(box(name)[0], 3) for name in records})
    if len(columns) != 2:
        faults.append(f"record SRAMs stand in {len(columns)} columns, not 2")
    else:
        west_right = max(box(name)[2] for name in records if round(box(name)[0], 3) == columns[0])
        if columns[1] - west_right < float(settings["macro_channel"]) - 1e-6:
            faults.append(f"channel between the record columns is {columns[1] - west_right:.2f} um")
    for name in records:
        left, bottom, right, top = box(name)
        if left < (core_left + core_right) / 2 or bottom < (core_bottom + core_top) / 2 - 45:
            faults.append(f"{name} is not in the north-east")
    report.check("macros", faults, f"{len(macros)} macros, pins west, deskew column and record columns in place")

    # Keep-outs: no row and no standard cell within the halo of a macro
    faults = []
    halo_x = float(settings["macro_halo_x"]) - 1e-6
    halo_y = float(settings["macro_halo_y"]) - 1e-6
    keep_outs = [(left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)
                 for left, bottom, right, top in map(box, macros)]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    for x, y, count, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.27)
        if any(overlaps(row, keep_out) for keep_out in keep_outs):
            faults.append(f"row at {row[0]:.2f} {row[1]:.2f} enters a macro halo")
    # Cells are held to the halos once they are legal; a global placement is judged by its rows alone.
    row_heights = {row[1] for row in design["rows"]}
    standard = [(name, component) for name, component in design["components"].items() if name not in macros]
    on_rows = sum(1 for _, component in standard if component["y"] in row_heights)
    legal = on_rows >= 0.99 * len(standard)
    for name, component in standard if legal else []:
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = cells[component["master"]]["size"]
        cell = (component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + width, component["y"] / dbu + height)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            faults.append(f"{name} lies in a macro halo")
    report.check("keep-outs", faults, f"halo {settings['macro_halo_x']} x {settings['macro_halo_y']} um clear of rows"
                 + (" and cells" if legal else f"; cells not judged, {on_rows} of {len(standard)} on rows"))

    # Scan chains
    faults = []
    loads = {}
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "OUTPUT":
                    loads.setdefault(net, []).append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif cells[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def master(inst):
        return design["components"][inst]["master"]

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            key = f"PIN {pin}" if source == "PIN" else source
            if key in CLOCK_ROOTS:
                return CLOCK_ROOTS[key]
            if source == "PIN":
                return None
            cell = master(source)
            net = net_of.get((source, "CLK" if cell.startswith("ICG") else "A"))
        return None

    chain_nets = set()

    def next_scan_inputs(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            chain_nets.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)\w*_ASAP7", master(inst)) and pin == "A":
                    queue.append(net_of.get((inst, "Y")))
        return found

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    # Spare flops stay out of the chains, tied off
    prefix = settings["spare_prefix"] if arguments.spare_prefix is None else arguments.spare_prefix
    spare_flops = {name for name in scan_flops if prefix and name.startswith(prefix)}
    scan_flops -= spare_flops
    chained = set()
    lengths = []
    chains = int(settings["scan_chains"])
    for index in range(chains):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        ends = next_scan_inputs(start) if start else []
        while ends:
            if len(ends) != 1:
                faults.append(f"chain {index} forks after {members[-1] if members else 'its input'}: {ends}")
                break
            inst, pin = ends[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if inst in chained or inst in members:
                faults.append(f"{inst} is in two chains")
                break
            members.append(inst)
            ends = next_scan_inputs(net_of.get((inst, "QN")))
        else:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chained.update(members)
        lengths.append(len(members))
        domains = {domain(inst) for inst in members}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} mixes clock domains {sorted(map(str, domains))}")
        if members and re.search(r"sync\.stage1", members[-1]):
            faults.append(f"chain {index} ends on the first synchronizer stage {members[-1]}")
    chain_nets.discard(None)
    enable_nets = set()
    queue = [net_of.get(("PIN", "scan_en"))]
    while queue:
        net = queue.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)\w*_ASAP7", master(inst)):
                queue.append(net_of.get((inst, "Y")))

    # Used spare flops that the patch table puts on a chain are held as any other scan flop
    patched = set()
    for name in sorted(spare_flops & set(patch)):
        rows = patch[name]["pins"]
        if rows.get("SI") in chain_nets and rows.get("SE") in enable_nets:
            patched.add(name)
            for pin in ("SI", "SE"):
                if net_of.get((name, pin)) != rows[pin]:
                    faults.append(f"used spare flop {name} has {pin} on {net_of.get((name, pin)) or 'no net'}, "
                                  f"the patch table {rows[pin]}")
    spare_flops -= patched
    scan_flops |= patched
    left_out = scan_flops - chained
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[:3]}")
    for name in sorted(spare_flops):
        for pin in ("SI", "SE"):
            net = net_of.get((name, pin))
            if net in chain_nets or net in enable_nets or name in chained:
                faults.append(f"spare flop {name} has {pin} on {'scan_en' if net in enable_nets else 'a chain'} net {net}")
    for name, component in design["components"].items():
        kept_out = any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name)
                       for pattern in settings["scan_keep_out"].split())
        if kept_out and component["master"].startswith("SDF"):
            faults.append(f"{name} should stay out of the chains")
    report.check("scan chains", faults,
                 f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} flops, one domain each"
                 + (f", {len(spare_flops)} spare flops left out" if spare_flops else "")
                 + (f", {len(patched)} used spare flops on chains by the patch table" if arguments.patch else ""))

    # Routing layers
    faults = []
    if settings["signal_layers"] != "M2-M7":
        faults.append(f"signal layers {settings['signal_layers']}, planned M2-M7")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {"M9"}:
            faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}, planned M9")
        if pin["use"] not in ("POWER", "GROUND") and not set(pin["layers"]) <= {"M2", "M3", "M4", "M5", "M6", "M7"}:
            faults.append(f"signal pin {name} on {pin['layers']}")
    if not {"VDD", "VSS"} <= set(design["pins"]):
        faults.append("no VDD or VSS block pins")
    report.check("routing layers", faults, "signals M2 to M7, supply pins on M9")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
