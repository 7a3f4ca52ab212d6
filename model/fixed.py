import math

import numpy as np


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(value, low, high)


def round_shift(value, shift):
    # round half up: add half an LSB of the dropped part, then shift arithmetically
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def cosine_quarter_table():
    # quarter wave sampled at half-index offsets, so that no entry falls on a zero crossing
    return [math.floor(2047 * math.cos(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


COSINE_QUARTER = cosine_quarter_table()


def cosine(phase_index):
    quadrant = (phase_index >> 8) & 3
    index = phase_index & 255
    if quadrant == 0:
        return COSINE_QUARTER[index]
    if quadrant == 1:
        return -COSINE_QUARTER[255 - index]
    if quadrant == 2:
        return -COSINE_QUARTER[index]
    return COSINE_QUARTER[255 - index]


COSINE_FULL = np.array([cosine(ph) for ph in range(1024)], dtype=np.int64)
