#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ptr_model import (BCAST_FIELDS, BRANCHES, NODE_ALL_TILES, REG_WINDOW, SPLAT_FIELDS, PtrModel, Splat,
                       pack_bcast, pack_header, pack_splat, pixel_beats, ring_word, tile_pixel)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER_FIELDS = (("bin_x", 0, 8, False), ("bin_y", 8, 8, False), ("ignored", 16, 112, False))
MAX_INPUT_BEATS = 4000


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.bins = []
        self.config = []

    def add(self, bin_x, bin_y, splats=(), ignored=0):
        self.bins.append((bin_x, bin_y, list(splats), ignored))

    def beats(self):
        for bin_x, bin_y, splats, ignored in self.bins:
            yield pack_header(bin_x, bin_y, ignored), not splats
            for index, splat in enumerate(splats):
                yield pack_splat(splat), index == len(splats) - 1


# SPLAT BUILDERS
def origin(bin_index):
    return 256 * bin_index + 8


def at_pixel(bin_x, bin_y, px, py, **fields):
    return Splat(cx=origin(bin_x) + 16 * px, cy=origin(bin_y) + 16 * py, **fields)


def whole(bin_x, bin_y, depth, **fields):
    # A zero conic gives q = 0, so k = 0 at every pixel.
    return at_pixel(bin_x, bin_y, 0, 0, depth=depth, **fields)


def rim(bin_x, bin_y, px, py, depth, **fields):
    # The four pixels beside the center lie at q = 4095, which is k = 15.
    return at_pixel(bin_x, bin_y, px, py, depth=depth, a=4095, c=4095, **fields)


def between(bin_x, bin_y, px, py, depth, **fields):
    # Half a pixel right of (px, py): that pixel and the next one at q = 1024, nothing else
    splat = at_pixel(bin_x, bin_y, px, py, depth=depth, a=4095, c=4095, **fields)
    return splat._replace(cx=splat.cx + 8)


def above(bin_x, bin_y, px, k, depth, **fields):
    # One pixel north of (px, 0): that pixel alone at q = 256*k + 128, for k of 4 or more
    return at_pixel(bin_x, bin_y, px, -1, depth=depth, a=4095, c=256 * k + 128, **fields)


def covers_bin(splat, bin_x, bin_y):
    # The covered region of a positive-definite conic is convex, so the four corner pixels suffice.
    probe = PtrModel()
    terms = probe.setup(splat, bin_x, bin_y)
    return terms is not None and all(probe.ellipse(terms, px, py) < 4096 for px in (0, 15) for py in (0, 15))


def colors(rng, shade=255):
    return {"r": rng.randint(0, shade), "g": rng.randint(0, shade), "bl": rng.randint(0, shade)}


def full_bin(rng, bin_x, bin_y, count, shade=255):
    base = rng.randint(1000, 60000)
    splats = []
    for depth in sorted(base + rng.randint(0, 150) for _ in range(count)):
        splat = Splat(cx=256 * bin_x + 128 + rng.randint(-4, 4), cy=256 * bin_y + 128 + rng.randint(-4, 4),
                      depth=depth, dzdx=rng.randint(-1, 1), dzdy=rng.randint(-1, 1),
                      a=rng.randint(16, 26), b=rng.randint(-4, 4), c=rng.randint(16, 26), **colors(rng, shade))
        assert covers_bin(splat, bin_x, bin_y)
        splats.append(splat)
    return splats


def slope(rng):
    return rng.randint(-512, 511) if rng.random() < 0.1 else rng.randint(-40, 40)


