#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

EXTRA_BITS = 96
SNAPSHOTS = 32
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
TILE_POSITION = re.compile(r"g_row\[(\d+)\]\.g_col\[(\d+)\]")


def netlist_ports(text, top):
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.strip())
    return ports


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def instances(text, master):
    return [name.lstrip("\\") for name in re.findall(rf"^\s*{master}\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)]


def stage_length(chain):
    return chain + 1


def lef_ports(path):
    """Signal pins of every macro of a LEF, as {macro: {name: (direction, width)}}."""
    macros = {}
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", pathlib.Path(path).read_text(), re.S | re.M):
        bits = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+\s*$", body, re.S | re.M):
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            if not direction:
                raise ValueError(f"{path}: pin {pin} of {macro} has no direction")
            name, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin).groups()
            bits.setdefault(name, [direction.group(1).lower(), []])[1].append(int(index or 0))
        macros[macro] = {name: (direction, f"[{max(indices)}:0]" if len(indices) > 1 else "")
                         for name, (direction, indices) in bits.items()}
    return macros


def stub_module(name, ports, driven=()):
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for port, (direction, width) in ports.items()]
    lines += [f"  assign {port} = 'x;" for port, (direction, _) in ports.items() if direction == "output" and port not in driven]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of a netlist from its chain order.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the scan stitch")
    parser.add_argument("--top", default="ptr_tile")
    parser.add_argument("--count", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--chains-from", type=int, default=0, help="index of the level's first own chain")
    parser.add_argument("--tile", help="partition that the level instantiates, replaced by a stub")
    parser.add_argument("--tile-netlist", help="netlist that gives the partition's ports")
    parser.add_argument("--tile-chains", help="chains.json of the partition")
    parser.add_argument("--box-lef", nargs="*", default=[], help="LEF of macros replaced by stubs that drive x")
    parser.add_argument("--stubs", help="output file of the stub modules")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--high", nargs="*", default=["rst_n", "ring_rst_n"], help="inputs held at 1 besides the scan enable")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    record = json.loads(pathlib.Path(args.chains).read_text())
    chains = sorted(record["chains"], key=lambda c: c["index"])
    problems = []
    ports = netlist_ports(text, args.top)

    # CHAIN RECORD AGAINST THE NETLIST
    first = args.chains_from
    if [c["index"] for c in chains] != list(range(first, first + args.count)):
        problems.append(f"the record holds chains {[c['index'] for c in chains]}, not {first} to {first + args.count - 1}")
    if not record.get("inverting"):
        problems.append("the record does not say that every stage inverts")
    scan_flops = {m.group(2).lstrip("\\"): m.group(1) for m in SCAN_FLOP.finditer(text)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    unknown = [flop for flop in listed if flop not in scan_flops]
    left_out = sorted(set(scan_flops) - set(listed))
    if unknown:
        problems.append(f"{len(unknown)} recorded flops are no scan flops of the netlist, such as {unknown[0]}")
    if left_out:
        problems.append(f"{len(left_out)} scan flops of the netlist are in no chain, such as {left_out[0]}")
    if len(set(listed)) != len(listed):
        problems.append("a flop is recorded in more than one place")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']} records {chain['length']} flops but lists {len(chain['flops'])}")
    clocks = {chain["clock"] for chain in chains}

    # PARTITION CHAINS AND STUBS
    tiles, tile_chains, stubs = [], [], []
    if args.tile:
        if not (args.tile_netlist and args.tile_chains and args.stubs):
            parser.error("--tile needs --tile-netlist, --tile-chains and --stubs")
        tile_ports = netlist_ports(pathlib.Path(args.tile_netlist).read_text(), args.tile)
        tile_chains = sorted(json.loads(pathlib.Path(args.tile_chains).read_text())["chains"], key=lambda c: c["index"])
        clocks |= {chain["clock"] for chain in tile_chains}
        positions = {}
        for name in instances(text, args.tile):
            match = TILE_POSITION.search(name)
            if match:
                positions[name] = tuple(int(number) for number in match.groups())
            else:
                problems.append(f"instance {name} of {args.tile} has no row and column in its name")
        columns = max((column for _, column in positions.values()), default=-1) + 1
        tiles = sorted((row * columns + column, name) for name, (row, column) in positions.items())
        if [index for index, _ in tiles] != list(range(len(tiles))):
            problems.append(f"the {len(tiles)} instances of {args.tile} do not number 0 to {len(tiles) - 1}")
        if [chain["index"] for chain in tile_chains] != list(range(len(tile_chains))):
            problems.append(f"the chains of {args.tile} do not number 0 to {len(tile_chains) - 1}")
        if len(tiles) * len(tile_chains) != first:
            problems.append(f"{len(tiles)} instances of {len(tile_chains)} chains do not fill chains 0 to {first - 1}")
        for chain in tile_chains:
            for pin in (chain["scan_in"], chain["scan_out"], chain["clock"]):
                if re.sub(r"\[\d+\]$", "", pin) not in tile_ports:
                    problems.append(f"{args.tile} has no port {pin}")
        if args.scan_enable not in tile_ports:
            problems.append(f"{args.tile} has no port {args.scan_enable}")

        # Each partition chain becomes a short register of its own length, which takes its input only
        # while the scan enable pin of the instance is high.
        stubs += stub_module(args.tile, tile_ports, driven={"scan_out"})
        for chain in tile_chains:
            index, length = chain["index"], stage_length(chain["index"])
            shifted = chain["scan_in"] if length == 1 else f"{{chain_{index}[{length - 2}:0], {chain['scan_in']}}}"
            stubs += [f"  reg [{length - 1}:0] chain_{index};",
                      f"  always @(posedge {chain['clock']}) chain_{index} <= {args.scan_enable} ? {shifted} : 'x;",
                      f"  assign {chain['scan_out']} = chain_{index}[{length - 1}];"]
        stubs += ["endmodule", ""]
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    for lef in args.box_lef:
        for macro, macro_ports in lef_ports(lef).items():
            if macro in used:
                stubs += stub_module(macro, macro_ports) + ["endmodule", ""]
    clocks = sorted(clocks)
    for name in [args.scan_enable, "scan_in", "scan_out", *clocks, *args.high]:
        if name not in ports:
            problems.append(f"the netlist has no port {name}")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}", file=sys.stderr)
        return 1

    if args.stubs:
        pathlib.Path(args.stubs).write_text("`timescale 1ns/1ps\n\n" + "\n".join(stubs))
    longest = max(chain["length"] for chain in chains)
    size = first + args.count
    half = args.period_ns / 2
    sources = [args.netlist, args.chains] + ([args.tile_netlist, args.tile_chains] if args.tile else [])
    lines = ["// Generated by scripts/scan_shift_bench.py from", *[f"//   {source}" for source in sources],
             "`timescale 1ns/1ps", "module scan_shift_tb;", ""]

    # PORTS
    lines.append("  // PORTS")
    for name, (direction, width) in ports.items():
        start = "" if direction == "output" else f" = '{int(name in args.high or name == args.scan_enable)}"
        lines.append(f"  logic {width + ' ' if width else ''}{name}{start};")
    lines += ["", f"  {args.top} dut (.*);", ""]

    # CLOCKS
    lines.append("  // CLOCKS")
    for offset, clock in enumerate(clocks):
        lines.append(f"  initial begin #({offset * half / 2:.3f}); forever begin #({half:.3f}) {clock} = 1'b1; "
                     f"#({half:.3f}) {clock} = 1'b0; end end")
    lines += ["", "  // PATTERNS",
              "  // Every chain gets its own pseudo-random bits, so that a shortened, lengthened or reordered chain",
              "  // shows a different sequence at its output.",
              f"  localparam int BITS = {longest + EXTRA_BITS};",
              f"  bit pattern [{size}][BITS];",
              "  int errors = 0;",
              f"  int done [{size}];", "",
              "  function automatic void fill_pattern(int chain);",
              "    bit [31:0] state = 32'h1234_5679 ^ (32'h9e37_79b9 * (chain + 1));",
              "    for (int bit_index = 0; bit_index < BITS; bit_index++) begin",
              "      state = state[0] ? (state >> 1) ^ 32'hd000_0001 : state >> 1;",
              "      pattern[chain][bit_index] = state[0];",
              "    end",
              "  endfunction", "",
              "  function automatic void fail(string message);",
              "    errors++;",
              "    if (errors <= 40) $error(\"%s\", message);",
              "  endfunction", "",
              "  // After n shifts the flop at position k from scan_in holds bit n - 1 - k, inverted k + 1 times.",
              "  function automatic void check_flop(int chain, int shifts, int position, logic value, string name);",
              "    logic expected = pattern[chain][shifts - 1 - position] ^ !position[0];",
              "    if (value !== expected)",
              "      fail($sformatf(\"chain %0d position %0d (%s) holds %b after %0d shifts, expected %b\", chain, position, name, value,",
              "                     shifts, expected));",
              "  endfunction", ""]

    # CHAINS
    for chain in chains:
        index, length, clock = chain["index"], chain["length"], chain["clock"]
        lines += [f"  // CHAIN {index}",
                  "  // The first bit is applied before the first rising edge, and each later one after a falling edge.",
                  f"  initial begin : chain_{index}",
                  "    int mismatches;",
                  "    mismatches = 0;",
                  f"    fill_pattern({index});",
                  f"    scan_in[{index}] = pattern[{index}][0];",
                  f"    for (int shifts = 1; shifts <= {length + EXTRA_BITS}; shifts++) begin",
                  f"      @(negedge {clock});",
                  f"      if (shifts < {length} && scan_out[{index}] !== 1'bx && mismatches++ < 4)",
                  f"        fail($sformatf(\"chain {index}: scan_out is %b after %0d shifts, before the chain's {length} flops are filled\","
                  f" scan_out[{index}], shifts));",
                  f"      if (shifts >= {length} && scan_out[{index}] !== (pattern[{index}][shifts - {length}] ^ 1'b{length % 2})"
                  " && mismatches++ < 4)",
                  f"        fail($sformatf(\"chain {index}: scan_out is %b after %0d shifts, expected %b\", scan_out[{index}], shifts,"
                  f" pattern[{index}][shifts - {length}] ^ 1'b{length % 2}));",
                  "      // Every flop is compared over several shifts, so that two flops that hold equal bits in one",
                  "      // snapshot cannot hide an exchange.",
                  f"      if (shifts >= {length} && shifts < {length + SNAPSHOTS}) begin"]
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"        check_flop({index}, shifts, {position}, dut.{reference(flop)}.QN, \"{flop}\");")
        lines += ["      end",
                  f"      if (shifts < BITS) scan_in[{index}] = pattern[{index}][shifts];",
                  "    end",
                  f"    $display(\"chain {index} on {clock}: {length} flops, {length + EXTRA_BITS} shifts, %0d mismatches at scan_out\","
                  " mismatches);",
                  f"    done[{index}] = 1;",
                  "  end", ""]

    # PARTITION CONNECTIONS
    # Chain k of instance t passes scan_in[n * t + k] to scan_out[n * t + k] of the level. The first stage
    # of the stub proves the input side, and the delay to the output proves the return side.
    for tile, instance in tiles:
        for chain in tile_chains:
            index = len(tile_chains) * tile + chain["index"]
            length, clock = stage_length(chain["index"]), chain["clock"]
            stage = f"dut.{reference(instance)}.chain_{chain['index']}[0]"
            lines += [f"  // TILE {tile} CHAIN {chain['index']}",
                      f"  initial begin : chain_{index}",
                      "    int mismatches;",
                      "    mismatches = 0;",
                      f"    fill_pattern({index});",
                      f"    scan_in[{index}] = pattern[{index}][0];",
                      f"    for (int shifts = 1; shifts <= {length + EXTRA_BITS}; shifts++) begin",
                      f"      @(negedge {clock});",
                      f"      if ({stage} !== pattern[{index}][shifts - 1] && mismatches++ < 4)",
                      f"        fail($sformatf(\"chain {index}: {instance} {chain['scan_in']} took %b at shift %0d, expected %b\","
                      f" {stage}, shifts, pattern[{index}][shifts - 1]));",
                      f"      if (shifts < {length} && scan_out[{index}] !== 1'bx && mismatches++ < 4)",
                      f"        fail($sformatf(\"chain {index}: scan_out is %b after %0d shifts, before the stub's {length} stages are filled\","
                      f" scan_out[{index}], shifts));",
                      f"      if (shifts >= {length} && scan_out[{index}] !== pattern[{index}][shifts - {length}] && mismatches++ < 4)",
                      f"        fail($sformatf(\"chain {index}: scan_out is %b after %0d shifts, expected %b from {instance} {chain['scan_out']}\","
                      f" scan_out[{index}], shifts, pattern[{index}][shifts - {length}]));",
                      f"      if (shifts < BITS) scan_in[{index}] = pattern[{index}][shifts];",
                      "    end",
                      f"    $display(\"tile chain {index} on {clock}: {instance} chain {chain['index']}, {length} stages, "
                      f"{length + EXTRA_BITS} shifts, %0d mismatches\", mismatches);",
                      f"    done[{index}] = 1;",
                      "  end", ""]

    # END OF RUN
    timeout = (longest + EXTRA_BITS + 20) * args.period_ns
    connected = len(tiles) * len(tile_chains)
    passed = f"{len(chains)} chains, {len(listed)} flops" + (f", {connected} tile chains connected" if connected else "")
    finished = " && ".join(f"done[{index}]" for index in [*range(connected), *(chain["index"] for chain in chains)])
    lines += ["  initial begin",
              f"    wait ({finished});",
              "    if (errors) $display(\"SCAN FAIL: %0d errors\", errors);",
              f"    else $display(\"SCAN PASS: {passed}\");",
              "    $finish;",
              "  end", "",
              "  initial begin",
              f"    #({timeout:.1f});",
              "    $fatal(1, \"SCAN FAIL: time-out\");",
              "  end", "",
              "endmodule"]
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(chains)} chains, {len(listed)} flops, longest {longest}"
          + (f", {connected} chains through {len(tiles)} stubs of {args.tile}" if connected else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
