# Ibanda-AGU reference model
"""Bit-exact reference model of the Ibanda-AGU arithmetic and score stream.

BF16 values are 16-bit integers and every step uses exact integer arithmetic.
"""

from collections import namedtuple

LANES = 128
QUERIES = 64
KEYS = 16
ROWS = 8
TILES = 8
ACC_LIMIT = 6272
SQRT2_Q15 = 46341
BF16_MAX = 0x7F7F

NONFINITE = 0x01
SCALE_SATURATED = 0x02
SCALE_FLUSHED = 0x04
SCORE_SATURATED = 0x08

Quantized = namedtuple("Quantized", "values scale status amax ms es")
Token = namedtuple("Token", "values scale status")
StreamResult = namedtuple("StreamResult", "cache_write scores status")


# BF16 fields
def bf16_fields(bits):
    """Return (sign, exponent, fraction) of a BF16 pattern."""
    return (bits >> 15) & 1, (bits >> 7) & 0xFF, bits & 0x7F


def bf16_pack(sign, exponent, fraction):
    return (sign & 1) << 15 | (exponent & 0xFF) << 7 | (fraction & 0x7F)


def significand(bits):
    return 128 + (bits & 0x7F)


# Rounding
def round_half_even(numerator, denominator):
    """Round numerator / denominator (both >= 0, denominator > 0) to an integer, ties to even."""
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def _scaled(numerator, denominator, shift):
    """Return the pair (n, d) with n / d = numerator / (denominator * 2^shift)."""
    if shift >= 0:
        return numerator, denominator << shift
    return numerator << -shift, denominator


def round_significant(numerator, denominator, exponent, bits):
    """Round numerator / denominator * 2^exponent (> 0) to `bits` significant bits, ties to even.

    Returns (mantissa, power) with 2^(bits-1) <= mantissa < 2^bits; the exponent is unbounded.
    """
    top = numerator.bit_length() - denominator.bit_length()
    high, low = _scaled(numerator, denominator, top)
    if high < low:
        top -= 1
    shift = top - (bits - 1)
    high, low = _scaled(numerator, denominator, shift)
    mantissa = round_half_even(high, low)
    if mantissa == 1 << bits:
        mantissa >>= 1
        shift += 1
    return mantissa, shift + exponent


# Alignment
def align(elements):
    """Align a BF16 vector to its largest exponent.

    Returns (values, emax, nonfinite); element i is about values[i] * 2^(emax - 141).
    """
    fields = [bf16_fields(bits) for bits in elements]
    if any(exponent == 255 for _, exponent, _ in fields):
        return [0] * len(elements), 0, True
    normal = [exponent for _, exponent, _ in fields if exponent != 0]
    if not normal:
        return [0] * len(elements), 0, False
    emax = max(normal)

    values = []
    for sign, exponent, fraction in fields:
        if exponent == 0:
            values.append(0)
            continue
        magnitude = round_half_even((128 + fraction) << 7, 1 << (emax - exponent))
        values.append(-magnitude if sign else magnitude)
    return values, emax, False


# Walsh-Hadamard transform
def fwht(values):
    """Unnormalized Walsh-Hadamard transform in natural (Sylvester) order."""
    data = list(values)
    span = 1
    while span < len(data):
        for start in range(0, len(data), 2 * span):
            for index in range(start, start + span):
                upper = data[index]
                lower = data[index + span]
                data[index] = upper + lower
                data[index + span] = upper - lower
        span *= 2
    return data


# Quantizer
def quantize(rotated, emax):
    """Quantize a rotated vector to INT4 with its BF16 token scale and status bits."""
    amax = max(abs(value) for value in rotated)
    if amax == 0:
        return Quantized([0] * len(rotated), 0, 0, 0, 0, 0)

    # round amax / 7 to the step ms * 2^es
    ms, es = round_significant(amax, 7, 0, 8)

    values = []
    for value in rotated:
        numerator, denominator = _scaled(abs(value), ms, es)
        magnitude = min(7, round_half_even(numerator, denominator))
        values.append(-magnitude if value < 0 else magnitude)

    # fold sqrt(2) / 16 and the vector exponent into the scale
    mt, et = round_significant(ms * SQRT2_Q15, 1, es - 15 + emax - 141 - 4, 8)
    biased = et + 7 + 127
    if biased >= 255:
        return Quantized(values, BF16_MAX, SCALE_SATURATED, amax, ms, es)
    if biased <= 0:
        return Quantized(values, 0, SCALE_FLUSHED, amax, ms, es)
    return Quantized(values, bf16_pack(0, biased, mt), 0, amax, ms, es)


