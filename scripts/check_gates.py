#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from liberty_models import LibertyError, attribute, cells, groups, used_masters
from scan_shift_bench import lef_ports, netlist_ports
from swap_scan import instance_span

DECLARATIONS = ("wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^()]*?)\s*\)", re.S)
CONSTANT = re.compile(r"\d*'[bBhHdD]\w+")


# CELL KINDS
class Cell:
    def __init__(self, name, body):
        self.name = name
        self.directions, functions, self.clock_pins, roles = {}, {}, set(), {}
        for pin, pin_body in groups(body, "pin"):
            pin = pin.strip('"')
            self.directions[pin] = attribute(pin_body, "direction")
            functions[pin] = attribute(pin_body, "function")
            if attribute(pin_body, "clock") == "true":
                self.clock_pins.add(pin)
            for role in ("clock", "test", "out"):
                if attribute(pin_body, f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        self.gate_clock, self.gate_test, self.gate_out = (roles.get(role) for role in ("clock", "test", "out"))
        inputs = [p for p, d in self.directions.items() if d == "input"]
        outputs = [p for p, d in self.directions.items() if d == "output"]
        self.input = inputs[0] if len(inputs) == 1 else None
        self.output = outputs[0] if len(outputs) == 1 else None
        next_states = [attribute(ff_body, "next_state") or "" for _, ff_body in groups(body, "ff")]
        storage = next_states or any(True for _ in groups(body, "latch")) or any(True for _ in groups(body, "statetable"))
        self.scan = any({"SE", "SI"} <= set(re.findall(r"\w+", state)) for state in next_states)

        function = re.sub(r"[()\s]", "", functions.get(self.output) or "")
        if attribute(body, "clock_gating_integrated_cell"):
            self.kind = "clock gate"
        elif storage:
            self.kind = "register"
        elif self.input and function == self.input:
            self.kind = "buffer"
        elif self.input and function in (f"!{self.input}", f"{self.input}'"):
            self.kind = "inverter"
        elif not inputs and self.output and function in ("0", "1"):
            self.kind = "tie cell"
        else:
            self.kind = "logic cell"


class BlackBox:
    kind, clock_pins, scan = "black box", set(), False

    def __init__(self, name, ports):
        self.name = name
        self.directions = {port: direction for port, (direction, _) in ports.items()}


class Assignment:
    name, kind, clock_pins, scan = "assign", "buffer", set(), False
    directions, input, output = {"A": "input", "Y": "output"}, "A", "Y"


# NETLIST
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in expression[1:-1].split(",") for net in net_names(part)]
    return [expression.lstrip("\\")] if expression else []


