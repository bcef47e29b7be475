#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

import odb

TILE = "ptr_tile"
STAGING_SRAM = "fakeram_256x128"
PIXEL_SRAM = "fakeram7_64x256"
ROWS = COLUMNS = 4
BUS_IN = "isp_bus_in"
BUS_OUT = "isp_bus_out"
WEST_LAYER = "M4"
WEST_TRACKS = 3               # M4 tracks from one west pin to the next

# WEST EDGE GROUPS
SPLAT_PORTS = ["splat_tvalid", "splat_tlast", "splat_tready", "splat_tdata[*]"]
PIXEL_PORTS = ["pixel_tready", "pixel_tvalid", "pixel_tlast", "pixel_tdata[*]"]
RING_PORTS = ["ring_in_ready", "ring_in_valid", "ring_in_data[*]", "ring_out_valid", "ring_out_data[*]"]
CLOCK_PORTS = ["ring_clk", "ring_rst_n", "clk", "rst_n"]
SCAN_PORTS = ["scan_en", "scan_in[*]", "scan_out[*]"]


def lcm(*values):
    """Least common multiple of lengths in um, on the 1 nm grid."""
    nm = [round(v * 1000) for v in values]
    return math.lcm(*nm) / 1000


def floor_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def ceil_to(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_views(lefs):
    db = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(db, path)
    return db


def master_outline(db, name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"no LEF view of {name}")
    units = db.getTech().getDbUnitsPerMicron()
    return master, master.getWidth() / units, master.getHeight() / units


def pin_boxes(db, master, prefix):
    """{bit: (layer, x centre, y centre, width, height)} of the pins of one bus, in um from the origin."""
    units = db.getTech().getDbUnitsPerMicron()
    found = {}
    for mterm in master.getMTerms():
        name = mterm.getName()
        if not name.startswith(prefix + "["):
            continue
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        box = boxes[0]
        found[int(name[len(prefix) + 1:-1])] = (
            box.getTechLayer().getName(),
            (box.xMin() + box.xMax()) / 2 / units,
            (box.yMin() + box.yMax()) / 2 / units,
            (box.xMax() - box.xMin()) / units,
            (box.yMax() - box.yMin()) / units,
        )
    if not found:
        sys.exit(f"{master.getName()} has no {prefix} pins")
    return found


def insertion_delays(path, slew):
    """{clock pin: ps} of the max_clock_tree_path arcs of the tile's slow view, at a clock slew in ps."""
    text = pathlib.Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    scale = 1000.0 if unit and unit.group(1) == "ns" else 1.0
    templates = {name: [float(v) for v in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]*)"', text)}
    found = {}
    for match in re.finditer(r"timing_type\s*:\s*max_clock_tree_path", text):
        pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', text[:match.start()])
        table = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', text[match.end():], re.S)
        if not pins or not table:
            continue
        values = [float(v) for v in re.search(r'values\s*\(\s*"([^"]*)"', table.group(2)).group(1).split(",")]
        own_index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(2))
        index = [float(v) for v in own_index.group(1).split(",")] if own_index else templates.get(table.group(1), [0.0])
        delay = interpolate(index, values, slew / scale) * scale
        found[pins[-1]] = max(found.get(pins[-1], 0.0), delay)
    if not found:
        sys.exit(f"{path}: no max_clock_tree_path arc, so the tiles' insertion delay is unknown")
    return found


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    x = min(max(x, index[0]), index[-1])
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if x <= high:
            return low_value + (high_value - low_value) * (x - low) / (high - low)
    return values[-1]


def layer_pitch(db, name):
    layer = db.getTech().findLayer(name)
    return layer.getPitch() / db.getTech().getDbUnitsPerMicron()


