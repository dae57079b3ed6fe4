# Markaryd-GEMV reference model

import itertools

BEAT = 64
PAIR = 2 * BEAT
TILE_WORDS = 64
SIGN_WORDS = 2 * TILE_WORDS
CODES_PER_FLIT = 8
WEIGHTS_PER_CODE = 8
TABLE_ENTRIES = 256
ACT_BITS = 12
ACT_MIN = -(1 << (ACT_BITS - 1))
ACT_MAX = (1 << (ACT_BITS - 1)) - 1
IN_BEAT_STRIDES = (32, 16, 8, 4, 2, 1)
MAX_VEC_LEN = 4096
MAX_ROWS = 4096


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def parity(value):
    return bin(value).count("1") & 1


# Sign flip and butterflies

def sign_flip(elements, sign_word):
    return [-x if (sign_word >> i) & 1 else x for i, x in enumerate(elements)]


def butterfly(values, stride):
    out = list(values)
    for i in range(len(values)):
        if not i & stride:
            a = values[i]
            b = values[i + stride]
            out[i] = a + b
            out[i + stride] = a - b
    return out


def in_beat_stages(values):
    stages = []
    for stride in IN_BEAT_STRIDES:
        values = butterfly(values, stride)
        stages.append(values)
    return stages


def pair_stage(first, second):
    total = [a + b for a, b in zip(first, second)]
    difference = [a - b for a, b in zip(first, second)]
    return total, difference


def wht_128(values):
    first = in_beat_stages(values[:BEAT])[-1]
    second = in_beat_stages(values[BEAT:])[-1]
    total, difference = pair_stage(first, second)
    return total + difference


# Rounding and saturation

