#!/usr/bin/env python3
"""Layout picture for the README: the standard cells of the final DEF coloured by unit."""

import argparse
import collections
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order
UNITS = {
    "front end, trio 0": "#3b82f6",
    "front end, trio 1": "#06b6d4",
    "front end, trio 2": "#6366f1",
    "half-rate slots": "#10b981",
    "deskew": "#84cc16",
    "lane merge": "#facc15",
    "header parser, trigger": "#f97316",
    "records": "#ef4444",
    "registers, AHB bridge": "#e879f9",
    "clocks, resets, timebase": "#94a3b8",
}

# Instance name to unit, first match wins. Synthesis keeps the hierarchical names of
# registers and macros only, so these rules seed the units and every other gate takes
# its unit from the netlist (see assign_units).
NAME_RULES = [
    (r"u_front_end\.g_trio\[(?P<trio>\d)\]\.", None),
    (r"u_front_end\.u_input_reg\.data_q\[(?P<bit>\d+)\]", None),
    (r"u_deskew\.u_slots\.", "half-rate slots"),
    (r"u_deskew\.u_merge\.", "lane merge"),
    (r"u_deskew\.", "deskew"),
    (r"u_trigger\.", "header parser, trigger"),
    (r"u_records\.", "records"),
    (r"u_(registers|ahb_slave|bridge_hclk|bridge_qtr)\.", "registers, AHB bridge"),
    (r"(u_clocks\.|u_rst_|u_timebase\.|clkbuf_|clock_delay_|sram_clock_buffer_)", "clocks, resets, timebase"),
]

# Sample bus bits per trio: 16 phases of three wires
TRIO_LANES = 48

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
STRAP_LAYERS = ("M8", "M9")
# Clock nets above the leaf level
TRUNK_NETS = re.compile(r"^(?!clknet_leaf_)")
BACKGROUND = "#0d1117"
LEGEND_WIDTH = 90.0
SPARE_COLOUR = "#ffffff"
# Margin of the outline drawn round each group of spare cells, in um
SPARE_MARGIN = 1.2
USED_COLOUR = "#ff2d2d"
GATE_COLOUR = "#ff1f1f"


def unit_of(name):
    for pattern, unit in NAME_RULES:
        match = re.match(pattern, name)
        if not match:
            continue
        groups = match.groupdict()
        if "trio" in groups:
            return f"front end, trio {groups['trio']}"
        if "bit" in groups:
            return f"front end, trio {int(groups['bit']) // TRIO_LANES}"
        return unit
    return None


def dim(colour, share):
    mixed = []
    for index in (1, 3, 5):
        background = int(BACKGROUND[index:index + 2], 16)
        mixed.append(round(background + (int(colour[index:index + 2], 16) - background) * share))
    return "#" + "".join(f"{value:02x}" for value in mixed)


def read_lefs(paths):
    sizes = {}
    classes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if re.match(r"^MACRO\s+\S+\s*$", line):
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        sys.exit("picture: no macros in the LEF files")
    return sizes, classes, outputs


def def_lines(path):
    """Yield (section, line) for the die area and the lines inside the sections read."""
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "UNITS"):
                    yield words[0], line
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            else:
                yield section, line


def wires(text, layers=None):
    """Centre lines of the wires of a routing statement, on the given layers or all."""
    found = []
    for element in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", text):
        words = element.split()
        if not words or not re.match(r"^M\d+$", words[0]) or "RECT" in words:
            continue
        if layers and words[0] not in layers:
            continue
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) >= 2:
            found.append((width, points))
    return found