def plan(args):
    db = read_views([args.tech_lef] + args.lef)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    signal_top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    tech = db.getTech()
    supply_top_number = tech.findLayer(supply_top).getRoutingLevel()
    supply_layers = [layer.getName() for layer in tech.getLayers()
                     if layer.getType() == "ROUTING" and supply_top_number - 1 <= layer.getRoutingLevel() <= supply_top_number]

    # The timer reads each tile's insertion delay from these arcs of its view and, while clocks are ideal,
    # clocks the tile's pins that much early, which is where the balanced tree will put them. So no latency
    # is set here. A view without the arcs would leave the tiles unbalanced, so it stops the plan.
    delays = insertion_delays(args.tile_lib, args.clock_slew)
    tile, tile_width, tile_height = master_outline(db, TILE)
    if abs(tile_width - tile_height) > 1e-3:
        sys.exit(f"{TILE} is {tile_width} x {tile_height} um, not square")
    side = tile_width
    _, staging_width, staging_height = master_outline(db, STAGING_SRAM)
    _, pixel_width, pixel_height = master_outline(db, PIXEL_SRAM)
    bus_in = pin_boxes(db, tile, BUS_IN)
    bus_out = pin_boxes(db, tile, BUS_OUT)
    bus_width = len(bus_in)

    # GRIDS
    # Macros sit on a grid common to the tracks of M4 to M7, so the tiles' pins land on the top's tracks.
    # The die is a multiple of that grid and of the M8 and M9 pitch.
    macro_grid = lcm(*(layer_pitch(db, name) for name in ("M4", "M5", "M6", "M7")))
    die_grid = lcm(macro_grid, *(layer_pitch(db, name) for name in supply_layers))
    row = args.row_height
    site = args.site_width

    # ARRAY
    # Tile pitch is the side plus the widest channel that the grid allows.
    pitch = floor_to(side + args.channel, macro_grid)
    array = 3 * pitch + side
    array_x = ceil_to(args.spine, macro_grid)
    array_y = ceil_to(args.margin, macro_grid)
    die_width = ceil_to(array_x + array + args.margin, die_grid)
    die_height = ceil_to(array_y + array + args.margin, die_grid)
    # Centre the array vertically, so both margins are alike after rounding.
    array_y = floor_to((die_height - array) / 2, macro_grid)
    core = (ceil_to(args.core_inset, site), ceil_to(args.core_inset, row),
            floor_to(die_width - args.core_inset, site), floor_to(die_height - args.core_inset, row))
    tiles = {}
    for tile_row in range(ROWS):
        for tile_col in range(COLUMNS):
            tiles[tile_row, tile_col] = (round(array_x + tile_col * pitch, 4),
                                         round(array_y + (ROWS - 1 - tile_row) * pitch, 4))

    # MEMORIES
    # All four are flush with the west core edge and turned MY, so their pin edge faces the spine.
    # The staging pair is stacked two halos apart, which leaves no row between them.
    west = ceil_to(core[0], macro_grid)
    gap = 2 * args.halo
    staging_top = floor_to(core[3], macro_grid)
    staging = [(west, floor_to(staging_top - staging_height, macro_grid))]
    staging.append((west, floor_to(staging[0][1] - gap - staging_height, macro_grid)))
    pixel_bottom = ceil_to(core[1], macro_grid)
    pixel = [(west, pixel_bottom)]

    # The pixel ports, and with them the output unit, sit between the two pixel memories, so that the
    # read data of each memory runs straight to it. With both memories below the ports, the lower
    # memory's 256 read wires passed the upper one's pin edge, which overflowed.
    west_step = round(WEST_TRACKS * layer_pitch(db, WEST_LAYER), 4)
    pixel_ports_bottom = pixel[0][1] + pixel_height + gap
    pixel_ports_top = pixel_ports_bottom + (args.pixel_bits + 2) * west_step
    pixel.append((west, ceil_to(pixel_ports_top + gap, macro_grid)))

    # BLOCKAGES
    # Hard ones over each tile and its halo. Partial ones in front of the memory pins keep room for hold buffers.
    hard = [tuple(round(v, 4) for v in (x - args.halo, y - args.halo, x + side + args.halo, y + side + args.halo))
            for x, y in tiles.values()]
    partial = []
    for (x, y), width, height in [(place, staging_width, staging_height) for place in staging] + \
                                 [(place, pixel_width, pixel_height) for place in pixel]:
        # The band starts a micron past the halo, clear of the endcaps at the row ends.
        start = x + width + args.halo + 1.0
        box = tuple(round(v, 4) for v in (start, y, start + args.pin_band, y + height))
        partial.append((box, args.pin_band_density))

    # Soft ones over the west ends of the channels between tile rows keep the spine's logic out of them:
    # placed there, it crowds the channel mouths that every east-west wire passes. Repeaters may still go in.
    soft = [tuple(round(v, 4) for v in (array_x - args.halo, tiles[tile_row + 1, 0][1] + side,
                                        array_x + args.mouth, tiles[tile_row, 0][1]))
            for tile_row in range(ROWS - 1)]

    # BROADCAST REGIONS
    # The credit, bank and drain-start registers sit at the middle of the spine, beside the array, so that
    # the loops over all tiles stay short. The registers of a broadcast copy sit at the west end of the
    # channel between the two tile rows that the copy feeds, where its wires enter the array.
    middle = die_height / 2
    region = (round(array_x - args.halo - args.region_side, 4), round(middle - args.region_side / 2, 4),
              round(array_x - args.halo, 4), round(middle + args.region_side / 2, 4))
    copy_regions = {}
    for upper in range(ROWS - 1):
        centre = (tiles[upper + 1, 0][1] + side + tiles[upper, 0][1]) / 2
        east = array_x - args.halo - args.copy_region_gap
        copy_regions[upper, upper + 1] = (
            round(east - args.copy_region_width, 4), round(centre - args.copy_region_height / 2, 4),
            round(east, 4), round(centre + args.copy_region_height / 2, 4))

    # The collect unit's drain registers sit in a region of their own, west of the lower copy and north of
    # the pixel memories. Left free, the placer pulled those of the eastern tiles into the channel between
    # rows 2 and 3, whose mouth then overflowed.
    lower_copy = copy_regions[ROWS - 2, ROWS - 1]
    drain_bottom = pixel[1][1] + pixel_height + args.halo
    drain_region = (round(lower_copy[0] - args.drain_region_width, 4), round(drain_bottom, 4),
                    round(lower_copy[0], 4), round(drain_bottom + args.drain_region_height, 4))

    # WEST PINS
    # Splat ports face the staging memories, and the clocks sit at the array's middle, where the tree
    # starts. Ring and scan ports fill the band between. The pixel ports sit between the pixel memories:
    # in front of them, every pixel wire crossed a memory on M6 and met the memories' own pins at their
    # edge.
    groups = [
        ("splat", SPLAT_PORTS, "centre", (staging[0][1] + staging[1][1] + staging_height) / 2),
        ("pixel", PIXEL_PORTS, "bottom", pixel_ports_bottom),
        ("clock", CLOCK_PORTS, "centre", middle),
        ("ring", RING_PORTS, "centre", middle + args.group_gap),
        ("scan", SCAN_PORTS, "centre", middle - args.group_gap),
    ]

    # BUS PINS
    # isp_bus_in[w*c+i] lies straight above bit i of tile (0,c) and isp_bus_out[w*c+i] straight below tile (3,c).
    bus_pins = []
    for tile_col in range(COLUMNS):
        for bit in range(bus_width):
            layer, x, _, _, _ = bus_in[bit]
            bus_pins.append((f"{BUS_IN}[{bus_width * tile_col + bit}]", layer, round(tiles[0, tile_col][0] + x, 4),
                             die_height))
            layer, x, _, _, _ = bus_out[bit]
            bus_pins.append((f"{BUS_OUT}[{bus_width * tile_col + bit}]", layer,
                             round(tiles[ROWS - 1, tile_col][0] + x, 4), 0.0))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out, die_width, die_height, core, signal_top, args)
    write_macros(out, tiles, staging, pixel, hard, partial, soft, region, copy_regions, drain_region, args)
    write_pins(out, groups, west_step, bus_pins)
    bus_boxes = list(bus_in.values()) + list(bus_out.values())
    corridor = (min(box[1] - box[3] / 2 for box in bus_boxes), max(box[1] + box[3] / 2 for box in bus_boxes))
    write_grid(out, tiles, side, pitch, array_x, core, corridor, supply_layers, args)
    summary = {
        "tile_side_um": side, "tile_pitch_um": pitch, "channel_um": round(pitch - side, 4),
        "die_um": [die_width, die_height], "core_um": core, "macro_grid_um": macro_grid,
        "array_origin_um": [array_x, array_y],
        "north_margin_um": round(die_height - array_y - array, 4), "south_margin_um": array_y,
        "tiles": {f"{r},{c}": xy for (r, c), xy in tiles.items()},
        "staging_sram": staging, "pixel_sram": pixel, "bus_width": bus_width,
        "signal_layers": [args.bottom_layer, signal_top], "supply_layers": supply_layers,
        "tile_insertion_ps": {pin: round(delay, 1) for pin, delay in sorted(delays.items())},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"die {die_width} x {die_height} um, tile {side} um at a pitch of {pitch} um, "
          f"channel {pitch - side:.3f} um, tile insertion " +
          ", ".join(f"{pin} {delay:.1f} ps" for pin, delay in sorted(delays.items())))


