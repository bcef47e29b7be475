#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def pin_nets(body, pin):
    match = re.search(rf"\.{pin}\(\{{([^}}]*)\}}\)", body)
    if not match:
        raise ValueError(f"pin {pin} is no bus of nets")
    return match, [net.strip() for net in match.group(1).split(",")]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain of two partition instances crossed at both pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile", default="ptr_tile")
    parser.add_argument("--instances", nargs=2, required=True)
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    spans = []
    for name in args.instances:
        start = text.find(f" {args.tile} \\{name} ")
        if start < 0:
            print(f"ERROR: no instance {name} of {args.tile}", file=sys.stderr)
            return 1
        spans.append((start, text.index(";", start)))

    # BITS OF BOTH INSTANCES
    bodies = [text[start:end] for start, end in spans]
    nets = {}
    for pin in ("scan_in", "scan_out"):
        for which, body in enumerate(bodies):
            _, bits = pin_nets(body, pin)
            # Concatenations list the highest bit first.
            nets[pin, which] = bits[len(bits) - 1 - args.bit]

    # EXCHANGE
    for which, body in enumerate(bodies):
        for pin in ("scan_in", "scan_out"):
            match, bits = pin_nets(body, pin)
            bits[len(bits) - 1 - args.bit] = nets[pin, 1 - which]
            body = body[:match.start(1)] + ",\n    ".join(bits) + body[match.end(1):]
        bodies[which] = body
    for (start, end), body in sorted(zip(spans, bodies), reverse=True):
        text = text[:start] + body + text[end:]
    pathlib.Path(args.output).write_text(text)
    print(f"scan_in[{args.bit}] ({nets['scan_in', 0]}, {nets['scan_in', 1]}) and scan_out[{args.bit}] "
          f"({nets['scan_out', 0]}, {nets['scan_out', 1]}) of {args.instances[0]} and {args.instances[1]} exchanged in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
