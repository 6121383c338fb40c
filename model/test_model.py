#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import recombiner_model as model


def single_filter(out_band, in_band, taps):
    coefs = [[[0] * 8 for _ in range(4)] for _ in range(4)]
    coefs[out_band][in_band] = list(taps)
    return model.CoefficientSet(coefs)


class ModelTest(unittest.TestCase):

    def test_two_taps(self):
        # h = 0.5 and 0.25 on band 0, x = 100 then 200: y[1] = 0.5*200 + 0.25*100
        # = 125.0, which is 2000 in Q12.4
        coefs = single_filter(0, 0, [1024, 512, 0, 0, 0, 0, 0, 0])
        samples = [(100, 0, 0, 0), (200, 0, 0, 0)]
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual(outputs[0], (800, 0, 0, 0))
        self.assertEqual(outputs[1], (2000, 0, 0, 0))

    def test_specification_example(self):
        # h[0][0][0] = 0x266 and h[0][1][2] = 0xE00 with x_0[n] = 301 and
        # x_1[n-2] = -3: 614*301 + (-512)*(-3) = 186,350, and
        # (186,350 + 64) >> 7 = 1,456
        coefs = [[[0] * 8 for _ in range(4)] for _ in range(4)]
        coefs[0][0][0] = model.signed(0x266, 12)
        coefs[0][1][2] = model.signed(0xE00, 12)
        samples = [(0, -3, 0, 0), (0, 0, 0, 0), (301, 0, 0, 0)]
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, model.CoefficientSet(coefs))])
        self.assertEqual(outputs[2][0], 1456)

    def test_round_half_up(self):
        # One LSB tap: the sum is the sample itself in units of 2^-11, and an
        # output LSB is 2^-4, so 64 is exactly half of it
        coefs = single_filter(2, 2, [1, 0, 0, 0, 0, 0, 0, 0])
        inputs = [64, 192, 320, 448, -64, -192, -320, -448]
        expected = [1, 2, 3, 4, 0, -1, -2, -3]
        samples = [(0, 0, value, 0) for value in inputs]
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual([row[2] for row in outputs], expected)

    def test_near_half(self):
        # One unit of 2^-11 either side of a tie rounds to the nearer output
        coefs = single_filter(2, 2, [1, 0, 0, 0, 0, 0, 0, 0])
        inputs = [63, 65, 191, 193, -63, -65, -191, -193, 127, 129, -127, -129]
        expected = [0, 1, 1, 2, 0, -1, -1, -2, 1, 1, -1, -1]
        samples = [(0, 0, value, 0) for value in inputs]
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual([row[2] for row in outputs], expected)

    def test_power_of_two_tap(self):
        # One tap of 0x040 (2^-5) gives y = x / 2, so every odd sample is a tie
        coefs = single_filter(0, 0, [0x040, 0, 0, 0, 0, 0, 0, 0])
        inputs = [1, 3, -1, -3, 5, 7, -5, -7, 0, 2, -2, 511, -511, -512, 509]
        expected = [1, 2, 0, -1, 3, 4, -2, -3, 0, 1, -1, 256, -255, -256, 255]
        samples = [(value, 0, 0, 0) for value in inputs]
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual([row[0] for row in outputs], expected)

    def test_ties_at_saturation(self):
        # Totals half-way between two outputs next to each limit, in units of 2^-11
        cases = [
            (32766 * 128 + 64, 32767),
            (32767 * 128 + 64, 32767),
            (32768 * 128 + 64, 32767),
            (32765 * 128 + 64, 32766),
            (-32767 * 128 + 64, -32766),
            (-32768 * 128 + 64, -32767),
            (-32769 * 128 + 64, -32768),
            (-32770 * 128 + 64, -32768),
        ]
        for total, expected in cases:
            self.assertEqual(model.sat16(model.round4(total)), expected, total)

        # Four taps of -1.0 on band 0 and one of 2^-5 on band 1. With x_0 held
        # at -512 the sum is 2^22 + 64 x_1, and with x_0 at 511 it is
        # -4,186,112 + 64 x_1.
        coefs = single_filter(3, 0, [-2048] * 4 + [0] * 4)
        coefs.taps[3][1][0] = 0x040
        high = [-3, -1, 1, -5]
        low = [-127, -125, -129, -131, -123]
        samples = [(-512, value, 0, 0) for value in [0] * 3 + high]
        samples += [(511, value, 0, 0) for value in [0] * 3 + low]
        outputs = [row[3] for row in model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])]
        self.assertEqual(outputs[3:7], [32767, 32767, 32767, 32766])
        self.assertEqual(outputs[10:15], [-32767, -32766, -32768, -32768, -32765])

    def test_tie_vectors(self):
        # The directed segment of the saturation vectors lands its ties where
        # its generator says
        coefs = make_cases.make_sets()[make_cases.TIE_SET]
        outputs = model.run_segment(make_cases.tie_samples(), (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual([row[0] for row in outputs[0:8]], [1, 2, 0, -1, 3, 4, -2, -3])
        self.assertEqual([row[2] for row in outputs[22:29]],
                         [32767, 32767, 32767, 32766, 32767, 32766, 32767])
        self.assertEqual([row[2] for row in outputs[35:42]],
                         [-32767, -32766, -32768, -32768, -32765, -32767, -32764])

    def test_saturation(self):
        # 32 products of 2047 * 511 sum to 33,472,544, far above the range
        coefs = model.CoefficientSet([[[2047] * 8 for _ in range(4)] for _ in range(4)])
        samples = [(511, 511, 511, 511)] * 8 + [(-512, -512, -512, -512)] * 8
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual(outputs[7], (32767,) * 4)
        self.assertEqual(outputs[15], (-32768,) * 4)

        # Every tap at -1.0 and every sample at -512 sums to 2^25 exactly
        coefs = model.CoefficientSet([[[-2048] * 8 for _ in range(4)] for _ in range(4)])
        samples = [(-512,) * 4] * 8
        self.assertEqual(model.exact_sum(coefs, samples, 7, 0), 1 << 25)
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, coefs)])
        self.assertEqual(outputs[7], (32767,) * 4)

    def test_deskew(self):
        # Band 1 delayed by 3: its sample 0 reaches the output at index 3
        coefs = single_filter(1, 1, [2048 - 1, 0, 0, 0, 0, 0, 0, 0])
        samples = [(0, 128 if n == 0 else 0, 0, 0) for n in range(6)]
        outputs = model.run_segment(samples, (0, 3, 0, 0), [(0, coefs)])
        # 2047 * 128 / 128 = 2047
        self.assertEqual([row[1] for row in outputs], [0, 0, 0, 2047, 0, 0])

    def test_switch(self):
        first = single_filter(0, 0, [2047, 0, 0, 0, 0, 0, 0, 0])
        second = single_filter(0, 0, [0, -2048, 0, 0, 0, 0, 0, 0])
        samples = [(64, 0, 0, 0)] * 4
        outputs = model.run_segment(samples, (0, 0, 0, 0), [(0, first), (2, second)])
        # 2047 * 64 = 131008, +64 then >>7 gives 1024; -2048 * 64 / 128 = -1024
        self.assertEqual([row[0] for row in outputs], [1024, 1024, -1024, -1024])

    def test_beat_format(self):
        beat = model.pack_beat((-1, 511, -512, 5), filler=0xFFFFFF)
        self.assertEqual(model.unpack_beat(beat), (-1, 511, -512, 5))
        self.assertEqual(beat & 0xFFFF, 0xFFFF)
        self.assertEqual(model.unpack_output(model.pack_output((-32768, 1, 0, 32767))),
                         (-32768, 1, 0, 32767))

    def test_tap_word(self):
        taps = [-2048, 2047, 0, 1, -1, 100, -100, 5]
        self.assertEqual(model.unpack_taps(model.pack_taps(taps)), taps)
        self.assertEqual(model.pack_taps([1, 0, 0, 0, 0, 0, 0, 0x800 - 4096]), 0x800 << 84 | 1)


if __name__ == "__main__":
    unittest.main()