def token(elements):
    """Quantize one BF16 vector: returns Token(values, scale, status)."""
    values, emax, nonfinite = align(elements)
    if nonfinite:
        return Token([0] * len(elements), 0, NONFINITE)
    result = quantize(fwht(values), emax)
    return Token(result.values, result.scale, result.status)


# Epilogue
def epilogue(acc, query_scale, key_scale):
    """Scale an accumulator by both token scales: returns (BF16 score, saturated)."""
    _, query_exponent, query_fraction = bf16_fields(query_scale)
    _, key_exponent, key_fraction = bf16_fields(key_scale)
    if acc == 0 or query_exponent == 0 or key_exponent == 0:
        return 0, 0
    sign = 1 if acc < 0 else 0

    # round the exact product to FP32, then to BF16
    product = abs(acc) * (128 + query_fraction) * (128 + key_fraction)
    mantissa, power = round_significant(product, 1, query_exponent + key_exponent - 268, 24)
    mantissa, power = round_significant(mantissa, 1, power, 8)

    biased = power + 7 + 127
    if biased >= 255:
        return bf16_pack(sign, 0xFE, 0x7F), 1
    if biased <= 0:
        return 0, 0
    return bf16_pack(sign, biased, mantissa), 0


def dot(query_values, key_values):
    return sum(a * b for a, b in zip(query_values, key_values))


# Score blocks
def score_block(queries, keys):
    """Score 64 queries against one key block.

    queries and keys are lists of (values, scale). Returns (beats, saturated):
    beat 16r + c holds queries 8r..8r+7 against key c, query 8r+t in bits 16t+15:16t.
    """
    beats = []
    saturated = 0
    for row in range(ROWS):
        for column, (key_values, key_scale) in enumerate(keys):
            beat = 0
            for tile in range(TILES):
                query_values, query_scale = queries[TILES * row + tile]
                acc = dot(query_values, key_values)
                score, sat = epilogue(acc, query_scale, key_scale)
                beat |= score << (16 * tile)
                saturated |= sat
            beats.append(beat)
    return beats, saturated


def stream(projection, cache_read, key_blocks):
    """Model the unit from its input streams.

    projection: (elements, is_query) in arrival order. cache_read: (values, scale) keys in
    arrival order. key_blocks: key blocks per query block, one int or one per query block
    (0 means 65536). Scoring stops where complete query or key blocks run out.
    Returns StreamResult(cache_write, scores, status) with scores as (beat, last) pairs.
    """
    cache_write = []
    queries = []
    status = 0
    for elements, is_query in projection:
        result = token(elements)
        status |= result.status
        if is_query:
            queries.append((result.values, result.scale))
        else:
            cache_write.append((result.values, result.scale))

    scores = []
    next_key = 0
    for block in range(len(queries) // QUERIES):
        count = key_blocks if isinstance(key_blocks, int) else key_blocks[block]
        count = count or 65536
        block_queries = queries[QUERIES * block:QUERIES * (block + 1)]
        for index in range(count):
            if next_key + KEYS > len(cache_read):
                return StreamResult(cache_write, scores, status)
            beats, saturated = score_block(block_queries, cache_read[next_key:next_key + KEYS])
            next_key += KEYS
            if saturated:
                status |= SCORE_SATURATED
            last = index == count - 1
            for number, beat in enumerate(beats):
                scores.append((beat, int(last and number == len(beats) - 1)))
    return StreamResult(cache_write, scores, status)


# Stream beats
def int4_field(value):
    return value & 0xF


def int4_value(field):
    return field - 16 if field & 0x8 else field


def projection_beats(elements):
    """Four 512-bit beats, element 32m + j of beat m in bits 16j+15:16j."""
    beats = []
    for beat in range(4):
        word = 0
        for lane in range(32):
            word |= elements[32 * beat + lane] << (16 * lane)
        beats.append(word)
    return beats


def cache_beats(values):
    """Four 128-bit beats, dim 32m + j of beat m in bits 4j+3:4j."""
    beats = []
    for beat in range(4):
        word = 0
        for lane in range(32):
            word |= int4_field(values[32 * beat + lane]) << (4 * lane)
        beats.append(word)
    return beats


def cache_values(beats):
    return [int4_value((word >> (4 * lane)) & 0xF) for word in beats for lane in range(32)]
