from collections import Counter
from typing import NamedTuple

# SIZES
TILES = 16
BIN_SIDE = 16
BIN_PIXELS = BIN_SIDE * BIN_SIDE
BEATS_PER_BIN = 32
EVALUATORS = 3
MAX_SPLATS = 256
CULL_LIMIT = 1024
COVER_LIMIT = 4096
WEIGHT_MAX = 4095
SUM_MAX = 65535
DEPTH_MAX = 65535
COUNTER_MAX = 65535
TRANSPARENT_WEIGHT_MAX = 7

# RESET VALUES
RESET_CURVE = tuple(255 - 16 * k for k in range(16))
RESET_WINDOW = 256

# RING NODES AND REGISTERS
NODE_TOP = 0
NODE_ALL_TILES = 31
REG_EVALUATORS = 0x00
REG_DROPS = 0x01
REG_BINS = 0x02
REG_WINDOW = 0x10
REG_TILE_INDEX = 0x11
RING_WRITE = 1 << 31
RING_REFUSED = 1 << 30
RING_DONE = 1 << 24


class Splat(NamedTuple):
    cx: int = 0
    cy: int = 0
    depth: int = 0
    dzdx: int = 0
    dzdy: int = 0
    a: int = 0
    b: int = 0
    c: int = 0
    r: int = 0
    g: int = 0
    bl: int = 0


class Terms(NamedTuple):
    q0: int
    ux0: int
    uy0: int
    a: int
    b: int
    c: int
    z0: int
    dzdx: int
    dzdy: int
    r: int
    g: int
    bl: int


class PixelState(NamedTuple):
    zf: int
    w: int
    sr: int
    sg: int
    sb: int


# name, lsb, width, signed
SPLAT_FIELDS = (
    ("cx", 0, 16, True),
    ("cy", 16, 16, True),
    ("depth", 32, 16, False),
    ("dzdx", 48, 10, True),
    ("dzdy", 58, 10, True),
    ("a", 68, 12, False),
    ("b", 80, 12, True),
    ("c", 92, 12, False),
    ("r", 104, 8, False),
    ("g", 112, 8, False),
    ("bl", 120, 8, False),
)

BCAST_FIELDS = (
    ("q0", 0, 27, True),
    ("ux0", 27, 21, True),
    ("uy0", 48, 21, True),
    ("a", 69, 12, False),
    ("b", 81, 12, True),
    ("c", 93, 12, False),
    ("z0", 105, 18, True),
    ("dzdx", 123, 10, True),
    ("dzdy", 133, 10, True),
    ("r", 143, 8, False),
    ("g", 151, 8, False),
    ("bl", 159, 8, False),
)

# labels counted in PtrModel.events
BRANCHES = (
    ("bin empty", "splat dropped")
    + ("cull x low", "cull x high", "cull y low", "cull y high")
    + tuple(f"{term} tie{sign}" for term in ("Q0", "UX0", "UY0", "Z0") for sign in ("", " negative"))
    + ("uncovered", "q below 0")
    + tuple(f"index {k}" for k in range(16))
    + ("depth below 0", "depth above 65535", "color tie")
    + ("zero weight unchanged", "reset invalid", "reset nearer", "reject", "accumulate", "accumulate nearer")
    + ("weight saturated", "red saturated", "green saturated", "blue saturated")
    + ("empty pixel", "transparent pixel", "alpha tie", "alpha clamped", "division tie", "channel clamped")
)