def write_make(out, die_width, die_height, core, signal_top, args):
    text = [
        f"export DIE_AREA = 0 0 {die_width} {die_height}",
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}",
        f"export MIN_ROUTING_LAYER = {args.bottom_layer}",
        f"export MAX_ROUTING_LAYER = {signal_top}",
        f"export MACRO_ROWS_HALO_X = {args.halo}",
        f"export MACRO_ROWS_HALO_Y = {args.halo}",
    ]
    (out / "floorplan.mk").write_text("\n".join(text) + "\n")


def write_macros(out, tiles, staging, pixel, hard, partial, soft, region, copy_regions, drain_region, args):
    text = ["# TILE PLACES BY STRAP", "set tile_place [dict create]"]
    for (tile_row, tile_col), (x, y) in sorted(tiles.items()):
        text.append(f"dict set tile_place {tile_row},{tile_col} {{{x} {y}}}")
    text += [
        "",
        "# The straps are tied by tie cells, so the value of each bit is the kind of cell that drives it.",
        "proc strap_value {inst bus} {",
        "  set value 0",
        "  foreach bit {1 0} {",
        "    set net [[$inst findITerm \"$bus\\[$bit\\]\"] getNet]",
        "    set level \"\"",
        "    foreach iterm [$net getITerms] {",
        "      if {[$iterm isOutputSignal]} {",
        "        set level [string map {TIEHI 1 TIELO 0} [string range [[[$iterm getInst] getMaster] getName] 0 4]]",
        "      }",
        "    }",
        "    if {$level ni {0 1}} {",
        "      error \"[$inst getName]: $bus\\[$bit\\] is not tied\"",
        "    }",
        "    set value [expr {2 * $value + $level}]",
        "  }",
        "  return $value",
        "}",
        "",
        "# TILES",
        "set block [ord::get_db_block]",
        "set placed [dict create]",
        "foreach inst [$block getInsts] {",
        f"  if {{[[$inst getMaster] getName] ne \"{TILE}\"}} continue",
        "  set key \"[strap_value $inst tile_row],[strap_value $inst tile_col]\"",
        "  if {[dict exists $placed $key]} {",
        "    error \"tiles [dict get $placed $key] and [$inst getName] both claim row and column $key\"",
        "  }",
        "  dict set placed $key [$inst getName]",
        "  place_macro -macro_name [$inst getName] -location [dict get $tile_place $key] -orientation R0 -exact",
        "}",
        f"if {{[dict size $placed] != {ROWS * COLUMNS}}} {{",
        f"  error \"found [dict size $placed] tiles, not {ROWS * COLUMNS}\"",
        "}",
        "",
        "# MEMORIES",
        "# Each pair is taken in name order: the first staging memory goes north, the first pixel memory south.",
    ]
    for master, places in ((STAGING_SRAM, staging), (PIXEL_SRAM, pixel)):
        text += [
            "set names {}",
            "foreach inst [$block getInsts] {",
            f"  if {{[[$inst getMaster] getName] eq \"{master}\"}} {{",
            "    lappend names [$inst getName]",
            "  }",
            "}",
            "set names [lsort -dictionary $names]",
            f"if {{[llength $names] != {len(places)}}} {{",
            f"  error \"found [llength $names] {master}, not {len(places)}\"",
            "}",
        ]
        for index, (x, y) in enumerate(places):
            text.append(f"place_macro -macro_name [lindex $names {index}] -location {{{x} {y}}} -orientation MY -exact")
        text.append("")
    text += ["# HALOS", "set units [$block getDbUnitsPerMicron]",
             f"set halo [expr {{round({args.halo} * $units)}}]",
             "foreach inst [$block getInsts] {",
             "  if {[[$inst getMaster] isBlock]} {",
             "    odb::dbBox_create $inst $halo $halo $halo $halo",
             "  }",
             "}",
             "", "# PLACEMENT BLOCKAGES"]
    for x1, y1, x2, y2 in hard:
        text.append(f"odb::dbBlockage_create $block [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}] "
                    f"[expr {{round({x2} * $units)}}] [expr {{round({y2} * $units)}}]")
    for (x1, y1, x2, y2), density in partial:
        text.append(f"[odb::dbBlockage_create $block [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}] "
                    f"[expr {{round({x2} * $units)}}] [expr {{round({y2} * $units)}}]] setMaxDensity {density}")
    for x1, y1, x2, y2 in soft:
        text.append(f"[odb::dbBlockage_create $block [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}] "
                    f"[expr {{round({x2} * $units)}}] [expr {{round({y2} * $units)}}]] setSoft")
    x1, y1, x2, y2 = region
    unit = args.broadcast_unit
    text += [
        "",
        "# BROADCAST REGIONS",
        "# The placer keeps every cell that is not a member out of a region. Only the buffers that repair",
        "# adds after placement may land inside.",
        f"set region [odb::dbRegion_create $block {unit}]",
        "$region setRegionType INCLUSIVE",
        f"odb::dbBox_create $region [expr {{round({x1} * $units)}}] [expr {{round({y1} * $units)}}] "
        f"[expr {{round({x2} * $units)}}] [expr {{round({y2} * $units)}}]",
        f"set group [odb::dbGroup_create $region {unit}]",
        "",
        "# A register of the unit that drives exactly two neighbouring tile rows, through inverters and",
        "# buffers, belongs to a broadcast copy and goes to the channel between those rows.",
        "proc driven_rows {inst row_of} {",
        "  set rows {}",
        "  set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]",
        "  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {",
        "    set next {}",
        "    foreach net $nets {",
        "      if {$net eq \"NULL\"} continue",
        "      foreach iterm [$net getITerms] {",
        "        if {![$iterm isInputSignal]} continue",
        "        set load [$iterm getInst]",
        "        if {[dict exists $row_of [$load getName]]} {",
        "          lappend rows [dict get $row_of [$load getName]]",
        "        } elseif {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]]} {",
        "          lappend next {*}[lmap out [$load getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}]",
        "        }",
        "      }",
        "    }",
        "    set nets $next",
        "  }",
        "  return [lsort -unique -integer $rows]",
        "}",
        "",
        "set row_of [dict create]",
        "dict for {key name} $placed {",
        "  dict set row_of $name [lindex [split $key ,] 0]",
        "}",
        "set copy_boxes [dict create]",
    ]
    for rows, corners in sorted(copy_regions.items()):
        text.append(f"dict set copy_boxes {{{rows[0]} {rows[1]}}} {{{' '.join(str(v) for v in corners)}}}")
    text += [
        "set copy_groups [dict create]",
        "set gates {}",
        "foreach inst [$block getInsts] {",
        f"  if {{![string match {unit}.* [$inst getName]] || ![[$inst getMaster] isSequential]}} continue",
        "  if {[string match ICG* [[$inst getMaster] getName]]} {",
        "    lappend gates $inst",
        "    continue",
        "  }",
        "  set rows [driven_rows $inst $row_of]",
        "  if {![dict exists $copy_boxes $rows]} {",
        "    $group addInst $inst",
        "    continue",
        "  }",
        "  if {![dict exists $copy_groups $rows]} {",
        f"    set name {unit}_rows_[join $rows _]",
        "    set copy_region [odb::dbRegion_create $block $name]",
        "    $copy_region setRegionType INCLUSIVE",
        "    lassign [dict get $copy_boxes $rows] x1 y1 x2 y2",
        "    odb::dbBox_create $copy_region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \\",
        "      [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]",
        "    dict set copy_groups $rows [odb::dbGroup_create $copy_region $name]",
        "  }",
        "  [dict get $copy_groups $rows] addInst $inst",
        "",
        "  # The gate in front of D that loads only this register goes with it: left out, the 167 enable",
        "  # gates of a copy stood in a row along the region's edge and crowded the routes there.",
        "  set data [[$inst findITerm D] getNet]",
        "  if {$data eq \"NULL\" || [llength [$data getITerms]] != 2} continue",
        "  foreach iterm [$data getITerms] {",
        "    set gate [$iterm getInst]",
        "    if {[$iterm isOutputSignal] && ![[$gate getMaster] isSequential] && [$gate getGroup] eq \"NULL\"} {",
        "      [dict get $copy_groups $rows] addInst $gate",
        "    }",
        "  }",
        "}",
        "",
        "# A clock gate goes with the copy whose registers it clocks, so that its gated clock stays in the",
        "# channel. In the middle region the two gated clocks each ran 110 um to their copy.",
        "foreach gate $gates {",
        "  set clocked [dict create]",
        "  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {",
        "    set load_group [[$iterm getInst] getGroup]",
        "    if {[$iterm isInputSignal] && $load_group ne \"NULL\"} {",
        "      dict set clocked [$load_group getName] $load_group",
        "    }",
        "  }",
        "  if {[dict size $clocked] == 1 && [lindex [dict keys $clocked] 0] ne [$group getName]} {",
        "    [lindex [dict values $clocked] 0] addInst $gate",
        "  } else {",
        "    $group addInst $gate",
        "  }",
        "}",
        "if {![llength [$group getInsts]] || ![dict size $copy_groups]} {",
        f"  error \"{unit}: [llength [$group getInsts]] registers for the middle region, [dict size $copy_groups] broadcast copies\"",
        "}",
        "dict for {rows copy_group} $copy_groups {",
        f"  utl::info FLW 903 \"Broadcast copy to tile rows [join $rows {{ and }}]: [llength [$copy_group getInsts]] registers and gates.\"",
        "}",
        "",
        "# DRAIN REGION",
        "# The registers of the collect unit that a tile's drain output reaches through buffers and one gate.",
        "proc drain_registers {net gates unit} {",
        "  set registers {}",
        "  foreach iterm [$net getITerms] {",
        "    if {![$iterm isInputSignal]} continue",
        "    set load [$iterm getInst]",
        "    set master [$load getMaster]",
        "    if {[$master isBlock]} continue",
        "    if {[$master isSequential]} {",
        "      if {[string match $unit.* [$load getName]]} {",
        "        lappend registers $load",
        "      }",
        "      continue",
        "    }",
        "    set buffer [regexp {^(INV|BUF|HB)} [$master getName]]",
        "    if {!$buffer && $gates == 0} continue",
        "    foreach out [$load getITerms] {",
        "      if {[$out isOutputSignal] && [$out getNet] ne \"NULL\"} {",
        "        lappend registers {*}[drain_registers [$out getNet] [expr {$buffer ? $gates : $gates - 1}] $unit]",
        "      }",
        "    }",
        "  }",
        "  return $registers",
        "}",
        "",
        f"set drain_region [odb::dbRegion_create $block {args.collect_unit}_drains]",
        "$drain_region setRegionType INCLUSIVE",
        f"odb::dbBox_create $drain_region [expr {{round({drain_region[0]} * $units)}}] [expr {{round({drain_region[1]} * $units)}}] "
        f"[expr {{round({drain_region[2]} * $units)}}] [expr {{round({drain_region[3]} * $units)}}]",
        f"set drain_group [odb::dbGroup_create $drain_region {args.collect_unit}_drains]",
        "set drain_members [dict create]",
        "foreach inst [$block getInsts] {",
        "  if {![[$inst getMaster] isBlock]} continue",
        "  foreach iterm [$inst getITerms] {",
        "    if {![$iterm isOutputSignal] || ![string match drain_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq \"NULL\"} continue",
        f"    foreach register [drain_registers [$iterm getNet] 1 {args.collect_unit}] {{",
        "      if {![dict exists $drain_members [$register getName]]} {",
        "        dict set drain_members [$register getName] 1",
        "        $drain_group addInst $register",
        "      }",
        "    }",
        "  }",
        "}",
        "if {![dict size $drain_members]} {",
        f"  error \"{args.collect_unit}: no register takes a tile's drain output\"",
        "}",
        f"utl::info FLW 904 \"Drain registers of {args.collect_unit}: [dict size $drain_members].\"",
    ]
    (out / "macros.tcl").write_text("\n".join(text) + "\n")


