# ============================================================================
# wge_model.py    Bit-exact reference model of the weight-gradient engine
# ============================================================================
"""Reference model of Briarwood-WGE.

Follows the Briarwood-WGE interface specification: operand beats (section 4),
drain beats (section 5), numerics (section 8) and the lane's stream words
(section 9.1). Standard library only.
"""

LANES = 8                       # lane k owns output channels 32k..32k+31
CHANNELS = 32                   # channels of one lane's slice and of a tile row
BEAT_CHANNELS = 16              # BF16 channels in one 256-bit operand beat
PRODUCTS = 4                    # products per lane per cycle, the lane's default

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NEG_ZERO = 0x80000000

END_WORD = 1 << 33

REG_ID = 0x00
REG_SHAPE = 0x04
REG_CONTROL = 0x08
REG_STATUS = 0x0C
REG_THERMAL = 0x10
REG_SUPPLY = 0x14
REG_CODES = 0x18

RESET_VALUES = {
    REG_ID:      0x57474501,
    REG_SHAPE:   0x00FF2020,
    REG_CONTROL: 0x00000000,
    REG_STATUS:  0x00000000,
    REG_THERMAL: 0x00007F7F,
    REG_SUPPLY:  0x00008080,
    REG_CODES:   0x00000000,
}


# ----------------------------------------------------------------------------
# Operand classes
# ----------------------------------------------------------------------------

def bf16_is_zero(value):
    """+0, -0 and subnormals are zeros, which the compressors drop."""
    return (value >> 7) & 0xFF == 0


def _bf16_parts(value):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    return sign, exponent, fraction


def _fp32_parts(value):
    sign = (value >> 31) & 1
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    return sign, exponent, fraction


