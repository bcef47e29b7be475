import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ptr_model import (NODE_ALL_TILES, PixelState, PtrModel, Splat, Terms, pack_bcast, pack_header,
                       pack_splat, pixel_beats, ring_word, tile_drain, unpack_bcast, unpack_splat)


def stream_bin(bin_x, bin_y, splats):
    beats = [(pack_header(bin_x, bin_y), not splats)]
    beats += [(pack_splat(splat), index == len(splats) - 1) for index, splat in enumerate(splats)]
    return beats


class SetupTest(unittest.TestCase):
    def test_center_q_and_index(self):
        # center on pixel (5, 7), so DX0 = -80 and DY0 = -112
        model = PtrModel()
        terms = model.setup(Splat(cx=88, cy=120, a=256, b=64, c=256), 0, 0)
        self.assertEqual((terms.q0, terms.ux0, terms.uy0), (23424, -3456, -4224))
        self.assertEqual(model.ellipse(terms, 5, 7), 0)
        self.assertEqual(model.ellipse(terms, 6, 8), 640)
        self.assertEqual(model.ellipse(terms, 6, 6), 384)
        self.assertEqual(model.ellipse(terms, 8, 7), 2304)
        self.assertEqual(model.evaluate(terms, 5, 7)[1], 255)
        self.assertEqual(model.evaluate(terms, 6, 8)[1], 223)
        self.assertEqual(model.evaluate(terms, 8, 7)[1], 111)

        # q = 4096 exactly is outside
        self.assertEqual(model.ellipse(terms, 9, 7), 4096)
        self.assertIsNone(model.evaluate(terms, 9, 7))

    def test_round_half_up(self):
        model = PtrModel()
        self.assertEqual(model.setup(Splat(cx=7, cy=8, a=128), 0, 0).q0, 1)
        self.assertEqual(model.setup(Splat(cx=7, cy=7, b=-64), 0, 0).q0, 0)
        self.assertEqual(model.setup(Splat(cx=7, cy=8, a=4), 0, 0).ux0, 1)
        self.assertEqual(model.setup(Splat(cx=9, cy=8, a=4), 0, 0).ux0, 0)
        self.assertEqual(model.setup(Splat(cx=8, cy=7, c=4), 0, 0).uy0, 1)
        self.assertEqual(model.setup(Splat(cx=0, depth=100, dzdx=1), 0, 0).z0, 101)
        self.assertEqual(model.setup(Splat(cx=16, depth=100, dzdx=1), 0, 0).z0, 100)
        self.assertEqual(model.setup(Splat(cx=32, depth=100, dzdx=1), 0, 0).z0, 99)

        # w = 255: 2040 / 16 = 127.5 and 6120 / 16 = 382.5
        terms = model.setup(Splat(cx=8, cy=8, r=8, g=24, bl=1), 0, 0)
        self.assertEqual(model.evaluate(terms, 0, 0)[2], (128, 383, 16))

    def test_cull_limits(self):
        model = PtrModel()
        for offset, kept in ((-1025, False), (-1024, True), (1023, True), (1024, False)):
            self.assertEqual(model.setup(Splat(cx=8 - offset, cy=8), 0, 0) is not None, kept, offset)
            self.assertEqual(model.setup(Splat(cx=8, cy=8 - offset), 0, 0) is not None, kept, offset)

        # DX0 = 65536 here, which is 0 in 16 bits
        self.assertIsNone(model.setup(Splat(cx=-248, cy=65288 - 65536), 255, 255))

    def test_negative_z0(self):
        # center on pixel (15, 8) of bin (2, 3), so DX0 = -240
        model = PtrModel()
        terms = model.setup(Splat(cx=760, cy=904, depth=4, dzdx=1), 2, 3)
        self.assertEqual(terms.z0, -11)
        self.assertEqual(model.evaluate(terms, 15, 8)[0], 4)
        self.assertEqual(model.evaluate(terms, 11, 8)[0], 0)
        self.assertEqual(model.evaluate(terms, 12, 8)[0], 1)
        self.assertEqual(model.evaluate(terms, 8, 8)[0], 0)
        self.assertEqual(model.events["depth below 0"], 1)

    def test_depth_clamp_high(self):
        model = PtrModel()
        terms = model.setup(Splat(cx=8, cy=8, depth=65530, dzdx=3), 0, 0)
        self.assertEqual([model.evaluate(terms, px, 0)[0] for px in (1, 2, 3)], [65533, 65535, 65535])