# FIELD PACKING
def pack(fields, record):
    word = 0
    for name, lsb, width, signed in fields:
        value = getattr(record, name)
        low = -(1 << (width - 1)) if signed else 0
        if not low <= value < low + (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def unpack(fields, record_type, word):
    values = []
    for name, lsb, width, signed in fields:
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return record_type(*values)


def pack_splat(splat=None, **fields):
    return pack(SPLAT_FIELDS, splat if splat is not None else Splat(**fields))


def unpack_splat(word):
    return unpack(SPLAT_FIELDS, Splat, word)


def pack_bcast(terms):
    return pack(BCAST_FIELDS, terms)


def unpack_bcast(word):
    return unpack(BCAST_FIELDS, Terms, word)


def pack_header(bin_x, bin_y, ignored=0):
    return bin_x | bin_y << 8 | ignored << 16


def ring_word(node, register, data=0, write=True):
    return (RING_WRITE if write else 0) | node << 25 | register << 16 | data


# PIXEL ORDER
def tile_of(x, y):
    return 4 * (y // 4) + x // 4


def tile_pixel(tile, p):
    row, col = divmod(tile, 4)
    return BIN_SIDE * (4 * row + p // 4) + 4 * col + p % 4


def pixel_beats(pixels):
    beats = []
    for beat in range(BEATS_PER_BIN):
        p, half = divmod(beat, 2)
        beats.append(sum(pixels[tile_pixel(8 * half + lane, p)] << (32 * lane) for lane in range(8)))
    return beats


def tile_drain(pixels, tile):
    halves = []
    for p in range(16):
        word = pixels[tile_pixel(tile, p)]
        halves += [word & 0xFFFF, word >> 16]
    return halves


class PtrModel:
    def __init__(self):
        self.events = Counter()
        self.ring_reset()
        self.core_reset()

    def ring_reset(self):
        self.curve = [list(RESET_CURVE) for _ in range(TILES)]
        self.window = [RESET_WINDOW] * TILES

    def core_reset(self):
        self.drops = 0
        self.bins = 0

    # ROUNDING AND LIMITS
    def _round(self, value, shift, label):
        half = 1 << (shift - 1)
        if value % (1 << shift) == half:
            self.events[label + (" tie negative" if value < 0 else " tie")] += 1
        return (value + half) >> shift

    def _saturate(self, value, limit, label):
        if value > limit:
            self.events[label] += 1
            return limit
        return value

    # REGISTER RING
    def ring(self, word):
        assert not word & (RING_REFUSED | RING_DONE)
        write = word & RING_WRITE
        node = (word >> 25) & 31
        register = (word >> 16) & 0xFF
        data = word & 0xFFFF

        if node == NODE_TOP:
            value = {REG_EVALUATORS: EVALUATORS, REG_DROPS: self.drops, REG_BINS: self.bins}.get(register, 0)
        elif 1 <= node <= TILES or node == NODE_ALL_TILES:
            tiles = range(TILES) if node == NODE_ALL_TILES else [node - 1]
            if write:
                for tile in tiles:
                    if register < 16:
                        self.curve[tile][register] = data & 0xFF
                    elif register == REG_WINDOW:
                        self.window[tile] = data
            tile = tiles[0]
            if register < 16:
                value = self.curve[tile][register]
            else:
                value = {REG_WINDOW: self.window[tile], REG_TILE_INDEX: tile}.get(register, 0)
        else:
            return word

        if not write:
            data = value
        return (word & ~0xFFFF) | RING_DONE | data

    # SPLAT STREAM
    def stream(self, beats):
        header = None
        for data, last in beats:
            if header is None:
                header = data
                splats = []
                self.bins = (self.bins + 1) & COUNTER_MAX
                if last:
                    self.events["bin empty"] += 1
            elif len(splats) < MAX_SPLATS:
                splats.append(unpack_splat(data))
            else:
                self.events["splat dropped"] += 1
                self.drops = min(self.drops + 1, COUNTER_MAX)
            if last:
                yield header & 0xFF, (header >> 8) & 0xFF, splats
                header = None

    # SETUP
    def setup(self, splat, bin_x, bin_y):
        dx0 = 256 * bin_x + 8 - splat.cx
        dy0 = 256 * bin_y + 8 - splat.cy
        culled = False
        for axis, offset in (("x", dx0), ("y", dy0)):
            if offset < -CULL_LIMIT:
                self.events[f"cull {axis} low"] += 1
                culled = True
            elif offset >= CULL_LIMIT:
                self.events[f"cull {axis} high"] += 1
                culled = True
        if culled:
            return None

        a, b, c = splat.a, splat.b, splat.c
        q0 = self._round(a * dx0 * dx0 + 2 * b * dx0 * dy0 + c * dy0 * dy0, 8, "Q0")
        ux0 = self._round(2 * (a * dx0 + b * dy0), 4, "UX0")
        uy0 = self._round(2 * (b * dx0 + c * dy0), 4, "UY0")
        z0 = splat.depth + self._round(splat.dzdx * dx0 + splat.dzdy * dy0, 4, "Z0")
        return Terms(q0, ux0, uy0, a, b, c, z0, splat.dzdx, splat.dzdy, splat.r, splat.g, splat.bl)

    # PIXEL TERMS
    def ellipse(self, terms, px, py):
        return (terms.q0 + px * terms.ux0 + py * terms.uy0
                + px * px * terms.a + 2 * px * py * terms.b + py * py * terms.c)

    def evaluate(self, terms, px, py):
        q = self.ellipse(terms, px, py)
        if q >= COVER_LIMIT:
            self.events["uncovered"] += 1
            return None
        if q < 0:
            self.events["q below 0"] += 1
            k = 0
        else:
            k = q >> 8
        self.events[f"index {k}"] += 1
        w = self.curve[tile_of(px, py)][k]

        z = terms.z0 + px * terms.dzdx + py * terms.dzdy
        if z < 0:
            self.events["depth below 0"] += 1
            z = 0
        elif z > DEPTH_MAX:
            self.events["depth above 65535"] += 1
            z = DEPTH_MAX

        colors = tuple(self._round(w * channel, 4, "color") for channel in (terms.r, terms.g, terms.bl))
        return z, w, colors

    # PIXEL STATE
    def update(self, state, z, w, colors, window):
        # A zero weight changes nothing, so an invalid state stays invalid and zf stays put.
        if w == 0:
            self.events["zero weight unchanged"] += 1
            return state
        if state is None:
            self.events["reset invalid"] += 1
            return PixelState(z, w, *colors)
        if z + window < state.zf:
            self.events["reset nearer"] += 1
            return PixelState(z, w, *colors)
        if z > state.zf + window:
            self.events["reject"] += 1
            return state

        self.events["accumulate"] += 1
        if z < state.zf:
            self.events["accumulate nearer"] += 1
        weight = self._saturate(state.w + w, WEIGHT_MAX, "weight saturated")
        sums = [self._saturate(total + add, SUM_MAX, f"{name} saturated")
                for name, total, add in zip(("red", "green", "blue"), state[2:], colors)]
        return PixelState(min(state.zf, z), weight, *sums)

    def blend(self, terms_list):
        states = [None] * BIN_PIXELS
        for terms in terms_list:
            for py in range(BIN_SIDE):
                for px in range(BIN_SIDE):
                    sample = self.evaluate(terms, px, py)
                    if sample is not None:
                        index = BIN_SIDE * py + px
                        states[index] = self.update(states[index], *sample, self.window[tile_of(px, py)])
        return states

    # RESOLVE
    def _divide(self, total, weight):
        numerator = 32 * total + weight
        if numerator % (2 * weight) == 0:
            self.events["division tie"] += 1
        return numerator // (2 * weight)

    def resolve(self, state):
        if state is None:
            self.events["empty pixel"] += 1
            return 0
        # A valid state with A = 0 leaves as the empty pixel, like an invalid one.
        if state.w <= TRANSPARENT_WEIGHT_MAX:
            self.events["transparent pixel"] += 1
            return 0
        alpha = self._saturate(self._round(state.w, 4, "alpha"), 255, "alpha clamped")
        red, green, blue = (self._saturate(self._divide(total, state.w), 255, "channel clamped")
                            for total in state[2:])
        return alpha << 24 | blue << 16 | green << 8 | red

    # WHOLE BINS
    def render(self, bin_x, bin_y, splats):
        terms = [self.setup(splat, bin_x, bin_y) for splat in splats]
        return [self.resolve(state) for state in self.blend([t for t in terms if t is not None])]

    def run(self, beats):
        out = []
        for bin_x, bin_y, splats in self.stream(beats):
            words = pixel_beats(self.render(bin_x, bin_y, splats))
            out += [(word, beat == BEATS_PER_BIN - 1) for beat, word in enumerate(words)]
        return out