def fp32_is_nan(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7FFFFF != 0


def fp32_is_inf(value):
    return value & 0x7FFFFFFF == FP32_POS_INF


def fp32_is_zero(value):
    """Zero, or a subnormal, which the engine never holds and reads as zero."""
    return (value >> 23) & 0xFF == 0


# ----------------------------------------------------------------------------
# Rounding and packing
# ----------------------------------------------------------------------------

def _pack(sign, magnitude, exponent):
    """FP32 of (-1)^sign * magnitude * 2^exponent, magnitude > 0.

    Rounds to a 24-bit significand, ties to even, with an unbounded exponent;
    then a result of 2^128 or more is infinite and one below 2^-126 is zero
    with its sign.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 23 + 127
    if biased >= 0xFF:
        return (sign << 31) | FP32_POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def _fp32_value(value):
    """(sign, magnitude, exponent) of a finite nonzero FP32."""
    sign, exponent, fraction = _fp32_parts(value)
    return sign, (1 << 23) | fraction, exponent - 127 - 23


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def bf16_product(g_value, a_value):
    """FP32 of the product of two nonzero BF16 operands (section 8)."""
    g_sign, g_exponent, g_fraction = _bf16_parts(g_value)
    a_sign, a_exponent, a_fraction = _bf16_parts(a_value)
    if g_exponent == 0 or a_exponent == 0:
        raise ValueError("zero or subnormal operands are dropped before the product")
    sign = g_sign ^ a_sign
    if (g_exponent == 0xFF and g_fraction) or (a_exponent == 0xFF and a_fraction):
        return FP32_NAN
    if g_exponent == 0xFF or a_exponent == 0xFF:
        return (sign << 31) | FP32_POS_INF
    magnitude = ((1 << 7) | g_fraction) * ((1 << 7) | a_fraction)
    exponent = (g_exponent - 127 - 7) + (a_exponent - 127 - 7)
    # 16 significant bits: exact, so only the range can change it
    top = magnitude.bit_length() - 1 + exponent
    if top >= 128:
        return (sign << 31) | FP32_POS_INF
    if top < -126:
        return sign << 31
    return _pack(sign, magnitude, exponent)


def fp32_add(x, y):
    """FP32 sum of the engine's adder (section 8)."""
    if fp32_is_nan(x) or fp32_is_nan(y):
        return FP32_NAN
    if fp32_is_inf(x) and fp32_is_inf(y):
        return x if x == y else FP32_NAN
    if fp32_is_inf(x):
        return x
    if fp32_is_inf(y):
        return y
    x_zero = fp32_is_zero(x)
    y_zero = fp32_is_zero(y)
    if x_zero and y_zero:
        # IEEE 754 round to nearest: -0 only when both terms are -0
        return FP32_NEG_ZERO if (x >> 31) & (y >> 31) else 0
    if x_zero:
        return y
    if y_zero:
        return x
    x_sign, x_magnitude, x_exponent = _fp32_value(x)
    y_sign, y_magnitude, y_exponent = _fp32_value(y)
    exponent = min(x_exponent, y_exponent)
    total = ((-1) ** x_sign) * (x_magnitude << (x_exponent - exponent)) \
        + ((-1) ** y_sign) * (y_magnitude << (y_exponent - exponent))
    if total == 0:
        return 0
    return _pack(1 if total < 0 else 0, abs(total), exponent)


# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

class Token:
    """One token: 32 activation channels and 32 gradient channels per lane (BF16 bits)."""

    def __init__(self, activations, gradients):
        if len(activations) != CHANNELS or len(gradients) != LANES:
            raise ValueError("a token has 32 activations and eight lanes of 32 gradients")
        if any(len(lane) != CHANNELS for lane in gradients):
            raise ValueError("each lane's gradient slice has 32 channels")
        self.activations = [value & 0xFFFF for value in activations]
        self.gradients = [[value & 0xFFFF for value in lane] for lane in gradients]


class Batch:
    """Tokens with the tile shape and active lane mask that the engine applies to them."""

    def __init__(self, rows, columns, mask, tokens):
        if not (1 <= rows <= 32 and 1 <= columns <= 32 and 1 <= mask <= 0xFF):
            raise ValueError("rows and columns are 1..32 and the lane mask is not zero")
        if not tokens:
            raise ValueError("a batch holds at least one token")
        self.rows = rows
        self.columns = columns
        self.mask = mask
        self.tokens = list(tokens)

    def active_lanes(self):
        return [lane for lane in range(LANES) if (self.mask >> lane) & 1]

    def shape_word(self):
        return (self.mask << 16) | (self.columns << 8) | self.rows


def zero_tile():
    return [[0] * CHANNELS for _ in range(CHANNELS)]


def accumulate(batch):
    """Each lane's 32x32 tile after the batch (FP32 bits); inactive lanes stay zero."""
    tiles = [zero_tile() for _ in range(LANES)]
    for token in batch.tokens:
        columns = [j for j in range(batch.columns) if not bf16_is_zero(token.activations[j])]
        for lane in batch.active_lanes():
            tile = tiles[lane]
            gradient = token.gradients[lane]
            for i in range(batch.rows):
                if bf16_is_zero(gradient[i]):
                    continue
                for j in columns:
                    tile[i][j] = fp32_add(tile[i][j], bf16_product(gradient[i], token.activations[j]))
    return tiles


def _beat(values):
    data = 0
    for channel, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * channel)
    return data


def operand_beats(batch):
    """The batch's operand beats as (data, last), section 4.2."""
    beats = []
    for token in batch.tokens:
        for first in range(0, batch.columns, BEAT_CHANNELS):
            beats.append(_beat(token.activations[first:first + BEAT_CHANNELS]))
        for lane in batch.active_lanes():
            for first in range(0, batch.rows, BEAT_CHANNELS):
                beats.append(_beat(token.gradients[lane][first:first + BEAT_CHANNELS]))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def drain_beats(batch, tiles=None):
    """The batch's drain beats as (data, last), section 5.1."""
    tiles = accumulate(batch) if tiles is None else tiles
    count = batch.rows * batch.columns
    beats = []
    for index in range(count):
        i, j = divmod(index, batch.columns)
        data = 0
        for lane in batch.active_lanes():
            data |= tiles[lane][i][j] << (32 * lane)
        beats.append((data, index == count - 1))
    return beats


