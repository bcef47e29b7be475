#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_config  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Add the spare flops, their ties and the spare clock gate to a synthesized netlist.")
    parser.add_argument("--netlist", required=True, help="rewritten in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    args = parser.parse_args()

    config = read_config(args.config)
    prefix = config["SPARE_PREFIX"]
    suffix = config["SPARE_MASTER_SUFFIX"]
    tie_low, tie_pin = config["SPARE_TIE_LOW"].split()
    cells = config["SPARE_CELLS"].split()
    flops = [cell for cell in cells[::2] if cell.startswith("SDFH")]
    if len(flops) != 1 or dict(zip(cells[::2], cells[1::2]))[flops[0]] != "1":
        sys.exit(f"SPARE_CELLS must hold exactly one scan flop, not {flops}")

    # Synthesis maps every register to DFFHQN, and the scan swap after the floorplan turns it into the
    # SDFH of its drive, the spares with the rest.
    flop = "DFFHQN" + flops[0][len("SDFH"):] + suffix
    kind = re.match(r"[A-Z]+\d*", flops[0]).group(0).lower()

    path = pathlib.Path(args.netlist)
    text = path.read_text()
    module = re.search(rf"^module {args.top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"no module {args.top} in {path}")
    if f" {prefix}_gate " in module.group(0):
        sys.exit(f"{path} already holds the spares of {prefix}")

    # SPARE CLOCK GATE
    # The gate and the flops go in at synthesis, so that the equivalence check pairs each spare flop of
    # the layout with one here. The layout adds the rest of each cluster and places it all.
    clock, enable = f"{prefix}_clock", f"{prefix}_gate_enable"
    wires = [clock, enable]
    lines = [
        f"  {tie_low}{suffix} {prefix}_gate_tielo (",
        f"    .{tie_pin}({enable})",
        "  );",
        f"  {config['SPARE_GATE']}{suffix} {prefix}_gate (",
        f"    .GCLK({clock}),",
        f"    .CLK({config['SPARE_CLOCK']}),",
        f"    .ENA({enable}),",
        f"    .SE({config['SCAN_ENABLE']})",
        "  );",
    ]

    # CLUSTER FLOPS
    for index in range(int(config["SPARE_CLUSTERS"])):
        name = f"{prefix}_{index:02d}"
        wires.append(f"{name}_low")
        lines += [
            f"  {tie_low}{suffix} {name}_tielo (",
            f"    .{tie_pin}({name}_low)",
            "  );",
            f"  {flop} {name}_{kind} (",
            "    .QN(),",
            f"    .CLK({clock}),",
            f"    .D({name}_low)",
            "  );",
        ]

    body = module.group(0)
    end = body.rindex("endmodule")
    body = body[:end] + "".join(f"  wire {wire};\n" for wire in wires) + "\n".join(lines) + "\n" + body[end:]
    path.write_text(text[:module.start()] + body + text[module.end():])
    print(f"{path}: spare clock gate {prefix}_gate and {config['SPARE_CLUSTERS']} spare flops ({flop}) added to {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
