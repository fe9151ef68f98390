"""Test vectors for the numeric units"""

import random
from fractions import Fraction
from pathlib import Path

import numerics as nx

VECTOR_COUNT = 2000
SEED = 20250
OUTPUT = Path(__file__).resolve().parents[1] / "tests" / "cases" / "units"

NAN_PATTERNS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF]
FP8_NAN_CODES = [0x7F, 0xFF]


def line(*fields):
    return "".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value, digits in fields)


def pattern(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def random_fp32(rng, low=1, high=254, significand_bits=24):
    """Normal FP32 with a biased exponent in [low, high] and a short or full significand."""
    bits = rng.randint(1, significand_bits) if rng.random() < 0.3 else significand_bits
    fraction = (rng.getrandbits(bits - 1) << (24 - bits)) if bits > 1 else 0
    return pattern(rng.getrandbits(1), rng.randint(low, high), fraction)


def filled(rng, edges, draw):
    """Edge vectors first, then random ones up to the target count; drop any that would overflow."""
    vectors = []
    for item in edges:
        vector = safe(item)
        if vector is not None:
            vectors.append(vector)
    while len(vectors) < VECTOR_COUNT:
        vector = safe(draw(rng))
        if vector is not None:
            vectors.append(vector)
    return vectors


def safe(make):
    if make is None:
        return None
    try:
        return make()
    except AssertionError:
        return None


# Product trees

def random_fp8(rng):
    choice = rng.random()
    if choice < 0.5:
        return nx.fp8_encode(rng.gauss(0, 4))
    if choice < 0.6:
        return rng.choice([0x00, 0x80]) | rng.randint(0, 7)
    code = rng.randint(0, 255)
    return code if not nx.fp8_is_nan(code) else 0x7E


def tree_vector(a_codes, b_codes):
    total, nan = nx.tree_sum(a_codes, b_codes)
    if nan:
        total = 0
    a_word = sum(code << (8 * n) for n, code in enumerate(a_codes))
    b_word = sum(code << (8 * n) for n, code in enumerate(b_codes))
    terms = len(a_codes)
    return lambda: line((a_word, 2 * terms), (b_word, 2 * terms), (total, 10), (int(nan), 1))


def tree_vectors(rng, terms):
    edges = [
        tree_vector([0x00] * terms, [0x00] * terms),
        tree_vector([0x80] * terms, [0x7E] * terms),
        tree_vector([0x7E] * terms, [0x7E] * terms),
        tree_vector([0xFE] * terms, [0x7E] * terms),
        tree_vector([0x01] * terms, [0x01] * terms),
        tree_vector([0x81] * terms, [0x01] * terms),
        tree_vector([0x7E, 0xFE] * (terms // 2), [0x7E] * terms),
    ]
    for position in range(terms):
        for nan_code in FP8_NAN_CODES:
            a_codes = [0x38] * terms
            a_codes[position] = nan_code
            edges.append(tree_vector(a_codes, [0x38] * terms))
            edges.append(tree_vector([0x38] * terms, a_codes))

    def draw(rng):
        a_codes = [random_fp8(rng) for _ in range(terms)]
        b_codes = [random_fp8(rng) for _ in range(terms)]
        if rng.random() < 0.05:
            rng.choice([a_codes, b_codes])[rng.randrange(terms)] = rng.choice(FP8_NAN_CODES)
        return tree_vector(a_codes, b_codes)

    return filled(rng, edges, draw)


# Fixed point to FP32

def fixed_vector(value, nan=0):
    return lambda: line((value, 10), (nan, 1), (nx.fixed_to_fp32(value, nan), 8))


def fixed_vectors(rng):
    edges = [fixed_vector(value) for value in (0, 1, -1, 2**39 - 1, -2**39, 2**24 - 1, 2**24, 2**24 + 1,
                                               2**25 + 1, 2**25 + 3, 2**25 + 2, 3 * 2**24 + 1, -(2**25 + 1),
                                               -(2**25 + 3), 2**39 - 2**15, 2**39 - 2**14)]
    edges += [fixed_vector(value, 1) for value in (0, 1, -1, 2**38)]

    def draw(rng):
        length = rng.randint(1, 39)
        value = rng.getrandbits(length) | (1 << (length - 1))
        if rng.random() < 0.2 and length > 25:
            # make the dropped bits exactly one half
            shift = length - 24
            value = (value >> shift << shift) | (1 << (shift - 1))
        if rng.random() < 0.5:
            value = -value
        return fixed_vector(value, int(rng.random() < 0.03))

    return filled(rng, edges, draw)


# FP32 add and compare

def add_vector(a, b):
    return lambda: line((a, 8), (b, 8), (nx.add(a, b), 8))


def add_vectors(rng):
    one = 0x3F800000
    tiny = pattern(0, 1, 0)
    edges = [
        add_vector(0, 0), add_vector(0, 0x80000000), add_vector(0x80000000, 0), add_vector(0x80000000, 0x80000000),
        add_vector(one, 0x80000000), add_vector(0x80000000, one), add_vector(one, 0xBF800000),
        add_vector(one, 0x33800000), add_vector(0x3F800001, 0x33800000), add_vector(one, 0x34400000),
        add_vector(one, 0xB3800000), add_vector(one, 0x33000000), add_vector(0x3F7FFFFF, 0x33800000),
        add_vector(0x3F7FFFFF, 0x33000000), add_vector(0x3FFFFFFF, 0x34000000),
        add_vector(tiny, 0x80000000), add_vector(tiny | 1, 0x80800000), add_vector(pattern(0, 2, 0), 0x80800001),
        add_vector(pattern(0, 2, 1), 0x80800000), add_vector(tiny, tiny), add_vector(0x80800000, 0x80800000),
        add_vector(0x7EFFFFFF, 0x7EFFFFFF),
    ]
    for nan in NAN_PATTERNS:
        edges += [add_vector(nan, one), add_vector(one, nan), add_vector(nan, 0), add_vector(nan, nan)]

    def draw(rng):
        choice = rng.random()
        a = random_fp32(rng)
        if choice < 0.3:
            # nearby exponents, including cancellation
            exponent = (a >> 23) & 0xFF
            b = random_fp32(rng, max(1, exponent - 3), min(254, exponent + 3))
        elif choice < 0.4:
            # exact negation, or one ulp away
            b = (a ^ 0x80000000) + rng.choice([0, 0, 1, -1])
        elif choice < 0.5:
            # an odd multiple of half an ulp of a, for ties
            exponent = (a >> 23) & 0xFF
            if exponent < 26:
                return None
            b = pattern(rng.getrandbits(1), exponent - 24, rng.getrandbits(3) << 20)
        elif choice < 0.6:
            # results near the flush limit
            a = random_fp32(rng, 1, 3)
            b = random_fp32(rng, 1, 3)
        elif choice < 0.65:
            b = rng.choice([0, 0x80000000])
        else:
            b = random_fp32(rng, 1, 253)
        return add_vector(a, b)

    return filled(rng, edges, draw)


def greater_vector(a, b):
    return lambda: line((a, 8), (b, 8), (int(nx.greater(a, b)), 1))


def greater_vectors(rng):
    one = 0x3F800000
    edges = [
        greater_vector(0, 0x80000000), greater_vector(0x80000000, 0), greater_vector(0, 0),
        greater_vector(one, one), greater_vector(one, 0xBF800000), greater_vector(0xBF800000, one),
        greater_vector(0x3F800001, one), greater_vector(one, 0x3F800001), greater_vector(0xBF800001, 0xBF800000),
        greater_vector(0xBF800000, 0xBF800001), greater_vector(0x00800000, 0), greater_vector(0x80800000, 0),
        greater_vector(0, 0x80800000), greater_vector(0x7F7FFFFF, 0xFF7FFFFF), greater_vector(0xFF7FFFFF, 0x7F7FFFFF),
    ]

    def draw(rng):
        a = random_fp32(rng)
        choice = rng.random()
        if choice < 0.2:
            b = a
        elif choice < 0.4:
            b = a + rng.choice([1, -1, 2, -2])
            if (b >> 23) & 0xFF in (0, 0xFF):
                b = a
        elif choice < 0.5:
            b = a ^ 0x80000000
        elif choice < 0.55:
            b = rng.choice([0, 0x80000000])
        elif choice < 0.75:
            b = (a & 0xFF800000) | rng.getrandbits(23)
        else:
            b = random_fp32(rng)
        if rng.random() < 0.5:
            a, b = b, a
        return greater_vector(a, b)

    return filled(rng, edges, draw)


# Multiplier

def mul_vector(a, b, out_bits):
    return lambda: line((a, 8), (b, 8), (nx.mul(a, b, out_bits), 8))


def mul_vectors(rng, b_bits, out_bits):
    one = 0x3F800000
    min_normal = 0x00800000
    edges = [
        mul_vector(0, one, out_bits), mul_vector(one, 0, out_bits), mul_vector(0x80000000, one, out_bits),
        mul_vector(0xBF800000, 0, out_bits), mul_vector(0xBF800000, 0x80000000, out_bits),
        mul_vector(one, one, out_bits), mul_vector(0xBF800000, one, out_bits),
        mul_vector(0x3F7FFFFF, min_normal, out_bits), mul_vector(0x3F800001, min_normal, out_bits),
        mul_vector(0x3F7FFFFF, 0x00800001, out_bits) if b_bits == 24 else mul_vector(0x3F7FFFFE, min_normal, out_bits),
        mul_vector(0x3FFFFFFF, 0x00000000, out_bits), mul_vector(0x3F7FFFFF, 0x3F800000, out_bits),
        mul_vector(0x3F7FFFFF, 0x3FC00000, out_bits), mul_vector(0x3F80FFFF, one, out_bits),
        mul_vector(0x3F808000, one, out_bits), mul_vector(0x3F818000, one, out_bits),
        mul_vector(0x3F808001, one, out_bits), mul_vector(0x3F7F8000, one, out_bits),
        mul_vector(0x01000001, 0x3F000000, out_bits), mul_vector(0x01000000, 0x3F000000, out_bits),
        mul_vector(0x00FFFFFF, 0x3F000000, out_bits), mul_vector(0x5E800000, 0x20000000, out_bits),
    ]
    for nan in NAN_PATTERNS:
        edges += [mul_vector(nan, one, out_bits), mul_vector(one, nan, out_bits), mul_vector(nan, 0, out_bits),
                  mul_vector(0, nan, out_bits)]
    if b_bits == 4:
        edges += [mul_vector(0x3F7F0000, nx.fp8_to_fp32(code), out_bits) for code in range(256)
                  if not nx.fp8_is_nan(code)]

    def draw(rng):
        a = random_fp32(rng)
        a_exponent = (a >> 23) & 0xFF
        choice = rng.random()
        if choice < 0.1:
            # product near 2^-126
            b_exponent = 127 - 126 - (a_exponent - 127) + rng.choice([-1, 0, 0, 1])
        elif choice < 0.2:
            b_exponent = rng.randint(1, 254)
        else:
            b_exponent = 127 - (a_exponent - 127) + rng.randint(-40, 40)
        if not 1 <= b_exponent <= 254:
            b_exponent = rng.randint(1, 254)
        b = random_fp32(rng, b_exponent, b_exponent, b_bits)
        if b_bits == 4 and rng.random() < 0.5:
            code = random_fp8(rng)
            b = nx.fp8_to_fp32(code)
        if rng.random() < 0.02:
            b = rng.choice([0, 0x80000000])
        return mul_vector(a, b, out_bits)

    return filled(rng, edges, draw)


# Conversions

def fp8_to_fp32_vectors():
    return [line((code, 2), (nx.fp8_to_fp32(code), 8)) for code in range(256)]


def bf16_vector(a):
    return lambda: line((a, 8), (nx.bf16(a), 4))


def bf16_vectors(rng):
    edges = [bf16_vector(value) for value in (
        0, 0x80000000, 0x3F800000, 0x3F808000, 0x3F818000, 0x3F808001, 0x3F807FFF, 0x3F7FFFFF, 0x3F7F8000,
        0x3F7F7FFF, 0x3FFF8000, 0x00800000, 0x00808000, 0x00818000, 0x80FFFFFF, 0x7EFF7FFF, 0xFEFF8000,
        0x7EFF8000, 0xBF808000, 0xBF818000)]
    edges += [bf16_vector(nan) for nan in NAN_PATTERNS]

    def draw(rng):
        a = random_fp32(rng, 1, 253)
        if rng.random() < 0.3:
            a = (a & 0xFFFF0000) | rng.choice([0x8000, 0x7FFF, 0x8001, 0xFFFF, 0x0000])
        return bf16_vector(a)

    return filled(rng, edges, draw)


# Exponential

def exp_vector(x):
    return lambda: line((x, 8), (nx.exp(x), 4))


def exp_vectors(rng):
    edges = [exp_vector(value) for value in (
        0, 0x80000000, 0x80800000, 0xB3800000, 0xB7800000, 0xB8000000, 0xBF800000, 0xBF317218,
        0xBF317217, 0xBF317219, 0xC3000000, 0xC2FFFFFF, 0xC3000001, 0xFF7FFFFF, 0xCB800000, 0xC2800000)]
    edges += [exp_vector(nan) for nan in NAN_PATTERNS]

    # around n = 126, where the result reaches 2^-126
    limit = nx.fp32(Fraction(126) * Fraction(65536, 94548))
    for offset in range(-40, 41):
        edges.append(exp_vector((limit + offset) | 0x80000000))

    # around every multiple of ln 2 up to 16, where n steps
    for step in range(1, 17):
        middle = nx.fp32(Fraction(step) * Fraction(65536, 94548))
        for offset in range(-3, 4):
            edges.append(exp_vector((middle + offset) | 0x80000000))

    def draw(rng):
        choice = rng.random()
        if choice < 0.5:
            magnitude = nx.fp32(Fraction(rng.randrange(0, 128 * 2**20), 2**20))
        elif choice < 0.8:
            magnitude = random_fp32(rng, 127 - 30, 127 + 6)
        elif choice < 0.9:
            magnitude = random_fp32(rng, 1, 254)
        else:
            magnitude = nx.fp32(Fraction(rng.randrange(0, 16 * 2**16), 2**16))
        return exp_vector(magnitude | 0x80000000 if magnitude or rng.random() < 0.5 else 0)

    return filled(rng, edges, draw)


# Reciprocal

def recip_vector(l):
    return lambda: line((l, 8), (nx.recip(l), 8))


def recip_vectors(rng):
    edges = [recip_vector(pattern(0, 127 + power, 0)) for power in range(31)]
    edges += [recip_vector(pattern(0, 127 + power, 0x7FFFFF)) for power in range(31)]
    edges += [recip_vector(pattern(0, 127, index << 17)) for index in range(64)]
    edges += [recip_vector(pattern(0, 127, (index << 17) | 0x1FF80)) for index in range(64)]
    edges += [recip_vector(pattern(0, 127 + power, 0x7F)) for power in range(4)]
    edges += [recip_vector(nan) for nan in NAN_PATTERNS]

    def draw(rng):
        choice = rng.random()
        if choice < 0.6:
            value = nx.fp32(Fraction(rng.randrange(2**20, 2**33), 2**20))
        elif choice < 0.8:
            value = nx.fp32(rng.randint(1, 4096))
        else:
            value = pattern(0, rng.randint(127, 127 + 30), rng.getrandbits(23))
        return recip_vector(value)

    return filled(rng, edges, draw)


def sigmoid_vectors():
    return [line((code, 2), (nx.sigmoid(code), 4)) for code in range(256)]


def write(name, vectors):
    path = OUTPUT / f"{name}.hex"
    path.write_text("\n".join(vectors) + "\n")
    print(f"unit vectors: {name:22s} {len(vectors):5d} vectors")


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    write("fp8_product_tree_8", tree_vectors(rng, 8))
    write("fp8_product_tree_4", tree_vectors(rng, 4))
    write("fixed_to_fp32", fixed_vectors(rng))
    write("fp32_add", add_vectors(rng))
    for b_bits, out_bits in ((24, 24), (8, 24), (17, 24), (4, 24), (8, 8)):
        write(f"fp_mul_{b_bits}_{out_bits}", mul_vectors(rng, b_bits, out_bits))
    write("fp8_to_fp32", fp8_to_fp32_vectors())
    write("bf16_round", bf16_vectors(rng))
    write("fp32_greater", greater_vectors(rng))
    write("exp_unit", exp_vectors(rng))
    write("recip_unit", recip_vectors(rng))
    write("sigmoid_rom", sigmoid_vectors())


if __name__ == "__main__":
    main()
