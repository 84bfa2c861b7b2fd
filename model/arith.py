CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
LFSR_TAPS = 0x80200003
RESET_SEED = 0x9E3779B9


def unpack(word):
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 255:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("number", sign, fraction | (1 << 23), exponent - 150)


def pack(sign, magnitude, scale):
    # value is magnitude * 2^scale, rounded to nearest even, tiny results flushed
    if magnitude == 0:
        return sign << 31
    if magnitude.bit_length() - 1 + scale < -126:
        return sign << 31
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = scale + shift + 150
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def fp32_add(first, second):
    kind_a, sign_a, mant_a, scale_a = unpack(first)
    kind_b, sign_b, mant_b, scale_b = unpack(second)

    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        return CANONICAL_NAN if sign_a != sign_b else first
    if kind_a == "inf":
        return first
    if kind_b == "inf":
        return second
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return second
    if kind_b == "zero":
        return first

    scale = min(scale_a, scale_b)
    total = (-1) ** sign_a * (mant_a << (scale_a - scale)) + (-1) ** sign_b * (mant_b << (scale_b - scale))
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), scale)


def lane_add(weight, delta):
    return fp32_add(weight & 0xFFFFFFFF, bf16_to_fp32(delta))


def dequantize(code, exponent):
    if exponent == 255:
        return CANONICAL_NAN
    code = code - 256 if code >= 128 else code
    if code == 0:
        return 0
    return pack(1 if code < 0 else 0, abs(code), exponent - 127)


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def reset_seed(lane):
    return (RESET_SEED + lane) & 0xFFFFFFFF


def lane_of(element, lanes):
    per_group = lanes // 2
    if element < 8:
        return element % per_group
    return per_group + (element - 8) % per_group


def random_bits(states, lanes):
    states = list(states)
    bits = [0] * 16
    for element in range(16):
        lane = lane_of(element, lanes)
        states[lane] = lfsr_step(states[lane])
        bits[element] = states[lane] & 0xFFFF
    return bits, states


def exponent_for(row):
    largest = (0, 0)
    for word in row:
        kind, _, mantissa, scale = unpack(word)
        if kind == "number" and mantissa * 2.0 ** scale > largest[0] * 2.0 ** largest[1]:
            largest = (mantissa, scale)
    mantissa, scale = largest
    if mantissa == 0:
        return 0
    for exponent in range(255):
        shift = scale + 127 - exponent
        if shift >= 0 and mantissa << shift <= 127:
            return exponent
        if shift < 0 and mantissa <= 127 << -shift:
            return exponent
    raise ValueError("row out of range")


def requantize(row, states, lanes=8):
    bits, states = random_bits(states, lanes)
    if any(unpack(word)[0] in ("nan", "inf") for word in row):
        return 255, [0] * 16, states

    exponent = exponent_for(row)
    payload = []
    for element, word in enumerate(row):
        kind, sign, mantissa, scale = unpack(word)
        if kind != "number":
            mantissa, scale = 0, 0
        shift = scale + 127 - exponent + 16
        fixed = mantissa << shift if shift >= 0 else mantissa >> -shift
        magnitude = (fixed + bits[element]) >> 16
        if exponent == 249:
            magnitude = min(magnitude, 63)
        payload.append((-magnitude if sign else magnitude) & 0xFF)
    return exponent, payload, states
