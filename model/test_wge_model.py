# ============================================================================
# test_wge_model.py    Unit tests of the reference model
# ============================================================================
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wge_model as wm  # noqa: E402


# ----------------------------------------------------------------------------
# Independent helpers
# ----------------------------------------------------------------------------

def f32(number):
    """FP32 bits of a Python float that FP32 holds exactly."""
    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    if struct.unpack("<f", struct.pack("<I", bits))[0] != number:
        raise ValueError(f"{number} is not exact in FP32")
    return bits


def bf(number):
    """BF16 bits of a number that BF16 holds exactly."""
    bits = f32(number)
    if bits & 0xFFFF:
        raise ValueError(f"{number} is not exact in BF16")
    return bits >> 16


def fp32_fraction(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign * Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)


def round_fraction(value, negative):
    """FP32 of an exact nonzero rational by another route: Fraction rounding, ties to even."""
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    kept = round(magnitude * (1 << 23))  # round() of a Fraction is ties to even
    if kept == 1 << 24:
        kept //= 2
        exponent += 1
    sign = 0x80000000 if negative else 0
    if exponent > 127:
        return sign | 0x7F800000
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (kept - (1 << 23))


def reference_add(x, y):
    """Sum of two finite normal FP32 values by exact rationals."""
    total = fp32_fraction(x) + fp32_fraction(y)
    if total == 0:
        return 0
    return round_fraction(total, total < 0)


def random_normal_fp32(generator, low=-126, high=127):
    exponent = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)


def one_product_token(lane, row, column, gradient, activation):
    activations = [0] * 32
    gradients = [[0] * 32 for _ in range(8)]
    activations[column] = activation
    gradients[lane][row] = gradient
    return wm.Token(activations, gradients)


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

class ProductTest(unittest.TestCase):

    def test_exact(self):
        self.assertEqual(wm.bf16_product(bf(1.5), bf(-2.0)), f32(-3.0))
        self.assertEqual(wm.bf16_product(bf(255 / 128), bf(255 / 128)), f32((255 / 128) ** 2))

    def test_overflow_to_inf(self):
        self.assertEqual(wm.bf16_product(bf(2.0 ** 100), bf(2.0 ** 30)), wm.FP32_POS_INF)
        self.assertEqual(wm.bf16_product(bf(-(2.0 ** 64)), bf(2.0 ** 64)), wm.FP32_NEG_INF)
        # 1.5 * 2^127 is the largest kind that stays finite
        self.assertEqual(wm.bf16_product(bf(1.5 * 2.0 ** 63), bf(2.0 ** 64)), f32(1.5 * 2.0 ** 127))
        self.assertEqual(wm.bf16_product(bf(2.0 ** 64), bf(2.0 ** 64)), wm.FP32_POS_INF)

    def test_underflow_to_signed_zero(self):
        self.assertEqual(wm.bf16_product(bf(2.0 ** -70), bf(2.0 ** -70)), 0)
        self.assertEqual(wm.bf16_product(bf(-(2.0 ** -70)), bf(2.0 ** -70)), wm.FP32_NEG_ZERO)
        # exactly 2^-126 is kept, just below is not
        self.assertEqual(wm.bf16_product(bf(2.0 ** -63), bf(2.0 ** -63)), 0x00800000)
        self.assertEqual(wm.bf16_product(bf(255 / 128 * 2.0 ** -64), bf(2.0 ** -63)), 0)

    def test_inf_and_nan_operands(self):
        self.assertEqual(wm.bf16_product(0x7F80, bf(-3.0)), wm.FP32_NEG_INF)
        self.assertEqual(wm.bf16_product(0xFF80, 0xFF80), wm.FP32_POS_INF)
        self.assertEqual(wm.bf16_product(0x7FC1, bf(1.0)), wm.FP32_NAN)
        self.assertEqual(wm.bf16_product(bf(1.0), 0xFF81), wm.FP32_NAN)
        self.assertEqual(wm.bf16_product(0x7F80, 0xFFC0), wm.FP32_NAN)

    def test_zero_operands_refused(self):
        for zero in (0x0000, 0x8000, 0x0001, 0x807F):
            self.assertTrue(wm.bf16_is_zero(zero))
            with self.assertRaises(ValueError):
                wm.bf16_product(zero, bf(1.0))
        self.assertFalse(wm.bf16_is_zero(0x0080))


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

