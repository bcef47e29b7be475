#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re

ROW = 0.27                   # ASAP7 row height, um
SITE = 0.054                 # placement site width, um
PITCH = {"M4": 0.048, "M5": 0.048}
OFFSET = {"M4": 0.012, "M5": 0.012}
PIN_WIDTH = 0.024
PIN_LENGTH = 0.3

# WEST EDGE GROUPS, NORTH TO SOUTH
WEST_GROUPS = [
    ("broadcast", [r"bcast_valid", r"bcast_end", r"bcast_data\[\d+\]"]),
    ("control", [r"ring_in_valid", r"ring_in_data\[\d+\]", r"ring_out_valid", r"ring_out_data\[\d+\]",
                 r"ring_clk", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]", r"tile_row\[\d+\]",
                 r"tile_col\[\d+\]", r"ring_rst_n", r"rst_n", r"clk"]),
    ("drain", [r"drain_start", r"drain_valid", r"drain_data\[\d+\]", r"snap_done", r"bcast_credit"]),
]
BUS_IN = r"isp_bus_in\[(\d+)\]"
BUS_OUT = r"isp_bus_out\[(\d+)\]"


def snap(value, step):
    return round(round(value / step) * step, 4)


def read_area(report):
    match = re.search(r"^area\s+([\d.]+)", pathlib.Path(report).read_text(), re.M)
    if not match:
        raise SystemExit(f"{report}: no area line")
    return float(match.group(1))