def round_shift(value):
    quotient = value >> 3
    remainder = value & 7
    if remainder > 4 or (remainder == 4 and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(ACT_MIN, min(ACT_MAX, value))


def scale(value):
    return saturate(round_shift(value))


# Rotation of a vector

def rotate_pair(first_beat, second_beat, first_signs, second_signs):
    flipped = sign_flip(first_beat, first_signs) + sign_flip(second_beat, second_signs)
    transformed = wht_128(flipped)
    return [scale(y) for y in transformed[:BEAT]], [scale(y) for y in transformed[BEAT:]]


def sign_word_index(tile, beat):
    return tile * TILE_WORDS + beat


def rotate_vector(elements, sign_words, tile):
    words = []
    for first in range(0, len(elements) // BEAT, 2):
        second = first + 1
        total, difference = rotate_pair(
            elements[first * BEAT:second * BEAT],
            elements[second * BEAT:(second + 1) * BEAT],
            sign_words[sign_word_index(tile, first)],
            sign_words[sign_word_index(tile, second)])
        words.append(total)
        words.append(difference)
    return words


# Link and buffer words

def pack(values, bits):
    mask = (1 << bits) - 1
    word = 0
    for i, value in enumerate(values):
        word |= (value & mask) << (bits * i)
    return word


def unpack(word, bits, count):
    return [to_signed(word >> (bits * i), bits) for i in range(count)]


def beat_word(elements):
    return pack(elements, 8)


def beat_elements(word):
    return unpack(word, 8, BEAT)


def act_word(values):
    return pack(values, ACT_BITS)


def act_values(word):
    return unpack(word, ACT_BITS, BEAT)


def flit_codes(flit):
    return [(flit >> (16 * k)) & 0xFFFF for k in range(CODES_PER_FLIT)]


# Magnitude table

# Padding entries 227 to 255 as 2a_j, from the E8P12 codebook, version 1, of
# the QuIP# reference implementation ("QuIP#: Even Better LLM Quantization with
# Hadamard Incoherence and Lattice Codebooks", section on the E8P codebook).
# They are a fixed choice, not a rule, so they are typed in.
PADDING_HALVES = (
    (3, 1, 1, 1, 3, 3, 3, 3), (1, 3, 1, 1, 3, 3, 3, 3), (1, 1, 3, 1, 3, 3, 3, 3),
    (1, 1, 1, 3, 3, 3, 3, 3), (3, 3, 3, 1, 3, 3, 1, 1), (3, 3, 3, 1, 3, 1, 3, 1),
    (3, 3, 3, 1, 1, 3, 3, 1), (3, 3, 3, 1, 3, 1, 1, 3), (3, 3, 3, 1, 1, 3, 1, 3),
    (3, 3, 3, 1, 1, 1, 3, 3), (3, 3, 1, 3, 3, 3, 1, 1), (3, 3, 1, 3, 3, 1, 3, 1),
    (3, 3, 1, 3, 1, 3, 3, 1), (3, 3, 1, 3, 3, 1, 1, 3), (3, 3, 1, 3, 1, 3, 1, 3),
    (3, 3, 1, 3, 1, 1, 3, 3), (3, 1, 3, 3, 3, 3, 1, 1), (3, 1, 3, 3, 3, 1, 3, 1),
    (3, 1, 3, 3, 1, 3, 3, 1), (3, 1, 3, 3, 3, 1, 1, 3), (3, 1, 3, 3, 1, 3, 1, 3),
    (1, 3, 3, 3, 1, 1, 3, 3), (1, 3, 3, 3, 3, 3, 1, 1), (1, 3, 3, 3, 3, 1, 3, 1),
    (1, 3, 3, 3, 1, 3, 3, 1), (1, 3, 3, 3, 3, 1, 1, 3), (1, 3, 3, 3, 1, 3, 1, 3),
    (1, 1, 3, 3, 1, 3, 3, 3), (3, 3, 1, 1, 3, 3, 3, 1),
)
SMALL_NORM_QUARTERS = 40


def squared_norm_quarters(magnitudes):
    return sum((2 * m + 1) ** 2 for m in magnitudes)


def table_word(magnitudes):
    return sum(m << (2 * j) for j, m in enumerate(magnitudes))


def magnitude_table():
    # itertools.product counts with m_0 as the most significant digit
    small = [vector for vector in itertools.product(range(3), repeat=WEIGHTS_PER_CODE)
             if squared_norm_quarters(vector) <= SMALL_NORM_QUARTERS]
    padding = [tuple((h - 1) // 2 for h in halves) for halves in PADDING_HALVES]
    return small + padding


MAGNITUDE_TABLE = magnitude_table()


# Code decode

# Sign byte bit of coordinates 1 to 7. The sign of coordinate 0 is inferred.
SIGN_BITS = (4, 1, 5, 2, 6, 3, 7)


def code_fields(code):
    return (code >> 8) & 0xFF, code & 0xFF


def code_offset(code):
    _, sign_byte = code_fields(code)
    return parity(sign_byte)


def code_signs(code, table=MAGNITUDE_TABLE):
    index, sign_byte = code_fields(code)
    signs = [parity(sign_byte >> 1)] + [(sign_byte >> bit) & 1 for bit in SIGN_BITS]
    signs[7] ^= sum(table[index]) & 1
    return signs


def encode_code(index, signs, offset, table=MAGNITUDE_TABLE):
    # Bit j of signs is s_j for j from 1 to 7. Bit 0 is ignored, because
    # s_0 follows from the others, and b_0 is left to set the offset.
    sign_byte = 0
    for j, bit in enumerate(SIGN_BITS, 1):
        value = (signs >> j) & 1
        if j == 7:
            value ^= sum(table[index]) & 1
        sign_byte |= value << bit
    sign_byte |= offset ^ parity(sign_byte)
    return (index << 8) | sign_byte


def lattice_point_halves(code, table=MAGNITUDE_TABLE):
    index, _ = code_fields(code)
    signs = code_signs(code, table)
    return [(1 - 2 * s) * (2 * m + 1) for s, m in zip(signs, table[index])]


def decode_code(code, table=MAGNITUDE_TABLE):
    offset = code_offset(code)
    return [2 * c + (1 - 2 * offset) for c in lattice_point_halves(code, table)]


def flit_weights(flit, table=MAGNITUDE_TABLE):
    weights = []
    for code in flit_codes(flit):
        weights.extend(decode_code(code, table))
    return weights


# Dot product and accumulation

def beat_sum(flit, activations, table=MAGNITUDE_TABLE):
    return sum(w * a for w, a in zip(flit_weights(flit, table), activations))


def row_sums(flits, act_words, rows, table=MAGNITUDE_TABLE):
    beats = len(act_words)
    sums = []
    for row in range(rows):
        total = 0
        for beat in range(beats):
            total = to_signed(total + beat_sum(flits[row * beats + beat], act_words[beat], table), 32)
        sums.append(total)
    return sums


def result_word(row, total):
    return ((row & 0xFFF) << 32) | (total & 0xFFFFFFFF)


# Whole vector

def check_config(vec_len, rows, tile):
    if vec_len % PAIR or not PAIR <= vec_len <= MAX_VEC_LEN:
        raise ValueError(f"illegal vector length {vec_len}")
    if not 1 <= rows <= MAX_ROWS:
        raise ValueError(f"illegal row count {rows}")
    if tile not in (0, 1):
        raise ValueError(f"illegal sign tile {tile}")


def run_vector(vec_len, rows, tile, sign_words, elements, flits, table=MAGNITUDE_TABLE):
    check_config(vec_len, rows, tile)
    if len(elements) != vec_len or len(sign_words) != SIGN_WORDS:
        raise ValueError("vector or sign store size does not match the configuration")
    if len(flits) != rows * vec_len // BEAT:
        raise ValueError("flit count does not match the configuration")
    rotated = rotate_vector(elements, sign_words, tile)
    sums = row_sums(flits, rotated, rows, table)
    results = [result_word(row, total) for row, total in enumerate(sums)]
    return rotated, results


# Code-link overrun flag (STATUS bit 10)

def overrun_edge(credit_edges, flit_edges):
    """Edge at which code_overrun sets, or None. Edges count from the same
    origin after the last core reset: credits as launched by the block, flits
    as sampled by it."""
    credits = sorted(credit_edges)
    flits = 0
    for edge in sorted(flit_edges):
        flits += 1
        usable = sum(1 for launch in credits if launch <= edge - 2)
        if flits > usable:
            return edge + 1
    return None


def overrun_counters(sends_flit, pops_flit, last_edge, depth=8):
    """The landing FIFO edge by edge after a core reset, with the flag taken
    from its counters (flits held, credits not yet launched, the last two
    launches). sends_flit(edge, launched) tells whether a flit is sampled at
    the edge, given whether a credit is launched there, and pops_flit(edge)
    whether the head leaves. Returns the credit edges, the flit edges and the
    edge at which the flag sets, or None."""
    owed, held, sampled, launched, launched_before = depth, 0, 0, 0, 0
    credit_edges, flit_edges, flag_edge = [], [], None
    for edge in range(1, last_edge + 1):
        if flag_edge is None and sampled and held + owed + launched + launched_before >= depth:
            flag_edge = edge
        send = owed != 0
        pop = held != 0 and pops_flit(edge)
        if send:
            credit_edges.append(edge)
        owed += pop - send
        held += sampled - pop
        launched_before, launched = launched, int(send)
        sampled = int(sends_flit(edge, send))
        if sampled:
            flit_edges.append(edge)
    return credit_edges, flit_edges, flag_edge

