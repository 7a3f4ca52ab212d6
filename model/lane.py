import os
import re
from dataclasses import dataclass, field

import numpy as np

from .fixed import COSINE_FULL, round_shift, sat, to_signed

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "meq_pkg.sv")


def read_ntaps(path=PACKAGE):
    """Taps per MIMO FIR from the RTL package line `localparam int NTAPS = <n>;`."""
    with open(path) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+NTAPS\s*=\s*(\d+)\s*;", handle.read(),
                           re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one line 'localparam int NTAPS = <n>;', "
                           f"found {len(found)}")
    ntaps = int(found[0])
    if ntaps not in (2, 3):
        raise RuntimeError(f"{path}: NTAPS {ntaps} is outside the legal values 2 and 3")
    return ntaps


NTAPS = read_ntaps()
OUTPUTS = 4

# pipeline edges after the capture edge c0 (Equalizer specification, section Pipeline)
MIMO_LINE_EDGE = 17
PRODUCT_EDGE = 18
PARTIAL_SUM_EDGE = 19


@dataclass
class LaneConfig:
    delay: int = 0
    gain: int = 0x800
    offset: int = 0
    nco_freq: int = 0
    nco_phase: int = 0
    mix_en: int = 0
    mu_shift: int = 8
    adapt_en: int = 1
    fir: list = field(default_factory=lambda: [0, 0, 0, 0, 0, 0, 0, 0x400])

    def register_writes(self):
        """Lane configuration register writes (register index, value) that set this state."""
        writes = [
            (0, self.delay & 31),
            (1, (self.gain & 0xFFF) | ((self.offset & 0x3FF) << 16)),
            (2, self.nco_freq & 0xFFFFFF),
            (3, self.nco_phase & 0xFFFFFF),
            (4, self.mix_en & 1),
            (5, (self.mu_shift & 15) | ((self.adapt_en & 1) << 8)),
        ]
        for k in range(8):
            writes.append((8 + k, self.fir[k] & 0xFFF))
        return writes


def front_end(samples, config):
    """Capture to FIR output for the valid samples of one lane, in sample order.

    samples: int array of the accepted 10-bit playback samples (Q1.9), n = 0, 1, ...
    counted from the segment start (core reset), so that the NCO phase of sample n is
    n * nco_freq + nco_phase. Returns x_f (Q1.11), the value that enters the MIMO line.
    """
    x = np.asarray(samples, dtype=np.int64)
    count = len(x)

    # integer delay: the line starts cleared, so x(n - D) is 0 for n < D
    delayed = np.zeros(count, dtype=np.int64)
    if config.delay < count:
        delayed[config.delay:] = x[:count - config.delay]

    # gain and offset trim
    trimmed = delayed * config.gain + (to_signed(config.offset, 10) << 11)
    trimmed = sat(round_shift(trimmed, 9), 12)

    # nco and mixer
    if config.mix_en:
        index = np.arange(count, dtype=np.int64)
        accumulator = (index * config.nco_freq + config.nco_phase) & 0xFFFFFF
        phase = accumulator >> 14
        mixed = sat(round_shift(trimmed * COSINE_FULL[phase], 10), 12)
    else:
        mixed = trimmed

    # symmetric 15-tap FIR, z0 newest, a_k = z_k + z_(14-k)
    padded = np.concatenate([np.zeros(14, dtype=np.int64), mixed])
    taps = [to_signed(h, 12) for h in config.fir]
    total = np.zeros(count, dtype=np.int64)
    for k in range(8):
        newer = padded[14 - k:14 - k + count]
        if k < 7:
            older = padded[k:k + count]
            total += (newer + older) * taps[k]
        else:
            total += newer * taps[k]
    return sat(round_shift(total, 10), 12)


def regressors(x_f):
    """MIMO line after sample n: u_t(n) = x_f(n - t), zero before the first sample."""
    count = len(x_f)
    line = np.zeros((count, NTAPS), dtype=np.int64)
    for t in range(NTAPS):
        line[t:, t] = x_f[:count - t]
    return line


def applied_taps(accumulators):
    """Applied tap = top 12 bits of the 24-bit accumulator (Q2.10).

    The ten fractional bits of the taps and the eleven of the data lie in the range of
    fractional word lengths (8 to 18 bits) over which Xin et al., A Givens Rotation-Based
    QRD-RLS-CMA Blind Equalizer for 4x4 Real-Valued MIMO Coherent Optical Receivers
    (Abstract), evaluate a finite-precision CMA equalizer, and above the 8- and 10-bit
    resolutions of Ragheb et al., Enhanced Blind Equalization for Optical DP-QAM in Finite
    Precision Hardware (Section IV-B). The accumulators keep twelve bits more, so that
    small updates add up instead of being lost.
    """
    return accumulators >> 12


def partial_sums(taps, line):
    """ps_o = sat24(sum_t u_t * w_(o,t)); taps [.., OUTPUTS, NTAPS], line [.., NTAPS]."""
    products = taps * line[..., None, :]
    return sat(products.sum(axis=-1), 24)


def update(errors, line, mu_shift):
    """upd_(o,t) = (e_o * r_t) >>> mu_shift, floor."""
    return (errors[:, None] * line[None, :]) >> mu_shift


def accumulate(accumulators, step):
    return sat(accumulators + step, 24)


def tap_word(taps, t):
    """Tap bus word t = {w_(3,t), w_(2,t), w_(1,t), w_(0,t)}, output o at bits 12o+11:12o."""
    word = 0
    for o in range(OUTPUTS):
        word |= (int(taps[o][t]) & 0xFFF) << (12 * o)
    return word


def taps_from_word(word):
    return [to_signed(word >> (12 * o), 12) for o in range(OUTPUTS)]


def ps_word(sums):
    word = 0
    for o in range(OUTPUTS):
        word |= (int(sums[o]) & 0xFFFFFF) << (24 * o)
    return word
