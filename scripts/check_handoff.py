#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import hashlib
import pathlib
import re
import sys
import tomllib


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


def bits(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def base_name(port):
    return port.split("[")[0]


# INTERFACE SPECIFICATION
def read_spec_ports(path, section):
    """{bit: direction} from the port table under the given heading."""
    lines = read_text(path).splitlines()
    try:
        start = lines.index(section)
    except ValueError:
        raise ReadError(f"{path} has no section '{section}'")
    ports, rules = {}, 0
    for line in lines[start + 2:]:
        if line.startswith("=="):
            rules += 1
            if rules == 3:
                break
            continue
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)(\s|$)", line)
        if rules == 2 and line.strip() and not match:
            raise ReadError(f"{path}: cannot read the port row '{line.strip()}'")
        if rules == 2 and match:
            name, direction, width = match.group(1), match.group(2), int(match.group(3))
            for bit in bits(name, None if width == 1 else width):
                ports[bit] = "input" if direction == "in" else "output"
    if not ports:
        raise ReadError(f"{path}: no ports under '{section}'")
    return ports


# LEF
def read_lef(path, macro_name):
    macro = {"size": None, "pins": {}}
    inside = in_obs = False
    pin = layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro_name
        elif not inside:
            continue
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs:
            in_obs = words[0] != "END"
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "rects": []})
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
            inside = False
    if macro["size"] is None:
        raise ReadError(f"{path} has no macro {macro_name} with a size")
    return macro


def pin_edge(rects, size):
    width, height = size
    _, x0, y0, x1, y1 = rects[0]
    for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0), ("north", y1 >= height)):
        if touches:
            return edge
    return "inside"


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;'
                           r'|(\S)')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1].attributes[match.group(5)] = match.group(6)
        else:
            raise ReadError(f"{path}: cannot read '{text[match.start():match.start() + 40].strip()}'")
    if len(stack) != 1:
        raise ReadError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ReadError(f"{path}: expected one library group")
    return libraries[0]


def liberty_cell(library, name):
    cells = [cell for cell in library.find("cell") if cell.name == name]
    if len(cells) != 1:
        raise ReadError(f"library {library.name} has no cell {name}")
    return cells[0]


def liberty_pins(library, cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name] = pin.attributes.get("direction")
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin.attributes.get("direction", bus.attributes.get("direction"))
    return pins


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def clock_tree_delay(library, cell, clock, kind, slew):
    """The rising edge's delay from a clock pin to the registers at the given pin slew, from the
    view's min_clock_tree_path or max_clock_tree_path table."""
    templates = {group.name: group for group in library.find("lu_table_template")}
    for pin in cell.find("pin"):
        if pin.name != clock:
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != f"{kind}_clock_tree_path":
                continue
            for table in timing.find("cell_rise"):
                index = table.attributes.get("index_1") or templates[table.name].attributes.get("index_1")
                slews, values = numbers(index), numbers(table.attributes["values"])
                if len(slews) != len(values):
                    raise ReadError(f"{clock}: {kind}_clock_tree_path table does not match its index")
                if slew <= slews[0]:
                    return values[0]
                if slew >= slews[-1]:
                    return values[-1]
                at = bisect.bisect_right(slews, slew)
                share = (slew - slews[at - 1]) / (slews[at] - slews[at - 1])
                return values[at - 1] + share * (values[at] - values[at - 1])
    raise ReadError(f"{cell.name} has no {kind}_clock_tree_path arc at {clock}")


# NETLIST
def read_netlist_ports(path, module):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path} has no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), re.M):
        for name in names.replace(",", " ").split():
            width = None if msb == "" else abs(int(msb) - int(lsb)) + 1
            for bit in bits(name, width):
                ports[bit] = direction
    if not ports:
        raise ReadError(f"{path}: module {module} declares no ports")
    return ports


# CONFIGURATION
def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


def functional(entry):
    return "func" in entry.get("modes", ["func"])


