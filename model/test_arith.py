import random
import struct

import pytest

from arith import (CANONICAL_NAN, dequantize, exponent_for, lane_add, lfsr_step, random_bits,
                   requantize, reset_seed, unpack)


def as_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def as_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def seeds(lanes=8):
    return [reset_seed(lane) for lane in range(lanes)]


def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


# worked by hand

@pytest.mark.parametrize("weight, delta, expected", [
    (0x3F800000, 0x3F80, 0x40000000),
    (0x3F800000, 0xBF80, 0x00000000),
    (0x80000000, 0x8000, 0x80000000),
    (0x00000000, 0x8000, 0x00000000),
    (0x3F800000, 0x3380, 0x3F800000),
    (0x3F800001, 0x3380, 0x3F800002),
    (0x3F800000, 0x3400, 0x3F800001),
    (0x7F7FFFFF, 0x7F7F, 0x7F800000),
    (0xFF7FFFFF, 0xFF7F, 0xFF800000),
    (0x7F800000, 0xFF80, CANONICAL_NAN),
    (0x7F800000, 0x7F80, 0x7F800000),
    (0x7F800001, 0x3F80, CANONICAL_NAN),
    (0x3F800000, 0xFFC1, CANONICAL_NAN),
    (0x00000001, 0x8000, 0x00000000),
    (0x00400000, 0x3F80, 0x3F800000),
    (0x3F800000, 0x0040, 0x3F800000),
    (0x00C00000, 0x8080, 0x00000000),
    (0x80C00000, 0x0080, 0x80000000),
    (0x00800000, 0x0080, 0x01000000),
    (0x4B800000, 0x3F80, 0x4B800000),
    (0x4B800001, 0x3F80, 0x4B800002),
])
def test_add_hand_values(weight, delta, expected):
    assert lane_add(weight, delta) == expected


@pytest.mark.parametrize("code, exponent, expected", [
    (0x01, 127, 0x3F800000),
    (0x80, 127, 0xC3000000),
    (0xFF, 127, 0xBF800000),
    (0x00, 200, 0x00000000),
    (0x7F, 0, 0x037E0000),
    (0x01, 0, 0x00000000),
    (0xFF, 0, 0x80000000),
    (0x02, 0, 0x00800000),
    (0x01, 1, 0x00800000),
    (0x3F, 249, 0x7F7C0000),
    (0x40, 249, 0x7F800000),
    (0xC0, 249, 0xFF800000),
    (0x01, 254, 0x7F000000),
    (0x02, 254, 0x7F800000),
    (0x05, 255, CANONICAL_NAN),
    (0x00, 255, CANONICAL_NAN),
])
def test_dequantize_hand_values(code, exponent, expected):
    assert dequantize(code, exponent) == expected


def test_lfsr_hand_values():
    assert lfsr_step(0x9E3779B9) == 0xCF3BBCDF
    assert lfsr_step(0x9E3779BA) == 0x4F1BBCDD
    assert lfsr_step(0x00000001) == 0x80200003
    assert lfsr_step(0x80200003) == 0xC0300002
    assert reset_seed(7) == 0x9E3779C0


def test_lfsr_period_does_not_collapse():
    state = 0x9E3779B9
    seen = set()
    for _ in range(20000):
        state = lfsr_step(state)
        assert state != 0
        seen.add(state)
    assert len(seen) == 20000


def test_lane_mapping_order():
    bits, states = random_bits(seeds(8), 8)
    assert bits[0] == 0xBCDF
    assert bits[4] == lfsr_step(0xCF3BBCDF) & 0xFFFF
    assert bits[8] == lfsr_step(reset_seed(4)) & 0xFFFF
    assert states[0] == lfsr_step(lfsr_step(reset_seed(0)))

    bits, states = random_bits(seeds(4), 4)
    state = reset_seed(1)
    for element in (1, 3, 5, 7):
        state = lfsr_step(state)
        assert bits[element] == state & 0xFFFF
    assert states[1] == state


def test_requantize_hand_row():
    row = [0x42FE0000, 0x3F000000, 0xBE800000, 0xBF000000] + [0] * 12
    exponent, payload, _ = requantize(row, seeds())
    assert exponent == 0x7F
    assert payload == [0x7F, 0x01, 0x00, 0xFF] + [0] * 12


def test_requantize_single_one():
    exponent, payload, _ = requantize([0x3F800000] + [0] * 15, seeds())
    assert exponent == 0x79
    assert payload == [0x40] + [0] * 15


def test_requantize_limit_at_249():
    exponent, payload, _ = requantize([0x7F7FFFFF] + [0] * 15, seeds())
    assert exponent == 0xF9
    assert payload[0] == 0x3F
    exponent, payload, _ = requantize([0xFF7FFFFF] + [0] * 15, seeds())
    assert exponent == 0xF9
    assert payload[0] == 0xC1


def test_requantize_special_rows_step_lfsr():
    for special in (0x7F800000, 0xFF800000, CANONICAL_NAN):
        row = [0x3F800000] * 16
        row[9] = special
        exponent, payload, states = requantize(row, seeds())
        assert exponent == 255
        assert payload == [0] * 16
        assert states == [lfsr_step(lfsr_step(seed)) for seed in seeds()]


