#!/usr/bin/env python3
import argparse

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Save a picture of a placed or routed DEF.")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True, help="PNG file")
parser.add_argument("--width", type=int, default=2400, help="pixels")
parser.add_argument("--area", help="x1 y1 x2 y2 in um, default the die")
args = parser.parse_args()

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)

# The M8 and M9 straps cover the die, so the supplies are left out to show the cells and macros.
options = ["-display_option {Nets/Power false}", "-display_option {Nets/Ground false}"]
if args.area:
    options.append(f"-area {{{args.area}}}")
design.evalTclString(f"save_image {' '.join(options)} -width {args.width} {args.out}")
