#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import sys

PLACED_KINDS = [
    ("logic", "logic"),
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree"),
    ("hold", "hold buffers"),
    ("repair_buffer", "repair buffers"),
    ("broadcast_trunk", "broadcast chains"),
    ("rebuilt_logic", "rebuilt logic"),
    ("spare", "spare cells"),
    ("port_buffer", "port buffers"),
    ("tie", "ties"),
    ("unknown", "unknown"),
]
APART_KINDS = [("tap", "taps"), ("fill", "fill and decap"), ("block", "macros"), ("unplaced", "not placed")]
ENDPOINTS = ["scan", "data", "both"]
HOPS = ["within a branch", "between branches", "at a scan port or tile pin"]
HOP_ORDER = [HOPS[1], HOPS[0], HOPS[2]]
PAIRS = 20

# PATH CLASSES
# Port and pin names from rtl/ptr_top.sv, rtl/ptr_tile.sv and the tile's LEF.
BUS_PORTS = {"isp_bus_in", "isp_bus_out"}
BROADCAST_PINS = {"bcast_valid", "bcast_end", "bcast_data"}
RING_NAMES = {"ring_in_valid", "ring_in_data", "ring_in_ready", "ring_out_valid", "ring_out_data", "ring_rst_n"}
SCAN_END_TYPES = {"SI", "SE", "gate_SE"}


class Label:
    def __init__(self, text, domains):
        fields = text.split(":")
        if len(fields) != 4:
            raise ValueError(f"cannot read label '{text}'")
        kind, self.name, self.branch, self.unit = fields
        self.through_logic = kind.startswith("~")
        self.type = kind.lstrip("~")
        self.domain = domains.get(self.branch, self.branch)

    @property
    def is_register(self):
        return self.type in ("reg", "D", "SI", "SE", "ENA", "gate_SE")

    def is_port(self, names=None):
        return self.type == "port" and (names is None or self.name in names)

    def is_pin(self, names):
        return self.type == "block" and self.name in names

    @property
    def is_scan(self):
        return (self.type in SCAN_END_TYPES or self.is_port({"scan_out"})
                or self.is_pin({"scan_in", "scan_en"}))

    @property
    def on_ring(self):
        return (self.is_register and self.domain == "ring_clk") or (self.type in ("port", "block") and self.name in RING_NAMES)

    def short(self, name_gates):
        prefix = "via logic " if self.through_logic else ""
        if self.type == "port":
            return f"{prefix}port {self.name}"
        if self.type == "block":
            return f"{prefix}{self.unit} {self.name}"
        branch = self.domain if self.branch == self.domain else "gated"
        if name_gates and branch == "gated":
            branch = self.branch
        pin = "" if self.type == "reg" else f" {self.type}"
        unit = "top-level" if self.unit == "-" else self.unit
        return f"{prefix}{unit}{pin} ({branch})"


def top_class(starts, ends):
    if any(label.is_port({"isp_bus_in"}) for label in starts):
        return "bus_entry"
    if any(label.is_port({"isp_bus_out"}) for label in ends):
        return "bus_exit"
    if any(label.is_pin({"isp_bus_out"}) for label in starts) and any(label.is_pin({"isp_bus_in"}) for label in ends):
        return "bus_rows"
    if any(label.is_pin(BROADCAST_PINS) for label in ends):
        return "broadcast"
    if any(label.on_ring for label in starts + ends):
        return "ring"
    return "other"


def tile_class(starts, ends):
    labels = starts + ends
    if any(label.is_port(BUS_PORTS) or (label.is_register and label.unit == "u_feedthrough") for label in labels):
        return "bus"
    if any(label.on_ring for label in labels):
        return "ring"
    if any(label.is_port() for label in labels):
        return "ports"
    if len({label.branch for label in labels if label.is_register}) > 1:
        return "between_branches"
    return "other"


LEVELS = {
    "ptr_top": (["bus_rows", "bus_entry", "bus_exit", "broadcast", "ring", "scan", "other"], top_class),
    "ptr_tile": (["bus", "scan", "ring", "ports", "between_branches", "other"], tile_class),
}