def test_requantize_zero_row():
    exponent, payload, states = requantize([0] * 8 + [0x80000000] * 8, seeds())
    assert exponent == 0
    assert payload == [0] * 16
    assert states != seeds()


def test_exponent_boundary():
    assert exponent_for([as_word(127.0)] + [0] * 15) == 127
    assert exponent_for([as_word(127.5)] + [0] * 15) == 128
    assert exponent_for([as_word(63.5)] + [0] * 15) == 126
    assert exponent_for([as_word(63.75)] + [0] * 15) == 127
    assert exponent_for([0x00800000] + [0] * 15) == 0


# properties

def test_add_matches_float_arithmetic():
    generator = random.Random(1)
    checked = 0
    for _ in range(20000):
        weight = random_normal(generator, 60, 190)
        delta = random_normal(generator, 60, 190) >> 16
        if generator.random() < 0.3:
            delta = (as_word(-as_float(weight)) >> 16) ^ generator.getrandbits(3)
        exact = as_float(weight) + as_float(delta << 16)
        if exact != 0 and abs(exact) < 2.0 ** -126:
            continue
        assert lane_add(weight, delta) == as_word(exact), (hex(weight), hex(delta))
        checked += 1
    assert checked > 19000


def test_dequantize_exact_in_range():
    for exponent in range(255):
        for code in range(256):
            value = (code - 256 if code >= 128 else code) * 2.0 ** (exponent - 127)
            word = dequantize(code, exponent)
            if value == 0:
                assert word == 0
            elif abs(value) < 2.0 ** -126:
                assert word == (0x80000000 if value < 0 else 0)
            elif abs(value) >= 2.0 ** 128:
                assert word == (0xFF800000 if value < 0 else 0x7F800000)
            else:
                assert word == as_word(value)


def random_row(generator):
    low = generator.randint(1, 250)
    row = [random_normal(generator, low, min(254, low + generator.randint(0, 30))) for _ in range(16)]
    for element in range(16):
        if generator.random() < 0.15:
            row[element] = generator.choice([0, 0x80000000])
    return row


def test_requantize_bounds():
    generator = random.Random(2)
    for _ in range(3000):
        row = random_row(generator)
        states = [generator.getrandbits(32) or 1 for _ in range(8)]
        exponent, payload, _ = requantize(row, states)
        largest = max(abs(as_float(word)) for word in row)
        assert exponent <= 249
        if largest:
            assert largest <= 127 * 2.0 ** (exponent - 127)
            assert exponent == 0 or largest > 127 * 2.0 ** (exponent - 128)
        magnitudes = [abs(code - 256 if code >= 128 else code) for code in payload]
        assert max(magnitudes) <= 127
        if exponent == 249:
            assert max(magnitudes) <= 63


def test_requantize_limit_always_holds_at_249():
    generator = random.Random(3)
    for _ in range(3000):
        row = [random_normal(generator, 240, 254) for _ in range(16)]
        row[generator.randrange(16)] = (generator.getrandbits(1) << 31) | (254 << 23) | generator.randint(0x7E0001, 0x7FFFFF)
        states = [generator.getrandbits(32) or 1 for _ in range(8)]
        exponent, payload, _ = requantize(row, states)
        assert exponent == 249
        assert all(code <= 63 or code >= 256 - 63 for code in payload)


def test_requantize_is_unbiased_within_one_step():
    generator = random.Random(4)
    for _ in range(2000):
        row = random_row(generator)
        states = [generator.getrandbits(32) or 1 for _ in range(8)]
        exponent, payload, _ = requantize(row, states)
        scale = 2.0 ** (exponent - 127)
        for word, code in zip(row, payload):
            value = as_float(word)
            rounded = (code - 256 if code >= 128 else code) * scale
            assert abs(rounded - value) < scale or (exponent == 249 and abs(rounded) == 63 * scale)


def test_requantize_inverts_dequantize():
    generator = random.Random(5)
    for _ in range(3000):
        exponent = generator.randint(1, 248)
        codes = [generator.randint(-127, 127) & 0xFF for _ in range(16)]
        codes[generator.randrange(16)] = generator.choice([64, 100, 127, 0xC0, 0x81])
        row = [dequantize(code, exponent) for code in codes]
        states = [generator.getrandbits(32) or 1 for _ in range(8)]
        assert requantize(row, states)[:2] == (exponent, codes)


def test_stochastic_rounding_mean():
    states = seeds()
    total = 0
    trials = 4000
    for _ in range(trials):
        exponent, payload, states = requantize([as_word(127.0), as_word(0.3)] + [0] * 14, states)
        assert exponent == 127
        total += payload[1]
    assert abs(total / trials - 0.3) < 0.03


def test_unpack_subnormal_is_zero():
    assert unpack(0x00000001)[0] == "zero"
    assert unpack(0x807FFFFF)[:2] == ("zero", 1)
