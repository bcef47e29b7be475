#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

CORE_LINE = re.compile(r"^CORE (\S+) cycles (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+) open (\d+) of (\d+) cycles (\S+)%$")
BANK_LINE = re.compile(r"^BANK (\S+) flops (\d+) load (\d+) enable (\d+) of (\d+) cycles (\S+)%$")
TILE_PATH = re.compile(r"g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_tile")
INDEX = re.compile(r"\[\d+\]")

FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
CLOCK_BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class ReadError(Exception):
    pass


# SIMULATION LOG
def read_log(path):
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    core, gates, banks = None, [], []
    for line in lines:
        if line.startswith("CORE "):
            match = CORE_LINE.match(line)
            if not match:
                raise ReadError(f"{path}: cannot read '{line}'")
            core = int(match[2])
        elif line.startswith("GATE "):
            match = GATE_LINE.match(line)
            if not match:
                raise ReadError(f"{path}: cannot read '{line}'")
            gates.append((match[1], int(match[2]), int(match[3])))
        elif line.startswith("BANK "):
            match = BANK_LINE.match(line)
            if not match:
                raise ReadError(f"{path}: cannot read '{line}'")
            banks.append((match[1], int(match[2]), int(match[3]), int(match[4]), int(match[5])))
    if "BENCH PASS" not in lines:
        raise ReadError(f"{path} has no BENCH PASS, so its counts stand for no finished workload")
    if not core:
        raise ReadError(f"{path} has no CORE line with a cycle count, so the run never left reset or was not bound")
    if not gates:
        raise ReadError(f"{path} has no GATE line, so no clock gate was bound")
    return core, gates, banks


def kind_of(path):
    """Path below the testbench with every index taken out, which names one kind of gate or bank in every tile."""
    return INDEX.sub("[*]", TILE_PATH.sub("u_tile", path.split(".", 2)[-1] if path.count(".") >= 2 else path))


def tile_of(path):
    match = TILE_PATH.search(path)
    return f"{match[1]},{match[2]}" if match else None


def shares_line(kind, members, share):
    """Mean, least and most share over every member, and the mean over those of tile 0,0 or of the top."""
    values = [share(member) for member in members]
    first = [share(member) for member in members if tile_of(member[0]) in (None, "0,0")]
    first = f"{statistics.mean(first):7.2f}%" if first else f"{'-':>8s}"
    return f"{kind:50s} {len(members):5d} {statistics.mean(values):8.2f}% {min(values):6.2f}% {max(values):6.2f}% {first}"


def summary(log, out):
    core, gates, banks = read_log(log)
    lines = [f"core clock edges from the first edge after reset release: {core}", ""]

    # Gates by kind, over the tiles
    kinds = {}
    for gate in gates:
        kinds.setdefault(kind_of(gate[0]), []).append(gate)
    lines.append(f"{'gate':50s} {'count':>5s} {'open':>9s} {'min':>7s} {'max':>7s} {'tile 0,0':>8s}")
    for kind, members in kinds.items():
        lines.append(shares_line(kind, members, lambda gate: 100 * gate[1] / gate[2] if gate[2] else 0.0))
    lines.append("")

    # Banks by kind, over the tiles and over the entries of one bank array
    kinds = {}
    for bank in banks:
        kinds.setdefault(kind_of(bank[0]), []).append(bank)
    for title, column in (("bank loads", 2), ("bank enables", 3)):
        lines.append(f"{title:50s} {'count':>5s} {'share':>9s} {'min':>7s} {'max':>7s} {'tile 0,0':>8s} {'flops':>6s}")
        for kind, members in kinds.items():
            flops = sum(bank[1] for bank in members if tile_of(bank[0]) in (None, "0,0"))
            lines.append(shares_line(kind, members, lambda bank: 100 * bank[column] / bank[4]) + f" {flops:6d}")
        lines.append("")
    text = "\n".join(lines) + "\n"
    pathlib.Path(out).write_text(text)
    print(text, end="")


