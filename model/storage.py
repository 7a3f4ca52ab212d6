import numpy as np

from .lane import NTAPS, OUTPUTS, tap_word

LANES = 8
WORDS_PER_SET = 6 * NTAPS
SNAPSHOT_SLOTS = 12

# TAP_CTRL.set is four bits wide, so at NTAPS 2 the field, not the SRAM, limits the sets
PRESET_SETS = min(16, 256 // WORDS_PER_SET)


def record_groups(eq):
    """Complete groups of four consecutive valid samples: words[g, o] for SRAM of output o,
    oldest sample at bits 15:0."""
    groups = len(eq) // 4
    words = np.zeros((groups, OUTPUTS), dtype=object)
    for g in range(groups):
        for o in range(OUTPUTS):
            word = 0
            for i in range(4):
                word |= (int(eq[4 * g + i, o]) & 0xFFFF) << (16 * i)
            words[g, o] = word
    return words


class Recorder:
    """Bank A / B ping-pong recorder, one written group per (decimation + 1) taken groups."""

    def __init__(self, decimation=0):
        self.decimation = decimation
        self.banks = np.zeros((2, OUTPUTS, 256), dtype=object)
        self.start()

    def start(self):
        self.address = 0
        self.bank = 0
        self.full = [False, False]
        self.overflow = False
        self.active = True
        self.taken = 0
        self.written = 0

    def release(self, bank):
        self.full[bank] = False

    def take(self, group_words, release_before=None):
        """One complete group taken at a clk_qtr edge while enabled."""
        if not self.active:
            return
        decimated = self.taken % (self.decimation + 1) != 0
        self.taken += 1
        if decimated:
            return
        if release_before is not None:
            release_before(self)
        for o in range(OUTPUTS):
            self.banks[self.bank, o, self.address] = group_words[o]
        self.written += 1
        if self.address == 255:
            self.full[self.bank] = True
            other = 1 - self.bank
            if self.full[other]:
                self.active = False
                self.overflow = True
            else:
                self.bank = other
            self.address = 0
        else:
            self.address += 1

    def status(self):
        return (int(self.full[0]) | (int(self.full[1]) << 1) | (int(self.overflow) << 2)
                | (self.bank << 3) | (int(self.active) << 4) | (self.address << 8))


def set_words(taps):
    """SRAM words of one tap set. taps[lane][o][t]; tap word k = lane * NTAPS + t, packed
    little-endian, 48 bits each, into 6 * NTAPS 64-bit words."""
    bits = 0
    for lane in range(LANES):
        for t in range(NTAPS):
            k = lane * NTAPS + t
            bits |= tap_word(taps[lane], t) << (48 * k)
    return [(bits >> (64 * j)) & ((1 << 64) - 1) for j in range(WORDS_PER_SET)]


def taps_from_set_words(words):
    from .lane import taps_from_word
    bits = 0
    for j, word in enumerate(words):
        bits |= int(word) << (64 * j)
    taps = np.zeros((LANES, OUTPUTS, NTAPS), dtype=np.int64)
    for lane in range(LANES):
        for t in range(NTAPS):
            k = lane * NTAPS + t
            column = taps_from_word((bits >> (48 * k)) & ((1 << 48) - 1))
            taps[lane, :, t] = column
    return taps