def read_def(path):
    design = {"dbu": 1000, "die": None, "components": {}, "ports": {}, "nets": [], "trunks": [], "straps": []}
    net = port = None

    def finish(net):
        if net:
            design["nets"].append(net["pins"])
            if net["use"] == "CLOCK" and TRUNK_NETS.match(net["name"]):
                design["trunks"] += wires(net["route"])

    for section, line in def_lines(path):
        if section == "UNITS":
            design["dbu"] = int(line.split()[3])
        elif section == "DIEAREA":
            design["die"] = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, macro, x, y, orient = match.groups()
                design["components"][name.replace("\\", "")] = (macro, int(x), int(y), orient)
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                port = line.split()[1] if "+ USE SIGNAL" in line else None
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if port and place:
                design["ports"][port] = db.Point(int(place.group(1)), int(place.group(2)))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                finish(net)
                line = line.lstrip()[2:]
                net = {"name": line.split()[0], "pins": [], "use": "SIGNAL", "route": "", "header": True}
            if net is None:
                continue
            # Pins come first, up to the first option
            if net["header"]:
                head = re.split(r"[+;]", line)[0]
                net["pins"] += [(component.replace("\\", ""), pin)
                                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                net["header"] = not re.search(r"[+;]", line)
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                net["use"] = use.group(1)
            if net["use"] == "CLOCK" and re.search(r"\b(ROUTED|NEW)\b", line):
                net["route"] += line
        elif section == "SPECIALNETS":
            design["straps"] += wires(line, STRAP_LAYERS)
    finish(net)

    if design["die"] is None or not design["components"] or not design["nets"]:
        sys.exit(f"picture: {path} lacks a die area, components or nets")
    return design


def spare_prefix(settings):
    run = subprocess.run(["tclsh"], input=f"source {settings}\nputs $spare_prefix\n", capture_output=True, text=True)
    if run.returncode:
        sys.exit(f"picture: no spare prefix from {settings}: {run.stderr.strip()}")
    return run.stdout.strip()


def assign_units(cells, nets, outputs):
    """Seed the units by name. Each other gate then takes the unit that most of its
    loads belong to, one logic level further back from the registers in every pass,
    and a gate with no such load, at an output port say, the unit of its drivers."""
    unit = {name: unit_of(name) for name in cells}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in nets:
        pins = [(component, pin) for component, pin in pins if component in cells]
        sources = {component for component, pin in pins if pin in outputs[cells[component][0]]}
        sinks = [component for component, pin in pins if component not in sources]
        for source in sources:
            loads[source] += sinks
            for sink in sinks:
                drivers[sink].append(source)

    counts = {"name": sum(1 for value in unit.values() if value), "loads": 0, "drivers": 0}
    for neighbours, label in ((loads, "loads"), (drivers, "drivers")):
        while True:
            found = {}
            for name in neighbours:
                if unit[name]:
                    continue
                votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other])
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            unit.update(found)
            counts[label] += len(found)
    return unit, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=620)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", help="patch table of a metal-only change, whose spares are marked")
    parser.add_argument("--gates", help="master of the clock gates, whose instances are marked")
    args = parser.parse_args()
    prefix = spare_prefix(args.settings)
    used = set()
    if args.used:
        with open(args.used) as table:
            if next(table).split() != ["spare", "cell", "pin", "net"]:
                sys.exit(f"picture: {args.used} is not a patch table")
            used = {line.split()[0] for line in table if line.strip()}

    sizes, classes, outputs = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu, die = design["dbu"], design["die"]
    missing = sorted({place[0] for place in design["components"].values() if place[0] not in sizes})
    if missing:
        sys.exit(f"picture: no LEF for {', '.join(missing[:5])}")

    cells = {name: place for name, place in design["components"].items()
             if classes.get(place[0]) not in PHYSICAL_CLASSES}
    unit, counts = assign_units(cells, design["nets"], outputs)
    unnamed = [key for key in UNITS if not any(unit_of(name) == key for name in cells)]
    if unnamed:
        sys.exit(f"picture: no instance name matches the unit {', '.join(unnamed)}")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    styles = []

    # Layers from the bottom up, as (colour, dither pattern)
    def layer(colour, pattern=0):
        styles.append((colour, pattern))
        return top.shapes(layout.layer(len(styles), 0))

    macro_colour = dim("#9ca3af", 0.28)
    macro_shapes = layer(macro_colour)
    unit_shapes = {key: layer(colour) for key, colour in UNITS.items()}
    other_shapes = layer("#6b7280")
    strap_shapes = layer("#6b7280", 3)
    trunk_shapes = layer("#e5e7eb")
    layer("#4b5563").insert(db.Region(die.enlarged(400, 400)) - db.Region(die))

    # Macros and standard cells
    drawn = collections.Counter()
    spares = db.Region()
    used_spares = db.Region()
    gates = db.Region()
    for name, (macro, x, y, orient) in cells.items():
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if args.gates and macro == args.gates:
            gates.insert(box)
            drawn["clock gates"] += 1
        elif name in used:
            used_spares.insert(box)
            drawn["used spare cells"] += 1
        elif prefix and name.startswith(prefix):
            spares.insert(box)
            drawn["spare cells"] += 1
        elif classes.get(macro) == "BLOCK":
            macro_shapes.insert(box)
        else:
            unit_shapes.get(unit[name], other_shapes).insert(box)
            drawn[unit[name] or "other"] += 1

    # Signal pins, as ticks out of the die edge in the unit of their cells
    tick = round(2.5 * dbu)
    for pins in design["nets"]:
        ports = [pin for component, pin in pins if component == "PIN" and pin in design["ports"]]
        votes = collections.Counter(unit[component] for component, pin in pins if unit.get(component))
        for port in ports:
            point = design["ports"][port]
            edges = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
            edge = min(edges, key=edges.get)
            if edge in ("west", "east"):
                x = die.left if edge == "west" else die.right
                box = db.Box(x, point.y - 150, x + (tick if edge == "east" else -tick), point.y + 150)
            else:
                y = die.bottom if edge == "south" else die.top
                box = db.Box(point.x - 150, y, point.x + 150, y + (tick if edge == "north" else -tick))
            unit_shapes.get(votes.most_common(1)[0][0] if votes else None, other_shapes).insert(box)

    # Power straps and clock trunks
    for width, points in design["straps"]:
        strap_shapes.insert(db.Path([db.Point(*point) for point in points], width))
    for width, points in design["trunks"]:
        trunk_shapes.insert(db.Path([db.Point(*point) for point in points], round(0.2 * dbu)))

    # Spare cells, filled, and an outline round each group
    if not spares.is_empty():
        layer(SPARE_COLOUR).insert(spares)
        layer(SPARE_COLOUR, 1).insert(spares.sized(round(SPARE_MARGIN * dbu)).merged())

    # Used spares, each ringed so that a single gate shows at this scale
    if used and used_spares.is_empty():
        sys.exit(f"picture: no spare of {args.used} is in the layout")
    if not used_spares.is_empty():
        layer(USED_COLOUR).insert(used_spares.sized(round(0.5 * dbu)))
        layer(USED_COLOUR, 1).insert(used_spares.sized(round(2.5 * dbu)).merged())

    # Clock gates, each ringed like a used spare
    if args.gates and gates.is_empty():
        sys.exit(f"picture: no cell of {args.gates} is in the layout")
    if not gates.is_empty():
        layer(GATE_COLOUR).insert(gates.sized(round(0.5 * dbu)))
        layer(GATE_COLOUR, 1).insert(gates.sized(round(1.5 * dbu)).merged())

    # Legend east of the die. The view marks each text origin with a dot in the frame
    # colour of its layer, so the text layer has the background's colour.
    swatch = round(4.5 * dbu)
    left = die.right + round(7 * dbu)
    rows = [(UNITS[key], 0, key) for key in UNITS]
    rows += [(macro_colour, 0, "SRAM macros"), ("#6b7280", 3, "M8, M9 power straps"),
             ("#e5e7eb", 0, "clock trunks"), ("#e5e7eb", 0, "pins, coloured by unit")]
    if not spares.is_empty():
        rows.append((SPARE_COLOUR, 1, "spare cell groups"))
    if not used_spares.is_empty():
        rows.append((USED_COLOUR, 1, "spare cells in use"))
    if not gates.is_empty():
        rows.append((GATE_COLOUR, 1, "clock gates"))
    text_shapes = layer(BACKGROUND)
    for index, (colour, pattern, label) in enumerate(rows):
        top_edge = die.top - round((1.5 + 9.0 * index) * dbu)
        box = db.Box(left, top_edge - swatch, left + swatch, top_edge)
        if label == "clock trunks":
            box = db.Box(left, top_edge - swatch // 2 - 150, left + swatch, top_edge - swatch // 2 + 150)
        elif label.startswith("pins"):
            box = db.Box(left, top_edge - swatch // 2 - 150, left + tick, top_edge - swatch // 2 + 150)
        layer(colour, pattern).insert(box)
        text_shapes.insert(db.Text(label, db.Trans(left + swatch + round(2.5 * dbu), top_edge - swatch)))

    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#e5e7eb")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (colour, pattern) in enumerate(styles, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        if pattern == 1:
            properties.width = 2
        view.insert_layer(view.end_layers(), properties)

    margin = round(4 * dbu)
    frame = db.Box(die.left - margin, die.bottom - margin, die.right + round(LEGEND_WIDTH * dbu), die.top + margin)
    height = round(args.width * frame.height() / frame.width())
    oversampling = 3
    view.save_image_with_options(args.out, args.width, height, 0, oversampling, 1.0 / oversampling,
                                 frame.to_dtype(layout.dbu), False)

    print(f"picture: {args.out}, {args.width} x {height} pixels")
    print(f"units of cells: {counts['name']} by name, {counts['loads']} by loads, {counts['drivers']} by drivers")
    for label in list(UNITS) + ["other"] + [label for label in ("spare cells", "used spare cells", "clock gates") if drawn[label]]:
        print(f"{drawn[label]:7d}  {label}")


if __name__ == "__main__":
    main()
