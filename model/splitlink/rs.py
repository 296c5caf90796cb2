# ============================================================================
# rs.py    RS(255,239) encoder and decoder over GF(2^8)
# ============================================================================

import numpy as np

FIELD_POLY = 0x11D
N = 255
K = 239
PARITY = N - K
T = PARITY // 2

# ----------------------------------------------------------------------------
# Field tables
# ----------------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]

EXP_TABLE = np.array(EXP, dtype=np.int32)
LOG_TABLE = np.array(LOG, dtype=np.int32)

MUL_TABLE = np.zeros((256, 256), dtype=np.uint8)
for _a in range(1, 256):
    MUL_TABLE[_a, 1:] = EXP_TABLE[LOG[_a] + LOG_TABLE[1:256]]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def gf_pow_alpha(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# ----------------------------------------------------------------------------
# Generator polynomial, lowest degree first
# ----------------------------------------------------------------------------

def _generator():
    poly = [1]
    for root in range(PARITY):
        factor = EXP[root]
        shifted = [0] + poly
        for index, coefficient in enumerate(poly):
            shifted[index] ^= gf_mul(coefficient, factor)
        poly = shifted
    return poly


GENERATOR = _generator()

# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------


def encode(data):
    """Return the 255 symbols of the systematic codeword for 239 data symbols.

    Symbol j is the coefficient of x^(254-j), so data come first and the
    16 parity symbols follow.
    """
    data = [int(symbol) for symbol in data]
    if len(data) != K:
        raise ValueError("encode needs %d data symbols, got %d" % (K, len(data)))
    remainder = [0] * PARITY
    top = GENERATOR[PARITY - 1::-1]
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            log_feedback = LOG[feedback]
            for index in range(PARITY):
                if top[index]:
                    remainder[index] ^= EXP[log_feedback + LOG[top[index]]]
    return data + remainder


def encode_array(data):
    """Encode many codewords at once: array (count, 239) -> (count, 255) uint8."""
    data = np.asarray(data, dtype=np.uint8)
    if data.ndim == 1:
        data = data[None, :]
    if data.shape[1] != K:
        raise ValueError("encode_array needs rows of %d data symbols" % K)
    remainder = np.zeros((data.shape[0], PARITY), dtype=np.uint8)
    top = np.array(GENERATOR[PARITY - 1::-1], dtype=np.uint8)
    for column in range(K):
        feedback = data[:, column] ^ remainder[:, 0]
        remainder[:, :-1] = remainder[:, 1:]
        remainder[:, -1] = 0
        remainder ^= MUL_TABLE[feedback[:, None], top[None, :]]
    return np.concatenate([data, remainder], axis=1)


# ----------------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------------

def syndromes(received):
    """Return S_i = r(alpha^i) for i = 0..15."""
    received = [int(symbol) for symbol in received]
    if len(received) != N:
        raise ValueError("a codeword has %d symbols, got %d" % (N, len(received)))
    result = []
    for root in range(PARITY):
        value = 0
        alpha = EXP[root]
        for symbol in received:
            value = gf_mul(value, alpha) ^ symbol
        result.append(value)
    return result


def syndromes_array(received):
    """Syndromes of many codewords at once: array (count, 255) -> (count, 16)."""
    received = np.asarray(received, dtype=np.int32)
    if received.ndim == 1:
        received = received[None, :]
    count = received.shape[0]
    result = np.zeros((count, PARITY), dtype=np.int32)
    positions = 254 - np.arange(N)
    nonzero = received != 0
    logs = LOG_TABLE[received]
    for root in range(PARITY):
        terms = np.where(nonzero, EXP_TABLE[(logs + root * positions) % 255], 0)
        result[:, root] = np.bitwise_xor.reduce(terms, axis=1)
    return result


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def berlekamp_massey(syndrome):
    """Return the error locator (lowest degree first) and its register length."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for index in range(1, length + 1):
            discrepancy ^= gf_mul(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        updated = locator[:]
        for index in range(PARITY + 1 - shift):
            updated[index + shift] ^= gf_mul(scale, previous[index])
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def degree(poly):
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return -1


def decode_detail(received):
    """Decode one codeword and return a dict with every intermediate result.

    Keys: corrected, errors (None when uncorrectable), syndromes, locator,
    length, roots (positions j), values.
    """
    received = [int(symbol) for symbol in received]
    syndrome = syndromes(received)
    result = {
        "corrected": received[:],
        "errors": 0,
        "syndromes": syndrome,
        "locator": [1],
        "length": 0,
        "roots": [],
        "values": [],
    }
    if not any(syndrome):
        return result

    locator, length = berlekamp_massey(syndrome)
    locator_degree = degree(locator)
    locator = locator[:locator_degree + 1]
    result["locator"] = locator
    result["length"] = length

    # Chien search over every position j, locator X = alpha^(254-j)
    roots = []
    for position in range(N):
        inverse = EXP[(255 - (254 - position)) % 255]
        if poly_eval(locator, inverse) == 0:
            roots.append(position)
    result["roots"] = roots

    # The locator degree of the specification is the register length L of
    # Berlekamp-Massey, which can exceed the polynomial's actual degree.
    if length > T or length != len(roots):
        result["errors"] = None
        return result

    # Forney with first consecutive root alpha^0: e = X * Omega(1/X) / Lambda'(1/X)
    evaluator = [0] * PARITY
    for i in range(PARITY):
        value = 0
        for j in range(min(i, locator_degree) + 1):
            value ^= gf_mul(locator[j], syndrome[i - j])
        evaluator[i] = value
    derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]

    corrected = received[:]
    values = []
    for position in roots:
        power = 254 - position
        locator_value = EXP[power]
        inverse = EXP[(255 - power) % 255]
        numerator = gf_mul(locator_value, poly_eval(evaluator, inverse))
        denominator = poly_eval(derivative, inverse)
        value = gf_div(numerator, denominator) if denominator else 0
        values.append(value)
        corrected[position] ^= value
    result["values"] = values
    result["corrected"] = corrected
    result["errors"] = len(roots)
    return result


def decode(received):
    """Return (corrected, errors) for 255 received symbols.

    errors is the number of symbols corrected, or None when the codeword is
    uncorrectable, in which case the received symbols are returned unchanged.
    """
    detail = decode_detail(received)
    return detail["corrected"], detail["errors"]
