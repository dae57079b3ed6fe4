#!/usr/bin/env python3
# Reference model self-check

import fractions
import itertools
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gemv_model as model

FIXTURES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "fixtures"

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"    FAIL {message}")
    return condition


def sylvester(size):
    matrix = numpy.array([[1]], dtype=numpy.int64)
    while matrix.shape[0] < size:
        matrix = numpy.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


def reference_scale(value):
    return max(-2048, min(2047, round(fractions.Fraction(value, 8))))


def check_transform(rng):
    hadamard = sylvester(model.PAIR)
    vectors = [[rng.randrange(-128, 129) for _ in range(model.PAIR)] for _ in range(300)]
    vectors += [[128] * model.PAIR, [-128] * model.PAIR]
    vectors += [list(128 * hadamard[row]) for row in (0, 1, 63, 64, 77, 127)]
    for vector in vectors:
        wanted = list(hadamard @ numpy.array(vector, dtype=numpy.int64))
        if not expect(model.wht_128(vector) == wanted, f"WHT differs from H_128 x for {vector[:4]}..."):
            return

    # Run sign flip, transform and scaling against exact rationals
    for _ in range(100):
        elements = [rng.randrange(-128, 128) for _ in range(model.PAIR)]
        first_signs = rng.getrandbits(64)
        second_signs = rng.getrandbits(64)
        flipped = numpy.array([-x if ((first_signs | second_signs << 64) >> i) & 1 else x
                               for i, x in enumerate(elements)], dtype=numpy.int64)
        wanted = [reference_scale(int(y)) for y in hadamard @ flipped]
        total, difference = model.rotate_pair(elements[:64], elements[64:], first_signs, second_signs)
        if not expect(total + difference == wanted, "rotated pair differs from rounded H_128 x"):
            return

    # Check the stage widths of the plan at the extreme input
    widths = (10, 11, 12, 13, 14, 15)
    for values in ([128] * model.BEAT, [-128] * model.BEAT):
        for stride, width, stage in zip(model.IN_BEAT_STRIDES, widths, model.in_beat_stages(values)):
            limit = 1 << (width - 1)
            expect(all(-limit <= v < limit for v in stage), f"stride {stride} output exceeds {width} bits")
    expect(max(abs(v) for v in model.wht_128([128] * model.PAIR)) == 16384, "pair stage peak is not 16384")


def check_rounding():
    cases = [
        (4, 0), (12, 2), (20, 2), (28, 4),
        (-4, 0), (-12, -2), (-20, -2), (-28, -4),
        (3, 0), (5, 1), (-3, 0), (-5, -1), (8, 1), (-8, -1), (0, 0),
        (16372, 2046), (16379, 2047), (16380, 2047), (16384, 2047),
        (-16380, -2048), (-16384, -2048), (-16388, -2048),
    ]
    for value, wanted in cases:
        expect(model.scale(value) == wanted, f"scale({value}) = {model.scale(value)}, expected {wanted}")
    expect(model.round_shift(16380) == 2048, "16380 / 8 does not round to 2048 before saturation")
    expect(model.round_shift(-12) == -2, "-12 / 8 does not round to -2")

    # Sweep the whole pair stage range
    mismatches = [y for y in range(-16384, 16385) if model.scale(y) != reference_scale(y)]
    expect(not mismatches, f"rounding differs from exact half-to-even at {mismatches[:5]}")


