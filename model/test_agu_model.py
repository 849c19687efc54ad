# Reference model unit tests
"""Unit tests of agu_model: run `python3 model/test_agu_model.py` or `python3 -m unittest discover -s model -v`."""

import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import agu_model as model


def lone(bits, position=0):
    elements = [0] * model.LANES
    elements[position] = bits
    return elements


def walsh_reference(values):
    size = len(values)
    return [sum(-value if bin(row & column).count("1") & 1 else value for column, value in enumerate(values))
            for row in range(size)]


def fraction_round(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor & 1):
        floor += 1
    return floor


def fraction_significant(value, bits):
    power = 0
    while value >= 2 ** bits:
        value /= 2
        power += 1
    while value < 2 ** (bits - 1):
        value *= 2
        power -= 1
    mantissa = fraction_round(value)
    if mantissa == 2 ** bits:
        mantissa //= 2
        power += 1
    return mantissa, power


def threshold_quantize(rotated, ms, es):
    step = Fraction(ms) * Fraction(2) ** es
    values = []
    for value in rotated:
        twice = 2 * abs(value)
        count = 0
        for level in range(1, 8):
            threshold = (2 * level - 1) * step
            if twice > threshold or (twice == threshold and level % 2 == 0):
                count += 1
        values.append(-count if value < 0 else count)
    return values


def fraction_token(elements):
    """Independent token reference on exact fractions."""
    fields = [model.bf16_fields(bits) for bits in elements]
    if any(exponent == 255 for _, exponent, _ in fields):
        return [0] * len(elements), 0, model.NONFINITE
    normal = [exponent for _, exponent, _ in fields if exponent]
    if not normal:
        return [0] * len(elements), 0, 0
    emax = max(normal)
    aligned = []
    for sign, exponent, fraction in fields:
        magnitude = 0
        if exponent:
            magnitude = fraction_round(Fraction(128 + fraction) * 128 / Fraction(2) ** (emax - exponent))
        aligned.append(-magnitude if sign else magnitude)
    rotated = walsh_reference(aligned)
    ms, es = fraction_significant(Fraction(max(abs(value) for value in rotated), 7), 8)
    values = threshold_quantize(rotated, ms, es)
    scale = Fraction(ms) * Fraction(2) ** es * model.SQRT2_Q15 / Fraction(2) ** (15 + 141 + 4 - emax)
    mt, et = fraction_significant(scale, 8)
    biased = et + 134
    if biased >= 255:
        return values, 0x7F7F, model.SCALE_SATURATED
    if biased <= 0:
        return values, 0, model.SCALE_FLUSHED
    return values, biased << 7 | (mt - 128), 0


def fraction_epilogue(acc, query_scale, key_scale):
    """Independent epilogue reference on exact fractions."""
    query_exponent = (query_scale >> 7) & 0xFF
    key_exponent = (key_scale >> 7) & 0xFF
    if acc == 0 or query_exponent == 0 or key_exponent == 0:
        return 0, 0
    exact = (abs(acc) * Fraction(128 + (query_scale & 0x7F)) * Fraction(2) ** (query_exponent - 134)
             * Fraction(128 + (key_scale & 0x7F)) * Fraction(2) ** (key_exponent - 134))
    wide, power = fraction_significant(exact, 24)
    narrow, power = fraction_significant(Fraction(wide) * Fraction(2) ** power, 8)
    value = narrow * Fraction(2) ** power
    sign = 0x8000 if acc < 0 else 0
    if value >= Fraction(2) ** 128:
        return sign | 0x7F7F, 1
    if value < Fraction(2) ** -126:
        return 0, 0
    return sign | (power + 134) << 7 | (narrow - 128), 0


def random_elements(generator, base, spread):
    elements = []
    for _ in range(model.LANES):
        exponent = max(0, min(254, base - generator.randrange(spread + 1)))
        elements.append(model.bf16_pack(generator.getrandbits(1), exponent, generator.getrandbits(7)))
    return elements