class PixelStateTest(unittest.TestCase):
    def test_depth_window(self):
        model = PtrModel()
        state = PixelState(1000, 100, 10, 20, 30)
        colors = (1, 2, 3)
        self.assertEqual(model.update(None, 900, 5, colors, 256), PixelState(900, 5, 1, 2, 3))
        self.assertEqual(model.update(state, 743, 5, colors, 256), PixelState(743, 5, 1, 2, 3))
        self.assertEqual(model.update(state, 744, 5, colors, 256), PixelState(744, 105, 11, 22, 33))
        self.assertEqual(model.update(state, 1256, 5, colors, 256), PixelState(1000, 105, 11, 22, 33))
        self.assertEqual(model.update(state, 1257, 5, colors, 256), state)
        self.assertEqual(model.update(state, 1000, 5, colors, 0), PixelState(1000, 105, 11, 22, 33))
        self.assertEqual(model.update(state, 1001, 5, colors, 0), state)
        self.assertEqual(model.update(state, 999, 5, colors, 0), PixelState(999, 5, 1, 2, 3))

    def test_zero_weight_unchanged(self):
        # zf = 5000 and DW = 100: in front, inside and behind the window
        model = PtrModel()
        state = PixelState(5000, 100, 10, 20, 30)
        for z in (4000, 4899, 4950, 5100, 5101):
            self.assertEqual(model.update(state, z, 0, (0, 0, 0), 100), state, z)
        self.assertIsNone(model.update(None, 4000, 0, (0, 0, 0), 100))
        self.assertEqual(model.events["zero weight unchanged"], 6)

        # zf stays at 5000, so a splat at 5080 still accumulates
        state = model.update(state, 4950, 0, (0, 0, 0), 100)
        self.assertEqual(model.update(state, 5080, 5, (1, 2, 3), 100), PixelState(5000, 105, 11, 22, 33))

        # A curve of zeros leaves the whole bin invalid.
        model.ring(ring_word(NODE_ALL_TILES, 0, 0))
        states = model.blend([model.setup(Splat(cx=8, cy=8, r=255, g=255, bl=255), 0, 0)])
        self.assertIsNone(states[0])
        self.assertEqual(model.resolve(states[0]), 0)

    def test_window_without_overflow(self):
        model = PtrModel()
        self.assertEqual(model.update(PixelState(65500, 1, 0, 0, 0), 65535, 1, (0, 0, 0), 100).w, 2)
        self.assertEqual(model.update(PixelState(65535, 1, 0, 0, 0), 65450, 1, (0, 0, 0), 100).w, 2)
        self.assertEqual(model.update(PixelState(65535, 1, 0, 0, 0), 0, 1, (0, 0, 0), 65535).w, 2)

    def test_saturation(self):
        model = PtrModel()
        state = PixelState(500, 4000, 65000, 100, 0)
        self.assertEqual(model.update(state, 600, 255, (4064, 4064, 0), 256), PixelState(500, 4095, 65535, 4164, 0))

    def test_bin_starts_invalid(self):
        # a stale state at depth 100 would reject the far splat
        model = PtrModel()
        near = Splat(cx=8, cy=8, depth=100, r=200)
        far = Splat(cx=8, cy=8, depth=30000, r=50)
        out = model.run(stream_bin(0, 0, [near]) + stream_bin(0, 0, [far]) + stream_bin(0, 0, [near, far]))
        self.assertEqual([out[beat][0] & 0xFFFFFFFF for beat in (0, 32, 64)], [0x100000C8, 0x10000032, 0x100000C8])


