#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def instance_span(text, name):
    start = text.find(f" \\{name} " if re.search(r"[^\w]", name) else f" {name} (")
    if start < 0:
        raise ValueError(f"no instance {name}")
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan inputs of two flops of one chain exchanged.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 700])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    chain = next(c for c in json.loads(pathlib.Path(args.chains).read_text())["chains"] if c["index"] == args.chain)
    names = [chain["flops"][position] for position in args.positions]
    spans = [instance_span(text, name) for name in names]
    nets = [re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1) for start, end in spans]

    # Later instance first, so that the earlier span keeps its offsets.
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        body = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({net})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    pathlib.Path(args.output).write_text(text)
    print(f"chain {args.chain}: scan inputs of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]}) exchanged in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
