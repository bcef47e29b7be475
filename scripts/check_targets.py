#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# TARGETS
REGISTER_FILE_SHARE_MAX = 0.50
SLVT_SHARE_MAX = 0.32
CHANNEL_MAX_UM = 10.0
TILE_ROWS = 4
TILE_COLUMNS = 4
BUS_TILE_WIDTH = 130

REGISTER_FILE = re.compile(r"^u_pixel_rf[./]")
TILE_NAME = re.compile(r"^g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_tile$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class ReadError(Exception):
    pass


# LEF
def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = pin = layer = site = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "size": None, "pins": {}})
            elif macro is None:
                if words[0] == "SITE":
                    site = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END":
                    site = None
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                pin["rects"].append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = pin = None
    return macros, sites


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ReadError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ReadError(f"{path} has no units or die area")
    scale = int(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}

    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)
    design["rows"] = [(site, int(count_x) * int(count_y) * int(step_x) / scale) for site, count_x, count_y, step_x in rows]

    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None}
    design["components"] = components

    pins = {}
    for item in section(text, "PINS"):
        name = unescape(item.split()[1])
        use = re.search(r"\+ USE (\w+)", item)
        layer = re.search(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
                      "box": tuple(int(v) / scale for v in layer.groups()[1:]) if layer else None,
                      "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                      "orient": place.group(3) if place else None}
    design["pins"] = pins
    return design


# GEOMETRY
def transform(point, size, orient):
    """A point of a master, in the coordinates of its placed outline's lower-left corner."""
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def outline(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_centre(component, macro, pin):
    rects = macro["pins"][pin]["rects"]
    if not rects:
        raise ReadError(f"pin {pin} of {component['master']} has no shape")
    _, x0, y0, x1, y1 = rects[0]
    dx, dy = transform(((x0 + x1) / 2, (y0 + y1) / 2), macro["size"], component["orient"])
    return (component["at"][0] + dx, component["at"][1] + dy)


def nearest_edge(point, box):
    x, y = point
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def pin_edges(component, macro):
    edges = {}
    box = outline(component, macro)
    for name, pin in macro["pins"].items():
        if pin["use"] in ("SIGNAL", "CLOCK") and pin["rects"]:
            edges[name] = nearest_edge(pin_centre(component, macro, name), box)
    return edges


# REPORT
class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:26s} {detail}")
        self.misses += not ok

    def note(self, name, detail):
        print(f"note  {name:26s} {detail}")


def cell_figures(design, macros):
    """Standard cells without fillers, decaps and taps, by count and area."""
    cells = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ReadError(f"no LEF macro {component['master']} (instance {name})")
        if macro["class"].startswith("CORE") and not macro["class"].startswith(PHYSICAL_CLASSES):
            cells.append((name, component["master"], macro["size"][0] * macro["size"][1]))
    if not cells:
        raise ReadError("no standard cells")
    return cells


def check_tile(args, macros, sites, report):
    design = read_def(args.def_file)
    cells = cell_figures(design, macros)
    area = sum(a for _, _, a in cells)

    register_file = sum(a for name, _, a in cells if REGISTER_FILE.match(name))
    share = register_file / area
    report.figure("register file area share", share < REGISTER_FILE_SHARE_MAX,
                  f"{register_file:.1f} of {area:.1f} um2 under u_pixel_rf: {100 * share:.1f}% (limit under "
                  f"{100 * REGISTER_FILE_SHARE_MAX:.0f}%)")

    slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    report.figure("SLVT share of cells", share <= SLVT_SHARE_MAX,
                  f"{slvt} of {len(cells)} cells: {100 * share:.1f}% (limit {100 * SLVT_SHARE_MAX:.0f}%)")

    floorplan = read_def(args.floorplan_def)
    if not floorplan["rows"]:
        raise ReadError(f"{args.floorplan_def} has no rows")
    unknown = sorted({site for site, _ in floorplan["rows"] if site not in sites})
    if unknown:
        raise ReadError(f"no LEF site {unknown[0]}")
    core_area = sum(width * sites[site][1] for site, width in floorplan["rows"])
    placed_area = sum(a for _, _, a in cell_figures(floorplan, macros))
    # The starting utilization of the specification is that of the synthesized netlist, which the
    # floorplan check judges. The floorplan database already holds the larger scan flops.
    utilization = placed_area / core_area
    report.note("utilization after scan swap",
                f"{placed_area:.1f} um2 of cells in {core_area:.1f} um2 of rows: {100 * utilization:.1f}%")


def check_top(args, macros, report):
    design = read_def(args.def_file)
    die = design["die"]
    components = design["components"]

    # TILE ARRAY
    tiles = {}
    for name, component in components.items():
        match = TILE_NAME.match(name)
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))] = component
    wanted = {(row, column) for row in range(TILE_ROWS) for column in range(TILE_COLUMNS)}
    if set(tiles) != wanted or any(t["at"] is None for t in tiles.values()):
        raise ReadError(f"found {len(tiles)} placed tiles, not the {len(wanted)} of the 4x4 array")
    tile_macro = macros.get(tiles[(0, 0)]["master"])
    if tile_macro is None or tile_macro["size"] is None:
        raise ReadError("no LEF of the tile")
    boxes = {key: outline(tile, tile_macro) for key, tile in tiles.items()}
    gaps, misaligned = [], []
    for row, column in sorted(wanted):
        box = boxes[(row, column)]
        if column + 1 < TILE_COLUMNS:
            east = boxes[(row, column + 1)]
            gaps.append(east[0] - box[2])
            misaligned += [] if east[1] == box[1] else [f"row {row}"]
        if row + 1 < TILE_ROWS:
            south = boxes[(row + 1, column)]
            gaps.append(box[1] - south[3])
            misaligned += [] if south[0] == box[0] else [f"column {column}"]
    report.figure("channels between tiles", 0 <= min(gaps) and max(gaps) <= CHANNEL_MAX_UM and not misaligned,
                  f"{min(gaps):.3f} to {max(gaps):.3f} um (limit {CHANNEL_MAX_UM:.0f} um), rows north to south, "
                  f"columns west to east" + (f", misaligned: {sorted(set(misaligned))}" if misaligned else ""))

    # TILE ORIENTATION
    wrong = []
    for key, tile in sorted(tiles.items()):
        for pin, edge in pin_edges(tile, tile_macro).items():
            wanted_edge = "north" if pin.startswith("isp_bus_in") else "south" if pin.startswith("isp_bus_out") else "west"
            if edge != wanted_edge:
                wrong.append(f"tile {key} {pin} faces {edge}")
    orients = sorted({tile["orient"] for tile in tiles.values()})
    report.figure("tile orientation", not wrong,
                  f"{orients}, bus in north, bus out south, other pins west" + (f": {wrong[:4]}" if wrong else ""))

    # MEMORIES
    array_west = min(box[0] for box in boxes.values())
    middle = (die[1] + die[3]) / 2
    memories = {name: c for name, c in components.items() if c["master"] in args.staging_memory + args.pixel_memory}
    if len(memories) != 4:
        raise ReadError(f"found {len(memories)} memories, not 4")
    for name, memory in sorted(memories.items()):
        macro = macros.get(memory["master"])
        if macro is None or memory["at"] is None:
            raise ReadError(f"memory {name} has no LEF or is not placed")
        box = outline(memory, macro)
        half = "north" if memory["master"] in args.staging_memory else "south"
        in_half = box[1] >= middle if half == "north" else box[3] <= middle
        edges = sorted(set(pin_edges(memory, macro).values()))
        report.figure(f"memory {memory['master']}", box[2] <= array_west and in_half and edges == ["east"],
                      f"{name} {memory['orient']} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
                      f"{half} half wanted, array from x = {array_west:.3f} um, pins face {edges}")

    # BUS PINS OVER THE TILE PINS
    pins = design["pins"]
    offsets, missing = [], []
    for column in range(TILE_COLUMNS):
        for bit in range(BUS_TILE_WIDTH):
            for direction, row, edge in (("in", 0, "north"), ("out", TILE_ROWS - 1, "south")):
                top_pin = pins.get(f"isp_bus_{direction}[{BUS_TILE_WIDTH * column + bit}]")
                tile_pin = f"isp_bus_{direction}[{bit}]"
                if top_pin is None or top_pin["at"] is None or tile_pin not in tile_macro["pins"]:
                    missing.append(f"isp_bus_{direction}[{BUS_TILE_WIDTH * column + bit}]")
                    continue
                tile_x = pin_centre(tiles[(row, column)], tile_macro, tile_pin)[0]
                top_x = top_pin["at"][0] + (top_pin["box"][0] + top_pin["box"][2]) / 2
                on_edge = nearest_edge(top_pin["at"], die) == edge
                offsets.append(abs(top_x - tile_x) if on_edge else float("inf"))
    worst = max(offsets, default=float("inf"))
    report.figure("bus pins over tile pins", not missing and worst <= args.pin_tolerance_um,
                  f"{len(offsets)} pins, largest x offset {worst:.3f} um (limit {args.pin_tolerance_um} um)"
                  + (f", missing: {missing[:4]}" if missing else ""))

    # STREAM PINS
    stream = {n: p for n, p in pins.items() if re.match(r"(splat|pixel)_t", n)}
    off_west = [n for n, p in stream.items() if p["at"] is None or nearest_edge(p["at"], die) != "west"]
    report.figure("splat and pixel pins", bool(stream) and not off_west,
                  f"{len(stream) - len(off_west)} of {len(stream)} on the west edge" +
                  (f", not: {off_west[:4]}" if off_west else ""))

    # VT MIX
    # The top's own cells, and every placed cell of the block: the top's and those of its 16 tiles.
    cells = cell_figures(design, macros)
    slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
    report.figure("SLVT share of top cells", slvt <= SLVT_SHARE_MAX * len(cells),
                  f"{slvt} of {len(cells)} cells: {100 * slvt / len(cells):.1f}% (limit {100 * SLVT_SHARE_MAX:.0f}%)")
    if args.tile_def:
        tile_cells = cell_figures(read_def(args.tile_def), macros)
        tile_slvt = sum(1 for _, master, _ in tile_cells if master.endswith("_SL"))
        total = len(cells) + len(tiles) * len(tile_cells)
        total_slvt = slvt + len(tiles) * tile_slvt
        report.figure("SLVT share of all cells", total_slvt <= SLVT_SHARE_MAX * total,
                      f"{total_slvt} of {total} cells in the top and {len(tiles)} tiles of {len(tile_cells)}: "
                      f"{100 * total_slvt / total:.1f}% (limit {100 * SLVT_SHARE_MAX:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Measure the layout targets of a level that sign-off does not judge.")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="the level's latest DEF")
    parser.add_argument("--floorplan-def", help="the tile's floorplan DEF")
    parser.add_argument("--tile-def", help="the tile's latest DEF, for the whole block's Vt mix")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--staging-memory", nargs="+", default=["fakeram_256x128"])
    parser.add_argument("--pixel-memory", nargs="+", default=["fakeram7_64x256"])
    parser.add_argument("--pin-tolerance-um", type=float, default=0.001)
    args = parser.parse_args()

    report = Report()
    try:
        macros, sites = read_lef(args.lef)
        if args.level == "tile":
            if not args.floorplan_def:
                raise ReadError("the tile needs --floorplan-def")
            check_tile(args, macros, sites, report)
        else:
            check_top(args, macros, report)
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  cannot measure: {error}")
        return 2
    print(f"{report.misses} targets missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