# RECORD
def read_record(path):
    record = {"kinds": {}, "unknown": [], "holds": [], "gates": {}, "flops": {}, "level": None}
    complete = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t") if line.startswith("hold ") else line.split()
        if not fields or complete:
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
        key = fields[0].split()[0]
        if key == "level" and len(fields) == 2:
            record["level"] = fields[1]
        elif key == "kind" and len(fields) == 3:
            record["kinds"][fields[1]] = int(fields[2])
        elif key == "unknown" and len(fields) == 3:
            record["unknown"].append((fields[1], fields[2]))
        elif key == "hold" and len(fields) == 3:
            record["holds"].append((fields[0].split()[1], fields[1].split(), fields[2].split()))
        elif key == "gate" and len(fields) == 4:
            record["gates"][fields[1]] = fields[3]
        elif key == "flop" and len(fields) == 3:
            record["flops"][fields[1]] = fields[2]
        elif key == "end" and len(fields) == 1:
            complete = True
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not complete:
        raise ValueError(f"{path} ends before its last line")
    return record


def read_chains(path):
    chains = json.loads(pathlib.Path(path).read_text()).get("chains")
    if not chains:
        raise ValueError(f"{path} records no chain")
    return chains


# TABLES
def table(header, rows, text=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [f"{str(cell):<{widths[column]}}" if column in text else f"{str(cell):>{widths[column]}}"
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tables of the cells of a layout by kind and of its hold buffers.")
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"{args.level} {args.stage} ({args.database})", ""]
    try:
        record = read_record(args.record)
        chains = read_chains(args.chains)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        record, faults = None, [f"cannot run: {error}"]
    if record and record["level"] != args.level:
        faults.append(f"the database holds {record['level']}, not {args.level}")
    if record and not faults:
        lines += report(args.level, args.stage, record, chains, faults)

    # VERDICT
    lines += [f"FAIL  {fault}" for fault in faults]
    if faults:
        lines.append(f"COUNT FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def count_holds(level, record, chains, faults):
    classify = LEVELS[level][1]
    domains = record["gates"]
    flops = record["flops"]
    position = {flop: (chain, index) for chain in chains for index, flop in enumerate(chain["flops"])}
    counts = {name: collections.Counter() for name in ("class", "endpoint", "pair", "hop", "chain")}
    for name, start_texts, end_texts in record["holds"]:
        starts = [Label(text, domains) for text in start_texts]
        ends = [Label(text, domains) for text in end_texts]
        if not ends:
            faults.append(f"hold buffer {name} reaches no endpoint")
            continue
        if not starts:
            faults.append(f"hold buffer {name} is reached from no start point")
            continue

        # A buffer that serves a scan input is in the scan class, whatever data pins it serves too.
        direct = [label for label in ends if not label.through_logic]
        scan = sum(label.is_scan for label in direct)
        endpoint = "scan" if scan == len(ends) else "both" if scan else "data"
        path_class = "scan" if scan else classify(starts, ends)
        counts["endpoint"][endpoint] += 1
        counts["class"][path_class, endpoint] += 1
        name_gates = level == "ptr_tile"
        counts["pair"][path_class, " + ".join(sorted({label.short(name_gates) for label in starts})),
                       " + ".join(sorted({label.short(name_gates) for label in ends}))] += 1
        if not scan:
            continue

        # A scan buffer is on a hop between branches if any flop whose SI it reaches is clocked from
        # another branch than the flop before it in its chain.
        hops, served = set(), set()
        for label in direct:
            if label.type != "SI":
                hops.add(HOPS[2])
                continue
            if label.name not in position:
                faults.append(f"hold buffer {name} reaches the SI of {label.name}, which is in no chain")
                continue
            chain, index = position[label.name]
            served.add(chain["index"])
            if not index:
                hops.add(HOPS[2])
            elif flops.get(chain["flops"][index - 1]) != flops.get(label.name):
                hops.add(HOPS[1])
            else:
                hops.add(HOPS[0])
        counts["chain"].update(served)
        counts["hop"][min(hops, key=HOP_ORDER.index) if hops else HOPS[2]] += 1
    return counts


def report(level, stage, record, chains, faults):
    kinds = record["kinds"]
    flops = record["flops"]
    classes = LEVELS[level][0]
    lines = []

    # KINDS
    placed = sum(kinds.get(kind, 0) for kind, _ in PLACED_KINDS)
    rows = [[title, kinds.get(kind, 0), f"{100.0 * kinds.get(kind, 0) / max(placed, 1):.1f}%"] for kind, title in PLACED_KINDS]
    rows.append(["placed cells", placed, "100.0%"])
    rows += [[title, kinds.get(kind, 0), "apart"] for kind, title in APART_KINDS]
    lines += ["CELLS BY KIND"] + table(["kind", "cells", "share"], rows) + [""]
    for name, master in record["unknown"]:
        faults.append(f"unknown instance {name} ({master}) fits no kind")

    # HOLD BUFFERS
    counts = count_holds(level, record, chains, faults)
    by_class, by_endpoint = counts["class"], counts["endpoint"]
    holds = len(record["holds"])
    rows = [[endpoint, by_endpoint[endpoint]] for endpoint in ENDPOINTS] + [["total", holds]]
    lines += ["HOLD BUFFERS BY ENDPOINT"] + table(["endpoint", "buffers"], rows) + [""]
    class_totals = {path_class: sum(by_class[path_class, endpoint] for endpoint in ENDPOINTS) for path_class in classes}
    rows = [[path_class] + [by_class[path_class, endpoint] for endpoint in ENDPOINTS] + [class_totals[path_class]]
            for path_class in classes]
    rows.append(["total"] + [by_endpoint[endpoint] for endpoint in ENDPOINTS] + [sum(by_endpoint.values())])
    lines += ["HOLD BUFFERS BY PATH CLASS"] + table(["class"] + ENDPOINTS + ["total"], rows) + [""]
    rows = [[hop, counts["hop"][hop]] for hop in HOPS]
    lines += ["SCAN HOLD BUFFERS BY HOP"] + table(["hop", "buffers"], rows) + [""]

    # CHAINS
    rows = []
    for chain in chains:
        names = chain["flops"]
        missing = [flop for flop in names if flop not in flops]
        if missing:
            faults.append(f"chain {chain['index']} names {len(missing)} flops that the database lacks, first {missing[0]}")
        between = sum(flops.get(first) != flops.get(second) for first, second in zip(names, names[1:]))
        branches = len({flops.get(flop) for flop in names})
        rows.append([chain["index"], chain["clock"], len(names), branches, between, counts["chain"][chain["index"]]])
    header = ["chain", "clock", "flops", "branches", "hops between", "hold buffers"]
    lines += ["SCAN CHAINS"] + table(header, rows, text=(1,)) + [""]

    # PAIRS
    rows = [[count, *pair] for pair, count in counts["pair"].most_common(PAIRS)]
    rest = sum(counts["pair"].values()) - sum(row[0] for row in rows)
    if rest:
        rows.append([rest, "", f"{len(counts['pair']) - len(rows)} other pairs", ""])
    lines += ["HOLD BUFFERS BY START AND END"] + table(["buffers", "class", "start", "end"], rows, text=(1, 2, 3)) + [""]

    # SUMMARY
    cells = ", ".join(f"{title} {kinds.get(kind, 0)}" for kind, title in PLACED_KINDS if kind != "hold")
    by_class_text = ", ".join(f"{path_class} {class_totals[path_class]}" for path_class in classes)
    lines.append(f"COUNT {level} {stage}: placed {placed}, hold {holds} (scan {by_endpoint['scan']}, "
                 f"data {by_endpoint['data']}, both {by_endpoint['both']}), {cells}; taps {kinds.get('tap', 0)}, "
                 f"fill {kinds.get('fill', 0)}; hold by class {by_class_text}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
