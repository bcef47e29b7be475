#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from liberty_models import LibertyError, attribute, cells, expression, groups  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")

# Bit-parallel simulation: each leaf gets a word of random bits in segments of different densities,
# so that wide AND and OR terms, such as a zero test of a byte, are exercised too.
SEGMENT_BITS = 512
DENSITIES = (2, -16, 16, 4, -4)


def leaf_word(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    word = 0
    for index, density in enumerate(DENSITIES):
        parts = [generator.getrandbits(SEGMENT_BITS) for _ in range({2: 1, 4: 2, 16: 4}[abs(density)])]
        if density == 2:
            segment = parts[0]
        elif density > 0:
            segment = parts[0]
            for part in parts[1:]:
                segment &= part
        else:
            segment = parts[0]
            for part in parts[1:]:
                segment |= part
        word |= segment << (index * SEGMENT_BITS)
    return word


MASK = (1 << (SEGMENT_BITS * len(DENSITIES))) - 1


# NETLISTS
def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def modules(text):
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    body = re.sub(r"//[^\n]*", "", body)
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def bits(expression, widths):
    """The nets of a connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in reversed([p for p in expression[1:-1].split(",") if p.strip()]):
            result += bits(part, widths)
        return result
    ranged = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = strip(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        return [f"{name}[{i}]" for i in range(low, high + 1)]
    name = strip(expression)
    if name in widths and widths[name] > 1:
        return [f"{name}[{i}]" for i in range(widths[name])]
    return [name]


class Netlist:
    """One module, with the modules that it instantiates from the same file flattened into it."""

    def __init__(self, path, top):
        self.cells = {}
        self.aliases = {}
        self.modules = modules(pathlib.Path(path).read_text())
        if top not in self.modules:
            raise SystemExit(f"{path}: no module {top}")
        self.expand(top, "", {})

    def expand(self, module, prefix, outer):
        body = self.modules[module]
        widths = {}
        for statement in statements(body.split(";", 1)[1]):
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                for name in re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement).split(","):
                    widths[strip(name)] = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1

        def net(name):
            name = strip(name)
            if name in outer:
                return outer[name]
            if re.fullmatch(r"\d+'[bh][01]", name):
                return name
            return prefix + name

        for statement in statements(body.split(";", 1)[1]):
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "(*"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for a, b in zip(bits(left, widths), bits(right, widths)):
                    self.aliases[net(a)] = net(b)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, connections = match.groups()
            name = prefix + strip(name)
            pins = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections)
            if master in self.modules:
                inner = {}
                inner_widths = {}
                header = self.modules[master].split(";", 1)[1]
                for decl in statements(header):
                    if decl.split()[0] in ("input", "output", "inout"):
                        width = re.search(r"\[(\d+):(\d+)\]", decl)
                        for port in re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", decl).split(","):
                            inner_widths[strip(port)] = (abs(int(width.group(1)) - int(width.group(2))) + 1
                                                         if width else 1)
                for pin, expression in pins:
                    outer_bits = [net(b) for b in bits(expression, widths)]
                    if inner_widths.get(pin, 1) == 1:
                        inner[pin] = outer_bits[0]
                    else:
                        for index, bit in enumerate(outer_bits):
                            inner[f"{pin}[{index}]"] = bit
                self.expand(master, name + "/", inner)
                continue
            self.cells[name] = (master, {pin: net(value) for pin, value in pins})

    def registers(self):
        return {name: pins for name, (master, pins) in self.cells.items() if master.startswith(SEQUENTIAL[:2])}


class Functions:
    """Output functions of the kit's combinational cells, from Liberty."""

    def __init__(self, libraries, masters):
        bodies = cells(libraries, masters)
        self.outputs = {}
        for master in masters:
            if master.startswith(SEQUENTIAL) or master not in bodies:
                continue
            pins = {}
            outputs = {}
            for pin, body in groups(bodies[master], "pin"):
                direction = attribute(body, "direction")
                pins[pin.strip('"')] = direction
                function = attribute(body, "function")
                if direction == "output" and function:
                    outputs[pin.strip('"')] = function
            known = {pin for pin, direction in pins.items() if direction == "input"}
            self.outputs[master] = {}
            for pin, function in outputs.items():
                try:
                    verilog = expression(function, known)
                except LibertyError as error:
                    raise SystemExit(f"{master}: {error}")
                python = verilog.replace("1'b0", "0").replace("1'b1", "-1")
                self.outputs[master][pin] = (compile(python, master, "eval"), sorted(known))

    def kind(self, master):
        """The cell's function without its drive strength or threshold voltage."""
        return re.sub(r"x\w+_ASAP7_75t_\w+$", "", master)


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            outputs = functions.outputs.get(master)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                elif master.startswith(SEQUENTIAL) and pin in ("Q", "QN", "GCLK"):
                    self.driver[net] = (name, pin)
        self.words = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def word(self, net):
        net = self.resolve(net)
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'[bh]([01])", current)
            driver = self.driver.get(current)
            if constant:
                self.words[current] = MASK if constant.group(1) == "1" else 0
            elif driver is None:
                self.words[current] = leaf_word("net:" + current)
            else:
                name, pin = driver
                master, pins = self.netlist.cells[name]
                if master.startswith(SEQUENTIAL):
                    self.words[current] = leaf_word(f"reg:{name}/{pin}")
                else:
                    code, inputs = self.functions.outputs[master][pin]
                    missing = [self.resolve(pins[i]) for i in inputs if self.resolve(pins[i]) not in self.words]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {i: self.words[self.resolve(pins[i])] for i in inputs}
                    self.words[current] = eval(code, {}, values) & MASK
            stack.pop()
        return self.words[net]


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="placement of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    layout = Netlist(arguments.layout, arguments.top)
    patched = Netlist(arguments.patched, arguments.top)
    masters = {master for netlist in (layout, patched) for master, _ in netlist.cells.values()}
    functions = Functions(arguments.lib, masters)
    before = Simulation(layout, functions)
    after = Simulation(patched, functions)

    # REGISTERS WHOSE NEXT STATE CHANGES
    layout_registers = layout.registers()
    patched_registers = patched.registers()
    if set(layout_registers) != set(patched_registers):
        only = sorted(set(layout_registers) ^ set(patched_registers))
        raise SystemExit(f"the registers differ, for example {only[:5]}: this flow takes no added or removed register")
    changed = sorted(name for name, pins in patched_registers.items()
                     if before.word(layout_registers[name]["D"]) != after.word(pins["D"]))
    if not changed:
        raise SystemExit("no register changes its next state")

    # Every word of the layout, so that logic which already exists is found by its function. Of several
    # nets with one function, such as the copies of a buffered reset, the one driven nearest is taken.
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 pathlib.Path(arguments.def_file).read_text(), re.M):
        places[strip(name.replace("\\", ""))] = (int(x), int(y))
    existing = {}
    for net, (cell, _) in before.driver.items():
        existing.setdefault(before.word(net), []).append((net, places.get(cell)))

    def nearest(word, near):
        candidates = existing[word]
        if near is None:
            return candidates[0][0]
        return min(candidates, key=lambda c: float("inf") if c[1] is None
                   else abs(c[1][0] - near[0]) + abs(c[1][1] - near[1]))[0]

    new_cells = []
    new_nets = []
    connections = []
    built = {}

    def build(net, near):
        net = after.resolve(net)
        word = after.word(net)
        if word in existing:
            return nearest(word, near)
        if net in built:
            return built[net]
        name, pin = after.driver[net]
        master, pins = patched.cells[name]
        if master.startswith(SEQUENTIAL):
            raise SystemExit(f"the new logic reaches {name}, which the layout does not hold")
        cell = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"
        output = f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
        built[net] = output
        new_cells.append((cell, master))
        new_nets.append(output)
        for input_pin in functions.outputs[master][pin][1]:
            connections.append((cell, input_pin, build(pins[input_pin], near)))
        connections.append((cell, pin, output))
        return output

    # Where the register's present driver has the new driver's function, only its changed inputs move.
    for register in changed:
        new_net = after.resolve(patched_registers[register]["D"])
        old_net = before.resolve(layout_registers[register]["D"])
        old_driver = before.driver.get(old_net)
        new_driver = after.driver.get(new_net)
        reuse = False
        if old_driver and new_driver:
            old_master, old_pins = layout.cells[old_driver[0]]
            new_master, new_pins = patched.cells[new_driver[0]]
            loads = [cell for cell, (_, pins) in layout.cells.items() if old_net in pins.values() and cell != old_driver[0]]
            reuse = (not old_master.startswith(SEQUENTIAL) and functions.kind(old_master) == functions.kind(new_master)
                     and loads == [register] and old_driver[1] == new_driver[1])
        if reuse:
            for pin in functions.outputs[new_master][new_driver[1]][1]:
                if before.word(old_pins[pin]) != after.word(new_pins[pin]):
                    connections.append((old_driver[0], pin, build(new_pins[pin], places.get(old_driver[0]))))
        else:
            connections.append((register, "D", build(new_net, places.get(register))))

    # SELF-CHECK
    # The layout with the edits must give every register the patched netlist's next state.
    edited = Netlist.__new__(Netlist)
    edited.aliases = dict(layout.aliases)
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    for cell, master in new_cells:
        edited.cells[cell] = (master, {})
    for cell, pin, net in connections:
        edited.cells[cell][1][pin] = net
    check = Simulation(edited, functions)
    wrong = [name for name, pins in patched_registers.items()
             if check.word(edited.cells[name][1]["D"]) != after.word(pins["D"])]
    if wrong:
        raise SystemExit(f"the edited layout still differs at {len(wrong)} registers, for example {wrong[:3]}")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco/find_patch.py from the patched synthesis and the routed netlist.\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{c} {m}}}\n" for c, m in new_cells) + "}\n")
        out.write("set eco_nets {\n" + "".join(f"  {n}\n" for n in new_nets) + "}\n")
        out.write("set eco_connections {\n" + "".join(f"  {{{{{c}}} {p} {{{n}}}}}\n" for c, p, n in connections) + "}\n")
    summary = {
        "registers_changed": changed,
        "cells_added": [{"cell": c, "master": m} for c, m in new_cells],
        "pins_connected": [{"cell": c, "pin": p, "net": n} for c, p, n in connections],
    }
    pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(changed)} registers change, {len(new_cells)} cells added, {len(connections)} pins connected")


if __name__ == "__main__":
    main()