class ResolveTest(unittest.TestCase):
    def test_division_rounding(self):
        model = PtrModel()
        self.assertEqual(model.resolve(PixelState(0, 32, 1, 3, 5)), 0x02030201)
        self.assertEqual(model.resolve(PixelState(0, 12, 1, 2, 0)), 0x01000301)
        self.assertEqual(model.resolve(PixelState(0, 24, 0, 0, 0)), 0x02000000)

    def test_clamps(self):
        model = PtrModel()
        self.assertEqual(model.resolve(PixelState(0, 8, 128, 64, 0)), 0x010080FF)
        self.assertEqual(model.resolve(PixelState(0, 4087, 0, 0, 0)), 0xFF000000)
        self.assertEqual(model.resolve(PixelState(0, 4088, 0, 0, 0)), 0xFF000000)
        self.assertEqual(model.events["alpha clamped"], 1)
        self.assertEqual(model.resolve(PixelState(0, 4095, 65535, 65535, 65535)), 0xFFFFFFFF)

    def test_transparent_pixel(self):
        # W = 1 to 7 give A = 0 and leave as the empty pixel whatever the sums. W = 8 keeps its colors.
        model = PtrModel()
        for weight in range(1, 8):
            self.assertEqual(model.resolve(PixelState(0, weight, 16, 32, 65535)), 0, weight)
        self.assertEqual(model.resolve(PixelState(0, 1, 1, 2, 0)), 0)
        self.assertEqual(model.resolve(PixelState(0, 8, 1, 2, 0)), 0x01000402)
        self.assertEqual(model.events["transparent pixel"], 8)
        self.assertEqual(model.events["empty pixel"], 0)

        # One hit of weight 7 leaves the pixel empty, and a second one inside the window shows it.
        model.ring(ring_word(NODE_ALL_TILES, 0, 7))
        splat = Splat(cx=8, cy=8, r=255, g=255, bl=255)
        self.assertEqual(model.render(0, 0, [splat])[0], 0)
        self.assertEqual(model.render(0, 0, [splat, splat])[0], 0x01FFFFFF)

    def test_invalid_pixel(self):
        model = PtrModel()
        self.assertEqual(model.resolve(None), 0)
        self.assertEqual(model.render(0, 0, []), [0] * 256)
        pixels = model.render(0, 0, [Splat(cx=88, cy=120, a=4095, c=4095, r=255, g=255, bl=255)])
        self.assertEqual(sum(1 for pixel in pixels if pixel), 5)
        self.assertEqual(pixels[16 * 7 + 5], 0x10FFFFFF)
        self.assertEqual(pixels[16 * 7 + 7], 0)


class OrderTest(unittest.TestCase):
    def test_beat_order(self):
        # pixel (9, 6) is pixel 9 of tile 6
        for x, y, beat, lane in ((9, 6, 18, 6), (0, 8, 1, 0), (3, 0, 6, 0), (15, 15, 31, 7), (4, 4, 0, 5)):
            pixels = [0] * 256
            pixels[16 * y + x] = 0x11223344
            expected = [0] * 32
            expected[beat] = 0x11223344 << (32 * lane)
            self.assertEqual(pixel_beats(pixels), expected, (x, y))

    def test_tile_drain(self):
        pixels = [0] * 256
        pixels[16 * 6 + 9] = 0x11223344
        halves = tile_drain(pixels, 6)
        self.assertEqual((halves[18], halves[19]), (0x3344, 0x1122))
        self.assertEqual(sum(halves), 0x3344 + 0x1122)

    def test_stream_framing(self):
        model = PtrModel()
        out = model.run(stream_bin(1, 2, []) + stream_bin(3, 4, [Splat(cx=776, cy=1032)]))
        self.assertEqual(len(out), 64)
        self.assertEqual([index for index, (_, last) in enumerate(out) if last], [31, 63])
        self.assertTrue(all(word == 0 for word, _ in out[:32]))
        self.assertEqual(out[32][0] & 0xFFFFFFFF, 0x10000000)


class CounterTest(unittest.TestCase):
    def test_drop_past_256(self):
        model = PtrModel()
        first = [Splat(cx=8, cy=8, depth=index) for index in range(300)]
        second = [Splat(cx=264, cy=8, r=index) for index in range(10)]
        bins = list(model.stream(stream_bin(0, 0, first) + stream_bin(1, 0, second)))
        self.assertEqual([splats for _, _, splats in bins], [first[:256], second])
        self.assertEqual((model.drops, model.bins), (44, 2))
        self.assertEqual(model.ring(ring_word(0, 1, write=False)) & 0xFFFF, 44)
        self.assertEqual(model.ring(ring_word(0, 2, write=False)) & 0xFFFF, 2)

    def test_counter_limits(self):
        model = PtrModel()
        model.drops = 65534
        model.bins = 65535
        list(model.stream(stream_bin(0, 0, [Splat()] * 259)))
        self.assertEqual((model.drops, model.bins), (65535, 0))