def read_limits(path):
    limits = read_toml(path)
    timing = limits.get("timing", {})
    clocks = {}
    for entry in filter(functional, timing.get("clock", [])):
        for name in entry["name"]:
            clocks[name] = {"period": 1000 * entry["period_ns"], "hold_uncertainty": 1000 * entry["uncertainty_ns"][0],
                            "setup_uncertainty": 1000 * entry["uncertainty_ns"][1]}
    groups = [entry for entry in timing.get("port", []) if functional(entry)]
    if not clocks or not groups:
        raise ReadError(f"{path} has no functional clocks or port budgets")
    return clocks, groups


def port_entries(config_path, limits_path):
    entries = []
    for path in (limits_path, config_path):
        entries += [entry for entry in read_toml(path).get("timing", {}).get("port", []) if functional(entry)]
    return entries


def matching(entries, port, key):
    for entry in entries:
        if key in entry and any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in entry["name"]):
            return entry
    return None


# MANIFEST
def check_manifest(args):
    folder = pathlib.Path(args.folder)
    listed = {}
    for number, line in enumerate(read_text(folder / "MANIFEST").splitlines(), 1):
        words = line.split(maxsplit=2)
        if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[0]) or not words[1].isdigit():
            raise ReadError(f"MANIFEST line {number}: cannot read '{line}'")
        listed[words[2]] = (words[0], int(words[1]))
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()} - {"MANIFEST"}
    faults = [f"{name} is not in the folder" for name in sorted(set(listed) - present)]
    faults += [f"{name} is not listed" for name in sorted(present - set(listed))]
    for name in sorted(present & set(listed)):
        path = folder / name
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if (digest, path.stat().st_size) != listed[name]:
            faults.append(f"{name} differs from its listed size or sha256")
    for fault in faults:
        print(f"FAIL  manifest  {fault}")
    total = sum(size for _, size in listed.values())
    if not faults:
        print(f"PASS  manifest  {len(listed)} files, {total / 1e6:,.1f} MB, every size and sha256 as listed")
    return not faults


# PINS
def compare(reference_name, reference, other_name, other):
    faults = []
    for bit in sorted(set(reference) - set(other)):
        faults.append(f"{bit} ({reference[bit]}) is in the {reference_name} but not in the {other_name}")
    for bit in sorted(set(other) - set(reference)):
        faults.append(f"{bit} ({other[bit]}) is in the {other_name} but not in the {reference_name}")
    for bit in sorted(set(reference) & set(other)):
        if reference[bit] != other[bit]:
            faults.append(f"{bit} is {reference[bit]} in the {reference_name} and {other[bit]} in the {other_name}")
    return faults