# NETLIST
def read_netlist(path):
    """{instance: (cell, {pin: net})} of the one module of a flat netlist."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    body = text.split(";", 1)[-1].rsplit("endmodule", 1)[0]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            if statement.startswith("assign"):
                raise ReadError(f"{path} has an assign statement, which this count does not follow: '{statement[:80]}'")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ReadError(f"{path}: cannot read the statement '{statement[:80]}'")
        name = match[2].lstrip("\\").strip()
        instances[name] = (match[1], {pin: net.strip() for pin, net in PIN.findall(match[3])})
    if not instances:
        raise ReadError(f"{path} holds no instance")
    return instances


def unit_of(name):
    parts = re.split(r"[./]", name)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "registers of the level"


def clock_branches(instances, ports):
    """{root: {flops, buffers, gates, other, units}} for each clock port and each clock gate's output."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))
    roots = {port: port for port in ports}
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell):
            roots[re.sub(r"\.u_cell$", "", name)] = pins["GCLK"]
    branches = {}
    for root, start in roots.items():
        branch = {"flops": 0, "buffers": [], "registers": [], "gates": [], "macros": 0, "other": [], "units": {}}
        nets = [start]
        while nets:
            for name, cell, pin in loads.get(nets.pop(), []):
                if CLOCK_BUFFER_CELL.match(cell) and pin == "A":
                    branch["buffers"].append(name)
                    nets.append(instances[name][1]["Y"])
                elif FLOP_CELL.match(cell) and pin == "CLK":
                    branch["flops"] += 1
                    branch["registers"].append(name)
                    branch["units"][unit_of(name)] = branch["units"].get(unit_of(name), 0) + 1
                elif GATE_CELL.match(cell) and pin == "CLK":
                    branch["gates"].append(re.sub(r"\.u_cell$", "", name))
                elif not LIBRARY_CELL.search(cell):
                    branch["macros"] += 1
                elif not (CLOCK_BUFFER_CELL.match(cell) or GATE_CELL.match(cell)) or pin not in ("Y", "GCLK"):
                    branch["other"].append(f"{name}/{pin}")
        branches[root] = branch
    return branches


def read_power(path):
    """{instance: total watts} from the power check's instance table."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            raise ReadError(f"{path} line {number} does not parse: '{line}'")
    return power


def registers(netlist, ports, table, out):
    instances = read_netlist(netlist)
    flops = sum(1 for cell, _ in instances.values() if FLOP_CELL.match(cell))
    branches = clock_branches(instances, ports)
    clocked = sum(branch["flops"] for branch in branches.values())
    power = read_power(table) if table else None
    if power is not None and not set(instances) <= set(power):
        raise ReadError(f"{table} lacks instances of {netlist}, such as {sorted(set(instances) - set(power))[0]}")
    lines = [f"{netlist}: {flops} flops, {clocked} of them on the branches below", ""]
    lines.append(f"{'clock branch':44s} {'flops':>6s} {'buffers':>7s} {'macros':>6s}"
                 + (f" {'flops mW':>9s} {'tree mW':>8s}" if power else "") + "  gates behind it")
    for root, branch in branches.items():
        watts = ""
        if power:
            watts = (f" {sum(power[name] for name in branch['registers']) * 1e3:9.3f}"
                     f" {sum(power[name] for name in branch['buffers']) * 1e3:8.3f}")
        lines.append(f"{root:44s} {branch['flops']:6d} {len(branch['buffers']):7d} {branch['macros']:6d}{watts}  "
                     f"{', '.join(branch['gates']) or '-'}")
    lines.append("")
    lines.append(f"{'unit':32s} {'flops':>6s}  clock branch")
    units = sorted({unit for branch in branches.values() for unit in branch["units"]})
    for unit in units:
        for root, branch in branches.items():
            if unit in branch["units"]:
                lines.append(f"{unit:32s} {branch['units'][unit]:6d}  {root}")
    strays = [f"{root}: {', '.join(branch['other'][:5])}" for root, branch in branches.items() if branch["other"]]
    text = "\n".join(lines) + "\n"
    pathlib.Path(out).write_text(text)
    print(text, end="")
    if clocked != flops:
        raise ReadError(f"{flops - clocked} flops lie on no branch of {', '.join(ports)} or of a clock gate")
    if strays:
        raise ReadError(f"clock nets reach pins that are neither a buffer, a gate nor a flop clock: {'; '.join(strays)}")


def main():
    parser = argparse.ArgumentParser(description="Clock-gate duty, bank loads and the registers behind each clock gate.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("summary", help="summarize the GATE, BANK and CORE lines of a simulation log")
    run.add_argument("log", type=pathlib.Path)
    run.add_argument("-o", "--out", type=pathlib.Path, required=True)
    count = commands.add_parser("registers", help="count the flops on each clock branch of a flat netlist")
    count.add_argument("netlist", type=pathlib.Path)
    count.add_argument("--clock", action="append", required=True, help="clock port, once for each")
    count.add_argument("--power", type=pathlib.Path, help="instance table of the power check, to sum each branch's power")
    count.add_argument("-o", "--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "summary":
            summary(args.log, args.out)
        else:
            registers(args.netlist, args.clock, args.power, args.out)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