class SumTest(unittest.TestCase):

    def test_ties_to_even(self):
        one = f32(1.0)
        half_ulp = f32(2.0 ** -24)
        # tie below an even significand stays
        self.assertEqual(wm.fp32_add(one, half_ulp), one)
        # tie above an odd significand rounds up to even
        self.assertEqual(wm.fp32_add(f32(1.0 + 2.0 ** -23), half_ulp), f32(1.0 + 2.0 ** -22))
        # negative ties
        self.assertEqual(wm.fp32_add(f32(-1.0), f32(-(2.0 ** -24))), f32(-1.0))
        self.assertEqual(wm.fp32_add(f32(-(1.0 + 2.0 ** -23)), f32(-(2.0 ** -24))), f32(-(1.0 + 2.0 ** -22)))
        # just off the tie
        self.assertEqual(wm.fp32_add(one, f32(2.0 ** -24 + 2.0 ** -30)), f32(1.0 + 2.0 ** -23))
        self.assertEqual(wm.fp32_add(one, f32(2.0 ** -24 - 2.0 ** -40)), one)
        # a tie in subtraction
        self.assertEqual(wm.fp32_add(f32(2.0), f32(-(2.0 ** -24))), f32(2.0))
        self.assertEqual(wm.fp32_add(f32(2.0 + 2.0 ** -22), f32(-(2.0 ** -23 + 2.0 ** -24))), f32(2.0))

    def test_carry_into_exponent(self):
        below_two = f32(2.0 - 2.0 ** -23)
        self.assertEqual(wm.fp32_add(below_two, f32(2.0 ** -24)), f32(2.0))
        self.assertEqual(wm.fp32_add(below_two, f32(2.0 ** -23)), f32(2.0))
        self.assertEqual(wm.fp32_add(f32(-(2.0 - 2.0 ** -23)), f32(-(2.0 ** -24))), f32(-2.0))

    def test_overflow(self):
        largest = 0x7F7FFFFF
        self.assertEqual(wm.fp32_add(largest, largest), wm.FP32_POS_INF)
        self.assertEqual(wm.fp32_add(largest | 0x80000000, largest | 0x80000000), wm.FP32_NEG_INF)
        # half an ulp above the largest value rounds to even: infinity
        self.assertEqual(wm.fp32_add(largest, f32(2.0 ** 103)), wm.FP32_POS_INF)
        # below half an ulp it stays
        self.assertEqual(wm.fp32_add(largest, f32(2.0 ** 102)), largest)

    def test_inf_and_nan(self):
        self.assertEqual(wm.fp32_add(wm.FP32_POS_INF, wm.FP32_NEG_INF), wm.FP32_NAN)
        self.assertEqual(wm.fp32_add(wm.FP32_NEG_INF, wm.FP32_POS_INF), wm.FP32_NAN)
        self.assertEqual(wm.fp32_add(wm.FP32_POS_INF, wm.FP32_POS_INF), wm.FP32_POS_INF)
        self.assertEqual(wm.fp32_add(wm.FP32_NEG_INF, f32(2.0 ** 100)), wm.FP32_NEG_INF)
        self.assertEqual(wm.fp32_add(f32(-3.0), wm.FP32_POS_INF), wm.FP32_POS_INF)
        self.assertEqual(wm.fp32_add(wm.FP32_NAN, wm.FP32_POS_INF), wm.FP32_NAN)
        self.assertEqual(wm.fp32_add(0xFFC12345, f32(1.0)), wm.FP32_NAN)
        self.assertEqual(wm.fp32_add(0, 0x7F800001), wm.FP32_NAN)

    def test_flush_of_results(self):
        tiny = 0x00800000  # 2^-126
        self.assertEqual(wm.fp32_add(f32(-1.5 * 2.0 ** -126), tiny), wm.FP32_NEG_ZERO)
        self.assertEqual(wm.fp32_add(f32(1.5 * 2.0 ** -126), tiny | 0x80000000), 0)
        self.assertEqual(wm.fp32_add(f32(2.0 ** -125), tiny | 0x80000000), tiny)
        self.assertEqual(wm.fp32_add(f32(1.75 * 2.0 ** -126), f32(-1.5 * 2.0 ** -126)), 0)

    def test_signed_zeros(self):
        neg_zero = wm.FP32_NEG_ZERO
        self.assertEqual(wm.fp32_add(neg_zero, neg_zero), neg_zero)
        self.assertEqual(wm.fp32_add(neg_zero, 0), 0)
        self.assertEqual(wm.fp32_add(0, neg_zero), 0)
        self.assertEqual(wm.fp32_add(f32(3.0), f32(-3.0)), 0)
        self.assertEqual(wm.fp32_add(f32(-3.0), f32(3.0)), 0)
        self.assertEqual(wm.fp32_add(neg_zero, f32(-2.0)), f32(-2.0))
        self.assertEqual(wm.fp32_add(f32(5.0), neg_zero), f32(5.0))

    def test_random_against_rationals(self):
        generator = random.Random(11)
        for count in range(20000):
            x = random_normal_fp32(generator)
            if count % 2:
                spread = generator.randint(-30, 30)
                exponent = max(-126, min(127, ((x >> 23) & 0xFF) - 127 + spread))
                y = (generator.getrandbits(1) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)
            else:
                y = random_normal_fp32(generator)
            self.assertEqual(wm.fp32_add(x, y), reference_add(x, y), f"{x:08x} + {y:08x}")

    def test_random_products_against_rationals(self):
        generator = random.Random(12)
        for _ in range(20000):
            g = (generator.getrandbits(1) << 15) | (generator.randint(1, 254) << 7) | generator.getrandbits(7)
            a = (generator.getrandbits(1) << 15) | (generator.randint(1, 254) << 7) | generator.getrandbits(7)
            exact = fp32_fraction(g << 16) * fp32_fraction(a << 16)
            negative = exact < 0
            if abs(exact) >= Fraction(2) ** 128:
                expected = (0x80000000 if negative else 0) | 0x7F800000
            elif abs(exact) < Fraction(2) ** -126:
                expected = 0x80000000 if negative else 0
            else:
                expected = round_fraction(exact, negative)
                self.assertEqual(fp32_fraction(expected), exact, "a product in range is exact")
            self.assertEqual(wm.bf16_product(g, a), expected, f"{g:04x} * {a:04x}")

    def test_wrong_expectation_is_caught(self):
        # the comparison must fail when the expectation is wrong
        with self.assertRaises(AssertionError):
            self.assertEqual(wm.fp32_add(f32(1.0), f32(2.0 ** -24)), f32(1.0 + 2.0 ** -23))


