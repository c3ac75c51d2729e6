import math
import os
import random
from fractions import Fraction

import pytest

import fp24
from exact import load_words, round_value, value

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
FIELD = 0xFFFFFF


def random_operands(seed, count):
    rng = random.Random(seed)
    pairs = []
    for _ in range(count):
        exponent_a = rng.randint(0, 127)
        exponent_b = min(127, max(0, exponent_a + rng.randint(-20, 20)))
        pairs.append(((rng.getrandbits(1) << 23) | (exponent_a << 16) | rng.getrandbits(16),
                      (rng.getrandbits(1) << 23) | (exponent_b << 16) | rng.getrandbits(16)))
    return pairs


def edge_operands():
    values = [0x000000, 0x800000, 0x00FFFF, 0x010000, 0x810000, 0x01FFFF, 0x3F0000, 0xBF0000,
              0x3FFFFF, 0x400000, 0x3EFFFF, 0x7FFFFF, 0xFFFFFF, 0x7F0000, 0x1F0000, 0x5F0000]
    return [(a, b) for a in values for b in values]


# reference checks

@pytest.mark.parametrize("name, seed", [("mul", 3), ("add", 4), ("sub", 5)])
def test_random_and_edges(name, seed):
    operation = getattr(fp24, name)
    exact = {
        "mul": lambda a, b: value(a) * value(b),
        "add": lambda a, b: value(a) + value(b),
        "sub": lambda a, b: value(a) - value(b),
    }[name]
    for a, b in random_operands(seed, 6000) + edge_operands():
        assert operation(a, b) == round_value(exact(a, b)), (name, hex(a), hex(b))


def test_mul_vectors():
    for word in load_words(os.path.join(CASES, "fp_mul.hex")):
        a, b, result = word >> 72, (word >> 48) & FIELD, word & FIELD
        assert result == round_value(value(a) * value(b)), (hex(a), hex(b))
        assert fp24.mul(a, b) == result


def test_add_vectors():
    for word in load_words(os.path.join(CASES, "fp_add.hex")):
        a, b, subtract, result = word >> 72, (word >> 48) & FIELD, (word >> 24) & 1, word & FIELD
        exact = value(a) - value(b) if subtract else value(a) + value(b)
        assert result == round_value(exact), (hex(a), hex(b), subtract)
        assert (fp24.sub(a, b) if subtract else fp24.add(a, b)) == result


def test_from_int_vectors():
    words = load_words(os.path.join(CASES, "fp_from_int.hex"))
    assert len(words) == 2 * 65536
    for word in words:
        integer, shift, result = (word >> 72) & 0xFFFF, (word >> 48) & 0xF, word & FIELD
        signed = integer - 65536 if integer & 0x8000 else integer
        assert value(result) == Fraction(signed, 1 << shift)
        assert result == round_value(Fraction(signed, 1 << shift))
        assert fp24.from_int(integer, shift) == result
        assert fp24.from_int(signed, shift) == result


def test_less_than():
    for a, b in random_operands(7, 4000) + edge_operands():
        assert fp24.less_than(a, b) == (value(a) < value(b)), (hex(a), hex(b))


def test_encode_decode():
    rng = random.Random(11)
    for _ in range(4000):
        a = rng.getrandbits(24)
        if (a >> 16) & 0x7F == 0:
            assert fp24.decode(a) == 0.0
            continue
        assert Fraction(fp24.decode(a)) == value(a)
        assert fp24.encode(fp24.decode(a)) == a
    for number in (1e-30, -3.3, 1e19, 1e20, 2.0 ** -62, 2.0 ** -63, 0.1, 1 / 3):
        assert fp24.encode(number) == round_value(Fraction(number)), number


# reciprocal square root

def reference_floor(p, ref):
    ref_exponent = (ref >> 16) & 0x7F
    if ref >> 23 == 0 and ref_exponent > 13:
        floor = value(ref) / 2 ** 13
    else:
        floor = Fraction(0)
    if value(p) < floor:
        return floor, 1
    return value(p), 0


def newton_result(v):
    exponent = (v >> 16) & 0x7F
    mantissa = 0x10000 | (v & 0xFFFF)
    binary_exponent = exponent - 63
    odd = binary_exponent % 2
    x = mantissa * (2 if odd else 1)
    seed = fp24.TABLE[(odd << 7) | ((v & 0xFFFF) >> 9)]
    truncated = (x * seed * seed) // 2 ** 20
    y = Fraction(seed * (3 * 2 ** 18 - truncated), 2 ** 30)
    return round_value(y * Fraction(2) ** (-(binary_exponent - odd) // 2))


def test_seed_table():
    assert fp24.TABLE[0] == 2044
    assert fp24.TABLE[255] == 1025
    for index, seed in enumerate(fp24.TABLE):
        middle = (1 + ((index & 0x7F) + 0.5) / 128) * (2 if index >> 7 else 1)
        assert seed == math.floor(2048 / math.sqrt(middle) + 0.5)
        assert 0 < seed < 4096


def test_rsqrt_vectors():
    for word in load_words(os.path.join(CASES, "fp_rsqrt.hex")):
        p, ref, flag, result = word >> 72, (word >> 48) & FIELD, (word >> 24) & 1, word & FIELD
        floor, expected_flag = reference_floor(p, ref)
        assert flag == expected_flag, (hex(p), hex(ref))
        if floor <= 0:
            assert result == 0x7FFFFF
        else:
            assert result == newton_result(round_value(floor)), (hex(p), hex(ref))
        assert fp24.rsqrt_floor(p, ref) == (result, flag)


def worst_ulp_error():
    worst = 0.0
    for exponent in (62, 63):
        for fraction in range(1 << 16):
            v = (exponent << 16) | fraction
            result, flag = fp24.rsqrt_floor(v, 0)
            assert flag == 0
            assert result >> 23 == 0 and (result >> 16) & 0x7F != 0
            true = 1 / math.sqrt(fp24.decode(v))
            ulp = math.ldexp(1.0, math.frexp(true)[1] - 17)
            worst = max(worst, abs(fp24.decode(result) - true) / ulp)
    return worst


def test_rsqrt_accuracy():
    worst = worst_ulp_error()
    print("rsqrt worst error %.3f ulp" % worst)
    assert worst <= 2.0


def test_rsqrt_exponent_range():
    for exponent in (1, 2, 126, 127):
        for fraction in (0, 0x8000, 0xFFFF):
            v = (exponent << 16) | fraction
            result, _ = fp24.rsqrt_floor(v, 0)
            true = 1 / math.sqrt(fp24.decode(v))
            assert abs(fp24.decode(result) - true) <= 2 * math.ldexp(1.0, math.frexp(true)[1] - 17)