def write_pins(out, groups, step, bus_pins):
    text = [
        "# WEST EDGE",
        "# Each group is centred on its place and takes every third M4 track, in port and bit order.",
        "proc place_west_group {patterns centre step} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]",
        "  }",
        "  set y [expr {$centre + $step * ([llength $names] - 1) / 2.0}]",
        "  foreach name $names {",
        f"    place_pin -pin_name $name -layer {WEST_LAYER} -location [list 0 $y] -force_to_die_boundary",
        "    set y [expr {$y - $step}]",
        "  }",
        "}",
        "",
    ]
    text += [
        "proc place_west_group_above {patterns bottom step} {",
        "  set count 0",
        "  foreach pattern $patterns {",
        "    incr count [llength [get_ports $pattern]]",
        "  }",
        "  place_west_group $patterns [expr {$bottom + $step * ($count - 1) / 2.0}] $step",
        "}",
        "",
    ]
    for name, patterns, anchor, y in groups:
        command = "place_west_group_above" if anchor == "bottom" else "place_west_group"
        text.append(f"# {name.upper()}")
        text.append(f"{command} {{{' '.join(patterns)}}} {round(y, 4)} {step}")
    text += ["", "# PASS-THROUGH BUS"]
    for name, layer, x, y in bus_pins:
        text.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(text) + "\n")


