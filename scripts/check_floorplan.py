#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
MAX_CHAIN = 2000
BUS_BAND_UM = 24.0
WEST_ORDER = [r"bcast_(valid|end|data\[\d+\])", r"(ring|scan|tile|rst|clk)", r"(drain|snap_done|bcast_credit)"]
PASS_THROUGH = (r"^(BUF|HB)", "A", "Y")
INVERTING = (r"^(INV|CKINV)", "A", "Y")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0, y0, x1, y1)
    rows = [tuple(map(int, m)) for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    row_height = min(y for _, y, _, _ in rows[1:]) - rows[0][1] if len(rows) > 1 else 0
    design["core"] = (min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)

    pins = {}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        use = re.search(r"\+ USE (\w+)", item)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "at": tuple(map(int, place.groups())) if place else None}
    design["pins"] = pins

    design["masters"] = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        design["masters"][unescape(words[1])] = words[2]

    nets, pin_net = {}, {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        ends = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        nets[name] = ends
        for end in ends:
            pin_net[end] = name
    design["nets"], design["pin_net"] = nets, pin_net

    regions = {}
    for item in statements(text, "REGIONS"):
        box = tuple(map(int, re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item).groups()))
        kind = re.search(r"\+ TYPE (\w+)", item)
        regions[item.split()[1]] = {"box": box, "type": kind.group(1) if kind else ""}
    groups = {}
    for item in statements(text, "GROUPS"):
        head = item.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", item)
        groups[head[1]] = {"members": [unescape(n) for n in head[2:]], "region": region.group(1) if region else None}
    design["regions"], design["groups"] = regions, groups
    wiring = "".join(m.group(0) for m in re.finditer(r"^(PINS|SPECIALNETS|NETS) \d+ ;.*?^END \1", text, re.S | re.M))
    design["high_layers"] = sorted(set(re.findall(r"\b(M[7-9]|Pad)\b", wiring)))
    return design


def read_lef_outputs(lef_files):
    outputs = set()
    for lef in lef_files:
        master = pin = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and words[1] == "OUTPUT":
                outputs.add((master, pin))
    return outputs


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        self.passed += bool(ok)
        self.failed += not ok


def edge_of(pin, die):
    x, y = pin["at"]
    _, bx0, by0, bx1, by1 = pin["layers"][0]
    bx0, by0, bx1, by1 = map(int, (bx0, by0, bx1, by1))
    if x + bx0 <= die[0]:
        return "west"
    if x + bx1 >= die[2]:
        return "east"
    if y + by1 >= die[3]:
        return "north"
    if y + by0 <= die[1]:
        return "south"
    return "inside"


def driver(design, net, outputs):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("use") == "SIGNAL" and not pin.startswith("scan_out"):
                return ("PIN", pin)
        elif (design["masters"].get(inst), pin) in outputs:
            return (inst, pin)
    return None


def clock_of(design, flop, outputs):
    net = design["pin_net"].get((flop, "CLK"))
    for _ in range(64):
        source = driver(design, net, outputs)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = design["masters"][inst]
        if master.startswith("ICG"):
            net = design["pin_net"].get((inst, "CLK"))
        elif re.match(PASS_THROUGH[0], master) or re.match(INVERTING[0], master):
            net = design["pin_net"].get((inst, "A"))
        else:
            return None
    return None


def next_stage(design, net, scan_out):
    """The scan inputs and the scan output that a net reaches through buffers and inverters."""
    found, ends, seen, todo = [], False, set(), [net]
    while todo:
        net = todo.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                ends |= pin == scan_out
                continue
            master = design["masters"].get(inst, "")
            if pin == "SI" and master.startswith("SDFH"):
                found.append(inst)
            elif pin == "A" and (re.match(PASS_THROUGH[0], master) or re.match(INVERTING[0], master)):
                todo.append(design["pin_net"].get((inst, "Y")))
    return found, ends