def check_pins(args):
    views = {}
    spec = read_spec_ports(args.spec, args.section)
    macro = read_lef(args.lef, args.top)
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    views["LEF"] = {name: pin["direction"] for name, pin in macro["pins"].items() if name not in supplies}
    for path in args.lib:
        library = read_liberty(path)
        views[f"Liberty {library.name}"] = liberty_pins(library, liberty_cell(library, args.top))
    if args.netlist:
        views["netlist"] = read_netlist_ports(args.netlist, args.top)
    faults = []
    for name, pins in views.items():
        found = compare("interface specification", spec, name, pins)
        for fault in found[:10]:
            print(f"FAIL  pins  {args.top}: {fault}")
        if len(found) > 10:
            print(f"FAIL  pins  {args.top}: {len(found) - 10} more differences between the specification and the {name}")
        faults += found
    if supplies != ["VDD", "VSS"]:
        faults.append("supply pins")
        print(f"FAIL  pins  {args.top}: the LEF has supply pins {supplies or 'none'}, not VDD and VSS")

    # PINS BY EDGE
    edges = {}
    for name, pin in macro["pins"].items():
        if name in supplies or not pin["rects"]:
            continue
        edge = pin_edge(pin["rects"], macro["size"])
        layer, x0, y0, x1, y1 = pin["rects"][0]
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        record = edges.setdefault(edge, {"count": 0, "layers": set(), "ports": set(), "span": [along, along]})
        record["count"] += 1
        record["layers"].add(layer)
        record["ports"].add(base_name(name))
        record["span"] = [min(record["span"][0], along), max(record["span"][1], along)]
    width, height = macro["size"]
    print(f"      {args.top} outline {width:.3f} x {height:.3f} um")
    for edge in ("north", "south", "west", "east", "inside"):
        if edge in edges:
            record = edges[edge]
            axis = "x" if edge in ("north", "south") else "y"
            print(f"      {edge:6s} {record['count']:5d} pins on {', '.join(sorted(record['layers']))}, "
                  f"{axis} {record['span'][0]:.3f} to {record['span'][1]:.3f} um: {', '.join(sorted(record['ports']))}")
    if "inside" in edges:
        faults.append("pins inside the outline")
        print(f"FAIL  pins  {args.top}: some signal pins do not touch an edge of the outline")

    # FEEDTHROUGH OFFSETS
    for pair in args.matching:
        first, second = pair.split(":")
        offsets = {}
        for name, pin in macro["pins"].items():
            if base_name(name) in (first, second) and pin["rects"]:
                _, x0, _, x1, _ = pin["rects"][0]
                offsets.setdefault(name.replace(second, first, 1) if base_name(name) == second else name, []).append(
                    (x0 + x1) / 2)
        unpaired = sorted(name for name, found in offsets.items() if len(found) != 2)
        spread = max((abs(found[0] - found[1]) for found in offsets.values() if len(found) == 2), default=None)
        if unpaired or spread is None or spread > 0.001:
            faults.append(pair)
            print(f"FAIL  pins  {args.top}: {first} and {second} differ in x offset (largest {spread} um, "
                  f"{len(unpaired)} unpaired)")
        else:
            print(f"      {first} and {second}: {len(offsets)} pairs at the same x offsets")
    if not faults:
        names = " and ".join([", ".join(list(views)[:-1]), list(views)[-1]]) if len(views) > 1 else list(views)[0]
        ports = len({base_name(bit) for bit in spec})
        print(f"PASS  pins  {args.top}: {ports} ports, {len(spec):,} bits with the same names and directions in the "
              f"{names} as in the interface specification")
    return not faults


# GDS
def check_gds(args):
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise ReadError(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [args.top]:
        faults.append(f"the top cells are {tops}, not {args.top}")
    else:
        top = layout.cell(args.top)
        size = read_lef(args.lef, args.top)["size"]
        box = top.dbbox()
        if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, *size):
            faults.append(f"the layout spans {box}, the LEF outline is 0 0 {size[0]} {size[1]}")
        counts = {}
        for instance in top.each_inst():
            counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
        for name in args.macro + args.black_box:
            cell = layout.cell(name)
            if cell is None or name not in counts:
                faults.append(f"no instance of {name}")
                continue
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            empty = shapes == 0 and cell.child_cells() == 0
            print(f"      {name}: {counts[name]} instances, {shapes:,} shapes of its own"
                  f"{', no layout (black box)' if empty else ''}")
            if empty != (name in args.black_box):
                faults.append(f"{name} {'has no layout' if empty else 'has a layout where a black box was expected'}")
    for fault in faults:
        print(f"FAIL  gds  {fault}")
    if not faults:
        print(f"PASS  gds  top cell {args.top}, outline as in the LEF, {', '.join(args.macro)} merged in, "
              f"{', '.join(args.black_box)} empty")
    return not faults