def write_grid(out, tiles, side, pitch, array_x, core, corridor, supply_layers, args):
    lower, upper = supply_layers
    band_pitch = args.strap_pitch
    spine_m5 = max(1, math.floor((array_x - args.halo - 1.0) / band_pitch))
    spine_m7 = max(1, math.floor((array_x - args.halo - 1.0) / (2 * band_pitch)))
    m6_count = max(1, math.floor((side - 1.0) / band_pitch))
    # The channel straps sit in the middle of each column between tiles and of the east margin.
    channel_middle = array_x + side + (pitch - side) / 2
    m5_x = channel_middle - args.channel_m5_width - args.channel_strap_spacing / 2
    m7_x = channel_middle - args.channel_m7_width - args.channel_strap_spacing / 2
    text = [
        "# SUPPLIES",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# Offsets are given from the die origin and taken from the core's.",
        "set core [[ord::get_db_block] getCoreArea]",
        "set units [[ord::get_db_block] getDbUnitsPerMicron]",
        "set core_x [expr {[$core xMin] / double($units)}]",
        "set core_y [expr {[$core yMin] / double($units)}]",
        "",
        "# CORE GRID",
        f"define_pdn_grid -name top -voltage_domains CORE -pins {upper}",
        "add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "",
        "# Spine: M5 and M7 straps upright, and M6 straps across only at the heights of the tile rows,",
        "# so that the channels keep M6 for signals.",
        f"add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch {band_pitch} -offset 0.3 "
        f"-number_of_straps {spine_m5}",
        f"add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch {2 * band_pitch} -offset 1.0 "
        f"-number_of_straps {spine_m7}",
    ]
    for tile_row in range(ROWS):
        y = tiles[tile_row, 0][1]
        text.append(f"add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch {band_pitch} "
                    f"-offset [expr {{{round(y + 0.5, 4)} - $core_y}}] -number_of_straps {m6_count}")
    text += [
        "",
        "# Columns between tiles and the east margin: one pair on M5 and one on M7, clear of the bus pins",
        "# and the west pins, which feed the channel rows and meet the M6 straps between the tiles.",
        f"add_pdn_stripe -grid top -layer M5 -width {args.channel_m5_width} -spacing {args.channel_strap_spacing} "
        f"-pitch {pitch} -offset [expr {{{round(m5_x, 4)} - $core_x}}] -number_of_straps {COLUMNS}",
        f"add_pdn_stripe -grid top -layer M7 -width {args.channel_m7_width} -spacing {args.channel_strap_spacing} "
        f"-pitch {pitch} -offset [expr {{{round(m7_x, 4)} - $core_x}}] -number_of_straps {COLUMNS}",
    ]

    # Bands: the north and south margins and the channels between tile rows. Clock buffers and repeaters
    # sit in the channels and the bus buffers crowd the margins, and the rails, at about 30 ohm/um, carried
    # their current up to 20 um to the nearest strap. M5 stubs at the spine's pitch now stand in every band
    # outside the bus corridors. They are cut short by the tiles, so they stand only in the bands, and an M6
    # pair along each band joins them to the M7 straps of the channels and the spine.
    south = tiles[ROWS - 1, 0][1]
    bands = [(core[1], south - args.halo)]
    bands += [(tiles[tile_row + 1, 0][1] + side + args.halo, tiles[tile_row, 0][1] - args.halo) for tile_row in range(ROWS - 1)]
    bands.append((tiles[0, 0][1] + side + args.halo, core[3]))
    margins = [bands[0], bands[-1]]
    stub_pair = 2 * 0.12 + 0.072
    corridor_west = corridor[0] - args.band_stub_clearance - stub_pair
    corridor_east = corridor[1] + args.band_stub_clearance
    west_stubs = math.floor((corridor_west - band_pitch / 2) / band_pitch) + 1
    text += ["", "# Bands between and beside the tile rows"]
    for tile_col in range(COLUMNS):
        west_x = array_x + tile_col * pitch + corridor_west - (west_stubs - 1) * band_pitch
        text.append(f"add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch {band_pitch} "
                    f"-offset [expr {{{round(west_x, 4)} - $core_x}}] -number_of_straps {west_stubs}")
    east_x = array_x + (corridor_east + side - stub_pair) / 2
    text.append(f"add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch {pitch} "
                f"-offset [expr {{{round(east_x, 4)} - $core_x}}] -number_of_straps {COLUMNS}")
    for low, high in bands:
        middle = (low + high) / 2 - (2 * 0.288 + 0.096) / 2
        text.append(f"add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch {band_pitch} "
                    f"-offset [expr {{{round(middle, 4)} - $core_y}}] -number_of_straps 1")

    # Bus corridors: M5 there is full of bus wires, so M3 stubs across each corridor take the rails up to
    # an M4 pair along each margin, which meets the M5 stubs on either side. In the channels, where the
    # broadcast and drain wires need M4, the grid generator adds a pair only across each corridor.
    corridor_stubs = math.floor((corridor[1] - corridor[0]) / band_pitch) + 1
    m3_pair = 2 * 0.162 + 0.054
    text += ["", "# Bus corridors"]
    for tile_col in range(COLUMNS):
        corridor_x = array_x + tile_col * pitch + (corridor[0] + corridor[1]) / 2 - (corridor_stubs - 1) * band_pitch / 2
        text.append(f"add_pdn_stripe -grid top -layer M3 -width 0.162 -spacing 0.054 -pitch {band_pitch} "
                    f"-offset [expr {{{round(corridor_x - m3_pair / 2, 4)} - $core_x}}] "
                    f"-number_of_straps {corridor_stubs}")
    # Each M4 strap is centred on a rail of its own net, three rows from the other, so that no via of the
    # other net's rails comes within the spacing of an M4 strap. Rows alternate from a VSS rail at the
    # core's south edge, so the rails of odd rows are VDD.
    m4_width = 0.216
    m4_spacing = 3 * args.row_height - m4_width
    for low, high in margins:
        vdd_row = round(((low + high) / 2 - 1.5 * args.row_height - core[1]) / args.row_height)
        vdd_row += 1 - vdd_row % 2
        bottom = core[1] + vdd_row * args.row_height - m4_width / 2
        text.append(f"add_pdn_stripe -grid top -layer M4 -width {m4_width} -spacing {round(m4_spacing, 4)} "
                    f"-pitch {band_pitch} -offset [expr {{{round(bottom, 4)} - $core_y}}] -number_of_straps 1")

    # The mesh covers the die from a strap pitch or less off its south and west edges, because one that
    # began at the first bump left the south margin and the south-west memory without M8 and M9. Its straps
    # are as wide and as close as the M8 and M9 rules allow, since these layers are no better than M5 here.
    # An eighth of the bump pitch centres a VSS strap under each VSS bump, so each VSS pad lands on three
    # straps and each VDD pad on two: VSS is the rail whose bumps lie farthest from the memories.
    mesh_pitch = args.bump_pitch / 8
    mesh_offset = (args.bump_offset + args.bump_pitch / 2 - mesh_pitch / 2) % mesh_pitch
    text += [
        "",
        f"# Over the whole die: {lower} across and {upper} upright",
        f"add_pdn_stripe -grid top -layer {lower} -width {args.top_strap_width} -pitch {mesh_pitch} "
        f"-offset [expr {{{mesh_offset} - $core_y}}] -starts_with POWER -extend_to_boundary",
        f"add_pdn_stripe -grid top -layer {upper} -width {args.top_strap_width} -pitch {mesh_pitch} "
        f"-offset [expr {{{mesh_offset} - $core_x}}] -starts_with POWER -extend_to_boundary",
        "",
        "# Cut pitches keep the V6, V7 and V8 arrays within the spacing rules of the kit.",
        "add_pdn_connect -grid top -layers {M1 M2}",
        "add_pdn_connect -grid top -layers {M2 M3}",
        "add_pdn_connect -grid top -layers {M3 M4}",
        "add_pdn_connect -grid top -layers {M4 M5}",
        "add_pdn_connect -grid top -layers {M2 M5}",
        "add_pdn_connect -grid top -layers {M5 M6}",
        "add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078",
        f"add_pdn_connect -grid top -layers {{M7 {lower}}} -cut_pitch 0.078",
        f"add_pdn_connect -grid top -layers {{{lower} {upper}}} -cut_pitch 0.114",
        "",
        "# TILE GRIDS",
        "# M7 straps over each tile join its M6 supply pins to the M8 straps.",
        f"define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {TILE} -halo 0",
        f"add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.2 -pitch {2 * band_pitch} -offset 2.0",
        "add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078",
        f"add_pdn_connect -grid tiles -layers {{M7 {lower}}} -cut_pitch 0.078",
        "",
        "# MEMORY GRIDS",
        "# The memories' supply pins are M4 bars, which the spine's M5 straps cross.",
        f"define_pdn_grid -name memories -voltage_domains CORE -macro -cells {{{STAGING_SRAM} {PIXEL_SRAM}}} "
        f"-halo {args.halo}",
        "add_pdn_connect -grid memories -layers {M4 M5}",
    ]
    (out / "pdn.tcl").write_text("\n".join(text) + "\n")