# ----------------------------------------------------------------------------
# Tiles, beats and streams
# ----------------------------------------------------------------------------

class BatchTest(unittest.TestCase):

    def test_token_order(self):
        tokens = [one_product_token(0, 0, 0, bf(1.0), bf(value)) for value in (1.0, 2.0 ** -24, 2.0 ** -24)]
        self.assertEqual(wm.accumulate(wm.Batch(1, 1, 1, tokens))[0][0][0], f32(1.0))
        tokens.reverse()
        self.assertEqual(wm.accumulate(wm.Batch(1, 1, 1, tokens))[0][0][0], f32(1.0 + 2.0 ** -23))

    def test_zero_operands_add_nothing(self):
        for zero in (0x0000, 0x8000, 0x0001, 0x8045):
            token = one_product_token(0, 0, 0, bf(-1.0), zero)
            tiles = wm.accumulate(wm.Batch(1, 1, 1, [token]))
            self.assertEqual(tiles[0][0][0], 0)
        # a -0 product from underflow does add: -0 stays -0 only from -0
        tokens = [one_product_token(0, 0, 0, bf(-(2.0 ** -70)), bf(2.0 ** -70))]
        self.assertEqual(wm.accumulate(wm.Batch(1, 1, 1, tokens))[0][0][0], 0)

    def test_negative_zero_survives(self):
        tokens = [
            one_product_token(0, 0, 0, bf(-1.5 * 2.0 ** -63), bf(2.0 ** -63)),
            one_product_token(0, 0, 0, bf(2.0 ** -63), bf(2.0 ** -63)),
            one_product_token(0, 0, 0, bf(-(2.0 ** -70)), bf(2.0 ** -70)),
        ]
        self.assertEqual(wm.accumulate(wm.Batch(1, 1, 1, tokens))[0][0][0], wm.FP32_NEG_ZERO)
        tokens.append(one_product_token(0, 0, 0, bf(2.0 ** -70), bf(2.0 ** -70)))
        self.assertEqual(wm.accumulate(wm.Batch(1, 1, 1, tokens))[0][0][0], 0)

    def test_beats_and_shape(self):
        generator = random.Random(3)
        tokens = [wm.Token([generator.getrandbits(16) for _ in range(32)],
                           [[generator.getrandbits(16) for _ in range(32)] for _ in range(8)]) for _ in range(3)]
        batch = wm.Batch(5, 17, 0x81, tokens)
        beats = wm.operand_beats(batch)
        self.assertEqual(len(beats), 3 * (2 + 2 * 1))
        self.assertEqual([last for _, last in beats], [False] * 11 + [True])
        self.assertEqual(beats[0][0] & 0xFFFF, tokens[0].activations[0])
        self.assertEqual(beats[2][0] >> 240, tokens[0].gradients[0][15])
        self.assertEqual(beats[3][0] & 0xFFFF, tokens[0].gradients[7][0])
        drained = wm.drain_beats(batch)
        self.assertEqual(len(drained), 5 * 17)
        self.assertEqual([last for _, last in drained].index(True), 84)
        self.assertEqual(wm.drain_from_beats(beats, 5, 17, 0x81), drained)
        tiles = wm.accumulate(batch)
        for data, _ in drained:
            for lane in range(1, 7):
                self.assertEqual((data >> (32 * lane)) & 0xFFFFFFFF, 0)
        self.assertEqual(drained[17 + 3][0] & 0xFFFFFFFF, tiles[0][1][3])
        self.assertEqual(drained[17 + 3][0] >> 224, tiles[7][1][3])
        # channels past the shape play no part
        for lane in range(8):
            for i in range(32):
                for j in range(32):
                    if i >= 5 or j >= 17:
                        self.assertEqual(tiles[lane][i][j], 0)

    def test_compressed_words(self):
        values = [0] * 32
        values[1] = bf(1.0)
        values[3] = 0x0001                 # subnormal: dropped
        values[4] = bf(-2.0)
        values[9] = bf(3.0)
        values[30] = bf(0.5)
        values[31] = 0x8000                # -0: dropped
        values[20] = 0x7F80
        words = wm.compress(values, 32)
        self.assertEqual(words[0], (1 << 1) | (1 << 4) | (1 << 9) | (1 << 20) | (1 << 30))
        self.assertEqual(words[1], bf(1.0) | (bf(-2.0) << 16) | (bf(3.0) << 32) | (0x7F80 << 48))
        self.assertEqual(words[2], bf(0.5))
        self.assertEqual(wm.compress(values, 20), [(1 << 1) | (1 << 4) | (1 << 9), bf(1.0) | (bf(-2.0) << 16) | (bf(3.0) << 32)])
        self.assertEqual(wm.compress([0] * 32, 32), [0])
        token = one_product_token(2, 4, 5, bf(1.0), bf(1.0))
        activations, gradients = wm.lane_streams(wm.Batch(32, 32, 0xFF, [token]), 2)
        self.assertEqual(activations, [1 << 5, bf(1.0), wm.END_WORD])
        self.assertEqual(gradients, [1 << 4, bf(1.0), wm.END_WORD])
        self.assertEqual(wm.END_WORD, 0x2_0000_0000)

    def test_issue_rule(self):
        gradient = [bf(1.0)] + [0] * 31
        directed = [0] * 32
        for j in (1, 2, 4, 8, 9, 10, 12):
            directed[j] = bf(1.0)
        self.assertEqual(wm.issue_cycles(directed, gradient, 32, 32), 1 + 2)
        pair = [0] * 32
        pair[4] = pair[5] = bf(1.0)
        self.assertEqual(wm.issue_cycles(pair, gradient, 32, 32), 1 + 1)
        dense = [bf(1.0)] * 32
        self.assertEqual(wm.issue_cycles(dense, [bf(1.0)] * 32, 32, 32), 1 + 32 * 8)


if __name__ == "__main__":
    unittest.main()