class FieldTest(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(model.bf16_fields(0xBF80), (1, 127, 0))
        self.assertEqual(model.bf16_fields(0x7F7F), (0, 254, 127))
        self.assertEqual(model.bf16_pack(1, 127, 0), 0xBF80)
        self.assertEqual(model.significand(0x3FC0), 192)

    def test_round_half_even(self):
        self.assertEqual([model.round_half_even(n, 2) for n in range(8)], [0, 0, 1, 2, 2, 2, 3, 4])
        self.assertEqual(model.round_half_even(129, 256), 1)
        self.assertEqual(model.round_half_even(128, 256), 0)

    def test_round_significant(self):
        self.assertEqual(model.round_significant(3598, 7, 0, 8), (128, 2))
        self.assertEqual(model.round_significant(3626, 7, 0, 8), (130, 2))
        self.assertEqual(model.round_significant(511, 1, 0, 8), (128, 2))
        self.assertEqual(model.round_significant(3, 1, -10, 8), (192, -16))


class AlignTest(unittest.TestCase):

    def test_ties(self):
        elements = [0x4380, 0x3F81, 0x3F83, 0xBF81, 0xBF83, 0x3F82]
        values, emax, nonfinite = model.align(elements + [0] * 122)
        self.assertEqual(emax, 135)
        self.assertFalse(nonfinite)
        self.assertEqual(values[:6], [16384, 64, 66, -64, -66, 65])

    def test_shifts(self):
        elements = [0x4B00, 0x4A80, 0x4781, 0x4701, 0x4381, 0x4380, 0x43C0, 0x437F, 0x4101]
        values, emax, _ = model.align(elements + [0] * 119)
        self.assertEqual(emax, 150)
        self.assertEqual(values[:9], [16384, 8192, 129, 64, 1, 0, 1, 0, 0])

    def test_zero_classes(self):
        elements = [0x3F80, 0x8000, 0x0001, 0x807F, 0x0000]
        values, emax, nonfinite = model.align(elements + [0] * 123)
        self.assertEqual((values[:5], emax, nonfinite), ([16384, 0, 0, 0, 0], 127, False))
        self.assertEqual(model.align([0x8000] * 128), ([0] * 128, 0, False))

    def test_nonfinite(self):
        for special in (0x7F80, 0xFF80, 0x7FC0, 0x7F81):
            values, _, nonfinite = model.align([0x3F80] * 127 + [special])
            self.assertTrue(nonfinite)
            self.assertEqual(values, [0] * 128)

    def test_range(self):
        values, _, _ = model.align([0x7F7F, 0xFF7F] + [0] * 126)
        self.assertEqual(values[:2], [32640, -32640])


class WalshTest(unittest.TestCase):

    def test_small(self):
        self.assertEqual(model.fwht([1, 0, 0, 0]), [1, 1, 1, 1])
        self.assertEqual(model.fwht([0, 1, 0, 0]), [1, -1, 1, -1])
        self.assertEqual(model.fwht([1, 2, 3, 4]), [10, -2, -4, 0])

    def test_against_definition(self):
        generator = random.Random(11)
        for _ in range(20):
            values = [generator.randint(-32640, 32640) for _ in range(128)]
            rotated = model.fwht(values)
            self.assertEqual(rotated, walsh_reference(values))
            self.assertEqual(model.fwht(rotated), [128 * value for value in values])
            self.assertLess(max(abs(value) for value in rotated), 1 << 22)


class QuantizeTest(unittest.TestCase):

    def test_ties(self):
        step = 4096
        rotated = [7 * step, 13 * step // 2, 5 * step // 2, 3 * step // 2, step // 2, -13 * step // 2,
                   -5 * step // 2, 7 * step // 2, 9 * step // 2, 11 * step // 2] + [0] * 118
        result = model.quantize(rotated, 127)
        self.assertEqual((result.amax, result.ms, result.es), (28672, 128, 5))
        self.assertEqual(result.values[:10], [7, 6, 2, 2, 0, -6, -2, 4, 4, 6])
        self.assertEqual((result.scale, result.status), (0x3CB5, 0))

    def test_step_tie(self):
        self.assertEqual(model.quantize([3598] + [0] * 127, 127)[4:], (128, 2))
        self.assertEqual(model.quantize([3626] + [0] * 127, 127)[4:], (130, 2))

    def test_saturated_scale(self):
        result = model.token([0x7F7F] * 128)
        self.assertEqual(result.values, [7] + [0] * 127)
        self.assertEqual((result.scale, result.status), (0x7F7F, model.SCALE_SATURATED))

    def test_flushed_scale(self):
        result = model.token(lone(0x0080))
        self.assertEqual(result.values, [7] * 128)
        self.assertEqual((result.scale, result.status), (0x0000, model.SCALE_FLUSHED))
        self.assertEqual(model.token(lone(0x0380))[1:], (0x0000, model.SCALE_FLUSHED))
        self.assertEqual(model.token(lone(0x0400))[1:], (0x00CE, 0))

    def test_scale_renormalized(self):
        result = model.quantize(model.fwht(model.align(lone(0x3F9E))[0]), 127)
        self.assertEqual(result.ms, 181)
        self.assertEqual(result.scale, 0x3C80)

    def test_unit_vector(self):
        result = model.token(lone(0xBF80, 3))
        self.assertEqual(result.scale, 0x3C4E)
        self.assertEqual(result.values[:4], [-7, 7, 7, -7])

    def test_zero_and_nonfinite(self):
        self.assertEqual(model.token([0] * 128), ([0] * 128, 0, 0))
        self.assertEqual(model.token([0x0001] * 128), ([0] * 128, 0, 0))
        self.assertEqual(model.token(lone(0x7FC0, 9)), ([0] * 128, 0, model.NONFINITE))

    def test_against_thresholds(self):
        generator = random.Random(12)
        for _ in range(200):
            limit = (1 << 22) - 1
            rotated = [generator.randint(-limit, limit) >> generator.randrange(12) for _ in range(128)]
            if not any(rotated):
                continue
            result = model.quantize(rotated, generator.randint(1, 254))
            self.assertEqual(result.values, threshold_quantize(rotated, result.ms, result.es))

    def test_against_fractions(self):
        generator = random.Random(13)
        cases = [[0x7F7F] * 128, lone(0x0080), lone(0x3F9E)]
        for _ in range(60):
            cases.append(random_elements(generator, generator.randint(1, 254), generator.choice([0, 3, 9, 20, 254])))
        for elements in cases:
            self.assertEqual(tuple(model.token(elements)), fraction_token(elements))


class EpilogueTest(unittest.TestCase):

    def test_simple(self):
        self.assertEqual(model.epilogue(1, 0x3F80, 0x3F80), (0x3F80, 0))
        self.assertEqual(model.epilogue(-3, 0x3F80, 0x4000), (0xC0C0, 0))
        self.assertEqual(model.epilogue(0, 0x7F7F, 0x7F7F), (0, 0))

    def test_zero_scales(self):
        for scale in (0x0000, 0x0001, 0x8000, 0x807F):
            self.assertEqual(model.epilogue(5, scale, 0x3F80), (0, 0))
            self.assertEqual(model.epilogue(5, 0x3F80, scale), (0, 0))

    def test_sign_ignored(self):
        self.assertEqual(model.epilogue(-5, 0xBF80, 0xC000), model.epilogue(-5, 0x3F80, 0x4000))

    def test_exponent_255(self):
        self.assertEqual(model.epilogue(1, 0x7F80, 0x0080), (0x4080, 0))
        self.assertEqual(model.epilogue(-1, 0x7F80, 0x3F80), (0xFF7F, 1))

    def test_double_rounding(self):
        # 3060 * 171 * 255 = 0x7F40004: a tie at 24 bits rounds down to a tie at 8 bits
        self.assertEqual(model.round_significant(3060 * 171 * 255, 1, 0, 8), (255, 19))
        self.assertEqual(model.epilogue(3060, 0x3FAB, 0x3FFF), (0x45FE, 0))
        # 3423 * 225 * 129 = 0x5EBFFFF: rounding up at 24 bits gives a tie at 8 bits
        self.assertEqual(model.round_significant(3423 * 225 * 129, 1, 0, 8), (189, 19))
        self.assertEqual(model.epilogue(3423, 0x3FE1, 0x3F81), (0x45BE, 0))

    def test_overflow(self):
        self.assertEqual(model.epilogue(1, 0x7F7F, 0x3F80), (0x7F7F, 0))
        self.assertEqual(model.epilogue(2, 0x7F7F, 0x3F80), (0x7F7F, 1))
        self.assertEqual(model.epilogue(-2, 0x7F7F, 0x3F80), (0xFF7F, 1))
        self.assertEqual(model.epilogue(511, 0x7F00, 0x3B80), (0x7F7F, 1))
        self.assertEqual(model.epilogue(509, 0x7F00, 0x3B80), (0x7F7E, 0))
        self.assertEqual(model.epilogue(6272, 0x7F7F, 0x7F7F), (0x7F7F, 1))

    def test_underflow(self):
        self.assertEqual(model.epilogue(1, 0x0080, 0x3F80), (0x0080, 0))
        self.assertEqual(model.epilogue(-1, 0x0080, 0x3F00), (0x0000, 0))
        self.assertEqual(model.epilogue(511, 0x0080, 0x3B00), (0x0080, 0))
        self.assertEqual(model.epilogue(-509, 0x0080, 0x3B00), (0x0000, 0))

    def test_against_fractions(self):
        generator = random.Random(14)
        for _ in range(3000):
            acc = generator.randint(-model.ACC_LIMIT, model.ACC_LIMIT)
            query_scale = generator.getrandbits(16)
            key_scale = model.bf16_pack(generator.getrandbits(1), 268 - (query_scale >> 7 & 0xFF)
                                        + generator.randint(-150, 150), generator.getrandbits(7))
            expected = fraction_epilogue(acc, query_scale, key_scale)
            self.assertEqual(model.epilogue(acc, query_scale, key_scale), expected)


class StreamTest(unittest.TestCase):

    def test_beat_order(self):
        queries = [([0] * 128, 0x3F80) for _ in range(64)]
        keys = [([0] * 128, 0x3F80) for _ in range(16)]
        queries[29] = ([1] + [0] * 127, 0x3F80)
        keys[7] = ([3] + [0] * 127, 0x3F80)
        beats, saturated = model.score_block(queries, keys)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[16 * 3 + 7], 0x4040 << 80)
        self.assertEqual(sum(1 for beat in beats if beat), 1)
        self.assertEqual(saturated, 0)

    def test_block_scores(self):
        generator = random.Random(15)
        queries = [model.token(random_elements(generator, 127, 4)) for _ in range(64)]
        keys = [model.token(random_elements(generator, 120, 4)) for _ in range(16)]
        beats, _ = model.score_block([(q.values, q.scale) for q in queries], [(k.values, k.scale) for k in keys])
        for number in generator.sample(range(128), 16):
            row, column = divmod(number, 16)
            for tile in range(8):
                query = queries[8 * row + tile]
                acc = model.dot(query.values, keys[column].values)
                score = model.epilogue(acc, query.scale, keys[column].scale)[0]
                self.assertEqual((beats[number] >> (16 * tile)) & 0xFFFF, score)

    def test_stream(self):
        generator = random.Random(16)
        projection = [(random_elements(generator, 127, 5), True) for _ in range(130)]
        projection.insert(5, ([0x7F7F] * 128, False))
        projection.insert(70, ([0x7F7F] * 128, True))
        cache_read = [model.token(random_elements(generator, 127, 5))[:2] for _ in range(80)]
        cache_read[3] = model.token([0x7F7F] * 128)[:2]
        result = model.stream(projection, cache_read, [2, 3])
        self.assertEqual(len(result.cache_write), 1)
        self.assertEqual(len(result.scores), 5 * 128)
        self.assertEqual([number for number, (_, last) in enumerate(result.scores) if last], [255, 639])
        self.assertEqual(result.status, model.SCALE_SATURATED | model.SCORE_SATURATED)
        first_queries = [model.token(elements)[:2] for elements, is_query in projection if is_query][:64]
        beats, _ = model.score_block(first_queries, cache_read[:16])
        self.assertEqual(result.scores[:128], [(beat, 0) for beat in beats])

    def test_key_blocks_zero(self):
        projection = [([0x3F80] * 128, True)] * 64
        cache_read = [([1] * 128, 0x3F80)] * 48
        result = model.stream(projection, cache_read, 0)
        self.assertEqual(len(result.scores), 3 * 128)
        self.assertFalse(any(last for _, last in result.scores))

    def test_beats(self):
        generator = random.Random(17)
        values = [generator.randint(-7, 7) for _ in range(128)]
        self.assertEqual(model.cache_values(model.cache_beats(values)), values)
        elements = [generator.getrandbits(16) for _ in range(128)]
        beats = model.projection_beats(elements)
        self.assertEqual((beats[1] >> 16 * 3) & 0xFFFF, elements[35])
        self.assertEqual(model.cache_beats([-1] + [0] * 127)[0], 0xF)


if __name__ == "__main__":
    unittest.main(verbosity=2)
