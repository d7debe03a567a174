import numpy as np

QPSK, QAM16, QAM64 = 0, 1, 2

BITS_PER_AXIS = {QPSK: 1, QAM16: 2, QAM64: 3}

LEVELS = {
    QPSK: np.array([-362, 362]),
    QAM16: np.array([-486, -162, 162, 486]),
    QAM64: np.array([-553, -395, -237, -79, 79, 237, 395, 553]),
}

PREAMBLE_LEVEL = 362
GRID_RMS = 512


def bits_per_symbol(modulation):
    return 2 * BITS_PER_AXIS[modulation]


# CRC AND DESCRIPTORS

CRC_POLYNOMIAL = 0x03
CRC_WIDTH = 6

DESCRIPTOR_FIELDS = (
    ("channel", 63, 3),
    ("modem", 60, 7),
    ("start", 53, 24),
    ("length", 29, 12),
    ("modulation", 17, 2),
    ("profile", 15, 2),
    ("tag", 13, 8),
)


def crc6(value, width):
    register = 0
    for position in range(width - 1, -1, -1):
        feedback = ((register >> (CRC_WIDTH - 1)) & 1) ^ ((value >> position) & 1)
        register = (register << 1) & ((1 << CRC_WIDTH) - 1)
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def pack_descriptor(channel, modem, start, length, modulation, profile, tag):
    fields = dict(channel=channel, modem=modem, start=start, length=length,
                  modulation=modulation, profile=profile, tag=tag)
    word = 0
    for name, top, width in DESCRIPTOR_FIELDS:
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"descriptor field {name} = {value} does not fit in {width} bits")
        word |= value << (top - width + 1)
    return word | crc6(word >> 6, 58)


def unpack_descriptor(word):
    fields = {name: (word >> (top - width + 1)) & ((1 << width) - 1)
              for name, top, width in DESCRIPTOR_FIELDS}
    fields["crc_ok"] = crc6(word >> 6, 58) == (word & 0x3F)
    return fields


# GRAY MAPPING

def gray(index):
    return index ^ (index >> 1)


def symbol_bits_to_levels(bits, modulation):
    """Bits of whole symbols, I bits then Q bits, each axis MSB first."""
    per_axis = BITS_PER_AXIS[modulation]
    levels = LEVELS[modulation]
    inverse = np.zeros(1 << per_axis, dtype=int)
    for index in range(1 << per_axis):
        inverse[gray(index)] = index
    groups = np.asarray(bits, dtype=int).reshape(-1, 2, per_axis)
    weights = 1 << np.arange(per_axis - 1, -1, -1)
    codes = groups @ weights
    return levels[inverse[codes[:, 0]]] + 1j * levels[inverse[codes[:, 1]]]


def slice_axis(values, modulation):
    levels = LEVELS[modulation]
    step = levels[1] - levels[0]
    index = np.floor((np.asarray(values) - levels[0]) / step + 0.5).astype(int)
    return np.clip(index, 0, len(levels) - 1)


def slice_symbols(symbols, modulation):
    """Nearest grid point and its bits, I bits then Q bits."""
    levels = LEVELS[modulation]
    per_axis = BITS_PER_AXIS[modulation]
    index_i = slice_axis(np.real(symbols), modulation)
    index_q = slice_axis(np.imag(symbols), modulation)
    decisions = levels[index_i] + 1j * levels[index_q]
    shifts = np.arange(per_axis - 1, -1, -1)
    bits_i = (gray(index_i)[:, None] >> shifts) & 1
    bits_q = (gray(index_q)[:, None] >> shifts) & 1
    bits = np.concatenate([bits_i, bits_q], axis=1).reshape(-1)
    return decisions, bits


# DERANDOMIZER

def lfsr_sequence(seed, count):
    """Bits r of the x^15 + x^14 + 1 Fibonacci register, stage s1 in bit 0."""
    if not 0 < seed < (1 << 15):
        raise ValueError("the derandomizer seed must be a nonzero 15-bit value")
    state = seed
    out = np.zeros(count, dtype=np.uint8)
    for position in range(count):
        feedback = ((state >> 13) ^ (state >> 14)) & 1
        out[position] = feedback
        state = ((state << 1) | feedback) & 0x7FFF
    return out


def randomize(bits, seed):
    return np.asarray(bits, dtype=np.uint8) ^ lfsr_sequence(seed, len(bits))


# PAYLOAD WORDS

def pack_words(bits):
    bits = np.asarray(bits, dtype=np.uint64)
    count = (len(bits) + 31) // 32
    padded = np.zeros(count * 32, dtype=np.uint64)
    padded[:len(bits)] = bits
    weights = np.uint64(1) << np.arange(31, -1, -1, dtype=np.uint64)
    return [int(word) for word in padded.reshape(count, 32) @ weights]


# PREAMBLE PATTERNS

def preamble_symbols(pattern_bits, length):
    """Symbols +-1 +-j from two sign bits a symbol, 1 meaning negative."""
    signs = np.asarray(pattern_bits[:length], dtype=int).reshape(-1)
    sign_i = 1 - 2 * (signs >> 1 & 1)
    sign_q = 1 - 2 * (signs & 1)
    return sign_i + 1j * sign_q


def preamble_words(pattern_bits):
    """The four PREAMBLE register words of a 64-symbol pattern."""
    codes = list(pattern_bits) + [0] * (64 - len(pattern_bits))
    words = []
    for w in range(4):
        word = 0
        for code in codes[16 * w:16 * w + 16]:
            word = (word << 2) | code
        words.append(word)
    return words
