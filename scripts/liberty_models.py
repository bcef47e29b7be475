#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class LibertyError(Exception):
    pass


# LIBERTY TEXT
def read_text(path):
    data = pathlib.Path(path).read_bytes()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return re.sub(r"/\*.*?\*/", "", data.decode(), flags=re.S).replace("\\\n", " ")


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return start + match.end()
    raise LibertyError(f"unbalanced group at offset {start}")


def groups(text, kind):
    """Yield (argument, body) of every group of a kind at the first level of text."""
    position = 0
    pattern = re.compile(rf"(?<![\w.]){kind}\s*\(\s*([^)]*?)\s*\)\s*\{{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1), text[match.end():end - 1]
        position = end


def attribute(body, name):
    inner = re.sub(r"\{[^{}]*\}", "", body)
    while re.search(r"\{[^{}]*\}", inner):
        inner = re.sub(r"\{[^{}]*\}", "", inner)
    match = re.search(rf"(?<![\w.]){name}\s*:\s*(\"[^\"]*\"|[^;]+?)\s*;", inner)
    return match.group(1).strip().strip('"') if match else None


def cells(paths, wanted):
    found = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            name = name.strip('"')
            if name in wanted and name not in found:
                found[name] = body
    return found


# BOOLEAN FUNCTIONS
def expression(source, known):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", source)
    if "".join(tokens) != re.sub(r"\s+", "", source):
        raise LibertyError(f"cannot read function '{source}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{source}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in known:
                raise LibertyError(f"function '{source}' names {token}, which is no pin or state")
            value = token
        else:
            raise LibertyError(f"cannot read function '{source}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def xor_of():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [xor_of()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_of())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = sum_of()
    if peek() is not None:
        raise LibertyError(f"cannot read function '{source}'")
    return result


# CELL MODELS
def edge(clock, known):
    clock = clock.strip()
    inverted = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", clock)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    if clock not in known:
        raise LibertyError(f"clock '{clock}' is no pin")
    return f"posedge {clock}"


def prime_implicants(ones, dont_cares, width):
    """Every prime implicant of a function, as (value, mask) pairs over width inputs."""
    terms = {(m, 0) for m in ones | dont_cares}
    primes = set()
    while terms:
        merged, used = set(), set()
        for value, mask in terms:
            for bit in range(width):
                other = (value ^ (1 << bit), mask)
                if not mask & (1 << bit) and other in terms:
                    merged.add((value & ~(1 << bit), mask | (1 << bit)))
                    used |= {(value, mask), other}
        primes |= terms - used
        terms = merged
    return [p for p in primes if any((m & ~p[1]) == p[0] for m in ones)]


def sum_of_primes(names, ones, dont_cares):
    if not ones:
        return "1'b0"
    products = []
    for value, mask in sorted(prime_implicants(ones, dont_cares, len(names))):
        literals = [name if value >> bit & 1 else f"~{name}" for bit, name in enumerate(names) if not mask >> bit & 1]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


def statetable_model(argument, body, known):
    # Each row sets or holds the state for the inputs it matches. The state is written from the sum
    # of every prime implicant, so that an unknown input which cannot change the result leaves it known.
    names = re.findall(r'"([^"]*)"', argument)
    if len(names) != 2:
        raise LibertyError(f"cannot read statetable ({argument})")
    inputs, states = (part.split() for part in names)
    if any(name not in known for name in inputs) or len(inputs) > 10:
        raise LibertyError(f"statetable inputs {inputs} are not pins of the cell")
    table = attribute(body, "table")
    if table is None:
        raise LibertyError("statetable without table")
    rows = []
    for row in table.split(","):
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != len(states) or len(fields[2]) != len(states):
            raise LibertyError(f"cannot read statetable row '{row.strip()}'")
        if any(value != "-" for value in fields[1]) or any(value not in "LHN" for value in fields[2]):
            raise LibertyError(f"statetable row '{row.strip()}' is not a level-sensitive table")
        if any(value not in "LH-" for value in fields[0]):
            raise LibertyError(f"statetable row '{row.strip()}' is not a level-sensitive table")
        rows.append((fields[0], fields[2]))

    lines = []
    for index, state in enumerate(states):
        update, data, hold = set(), set(), set()
        for minterm in range(1 << len(inputs)):
            levels = ["H" if minterm >> bit & 1 else "L" for bit in range(len(inputs))]
            matches = [after for before, after in rows if all(b in ("-", level) for b, level in zip(before, levels))]
            if not matches:
                raise LibertyError(f"statetable leaves inputs {levels} undefined")
            after = matches[0][index]
            if after == "N":
                hold.add(minterm)
            else:
                update.add(minterm)
                if after == "H":
                    data.add(minterm)
        enable = sum_of_primes(inputs, update, set())
        value = sum_of_primes(inputs, data, hold)
        lines.append(f"  always @* if ({enable}) {state} = {value};")
    return states, lines


def cell_model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin.strip('"')] = {key: attribute(pin_body, key) for key in ("direction", "function", "state_function")}
    ports = [p for p, v in pins.items() if v["direction"] in ("input", "output")]
    known = {p for p, v in pins.items() if v["direction"] == "input"}
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {pins[p]['direction']} {p};" for p in ports]

    # STATE
    for variables, ff_body in groups(body, "ff"):
        state, complement = (v.strip() for v in variables.split(","))
        for unsupported in ("clear", "preset"):
            if attribute(ff_body, unsupported):
                raise LibertyError(f"{name}: ff with {unsupported} is not supported")
        clock = edge(attribute(ff_body, "clocked_on") or "", known)
        next_state = expression(attribute(ff_body, "next_state") or "", known)
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @({clock}) {state} <= {next_state};"]
        known |= {state, complement}
    if any(True for _ in groups(body, "latch")):
        raise LibertyError(f"{name}: latch groups are not supported")
    for argument, table_body in groups(body, "statetable"):
        states, table_lines = statetable_model(argument, table_body, known)
        lines += [f"  reg {state};" for state in states] + table_lines
        known |= set(states)

    # OUTPUTS
    outputs = [p for p in ports if pins[p]["direction"] == "output"]
    for pin in outputs:
        function = pins[pin]["function"] or pins[pin]["state_function"]
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known)};")
    if not outputs and ports:
        raise LibertyError(f"{name}: no output pin")
    lines.append("endmodule")
    return "\n".join(lines)


def used_masters(netlists):
    defined, used = set(), set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used |= {m for m in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)
                 if m not in KEYWORDS}
    return sorted(used - defined)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that a netlist uses from their Liberty functions.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    masters = used_masters(args.netlist)
    try:
        bodies = cells(args.lib, set(masters))
        missing = [m for m in masters if m not in bodies]
        if missing:
            raise LibertyError(f"no Liberty cell for {len(missing)} masters: {' '.join(missing[:10])}")
        models = [cell_model(m, bodies[m]) for m in masters]
    except LibertyError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    header = ["// Generated by scripts/liberty_models.py from the Liberty functions of the cells used by",
              *[f"//   {path}" for path in args.netlist],
              "`timescale 1ns/1ps", ""]
    pathlib.Path(args.output).write_text("\n".join(header) + "\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