class Netlist:
    def __init__(self, path, top, library):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        module = re.search(rf"^\s*module\s+{top}\b.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
        if not module:
            raise ValueError(f"no module {top} in {path}")
        self.inputs, self.outputs = set(), set()
        for port, (direction, width) in netlist_ports(text, top).items():
            bounds = [int(bound) for bound in re.findall(r"\d+", width)]
            bits = [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)] if bounds else [port]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.cells, self.pins = {}, {}
        self.drivers, self.loads = {}, {}
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            assigned = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w'\[\]]+)", statement)
            if assigned:
                self.connect(f"assign {assigned.group(1)}", Assignment(), {"A": assigned.group(2), "Y": assigned.group(1)})
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance or CONNECTION.sub("", instance.group(3)).strip(" \n,"):
                raise ValueError(f"cannot read statement '{statement[:80]}'")
            master, name = instance.group(1), instance.group(2).lstrip("\\")
            if master not in library:
                raise ValueError(f"{name}: no Liberty or LEF cell {master}")
            self.connect(name, library[master], dict(CONNECTION.findall(instance.group(3))))

    def connect(self, name, cell, connections):
        self.cells[name] = cell
        self.pins[name] = {}
        for pin, expression in connections.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = cell.directions.get(pin) or cell.directions.get(base)
            if direction not in ("input", "output", "inout"):
                raise ValueError(f"{name}: {cell.name} has no pin {pin}")
            nets = net_names(expression)
            self.pins[name][pin] = nets
            for net in nets:
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def enable_fault(self, net, scan_enable):
        """How a scan enable pin on this net misses the scan enable port, or None."""
        # The resizer splits long nets with inverter pairs, so inverters pass where their count is even.
        inverters = 0
        for _ in range(64):
            if net is None:
                return "unconnected"
            if CONSTANT.fullmatch(net):
                return f"driven by constant {net}"
            if net in self.inputs and net != scan_enable:
                return f"driven by port {net}"
            if net in self.inputs:
                return f"inverted from {net} by an odd count of inverters ({inverters})" if inverters % 2 else None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"on net {net} with {len(drivers)} drivers"
            name, _ = drivers[0]
            cell = self.cells[name]
            if cell.kind not in ("buffer", "inverter"):
                return f"driven by {cell.kind} {name} ({cell.name})"
            inverters += cell.kind == "inverter"
            net = self.net(name, cell.input)
        return f"driven by a chain of over 64 buffers and inverters at {net}"

    def behind(self, gate):
        """Registers clocked from a gate's output through buffers, inverters and further gates, and any
        other load of those nets."""
        registers, strays = set(), []
        pending = [self.net(gate, self.cells[gate].gate_out)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                strays.append(f"port {net}")
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if cell.kind in ("buffer", "inverter"):
                    pending.append(self.net(name, cell.output))
                elif cell.kind == "clock gate" and pin == cell.gate_clock:
                    pending.append(self.net(name, cell.gate_out))
                elif cell.kind == "register" and pin in cell.clock_pins:
                    registers.add(name)
                else:
                    strays.append(f"{name}/{pin} ({cell.kind})")
        return registers, strays


# INPUTS
def library(paths, lefs, masters):
    found = {name: Cell(name, body) for name, body in cells(paths, set(masters)).items()}
    for lef in lefs:
        for macro, ports in lef_ports(lef).items():
            found.setdefault(macro, BlackBox(macro, ports))
    return found


def chained_flops(path):
    record = json.loads(pathlib.Path(path).read_text())
    chains = record.get("chains") if isinstance(record, dict) else None
    flops = {flop for chain in chains or [] for flop in chain.get("flops", [])}
    if not flops:
        raise ValueError(f"{path} records no chained flop")
    return flops


def tie_first_gate(netlist, gates, path, output):
    if not gates:
        raise ValueError(f"{path} has no clock gate to tie off")
    gate = gates[0]
    pin = netlist.cells[gate].gate_test
    text = pathlib.Path(path).read_text()
    start, end = instance_span(text, gate)
    body, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        raise ValueError(f"{gate} has {count} {pin} connections")
    pathlib.Path(output).write_text(text[:start] + body + text[end:])
    print(gate)


def main():
    parser = argparse.ArgumentParser(description="Check that every clock gate and every register behind it is on the scan enable.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chains.json of the scan stitch")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the black boxes that the level instantiates")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--tie-first-gate", metavar="NETLIST",
                        help="write a copy of the netlist with the scan enable of the first gate by name at 1'b0, and stop")
    args = parser.parse_args()

    faults = []
    try:
        netlist = Netlist(args.netlist, args.top, library(args.lib, args.lef, used_masters([args.netlist])))
        gates = sorted(name for name, cell in netlist.cells.items() if cell.kind == "clock gate")
        if args.tie_first_gate:
            tie_first_gate(netlist, gates, args.netlist, args.tie_first_gate)
            return 0
        if not args.chains:
            parser.error("--chains is needed for the check")
        flops = chained_flops(args.chains)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, LibertyError) as error:
        print(f"FAIL  cannot run: {error}")
        print("GATES FAIL: 1 fault")
        return 1
    if not gates:
        faults.append(f"{args.top} has no clock gate")

    # GATES
    if gates:
        print(f"{'gate':56} {'cell':22} {'SE':8} {'registers':>9} {'no scan':>7} {'unchained':>9} {'SE off':>6}")
    behind_all = set()
    for gate in gates:
        cell = netlist.cells[gate]
        enable = netlist.enable_fault(netlist.net(gate, cell.gate_test), args.scan_enable)
        if enable:
            faults.append(f"{gate} SE is {enable}")
        registers, strays = netlist.behind(gate)
        faults += [f"{gate} output reaches {stray}" for stray in strays]
        if not registers:
            faults.append(f"{gate} clocks no register")

        # Registers behind nested gates are reported under the first gate only.
        counts = {"no scan": 0, "unchained": 0, "SE off": 0}
        for name in sorted(registers):
            register = netlist.cells[name]
            problems = {"no scan": f"is no scan flop ({register.name})"} if not register.scan else {}
            if name not in flops:
                problems["unchained"] = "is in no chain"
            enable_off = register.scan and netlist.enable_fault(netlist.net(name, "SE"), args.scan_enable)
            if enable_off:
                problems["SE off"] = f"SE is {enable_off}"
            for column in problems:
                counts[column] += 1
            if name not in behind_all:
                faults += [f"{name} behind {gate} {problem}" for problem in problems.values()]
        behind_all |= registers
        print(f"{gate:56} {cell.name:22} {'off' if enable else args.scan_enable:8} {len(registers):9} "
              f"{counts['no scan']:7} {counts['unchained']:9} {counts['SE off']:6}")

    # VERDICT
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"GATES FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"GATES PASS: {len(gates)} gate{'s' if len(gates) > 1 else ''} on {args.scan_enable}, {len(behind_all)} registers behind, "
          f"all scan flops in the chains with SE on {args.scan_enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
