from dataclasses import dataclass

import numpy as np

from .fixed import round_shift, sat

MODE_CMA = 0
MODE_DD = 1
MODE_AUTO = 2


@dataclass
class ErrorConfig:
    mode: int = MODE_AUTO
    adapt_en: int = 1
    radius: int = 0
    level: int = 0
    switch: int = 0

    def register_writes(self):
        """(byte address, value) writes of ERR_RADIUS, ERR_LEVEL, ERR_SWITCH, ERR_CTRL."""
        return [
            (0x24, self.radius & 0xFFFF),
            (0x28, self.level & 0xFFFF),
            (0x2C, self.switch & 0xFFFF),
            (0x20, (self.mode & 3) | ((self.adapt_en & 1) << 4)),
        ]


def modulus_term(y_in_phase, y_quadrature, radius):
    """Stage 1: m = sat16(R - (|y|^2 >> 11)) for one polarization."""
    power = y_in_phase * y_in_phase + y_quadrature * y_quadrature
    return sat(radius - (power >> 11), 16)


def decision(y, level):
    """Four-level slicer of one 16-QAM component, levels +-A, +-3A."""
    if y >= 0:
        return 3 * level if y >= 2 * level else level
    return -3 * level if y < -2 * level else -level


def cma_error(y, modulus):
    """e = y (R - |y|^2), Godard's constant-modulus error applied to each real output of
    the 4x4 real-valued MIMO equalizer (Ragheb et al., Enhanced Blind Equalization for
    Optical DP-QAM in Finite Precision Hardware, Section III-A)."""
    return int(sat(round_shift(int(y) * int(modulus), 11), 12))


def dd_error(y, level):
    return int(sat(decision(int(y), level) - int(y), 12))


class ErrorUnit:
    """Quarter-rate error unit: sample y (four outputs) to broadcast error e."""

    def __init__(self, config):
        self.config = config
        self.count = 0

    def mode_of_next(self):
        # mode 3 is the same as mode 2
        if self.config.mode & MODE_AUTO:
            return MODE_CMA if self.count < self.config.switch else MODE_DD
        return self.config.mode

    def broadcast(self, y):
        """Returns (err_valid, errors[4], mode) for one sampled valid output y[4]."""
        if not self.config.adapt_en:
            return False, np.zeros(4, dtype=np.int64), None
        mode = self.mode_of_next()
        errors = np.zeros(4, dtype=np.int64)
        if mode == MODE_CMA:
            for pol in range(2):
                modulus = modulus_term(int(y[2 * pol]), int(y[2 * pol + 1]), self.config.radius)
                errors[2 * pol] = cma_error(y[2 * pol], modulus)
                errors[2 * pol + 1] = cma_error(y[2 * pol + 1], modulus)
        else:
            for o in range(4):
                errors[o] = dd_error(y[o], self.config.level)
        self.count += 1
        return True, errors, mode

    def err_count(self):
        return min(self.count, 0xFFFF)


def err_word(errors):
    word = 0
    for o in range(4):
        word |= (int(errors[o]) & 0xFFF) << (12 * o)
    return word