def check_table():
    table = model.MAGNITUDE_TABLE
    expect(len(table) == 256, f"table has {len(table)} entries")
    expect(len(set(table)) == len(table), "table entries repeat")
    expect(table[0] == (0,) * 8, "entry 0 is not all halves")
    expect(all(max(entry) <= 2 for entry in table), "table holds a magnitude of 7/2")

    # Check that entries 0 to 226 are the whole ball of norm^2 10, in lexicographic order
    small = table[:227]
    expect(all(model.squared_norm_quarters(entry) <= 40 for entry in small),
           "entries 0 to 226 are not all of norm^2 up to 10")
    expect(all(a < b for a, b in zip(small, small[1:])), "entries 0 to 226 are not in ascending order")
    ball = sum(1 for entry in itertools.product(range(4), repeat=8) if model.squared_norm_quarters(entry) <= 40)
    expect(ball == 227, f"the ball of norm^2 10 holds {ball} vectors, expected 227")

    # Check the padding entries
    padding = table[227:]
    expect(all(sorted(entry) == [0, 0, 0, 1, 1, 1, 1, 1] for entry in padding),
           "entries 227 to 255 are not five magnitudes of 3/2 and three of 1/2")

    # Compare entries worked out by hand
    entries = {
        1: (0, 0, 0, 0, 0, 0, 0, 1),
        2: (0, 0, 0, 0, 0, 0, 0, 2),
        8: (0, 0, 0, 0, 0, 1, 0, 0),
        147: (0, 2, 1, 0, 0, 0, 0, 0),
        148: (1, 0, 0, 0, 0, 0, 0, 0),
        163: (1, 0, 0, 0, 1, 1, 0, 0),
        219: (2, 0, 0, 0, 0, 0, 0, 0),
        226: (2, 1, 0, 0, 0, 0, 0, 0),
    }
    for index, wanted in entries.items():
        expect(table[index] == wanted, f"entry {index} is {table[index]}, expected {wanted}")


def check_lattice():
    bad_points = []
    bad_weights = []
    bad_encodings = []
    vectors = set()
    for code in range(1 << 16):
        point = model.lattice_point_halves(code)
        if not (all(c & 1 for c in point) and sum(point) % 4 == 0):
            bad_points.append(code)
        weights = model.decode_code(code)
        # The table holds no magnitude 7/2, so weights stay within -11..11
        if not all(w & 1 and -11 <= w <= 11 for w in weights):
            bad_weights.append(code)
        vectors.add(tuple(weights))
        signs = sum(s << j for j, s in enumerate(model.code_signs(code)))
        if model.encode_code(code >> 8, signs, model.code_offset(code)) != code:
            bad_encodings.append(code)
    expect(not bad_points, f"{len(bad_points)} codes decode outside E8, first {bad_points[:4]}")
    expect(not bad_weights, f"{len(bad_weights)} codes give a weight that is even or out of range")
    expect(len(vectors) == 1 << 16, f"codes decode to only {len(vectors)} distinct vectors")
    expect(not bad_encodings, f"{len(bad_encodings)} codes do not encode back, first {bad_encodings[:4]}")


def check_hand_worked_code():
    # Index 163 is (1, 0, 0, 0, 1, 1, 0, 0), magnitude sum odd
    cases = [
        (0xA300, [7, 3, 3, 3, 7, 7, 3, -1]),
        (0xA301, [5, 1, 1, 1, 5, 5, 1, -3]),
        (0xA302, [-7, 1, -3, 1, 5, 5, 1, -3]),
        (0xA303, [-5, 3, -1, 3, 7, 7, 3, -1]),
        (0xA308, [-7, 1, 1, 1, 5, 5, -3, -3]),
        (0xA310, [-7, -3, 1, 1, 5, 5, 1, -3]),
        (0xA320, [-7, 1, 1, -3, 5, 5, 1, -3]),
        (0xA37E, [7, -1, -1, -1, -5, -5, -1, -1]),
        (0xA380, [-7, 1, 1, 1, 5, 5, 1, 1]),
        (0xA381, [-5, 3, 3, 3, 7, 7, 3, 3]),
        (0xA3FE, [-7, -3, -3, -3, -7, -7, -3, 1]),
        (0xA3FF, [-5, -1, -1, -1, -5, -5, -1, 3]),
    ]
    for code, wanted in cases:
        weights = model.decode_code(code)
        expect(weights == wanted, f"code {code:04x} decodes to {weights}, expected {wanted}")


def read_fixture(name, key_base):
    path = FIXTURES / name
    if not expect(path.is_file(), f"fixture {name} is missing"):
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 9:
                raise ValueError
            rows.append((int(fields[0], key_base), [int(field) for field in fields[1:]]))
        except ValueError:
            expect(False, f"{name} line {number} does not parse: {line!r}")
    expect(rows, f"fixture {name} holds no entries")
    return rows


