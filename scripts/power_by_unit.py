#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

GROUPS = ("power", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBRARY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"^(hold|rebuffer|load_slew|max_length)\d+$")
BROADCAST_CHAIN = re.compile(r"^trunk_(head_)?\d+(_\d+)?$")
TILE_NOTE = re.compile(r"^each (\S+) counts with the")
LEVEL_REPORT = re.compile(r"(?:^|/)([^/\s]+)/report\.json")


class ReadError(Exception):
    pass


# INPUTS
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReadError(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [group for group in GROUPS if not isinstance(figures.get(f"{group}_power_mw" if group != "power" else "power_mw"), (int, float))]
    if missing:
        raise ReadError(f"{path} has no power figures for {', '.join(missing)}; the power check did not finish")
    return report


def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise ReadError(f"{path} does not start with the header {' '.join(TABLE_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER):
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise ReadError(f"{path} line {number} does not parse: '{line}'")
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise ReadError(f"{path} lists no instance")
    return rows


def read_groups(path):
    """Cells that the power check counts as registers and as clock drivers, from its own clock session."""
    try:
        text = path.read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if not groups:
        raise ReadError(f"{path} lists no register or clock cell")
    return groups


def block_power(folder, report):
    """{cell of a hardened block: mW of that block's own run}, for every block that the top counts that way."""
    blocks = [match[1] for note in report.get("checks", {}).get("power", {}).get("notes", []) if (match := TILE_NOTE.match(note))]
    runs = [match[1] for item in report.get("checks", {}).get("levels", {}).get("items", []) if (match := LEVEL_REPORT.search(item.get("text", "")))]
    if len(blocks) != len(runs):
        raise ReadError(f"the power check counts {len(blocks)} blocks with their own runs, and the levels check names {len(runs)} runs")
    power = {}
    for block, run in zip(blocks, runs):
        level = read_report(folder.parent / run)
        if level.get("top") != block:
            raise ReadError(f"{folder.parent / run / 'report.json'} is a run of {level.get('top')}, not of {block}")
        power[block] = level["figures"]["power_mw"]
    return power


# UNITS
def unit_of(name):
    """Leading path up to the first unit instance (u_*), or None for a cell of the level itself."""
    parts = re.split(r"[./]", name)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def classify(name, cell, groups, blocks):
    """(row, kind) of one instance, where kind is sequential, logic or macro."""
    unit = unit_of(name)
    sequential = groups.get(name) == "sequential" or cell.startswith("ICG")
    if cell in blocks:
        return f"hardened blocks ({cell})", "macro"
    if not LIBRARY_CELL.search(cell):
        return f"SRAM macros ({cell}), Liberty", "macro"
    if unit:
        return unit, "sequential" if sequential else "logic"
    if groups.get(name) == "clock":
        return "clock tree", "logic"
    if sequential:
        return "pin registers", "sequential"
    if PHYSICAL_CELL.match(cell):
        return "fillers, taps and decaps", "logic"
    if PORT_BUFFER.match(name):
        return "port buffers", "logic"
    if REPAIR_BUFFER.match(name):
        return "repair and hold buffers", "logic"
    if BROADCAST_CHAIN.match(name):
        return "broadcast chains", "logic"
    return "other cells of the level", "logic"


def summarize(folder):
    if not folder.is_dir():
        raise ReadError(f"{folder} is not a folder")
    report = read_report(folder)
    rows = read_table(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    figures = report["figures"]
    blocks = block_power(folder, report)

    units = {}
    for name, cell, watts in rows:
        row, kind = classify(name, cell, groups, blocks)
        entry = units.setdefault(row, {"cells": 0, "sequential_cells": 0, "sequential": 0.0, "logic": 0.0, "macro": 0.0})
        entry["cells"] += 1
        entry["sequential_cells"] += kind == "sequential"
        entry[kind] += watts[3] * 1e3

    # Each hardened block counts with its own run, and each memory with the configuration's figure on top of its Liberty.
    added = {}
    for block, milliwatts in blocks.items():
        row = f"hardened blocks ({block})"
        if row not in units:
            raise ReadError(f"the power check counts {block} with its own run, but the table has no instance of it")
        added[row] = units[row]["cells"] * milliwatts
        units[row]["macro"] += added[row]
    listed = sum(entry["sequential"] + entry["logic"] + entry["macro"] for entry in units.values())
    memories = figures["power_mw"] - listed
    if memories < -1e-6:
        raise ReadError(f"the units add up to {listed:.6f} mW, more than the {figures['power_mw']:.6f} mW of report.json")
    if memories > 1e-6:
        rows_of_memories = [row for row in units if row.startswith("SRAM macros")]
        if not rows_of_memories:
            raise ReadError(f"{memories:.6f} mW of report.json are in no instance of the table")
        added["SRAM macros, configuration"] = memories
        units["SRAM macros, configuration"] = {"cells": 0, "sequential_cells": 0, "sequential": 0.0, "logic": 0.0,
                                                              "macro": memories}
    macro_rows = sum(entry["macro"] for entry in units.values())
    if abs(macro_rows - figures["macro_power_mw"]) > 1e-6 * max(1.0, figures["macro_power_mw"]):
        raise ReadError(f"the macros add up to {macro_rows:.6f} mW, and report.json gives {figures['macro_power_mw']:.6f} mW")
    return report, units, added


# REPORT
def print_summary(folder, report, units, added):
    figures = report["figures"]
    total = figures["power_mw"]
    print(f"{report.get('name')} ({report.get('top')}), {figures.get('workload_ns', 0):.1f} ns of workload, from {folder}")
    print()
    print(f"{'group':28s} {'mW':>9s} {'share':>7s}")
    for group in GROUPS:
        milliwatts = figures["power_mw" if group == "power" else f"{group}_power_mw"]
        print(f"{group:28s} {milliwatts:9.3f} {100 * milliwatts / total:6.1f}%")
    table_total = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if added:
        print(f"note: internal, switching and leakage cover the instance table only ({table_total:.3f} mW);")
        for row, milliwatts in added.items():
            print(f"note: {row} adds {milliwatts:.3f} mW to the macro group")
    print()

    print(f"{'unit':44s} {'cells':>7s} {'seq':>6s} {'seq mW':>9s} {'other mW':>9s} {'macro mW':>9s} {'total mW':>9s} {'share':>7s}")
    ordered = sorted(units.items(), key=lambda item: -(item[1]["sequential"] + item[1]["logic"] + item[1]["macro"]))
    for row, entry in ordered:
        milliwatts = entry["sequential"] + entry["logic"] + entry["macro"]
        print(f"{row:44s} {entry['cells']:7d} {entry['sequential_cells']:6d} {entry['sequential']:9.3f} {entry['logic']:9.3f} "
              f"{entry['macro']:9.3f} {milliwatts:9.3f} {100 * milliwatts / total:6.1f}%")
    print(f"{'total':44s} {sum(entry['cells'] for entry in units.values()):7d} "
          f"{sum(entry['sequential_cells'] for entry in units.values()):6d} "
          f"{sum(entry['sequential'] for entry in units.values()):9.3f} {sum(entry['logic'] for entry in units.values()):9.3f} "
          f"{sum(entry['macro'] for entry in units.values()):9.3f} {total:9.3f}")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit.")
    parser.add_argument("folder", type=pathlib.Path, help="output folder of one sign-off configuration")
    args = parser.parse_args()
    try:
        report, units, added = summarize(args.folder)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 1
    print_summary(args.folder, report, units, added)
    return 0


if __name__ == "__main__":
    sys.exit(main())