def sources(args):
    db = read_views([args.tech_lef] + args.lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / units, die.yMax() / units
    half = args.pad / 2
    found = {}
    for net_name, phase in (("VDD", 0.0), ("VSS", args.bump_pitch / 2)):
        net = block.findNet(net_name)
        straps = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != args.layer:
                    continue
                straps.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
        points = []
        x = args.bump_offset + phase
        while x + half <= width:
            y = args.bump_offset + phase
            while y + half <= height:
                for x1, y1, x2, y2 in straps:
                    centre = (x1 + x2) / 2
                    if x - half <= x1 and x2 <= x + half:
                        for dy in (-half + 1, 0.0, half - 1):
                            if y1 <= y + dy <= y2:
                                points.append([args.layer, round(centre, 3), round(y + dy, 3)])
                y += args.bump_pitch
            x += args.bump_pitch
        if not points:
            sys.exit(f"no {args.layer} strap of {net_name} lies under a bump")
        found[net_name] = points
    lines = ["[power]"]
    for net_name, points in found.items():
        body = ",\n  ".join(json.dumps(point) for point in points)
        lines.append(f"sources.{net_name} = [\n  {body},\n]")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(", ".join(f"{net}: {len(points)} points" for net, points in found.items()))

    # The sign-off configuration carries a copy, which must follow the grid.
    if args.config:
        with open(args.config, "rb") as config:
            listed = tomllib.load(config).get("power", {}).get("sources", {})
        if listed != found:
            sys.exit(f"power.sources of {args.config} differ from this grid's: replace its [power] table with {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="tile and memory views")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--bump-offset", type=float, default=25.0, help="first VDD bump from the die origin, um")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("plan", help="die, macros, pins and grid")
    layout.add_argument("--limits", required=True, help="the specification's limits")
    layout.add_argument("--tile-lib", required=True, help="slow timing view of the tile")
    layout.add_argument("--clock-slew", type=float, default=40.0, help="clock slew at the tile pins, ps")
    layout.add_argument("--out", required=True, help="output folder")
    layout.add_argument("--spine", type=float, default=70.0, help="west column for memories and logic, um")
    layout.add_argument("--channel", type=float, default=10.0, help="largest channel between tiles, um")
    layout.add_argument("--margin", type=float, default=10.0, help="north, south and east margins, um")
    layout.add_argument("--core-inset", type=float, default=1.08, help="die edge to core, um")
    layout.add_argument("--halo", type=float, default=2.0, help="keep-out round every macro, um")
    layout.add_argument("--mouth", type=float, default=30.0, help="soft keep-out at each channel's west end, um")
    layout.add_argument("--pin-band", type=float, default=6.0, help="band in front of memory pins, um")
    layout.add_argument("--pin-band-density", type=float, default=50.0, help="largest density there, %%")
    layout.add_argument("--broadcast-unit", default="u_broadcast", help="instance of the broadcast unit")
    layout.add_argument("--region-side", type=float, default=30.0, help="side of the broadcast region, um")
    layout.add_argument("--copy-region-width", type=float, default=20.0, help="broadcast copy region, um")
    layout.add_argument("--copy-region-height", type=float, default=24.0, help="broadcast copy region, um")
    layout.add_argument("--pixel-bits", type=int, default=256, help="width of pixel_tdata")
    layout.add_argument("--collect-unit", default="u_collect", help="instance of the collect unit")
    layout.add_argument("--drain-region-width", type=float, default=12.0, help="collect unit's drain region, um")
    layout.add_argument("--drain-region-height", type=float, default=40.0, help="collect unit's drain region, um")
    layout.add_argument("--copy-region-gap", type=float, default=0.0, help="copy region to the array's halo, um")
    layout.add_argument("--group-gap", type=float, default=20.0, help="clock group to ring and scan groups, um")
    layout.add_argument("--bottom-layer", default="M2")
    layout.add_argument("--row-height", type=float, default=0.27)
    layout.add_argument("--site-width", type=float, default=0.054)
    layout.add_argument("--strap-pitch", type=float, default=5.4, help="spine strap pitch, um")
    layout.add_argument("--channel-m5-width", type=float, default=0.504)
    layout.add_argument("--channel-m7-width", type=float, default=0.544)
    layout.add_argument("--channel-strap-spacing", type=float, default=1.0)
    layout.add_argument("--top-strap-width", type=float, default=1.9)
    layout.add_argument("--band-stub-clearance", type=float, default=0.6, help="bus corridor to band straps, um")

    feed = commands.add_parser("sources", help="feed points of the bumps for sign-off")
    feed.add_argument("--def", dest="def_file", required=True, help="floorplan with its grid")
    feed.add_argument("--out", required=True, help="TOML fragment")
    feed.add_argument("--layer", default="M9")
    feed.add_argument("--pad", type=float, default=16.0, help="bump pad, um")
    feed.add_argument("--config", help="sign-off configuration whose power.sources must match")

    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
    else:
        sources(args)


if __name__ == "__main__":
    main()
