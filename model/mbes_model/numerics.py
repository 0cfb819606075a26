import numpy as np


# ROUNDING AND WORD HELPERS

def as_int64(values):
    return np.asarray(values, dtype=np.int64)


def rnd(values, shift):
    """Round half up by shift bits: floor((v + 2^(shift-1)) / 2^shift)."""
    values = as_int64(values)
    if shift == 0:
        return values.copy()
    return (values + (np.int64(1) << np.int64(shift - 1))) >> np.int64(shift)


def rhe(values, shift):
    """Round half to even by shift bits."""
    values = as_int64(values)
    if shift == 0:
        return values.copy()
    quotient = values >> np.int64(shift)
    remainder = values - (quotient << np.int64(shift))
    half = np.int64(1) << np.int64(shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def wrap(values, bits):
    values = as_int64(values)
    modulus = np.int64(1) << np.int64(bits)
    half = np.int64(1) << np.int64(bits - 1)
    return ((values + half) & (modulus - 1)) - half


def wrap_int(value, bits):
    """wrap for Python integers of any size."""
    modulus = 1 << bits
    value %= modulus
    return value - modulus if value >= modulus >> 1 else value


def saturate(values, bits):
    """Returns the saturated words and the number of saturated values."""
    values = as_int64(values)
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clipped = np.clip(values, low, high)
    return clipped, int(np.count_nonzero(clipped != values))


def round_away(values):
    """Round to nearest, ties away from zero, for table generation."""
    values = np.asarray(values, dtype=np.float64)
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def wrapped_cumsum(values, bits, axis=-1):
    """Running sum modulo 2^bits, in blocks so that int64 never overflows."""
    values = wrap(values, bits)
    values = np.moveaxis(values, axis, -1)
    result = np.empty_like(values)
    carry = np.zeros(values.shape[:-1], dtype=np.int64)
    block = 1 << 20
    for start in range(0, values.shape[-1], block):
        part = np.cumsum(values[..., start:start + block], axis=-1) + carry[..., None]
        part = wrap(part, bits)
        result[..., start:start + block] = part
        carry = part[..., -1]
    return np.moveaxis(result, -1, axis)


def to_hex(values, bits):
    """Two's complement hex strings of the given width."""
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    return [format(int(v) & mask, "0%dx" % digits) for v in np.ravel(values)]


def from_hex(text, bits):
    return wrap_int(int(text, 16), bits)