def tokens_from_beats(beats, rows, columns, mask):
    """Tokens of one batch from its operand beats (data, last); channels past the shape read as zero."""
    lanes = [lane for lane in range(LANES) if (mask >> lane) & 1]
    activation_beats = -(-columns // BEAT_CHANNELS)
    gradient_beats = -(-rows // BEAT_CHANNELS)
    size = activation_beats + len(lanes) * gradient_beats
    if len(beats) % size:
        raise ValueError("the beats do not make whole tokens")
    tokens = []
    for first in range(0, len(beats), size):
        group = [data for data, _ in beats[first:first + size]]
        channels = [(group[c // BEAT_CHANNELS] >> (16 * (c % BEAT_CHANNELS))) & 0xFFFF for c in range(CHANNELS)]
        activations = [channels[c] if c < columns else 0 for c in range(CHANNELS)]
        gradients = [[0] * CHANNELS for _ in range(LANES)]
        for place, lane in enumerate(lanes):
            base = activation_beats + place * gradient_beats
            for c in range(rows):
                gradients[lane][c] = (group[base + c // BEAT_CHANNELS] >> (16 * (c % BEAT_CHANNELS))) & 0xFFFF
        tokens.append(Token(activations, gradients))
    return tokens


def drain_from_beats(beats, rows, columns, mask):
    """Drain beats for an operand beat stream of one batch, with its tile shape and lane mask."""
    return drain_beats(Batch(rows, columns, mask, tokens_from_beats(beats, rows, columns, mask)))


# ----------------------------------------------------------------------------
# Lane stream words (section 9.1)
# ----------------------------------------------------------------------------

def compress(values, width):
    """Header and data words of one vector; channels at or above width are ignored."""
    nonzero = [(c, values[c]) for c in range(width) if not bf16_is_zero(values[c])]
    bitmap = 0
    for c, _ in nonzero:
        bitmap |= 1 << c
    words = [bitmap]
    for first in range(0, len(nonzero), 4):
        word = 0
        for slot, (_, value) in enumerate(nonzero[first:first + 4]):
            word |= value << (16 * slot)
        words.append(word)
    return words


def lane_streams(batch, lane):
    """(activation words, gradient words) that lane receives for the batch, end words included."""
    activation_words = []
    gradient_words = []
    for token in batch.tokens:
        activation_words += compress(token.activations, batch.columns)
        gradient_words += compress(token.gradients[lane], batch.rows)
    return activation_words + [END_WORD], gradient_words + [END_WORD]


def lane_drain(batch, lane, tiles=None):
    """The lane's drain words for the batch, section 9.3."""
    tiles = accumulate(batch) if tiles is None else tiles
    return [tiles[lane][i][j] for i in range(batch.rows) for j in range(batch.columns)]


# ----------------------------------------------------------------------------
# Issue count of the plan's matcher
# ----------------------------------------------------------------------------

def bank_of(j):
    return (j >> 1) & 3


def issue_cycles(activations, gradient, rows, columns, products=PRODUCTS):
    """Issue cycles of one token in one lane under the longest conflict-free prefix rule.

    Products of a group may share a bank only in the same word; a group after a
    conflict starts at the product that waited. One bubble per token; stalls for
    read-after-write hazards are not counted.
    """
    columns_used = [j for j in range(columns) if not bf16_is_zero(activations[j])]
    cycles = 1
    for i in range(rows):
        if bf16_is_zero(gradient[i]) or not columns_used:
            continue
        place = 0
        while place < len(columns_used):
            taken = {}
            count = 0
            for j in columns_used[place:place + products]:
                word = j >> 3
                if taken.get(bank_of(j), word) != word:
                    break
                taken[bank_of(j)] = word
                count += 1
            place += count
            cycles += 1
    return cycles