class RingTest(unittest.TestCase):
    def test_reset_values(self):
        model = PtrModel()
        self.assertEqual(model.ring(ring_word(0, 0, write=False)), 0x01000003)
        self.assertEqual(model.ring(ring_word(6, 0x11, write=False)), 0x0D110005)
        self.assertEqual(model.ring(ring_word(1, 0x10, write=False)) & 0xFFFF, 256)
        self.assertEqual([model.ring(ring_word(16, k, write=False)) & 0xFF for k in (0, 1, 15)], [255, 239, 15])

    def test_writes(self):
        model = PtrModel()
        self.assertEqual(model.ring(ring_word(NODE_ALL_TILES, 3, 0x1234)), 0xBF031234)
        self.assertEqual({model.curve[tile][3] for tile in range(16)}, {0x34})
        model.ring(ring_word(2, 0x10, 99))
        self.assertEqual(model.window[1], 99)
        self.assertEqual(model.ring(ring_word(NODE_ALL_TILES, 0x10, write=False)) & 0xFFFF, 256)
        self.assertEqual(model.ring(ring_word(2, 0x10, write=False)) & 0xFFFF, 99)

        # unimplemented register, read-only register, missing node
        self.assertEqual(model.ring(ring_word(3, 0x40, 7, write=False)), 0x07400000)
        self.assertEqual(model.ring(ring_word(3, 0x11, 7)), 0x87110007)
        self.assertEqual(model.ring(ring_word(3, 0x11, write=False)) & 0xFFFF, 2)
        self.assertEqual(model.ring(ring_word(20, 0x00, 5)), ring_word(20, 0x00, 5))

        model.ring_reset()
        self.assertEqual((model.curve[5][3], model.window[1]), (207, 256))

    def test_curve_sets_weight(self):
        model = PtrModel()
        model.ring(ring_word(1, 0, 16))
        pixels = model.render(0, 0, [Splat(cx=8, cy=8, r=1)])
        self.assertEqual(pixels[0], 0x01000001)
        self.assertEqual(pixels[4], 0x10000001)


class FieldTest(unittest.TestCase):
    def test_splat_fields(self):
        self.assertEqual(pack_splat(cx=-1), 0xFFFF)
        self.assertEqual(pack_splat(cy=-32768), 0x8000 << 16)
        self.assertEqual(pack_splat(dzdx=-512), 0x200 << 48)
        self.assertEqual(pack_splat(dzdy=-1), 0x3FF << 58)
        self.assertEqual(pack_splat(b=-2048, bl=0x80), 0x800 << 80 | 0x80 << 120)
        splat = Splat(-5, 6, 65535, -3, 4, 4095, -7, 1, 2, 3, 255)
        self.assertEqual(unpack_splat(pack_splat(splat)), splat)
        with self.assertRaises(ValueError):
            pack_splat(a=4096)

    def test_bcast_fields(self):
        zero = Terms(*[0] * 12)
        self.assertEqual(pack_bcast(zero._replace(z0=-1)), ((1 << 18) - 1) << 105)
        self.assertEqual(pack_bcast(zero._replace(q0=-(1 << 26))), 1 << 26)
        self.assertEqual(pack_bcast(zero._replace(bl=1)), 1 << 159)
        terms = Terms(-(1 << 24), (1 << 20) - 1, -(1 << 20), 4095, -2048, 17, 131071, 511, -512, 1, 2, 3)
        self.assertEqual(unpack_bcast(pack_bcast(terms)), terms)
        self.assertLess(pack_bcast(terms), 1 << 167)

    def test_extreme_terms(self):
        model = PtrModel()
        top = model.setup(Splat(cx=1032, cy=1032, depth=65535, dzdx=-512, dzdy=-512, a=4095, b=2047, c=4095), 0, 0)
        self.assertEqual((top.q0, top.ux0, top.z0), (50315264, -786176, 131071))
        low = model.setup(Splat(cx=-1015, cy=-1015, dzdx=-512, dzdy=-512, b=-2048), 0, 0)
        self.assertEqual((low.q0, low.z0), (-16744464, -65472))
        self.assertEqual(unpack_bcast(pack_bcast(top)), top)
        self.assertEqual(unpack_bcast(pack_bcast(low)), low)


if __name__ == "__main__":
    unittest.main()