def small_splat(rng, bin_x, bin_y, depth):
    cx = 256 * bin_x + rng.randint(-128, 383)
    cy = 256 * bin_y + rng.randint(-128, 383)

    # Centers past the culling limit on one axis.
    if rng.random() < 0.08:
        offset = rng.choice((-1, 1)) * rng.randint(1025, 1500)
        if rng.random() < 0.5:
            cx = origin(bin_x) - offset
        else:
            cy = origin(bin_y) - offset

    # Radii of 1 to 6 pixels in sixteenths, so A and C are 4096 / r^2 in units of 2^-8.
    radius_x, radius_y = rng.randint(16, 96), rng.randint(16, 96)
    a = min(4095, (1 << 20) // (radius_x * radius_x))
    c = min(4095, (1 << 20) // (radius_y * radius_y))
    limit = min(2047, isqrt(a * c) * 3 // 4)
    return Splat(cx=cx, cy=cy, depth=depth, dzdx=slope(rng), dzdy=slope(rng),
                 a=a, b=rng.randint(-limit, limit), c=c, **colors(rng))


def mix_bin(rng, bin_x, bin_y, count):
    base = rng.randint(0, 62000)
    depths = sorted(base + rng.randint(0, 3000) for _ in range(count))
    return [small_splat(rng, bin_x, bin_y, depth) for depth in depths]


# CASES
def workload():
    case = Case("workload", 1)
    rng = case.random
    for index, shade in enumerate((255, 15, 40)):
        case.add(10 + index, 5, full_bin(rng, 10 + index, 5, 256, shade))
    for index in range(8):
        case.add(20 + index, 6)
    for index in range(8):
        case.add(30 + index, 7, full_bin(rng, 30 + index, 7, 1))
    for index, (count, shade) in enumerate(((256, 255), (1, 255), (256, 20))):
        case.add(40 + index, 8, full_bin(rng, 40 + index, 8, count, shade))
    for _ in range(8):
        bin_x, bin_y = rng.randint(0, 120), rng.randint(0, 120)
        case.add(bin_x, bin_y, mix_bin(rng, bin_x, bin_y, rng.randint(0, 200)), ignored=rng.getrandbits(112))
    return case


def overflow():
    case = Case("overflow", 2)
    rng = case.random

    # The dropped splats are nearest and white over the whole bin, so any that got through would show.
    dropped = [at_pixel(3, 4, 7, 7, depth=0, r=255, g=255, bl=255) for _ in range(44)]
    case.add(3, 4, mix_bin(rng, 3, 4, 256) + dropped)
    case.add(4, 4, full_bin(rng, 4, 4, 10))
    return case


SATURATION_CURVE = (255, 250, 224, 200, 160, 128, 100, 64, 48, 32, 16, 8, 4, 2, 1, 0)
SATURATION_WINDOW = 100


def saturation():
    case = Case("saturation", 3)
    rng = case.random
    case.config = [ring_word(NODE_ALL_TILES, k, weight) for k, weight in enumerate(SATURATION_CURVE)]
    case.config.append(ring_word(NODE_ALL_TILES, REG_WINDOW, SATURATION_WINDOW))

    # full weight on every pixel
    case.add(50, 60, [at_pixel(50, 60, 0, 0, depth=2000, r=255, g=128, bl=255 * (index % 2)) for index in range(40)])

    # whole curve, zero weight at the rim
    splats = []
    for index in range(24):
        splats.append(Splat(cx=origin(51) + 120 + rng.randint(-8, 8), cy=origin(60) + 120 + rng.randint(-8, 8),
                            depth=3000 + index, a=40 + rng.randint(-2, 2), b=rng.randint(-3, 3),
                            c=40 + rng.randint(-2, 2), **colors(rng)))
    case.add(51, 60, splats)

    # z = 4850 + px + 16*py meets zf = 5000 on both window edges
    case.add(52, 60, [
        at_pixel(52, 60, 0, 0, depth=5000, r=200, g=100, bl=50),
        at_pixel(52, 60, 0, 0, depth=4850, dzdx=1, dzdy=16, r=10, g=20, bl=30),
        at_pixel(52, 60, 0, 0, depth=4950, bl=255),
        at_pixel(52, 60, 0, 0, depth=5060, r=255),
    ])

    # top of the depth range, where zf + DW needs 17 bits
    case.add(53, 60, [
        at_pixel(53, 60, 0, 0, depth=65500, r=90),
        at_pixel(53, 60, 0, 0, depth=65300, dzdx=1, dzdy=16, g=90),
        at_pixel(53, 60, 0, 0, depth=65535, bl=90),
    ])

    # Two splats of weight 16 on one pixel make W = 32, so an odd sum is a division tie.
    case.add(54, 60, [Splat(cx=origin(54) + 120, cy=origin(60) + 120, depth=7000, a=40, c=40, r=1, g=0, bl=254),
                      Splat(cx=origin(54) + 120, cy=origin(60) + 120, depth=7001, a=40, c=40, r=2, g=5, bl=255)])

    # A zero-weight hit shows at the pins only through a later splat more than DW from its depth, because a
    # valid state with W = 0 and an invalid state both resolve to 0x00000000.

    # zero-weight rim in front of the window
    case.add(55, 60, [whole(55, 60, 5000, r=200, g=60, bl=20),
                      rim(55, 60, 5, 5, 4000, r=10, g=250, bl=10),
                      whole(55, 60, 5020, r=40, g=180, bl=90)])

    # zero-weight rim on invalid states
    case.add(56, 60, [rim(56, 60, 10, 9, 3000, r=250, g=250, bl=250),
                      whole(56, 60, 3500, r=30, g=90, bl=150)])

    # zero-weight rim inside the window, then a splat inside the first one's window only
    case.add(57, 60, [whole(57, 60, 5000, r=200, g=60, bl=20),
                      rim(57, 60, 2, 13, 4950, r=10, g=250, bl=10),
                      whole(57, 60, 5080, r=40, g=180, bl=90)])

    # Rows 4 and 6 at k = 15, so tiles 4 to 7 issue three zero weights in their first and fourth cycles.
    case.add(58, 60, [at_pixel(58, 60, 7, 5, depth=2000, c=4095, r=250, g=250, bl=250),
                      whole(58, 60, 2500, r=120, g=30, bl=200)])

    # Pixel (7, 11) is the last of tile 9 and the only one there that the first four splats cover, so the tile
    # takes one cycle for each and the pixel sees weights 0, 160, 0 and 160 in consecutive cycles.
    case.add(59, 60, [rim(59, 60, 8, 11, 4000, r=250, g=250, bl=250),
                      between(59, 60, 7, 11, 5000, r=220, g=20, bl=20),
                      rim(59, 60, 8, 11, 4950, r=250, g=250, bl=250),
                      between(59, 60, 7, 11, 5080, r=20, g=20, bl=220),
                      whole(59, 60, 5090, r=20, g=200, bl=20)])

    # Pixels 0 to 3 of tile 0 at W = 1, W = 4 + 2 + 1 = 7, W = 4 + 2 + 1 + 1 = 8 and invalid. Each pixel's hits
    # lie within DW of each other, so every hit after the first accumulates.
    dim = {"r": 200, "g": 120, "bl": 40}
    cyan = {"r": 60, "g": 180, "bl": 250}
    case.add(60, 60, [above(60, 60, 0, 14, 6000, **dim),
                      above(60, 60, 1, 12, 6000, **cyan),
                      above(60, 60, 1, 13, 6030, **cyan),
                      above(60, 60, 1, 14, 6060, **cyan),
                      above(60, 60, 2, 12, 6000, **cyan),
                      above(60, 60, 2, 13, 6030, **cyan),
                      above(60, 60, 2, 14, 6060, **cyan),
                      above(60, 60, 2, 14, 5990, **cyan)])
    return case


def plus(bin_x, bin_y, pixel, depth, rng):
    px, py = pixel % 16, pixel // 16
    return at_pixel(bin_x, bin_y, px, py, depth=depth, a=4095, c=4095, **colors(rng))


def sparse():
    case = Case("sparse", 4)
    rng = case.random
    for bin_x, bin_y, pick in ((20, 30, lambda t: t), (21, 30, lambda t: 15 - t)):
        covered = [tile_pixel(tile, pick(tile)) for tile in range(16)]
        others = [tile_pixel(tile, (pick(tile) + 8) % 16) for tile in range(16)]
        case.add(bin_x, bin_y, [plus(bin_x, bin_y, pixel, 100 + index, rng) for index, pixel in enumerate(covered)])
        case.add(bin_x, bin_y, [plus(bin_x, bin_y, pixel, 200, rng) for pixel in others])
        case.add(bin_x, bin_y, [plus(bin_x, bin_y, pixel, 40000, rng) for pixel in covered + others[::3]])
        case.add(bin_x, bin_y)
        case.add(bin_x, bin_y, [plus(bin_x, bin_y, pixel, 150, rng) for pixel in covered[::2]])
    return case


def cull():
    case = Case("cull", 5)
    rng = case.random

    # Bands of three rows or columns, which show whether the splat was kept.
    splats = [Splat(cx=origin(7) - offset, cy=origin(9) + 16 * row, depth=1000, c=4095, **colors(rng))
              for row, offset in zip((1, 5, 9, 13), (-1024, -1025, 1023, 1024))]
    case.add(7, 9, splats)
    splats = [Splat(cx=origin(8) + 16 * col, cy=origin(9) - offset, depth=1000, a=4095, **colors(rng))
              for col, offset in zip((2, 6, 10, 14), (1023, 1024, -1024, -1025))]
    case.add(8, 9, splats)

    # Z0 = -11, so z is 0 up to px = 11, and the flat splat at 257 is rejected exactly there
    case.add(2, 3, [at_pixel(2, 3, 15, 8, depth=4, dzdx=1, c=4095, r=255),
                    at_pixel(2, 3, 15, 8, depth=257, c=4095, g=255)])

    # depth clamp at 65535, then a reset from the front on the lower rows
    case.add(2, 4, [at_pixel(2, 4, 0, 8, depth=65500, dzdx=8, c=4095, r=255),
                    at_pixel(2, 4, 0, 8, depth=65279, c=4095, g=255),
                    at_pixel(2, 4, 0, 10, depth=0, c=4095, bl=255)])

    # extreme terms at the corner of the screen, Z0 = 131071 and Q0 = 50315264
    case.add(0, 0, [
        Splat(cx=1032, cy=1032, depth=65535, dzdx=-512, dzdy=-512, a=1, r=40, g=50, bl=60),
        Splat(cx=1032, cy=1032, depth=65279, a=1, g=200),
        Splat(cx=1032, cy=1032, depth=1000, a=4095, b=2047, c=4095, g=200),
    ])

    # Z0 = -65472 and Q0 = -16744464, then a center at negative coordinates
    case.add(0, 0, [
        Splat(cx=-1015, cy=-1015, dzdx=-512, dzdy=-512, r=200),
        Splat(cx=-1015, cy=-1015, depth=100, b=-2048, bl=200),
        Splat(cx=-40, cy=-24, depth=200, a=200, b=-60, c=150, **colors(rng)),
    ])

    # non-positive-definite conics
    case.add(9, 9, [
        at_pixel(9, 9, 7, 7, depth=300, b=300, **colors(rng)),
        at_pixel(9, 9, 3, 11, depth=310, a=100, b=-2000, c=100, **colors(rng)),
        at_pixel(9, 9, 12, 2, depth=320, a=2000, b=2047, c=30, **colors(rng)),
    ])

    # rounding ties at the bin origin, positive and negative
    case.add(1, 1, [
        Splat(cx=origin(1) - 1, cy=origin(1), depth=500, a=128, dzdx=8, r=255),
        Splat(cx=origin(1) - 1, cy=origin(1) - 1, depth=500, b=-64, g=255),
        Splat(cx=origin(1) - 1, cy=origin(1) - 1, depth=500, a=4, c=4, r=255, g=255),
        Splat(cx=origin(1) + 1, cy=origin(1) + 1, depth=500, a=4, c=4, dzdx=8, dzdy=8, bl=255),
        Splat(cx=origin(1) + 8, cy=origin(1), depth=500, dzdx=1, a=2, r=100),
        Splat(cx=origin(1) - 8, cy=origin(1), depth=500, dzdx=1, a=2, g=100),
    ])

    # edge bins, where 16-bit offsets would wrap into range
    case.add(255, 0, [Splat(cx=-248, cy=origin(0), c=4095, r=255), Splat(cx=32767, cy=origin(0), c=4095, g=255)])
    case.add(0, 255, [Splat(cx=origin(0), cy=-248, a=4095, r=255), Splat(cx=origin(0), cy=-32768, a=4095, g=255)])
    case.add(255, 255, [Splat(cx=-248, cy=-248, r=255)], ignored=(1 << 112) - 1)
    case.add(131, 131, [Splat(cx=32767, cy=32767, depth=9, a=1, r=255, g=255)])
    case.add(0, 0, [Splat(cx=-32768, cy=8, b=1, r=255)])
    return case


# OUTPUT FILES
def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build(case, events):
    model = PtrModel()
    for word in case.config:
        model.ring(word)
    beats = list(case.beats())
    assert len(beats) < MAX_INPUT_BEATS, case.name

    out = []
    kept = []
    covered = 0
    for bin_x, bin_y, splats in model.stream(beats):
        terms = [model.setup(splat, bin_x, bin_y) for splat in splats]
        states = model.blend([t for t in terms if t is not None])
        covered += sum(state is not None for state in states)
        out += pixel_beats([model.resolve(state) for state in states])
        kept.append(len(splats))
    events.update(model.events)

    files = {
        "in": hex_lines((last << 128 | data for data, last in beats), 33),
        "out": hex_lines(out, 64),
        "cfg": hex_lines(case.config, 8),
        "count": hex_lines((len(beats), len(out), len(case.config)), 8),
        "bins": hex_lines(kept, 8),
    }
    culled = sum(model.events[f"cull {axis}"] for axis in ("x low", "x high", "y low", "y high"))
    summary = (f"{case.name:<11} {len(beats):5} beats in  {len(out):5} beats out  {len(kept):3} bins  "
               f"{covered:5} pixels covered  {model.drops:3} dropped  {culled:3} culled")
    return {f"{case.name}.{kind}.hex": text for kind, text in files.items()}, summary


# FIELD TOGGLES
def untoggled(fields, words):
    ones = zeros = 0
    for word in words:
        ones |= word
        zeros |= ~word
    missing = []
    for name, lsb, width, _ in fields:
        for bit in range(width):
            if not (ones >> (lsb + bit) & 1 and zeros >> (lsb + bit) & 1):
                missing.append(f"{name}[{bit}]")
    return missing


def toggle_report(cases):
    headers, splats, bcasts = [], [], []
    probe = PtrModel()
    for case in cases:
        for bin_x, bin_y, bin_splats, ignored in case.bins:
            headers.append(pack_header(bin_x, bin_y, ignored))
            for splat in bin_splats:
                splats.append(pack_splat(splat))
                terms = probe.setup(splat, bin_x, bin_y)
                if terms is not None:
                    bcasts.append(pack_bcast(terms))
    return (untoggled(HEADER_FIELDS, headers) + untoggled(SPLAT_FIELDS, splats)
            + [f"bcast {name}" for name in untoggled(BCAST_FIELDS, bcasts)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    parser.add_argument("--cases", type=Path, default=CASES, help="directory of the case files")
    args = parser.parse_args()

    cases = [workload(), overflow(), saturation(), sparse(), cull()]
    events = Counter()
    files = {}
    for case in cases:
        case_files, summary = build(case, events)
        files.update(case_files)
        print(summary)

    missing = [label for label in BRANCHES if not events[label]]
    print(f"branches: {len(BRANCHES) - len(missing)} of {len(BRANCHES)} exercised")
    missing += toggle_report(cases)
    for label in missing:
        print(f"not exercised: {label}")

    if args.check:
        absent = [name for name in files if not (args.cases / name).is_file()]
        differ = [name for name, text in files.items()
                  if name not in absent and (args.cases / name).read_text() != text]
        stale = [path.name for path in sorted(args.cases.glob("*.hex")) if path.name not in files]
        for name in absent:
            print(f"missing: {name}")
        for name in differ:
            print(f"differs from a fresh generation: {name}")
        for name in stale:
            print(f"not generated: {name}")
        return 1 if absent or differ or stale or missing else 0

    args.cases.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (args.cases / name).write_text(text)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