def check_fixtures():
    table_rows = read_fixture("e8p12_table.txt", 10)
    for index, halves in table_rows:
        wanted = tuple((h - 1) // 2 for h in halves)
        entry = model.MAGNITUDE_TABLE[index]
        expect(entry == wanted, f"table entry {index} is {[2 * m + 1 for m in entry]}, published {halves}")

    code_rows = read_fixture("e8p12_codes.txt", 16)
    for code, wanted in code_rows:
        weights = model.decode_code(code)
        expect(weights == wanted, f"code {code:04x} decodes to {weights}, published {wanted}")
    print(f"    {len(table_rows)} table entries and {len(code_rows)} codes compared")


def check_dot_product(rng):
    for _ in range(50):
        flit = rng.getrandbits(128)
        activations = [rng.randrange(-2048, 2048) for _ in range(model.BEAT)]
        weights = numpy.array([model.decode_code((flit >> (16 * (lane // 8))) & 0xFFFF)[lane % 8]
                               for lane in range(model.BEAT)], dtype=numpy.int64)
        wanted = int(weights @ numpy.array(activations, dtype=numpy.int64))
        if not expect(model.beat_sum(flit, activations) == wanted, f"beat sum differs for flit {flit:032x}"):
            return
    expect(64 * 64 * 15 * 2048 < 1 << 27, "a 4096-element row can exceed 28 bits")
    expect(model.result_word(3, -1) == 0x003FFFFFFFF, "result packing of a negative sum is wrong")
    expect(model.result_word(4095, -(1 << 31)) == 0xFFF80000000, "result packing at the limits is wrong")
    expect(model.result_word(0, 5) == 0x00000000005, "result packing of row 0 is wrong")


class LegalSender:
    """Answers each credit 2 to 5 edges after its launch, at any rate"""

    def __init__(self, rng):
        self.rng = rng
        self.due = []

    def __call__(self, edge, launched):
        if launched:
            self.due.append(edge + 1 + self.rng.randrange(1, 5))
        if edge in self.due:
            self.due.remove(edge)
            return True
        return False


def check_overrun(rng):
    credits = list(range(1, 9))
    expect(model.overrun_edge(credits, [1]) == 2, "a flit at the first credit's edge is not flagged")
    expect(model.overrun_edge(credits, [2]) == 3, "a flit one edge after the first credit is not flagged")
    expect(model.overrun_edge(credits, [3]) is None, "a flit two edges after the first credit is flagged")
    expect(model.overrun_edge(credits, range(3, 11)) is None, "the fastest legal sender is flagged")
    expect(model.overrun_edge(credits, range(3, 12)) == 12, "the ninth flit of eight credits is not flagged")
    expect(model.overrun_edge(credits + [20], [*range(3, 11), 21]) == 22,
           "a flit one edge after a mid-vector credit is not flagged")
    expect(model.overrun_edge(credits + [20], [*range(3, 11), 22]) is None,
           "a flit two edges after a mid-vector credit is flagged")

    # The counter form against the rule, for legal and for random senders
    mismatches = 0
    legal_flags = 0
    for trial in range(400):
        local = random.Random(trial)
        if trial % 2:
            chance = local.choice([0.05, 0.2, 0.5])
            sender = lambda edge, launched: local.random() < chance
        else:
            sender = LegalSender(local)
        pops = lambda edge: local.random() < 0.4
        credit_edges, flit_edges, flag = model.overrun_counters(sender, pops, 120)
        if trial % 2 == 0 and flag is not None:
            legal_flags += 1
        if flag != model.overrun_edge(credit_edges, flit_edges):
            mismatches += 1
    expect(legal_flags == 0, f"a legal sender sets the flag in {legal_flags} of 200 trials")
    expect(mismatches == 0, f"the counter form and the rule differ in {mismatches} of 400 trials")


def main():
    rng = random.Random(7)
    checks = [
        ("WHT against H_128", lambda: check_transform(rng)),
        ("rounding ties and saturation", check_rounding),
        ("magnitude table rule", check_table),
        ("E8 membership, weight range, distinct vectors and re-encoding of all codes", check_lattice),
        ("hand-worked code, 12 sign and offset cases", check_hand_worked_code),
        ("published table entries and codes", check_fixtures),
        ("dot product and result packing", lambda: check_dot_product(rng)),
        ("code-link overrun rule and its counter form", lambda: check_overrun(rng)),
    ]
    for name, check in checks:
        before = len(failures)
        print(f"check {name}")
        check()
        print(f"    {'ok' if len(failures) == before else 'failed'}")

    if failures:
        print(f"FAIL: {len(failures)} failed expectations")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