# WRAPPER
def write_wrapper(args):
    ports = read_spec_ports(args.spec, args.section)
    widths = {}
    for bit, direction in ports.items():
        name = base_name(bit)
        widths[name] = (direction, widths.get(name, (direction, 0))[1] + 1)
    lines = [f"// Wrapper that connects every port of {args.top} for a timing session on its views.",
             f"module {args.top}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in widths))
    lines.append(");")
    for name, (direction, width) in widths.items():
        bus = "" if width == 1 and name in ports else f"[{width - 1}:0] "
        lines.append(f"  {direction} {bus}{name};")
    lines.append("")
    lines.append(f"  {args.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in widths))
    lines.append("  );")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    # CLOCKS, DRIVERS AND LOADS
    clocks, _ = read_limits(args.limits)
    entries = port_entries(args.config, args.limits)
    sdc = [f"create_clock -name {name} -period {clock['period']:g} [get_ports {name}]"
           for name, clock in clocks.items()]
    drivers, loads = {}, {}
    for bit, direction in ports.items():
        if direction == "input":
            entry = matching(entries, bit, "driver")
            if entry is None:
                raise ReadError(f"no driver for {bit} in {args.limits} or {args.config}")
            drivers.setdefault(entry["driver"], []).append(bit)
        else:
            entry = matching(entries, bit, "load_ff")
            if entry is None:
                raise ReadError(f"no load for {bit} in {args.limits} or {args.config}")
            loads.setdefault(entry["load_ff"], []).append(bit)
    for cell, names in drivers.items():
        sdc.append(f"set_driving_cell -lib_cell {cell} [get_ports {{{' '.join(names)}}}]")
    for load, names in loads.items():
        sdc.append(f"set_load {load:g} [get_ports {{{' '.join(names)}}}]")
    pathlib.Path(args.sdc).write_text("\n".join(sdc) + "\n")
    return True


# PORT BUDGETS
def read_figures(path):
    clocks, pins = {}, {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "clock":
            clocks[words[1]] = {"pin": words[2], "slew_min": float(words[3]), "slew_max": float(words[4])}
        elif len(words) == 6 and words[0] == "pin":
            figures = [None if word == "none" else float(word) for word in words[4:6]]
            pins[words[1]] = {"direction": words[2], "clocks": words[3].split(",") if words[3] != "none" else [],
                              "max": figures[0], "min": figures[1]}
        else:
            raise ReadError(f"{path}: cannot read line '{line}'")
    if not clocks or not pins:
        raise ReadError(f"{path} holds no clocks or no pins")
    return clocks, pins


def check_ports(args):
    clocks, groups = read_limits(args.limits)
    session_clocks, pins = read_figures(args.figures)
    clock_ports = {found["pin"] for found in session_clocks.values()}
    missing = sorted(set(read_spec_ports(args.spec, args.section)) - set(pins) - clock_ports)
    if missing:
        raise ReadError(f"the session timed no pin {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}")
    library = read_liberty(args.lib)
    cell = liberty_cell(library, args.top)
    insertion = {}
    for name, clock in clocks.items():
        if name not in session_clocks:
            raise ReadError(f"the session did not time clock {name}")
        found = session_clocks[name]
        early = clock_tree_delay(library, cell, found["pin"], "min", found["slew_min"])
        late = clock_tree_delay(library, cell, found["pin"], "max", found["slew_max"])
        insertion[name] = (early, late)
        print(f"      {name}: period {clock['period']:g} ps, insertion {early:.1f} to {late:.1f} ps at the pin "
              f"({found['slew_max']:.1f} ps slew), uncertainty {clock['setup_uncertainty']:g} ps setup, "
              f"{clock['hold_uncertainty']:g} ps hold")

    # Each budget counts from the mean clock arrival at the port registers, which lies between the
    # view's early and late insertion, so every check takes the end of that range that is worse for it.
    results, faults, judged = [], [], set()
    for group in groups:
        label = ", ".join(group["name"])
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key not in group:
                continue
            members = [bit for bit, pin in pins.items() if pin["direction"] == direction
                       and any(fnmatch.fnmatchcase(base_name(bit), pattern) for pattern in group["name"])]
            if not members:
                faults.append(f"{label} {direction}s: no port of the views matches")
                continue
            least, most = (1000 * value for value in group[key])
            for check in ("setup", "hold"):
                worst = None
                for bit in members:
                    pin = pins[bit]
                    judged.add(bit)
                    if len(pin["clocks"]) != 1 or pin["clocks"][0] not in clocks:
                        faults.append(f"{bit} has arcs to {pin['clocks'] or 'no clock'}, not to one budgeted clock")
                        continue
                    clock = clocks[pin["clocks"][0]]
                    early, late = insertion[pin["clocks"][0]]
                    figure = pin["max" if check == "setup" else "min"]
                    if figure is None:
                        faults.append(f"{bit} has no {'late' if check == 'setup' else 'early'} arc")
                        continue
                    if direction == "input" and check == "setup":
                        slack = clock["period"] - clock["setup_uncertainty"] - (figure + most + late)
                    elif direction == "input":
                        slack = (early + least) - figure - clock["hold_uncertainty"]
                    elif check == "setup":
                        slack = clock["period"] + early - clock["setup_uncertainty"] - most - figure
                    else:
                        slack = figure - late + least - clock["hold_uncertainty"]
                    if worst is None or slack < worst[0]:
                        worst = (slack, figure, bit)
                if worst is None:
                    continue
                slack, figure, bit = worst
                if direction == "input":
                    what = "setup" if check == "setup" else "hold"
                else:
                    what = "latest clock to output" if check == "setup" else "earliest clock to output"
                budget = most if check == "setup" else least
                verdict = "PASS" if slack >= 0 else "FAIL"
                if slack < 0:
                    faults.append(f"{label} {direction}s {check}")
                results.append(f"{verdict}  {args.corner}  {label:22s} {direction:6s} {what:24s} {figure:8.1f} ps "
                               f"at {bit:18s} budget {budget:6g} ps  slack {slack:+8.1f} ps")
    for line in results:
        print(line)
    others = sorted({base_name(bit) for bit in pins if bit not in judged and bit not in clock_ports})
    print(f"      not judged, no budget in the specification: {', '.join(others) or 'none'}")
    no_arc = sorted({base_name(bit) for bit in judged if pins[bit]["max"] is None or pins[bit]["min"] is None})
    for fault in sorted(set(faults)):
        print(f"FAIL  {args.corner}  {fault}")
    if faults:
        print(f"FAIL  {args.corner}  port budgets: {len(set(faults))} missed"
              f"{', ports without arcs: ' + ', '.join(no_arc) if no_arc else ''}")
    else:
        print(f"PASS  {args.corner}  port budgets: {len(results)} checks on {len(judged):,} ports")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Checks a hand-off folder as the integrator reads it.")
    commands = parser.add_subparsers(dest="command", required=True)

    manifest = commands.add_parser("manifest", help="every file present with its listed size and sha256")
    manifest.add_argument("--folder", required=True)
    manifest.set_defaults(run=check_manifest)

    pins = commands.add_parser("pins", help="pin names and directions of LEF, Liberty and netlist")
    pins.add_argument("--top", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", action="append", default=[])
    pins.add_argument("--netlist")
    pins.add_argument("--spec", required=True)
    pins.add_argument("--section", required=True, help="heading of the port table in the specification")
    pins.add_argument("--matching", action="append", default=[], metavar="IN:OUT",
                      help="two buses whose pins must share their x offsets")
    pins.set_defaults(run=check_pins)

    gds = commands.add_parser("gds", help="top cell, outline and merged layouts of the GDS")
    gds.add_argument("--top", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--macro", action="append", default=[], help="a cell whose layout must be merged in")
    gds.add_argument("--black-box", action="append", default=[], help="a cell that has no layout")
    gds.set_defaults(run=check_gds)

    wrapper = commands.add_parser("wrapper", help="wrapper module and its clocks, drivers and loads")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--spec", required=True)
    wrapper.add_argument("--section", required=True)
    wrapper.add_argument("--limits", required=True)
    wrapper.add_argument("--config", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.set_defaults(run=write_wrapper)

    ports = commands.add_parser("ports", help="timing of the ports against the specification's budgets")
    ports.add_argument("--top", required=True)
    ports.add_argument("--corner", required=True)
    ports.add_argument("--lib", required=True)
    ports.add_argument("--limits", required=True)
    ports.add_argument("--figures", required=True)
    ports.add_argument("--spec", required=True)
    ports.add_argument("--section", required=True)
    ports.set_defaults(run=check_ports)

    args = parser.parse_args()
    try:
        passed = args.run(args)
    except (ReadError, KeyError, IndexError, ValueError, ImportError) as error:
        print(f"FAIL  {args.command}  {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