def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"{netlist}: no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 body.group(1)):
        for name in (n.strip().lstrip("\\") for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def tracks(layer, low, high):
    first = math.ceil((low - OFFSET[layer]) / PITCH[layer])
    last = math.floor((high - OFFSET[layer]) / PITCH[layer])
    return [round(OFFSET[layer] + k * PITCH[layer], 4) for k in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description="Write the tile outline, its pins and the feedthrough fence.")
    parser.add_argument("--area", required=True, help="synthesis area report")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="ptr_tile")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--core-side", type=float, default=90.72, help="core side, um, a multiple of two rows")
    parser.add_argument("--core-margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--bus-band", type=float, default=20.0, help="width of the bus pin band, um")
    parser.add_argument("--bus-east-gap", type=float, default=3.0, help="east die edge to the band, um")
    parser.add_argument("--strap-pitch", type=float, default=5.4, help="M5 strap pitch, um")
    parser.add_argument("--strap-offset", type=float, default=0.3, help="first M5 strap from the core edge, um")
    parser.add_argument("--strap-width", type=float, default=0.12)
    parser.add_argument("--strap-spacing", type=float, default=0.072, help="between the VDD and VSS straps, um")
    parser.add_argument("--fence-utilization", type=float, default=0.5)
    parser.add_argument("--fence-flop-area", type=float, default=0.3645, help="area of one scan flop, um2")
    parser.add_argument("--fence-flops", default=r"^u_feedthrough[./]")
    args = parser.parse_args()

    # OUTLINE
    # The core keeps the side that release 1.1 derived from its synthesized area at the target utilization.
    # Pins, fence and the top's tile pitch follow from it, and the clock gates of 2.0 move the area across a
    # two-row step, so the side is no longer derived again. The floorplan check holds the utilization.
    area = read_area(args.area)
    core_side = round(args.core_side, 4)
    if abs(core_side / (2 * ROW) - round(core_side / (2 * ROW))) > 1e-6:
        raise SystemExit(f"core side {core_side} um is not a whole number of row pairs")
    margin = args.core_margin
    side = round(core_side + 2 * margin, 4)
    core = [margin, margin, round(margin + core_side, 4), round(margin + core_side, 4)]

    ports = read_ports(args.netlist, args.top)
    placed = {}

    # PASS-THROUGH BUS
    bus_in = sorted((int(m.group(1)), p) for p in ports if (m := re.fullmatch(BUS_IN, p)))
    bus_out = {int(m.group(1)): p for p in ports if (m := re.fullmatch(BUS_OUT, p))}
    if sorted(bus_out) != [bit for bit, _ in bus_in]:
        raise SystemExit("isp_bus_in and isp_bus_out differ in their bits")
    band_high = side - args.bus_east_gap
    band_low = band_high - args.bus_band
    # Skip tracks over the M5 straps (a VDD and a VSS centreline in every pitch), which would make
    # every bus wire jog at the core edge.
    straps = []
    for k in range(int(core_side / args.strap_pitch) + 2):
        centre = core[0] + args.strap_offset + k * args.strap_pitch
        straps += [centre, centre + args.strap_width + args.strap_spacing]
    keep_out = args.strap_width / 2 + PIN_WIDTH / 2 + 0.04
    free = [x for x in tracks("M5", band_low, band_high) if all(abs(x - s) >= keep_out for s in straps)]
    step = len(free) / len(bus_in)
    if step < 2:
        raise SystemExit("the bus band is too narrow for its pins")
    columns = [free[int(k * step)] for k in range(len(bus_in))]
    for (bit, name), x in zip(bus_in, columns):
        placed[name] = ("M5", x, side - PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH, "north")
        placed[bus_out[bit]] = ("M5", x, PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH, "south")

    # WEST EDGE
    groups = []
    for label, patterns in WEST_GROUPS:
        members = []
        for pattern in patterns:
            members += sorted((p for p in ports if re.fullmatch(pattern, p) and p not in members),
                              key=lambda p: int(re.search(r"\d+", p.split("[")[-1]).group()) if "[" in p else 0)
        groups.append((label, members))
    loose = [p for p in ports if p not in placed and not any(p in members for _, members in groups)]
    if loose:
        raise SystemExit(f"ports with no edge: {' '.join(loose)}")
    gap = 4 * ROW
    low, high = core[1] + gap, core[3] - gap
    count = sum(len(m) for _, m in groups)
    pitch = (high - low - gap * (len(groups) - 1)) / (count - 1)
    y = high
    used = set()
    for label, members in groups:
        for name in members:
            track = snap(y - OFFSET["M4"], PITCH["M4"]) + OFFSET["M4"]
            while round(track, 4) in used:
                track -= PITCH["M4"]
            used.add(round(track, 4))
            placed[name] = ("M4", PIN_LENGTH / 2, round(track, 4), PIN_LENGTH, PIN_WIDTH, "west")
            y -= pitch
        y -= gap - pitch

    # FEEDTHROUGH FENCE
    fence_area = 130 * args.fence_flop_area / args.fence_utilization
    fence_rows = math.ceil(fence_area / args.bus_band / ROW / 2) * 2
    middle = snap((core[1] + core[3]) / 2 - core[1], 2 * ROW) + core[1]
    fence = [snap(band_low - core[0], SITE) + core[0], round(middle - fence_rows / 2 * ROW, 4),
             snap(band_high - core[0], SITE) + core[0], round(middle + fence_rows / 2 * ROW, 4)]

    # OUTPUTS
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {side} {side}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    lines = []
    for name, (layer, x, y, width, height, edge) in placed.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                     f"-pin_size {{{width} {height}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    (out / "fence.tcl").write_text(f"""set block [ord::get_db_block]
set region [odb::dbRegion_create $block feedthrough]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {' '.join(f'[ord::microns_to_dbu {v}]' for v in fence)}
set group [odb::dbGroup_create $region feedthrough]
set members 0
foreach inst [$block getInsts] {{
  if {{[regexp {{{args.fence_flops}}} [$inst getName]] && [[$inst getMaster] isSequential]}} {{
    $group addInst $inst
    incr members
  }}
}}
if {{$members != {len(bus_in)}}} {{
  error "feedthrough fence holds $members flops, not {len(bus_in)}"
}}
""")
    settings = {
        "top": args.top, "synth_area_um2": area, "utilization": args.utilization,
        "die": [0, 0, side, side], "core": core, "bus_band": [round(band_low, 4), round(band_high, 4)],
        "fence": fence, "fence_flops": len(bus_in),
        "pins": {name: {"layer": v[0], "x": v[1], "y": v[2], "edge": v[5]} for name, v in placed.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(settings, indent=1) + "\n")
    print(f"cell area {area:.1f} um2, core {core_side} um square, die {side} um, "
          f"utilization {area / core_side ** 2:.3f}, {len(placed)} pins, fence {fence_rows} rows")


if __name__ == "__main__":
    main()