def trace_chains(design, count, outputs):
    chains = []
    for index in range(count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = design["pin_net"].get(("PIN", scan_in))
        flops, problem = [], None
        while problem is None:
            found, ends = next_stage(design, net, scan_out)
            if ends and not found:
                break
            if len(found) != 1:
                problem = f"{len(found)} scan inputs after {flops[-1] if flops else scan_in}"
                break
            flops.append(found[0])
            if len(flops) > 10 * MAX_CHAIN:
                problem = "no end"
            net = design["pin_net"].get((found[0], "QN"))
        clocks = sorted({clock_of(design, flop, outputs) or "unknown" for flop in flops})
        chains.append({"index": index, "flops": flops, "clocks": clocks, "problem": problem})
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed tile DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed tile DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the tile's flow config.mk")
    parser.add_argument("--lef", nargs="*", help="cell LEFs, for pin directions")
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = args.lef or [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    design = read_def(args.def_file)
    floorplan = json.loads(pathlib.Path(args.floorplan).read_text())
    config = read_config(args.config)
    outputs = read_lef_outputs(lefs)
    unit = design["units"]
    die, core = design["die"], design["core"]
    checks = Checks()

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    checks.report("square outline", width == height, f"die {width / unit} x {height / unit} um")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit ** 2
    utilization = floorplan["synth_area_um2"] / core_area
    checks.report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{floorplan['synth_area_um2']:.0f} um2 of cells in {core_area:.0f} um2 of core: {utilization:.3f}")
    stated = [round(v * unit) for v in floorplan["core"]]
    checks.report("core as planned", list(core) == stated, f"core {[v / unit for v in core]} um")

    # PINS
    signal = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    supply = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    misplaced = []
    west = []
    bus_x = {}
    for name, pin in signal.items():
        layer = pin["layers"][0][0]
        edge = edge_of(pin, die)
        bus = re.fullmatch(r"isp_bus_(in|out)\[(\d+)\]", name)
        if bus:
            wanted = "north" if bus.group(1) == "in" else "south"
            if edge != wanted or layer != "M5":
                misplaced.append(f"{name} ({edge}, {layer})")
            bus_x.setdefault(int(bus.group(2)), {})[bus.group(1)] = pin["at"][0]
        elif edge != "west" or layer not in ("M2", "M4", "M6"):
            misplaced.append(f"{name} ({edge}, {layer})")
        else:
            west.append((-pin["at"][1], name))
    checks.report("pin sides and layers", not misplaced,
                  f"{len(signal)} signal pins" + (": " + " ".join(misplaced[:8]) if misplaced else ""))
    unequal = [bit for bit, x in bus_x.items() if x.get("in") != x.get("out")]
    checks.report("bus offsets", not unequal and len(bus_x) == 130,
                  f"{len(bus_x)} bus bits" + (f", unequal: {unequal[:8]}" if unequal else ", north and south x equal"))
    columns = [x for bits in bus_x.values() for x in bits.values()]
    band = (max(columns) - min(columns)) / unit if columns else 0
    checks.report("bus band", bool(columns) and band <= BUS_BAND_UM and min(columns) > (die[0] + die[2]) / 2,
                  f"{band:.1f} um wide, from x = {min(columns, default=0) / unit} um")
    order = [next((k for k, pattern in enumerate(WEST_ORDER) if re.match(pattern, n)), -1) for _, n in sorted(west)]
    checks.report("west pin groups", order == sorted(order) and -1 not in order,
                  "broadcast, then ring, scan, straps and resets, then drain, north to south")
    supply_layers = sorted({layer for p in supply.values() for layer, *_ in p["layers"]})
    checks.report("supply pins", bool(supply) and supply_layers == ["M6"], f"{sorted(supply)} on {supply_layers}")

    # FENCE
    fences = {n: r for n, r in design["regions"].items() if r["type"] == "FENCE"}
    fenced = [g for g in design["groups"].values() if g["region"] in fences]
    members = [m for g in fenced for m in g["members"]]
    feedthrough = [m for m in members if re.match(r"u_feedthrough[./]", m)]
    detail = "no fence region"
    ok = False
    if fenced:
        box = fences[fenced[0]["region"]]["box"]
        middle = (core[1] + core[3]) / 2
        ok = (len(feedthrough) == 130 == len(members) and box[1] < middle < box[3]
              and columns and min(columns) - 2 * unit <= box[0] and box[2] <= max(columns) + 2 * unit)
        detail = f"{len(members)} members, {len(feedthrough)} feedthrough flops, box {[v / unit for v in box]} um"
    checks.report("feedthrough fence", ok, detail)

    # ROUTING LAYERS
    low, high = config.get("MIN_ROUTING_LAYER", ""), config.get("MAX_ROUTING_LAYER", "")
    layers_ok = high == "M6" and re.fullmatch(r"M[1-6]", low or "") and not design["high_layers"]
    checks.report("routing layers", bool(layers_ok),
                  f"signals {low} to {high}, layers above M6 in the DEF: {design['high_layers'] or 'none'}")

    # SCAN CHAINS
    clocks = config.get("SCAN_CHAIN_CLOCKS", "").split()
    limit = min(int(config.get("SCAN_MAX_LENGTH", MAX_CHAIN)), MAX_CHAIN)
    chains = trace_chains(design, len(clocks), outputs)
    scan_flops = {i for i, m in design["masters"].items() if m.startswith("SDFH")}
    stitched = [f for c in chains for f in c["flops"]]
    broken = [f"chain {c['index']}: {c['problem']}" for c in chains if c["problem"]]
    checks.report("chain count", len(chains) == 5 and not broken and set(stitched) == scan_flops
                  and len(stitched) == len(scan_flops),
                  f"{len(chains)} chains hold {len(stitched)} of {len(scan_flops)} scan flops" +
                  (": " + "; ".join(broken) if broken else ""))
    longest = max((len(c["flops"]) for c in chains), default=0)
    checks.report("longest chain", 0 < longest <= limit,
                  f"{longest} flops, lengths {[len(c['flops']) for c in chains]}")
    mixed = [f"chain {c['index']}: {c['clocks']}" for c, clock in zip(chains, clocks) if c["clocks"] != [clock]]
    checks.report("chain clocks", not mixed, "one clock a chain, as configured" if not mixed else "; ".join(mixed))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
