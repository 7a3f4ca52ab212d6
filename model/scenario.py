from dataclasses import dataclass

import numpy as np

from .error_unit import ErrorConfig, MODE_AUTO
from .lane import LaneConfig, NTAPS, OUTPUTS

LEVELS = np.array([-3, -1, 1, 3])
NCO_QUARTER_RATE = 1 << 22

# the centre tap at NTAPS 3, the later tap at NTAPS 2
IDENTITY_TAP = 1


@dataclass
class Channel:
    amplitude: float = 0.06
    rotation_deg: float = 25.0
    rotation_phase_deg: float = 10.0
    gain_imbalance_db: float = 1.0
    phase_imbalance_deg: float = 6.0
    skew: tuple = (0.0, 1.1, 2.0, 0.1)
    snr_db: float = 30.0


def symbols(rng, count):
    """Two polarizations of 16-QAM symbols, unit level spacing, shape [2, count] complex."""
    in_phase = LEVELS[rng.integers(0, 4, size=(2, count))]
    quadrature = LEVELS[rng.integers(0, 4, size=(2, count))]
    return in_phase + 1j * quadrature


def fractional_delay(signal, delay, length=41):
    """Windowed-sinc delay by `delay` samples (integer part included)."""
    whole = int(np.floor(delay))
    fraction = delay - whole
    half = length // 2
    k = np.arange(-half, half + 1)
    kernel = np.sinc(k - fraction) * np.hamming(length)
    kernel /= kernel.sum()
    delayed = np.convolve(signal, kernel, mode="same")
    return np.roll(delayed, whole)


def least_squares_fir(length, band_edges, desired, weights, grid=2048):
    """Symmetric (type I) FIR by weighted least squares on a frequency grid, f in cycles/sample."""
    half = length // 2
    frequency = np.linspace(0, 0.5, grid)
    target = np.full(grid, np.nan)
    weight = np.zeros(grid)
    for (low, high), value, w in zip(band_edges, desired, weights):
        inside = (frequency >= low) & (frequency <= high)
        target[inside] = value
        weight[inside] = w
    used = ~np.isnan(target)
    basis = np.ones((grid, half + 1))
    for k in range(1, half + 1):
        basis[:, k] = 2 * np.cos(2 * np.pi * frequency * k)
    root = np.sqrt(weight[used])
    solution, *_ = np.linalg.lstsq(basis[used] * root[:, None], target[used] * root, rcond=None)
    return np.concatenate([solution[:0:-1], solution])


def crossover_high_pass():
    """Lane high-pass FIR (15 taps) for the mixed-up high band, in the lane's Q2.10 format,
    as h_0 .. h_7 (h_7 the centre)."""
    taps = least_squares_fir(15, [(0.0, 0.21), (0.33, 0.5)], [0.0, 1.0], [1.0, 1.0])
    quantized = np.round(taps[:8] * 1024).astype(int)
    return [int(h) & 0xFFF for h in quantized]


def split_high_pass(length=121):
    """Long high-pass that decides which part of the spectrum travels in the high band."""
    return least_squares_fir(length, [(0.0, 0.28), (0.33, 0.5)], [0.0, 1.0], [1.0, 1.0])


def split_low_pass(length=121):
    return least_squares_fir(length, [(0.0, 0.22), (0.28, 0.5)], [1.0, 0.0], [1.0, 1.0])


def lane_mixer_cosine(count):
    """2 cos of the lane NCO at fs/4 with phase word 0, sample n = 0, 1, ..."""
    phase = ((np.arange(count) * NCO_QUARTER_RATE) & 0xFFFFFF) >> 14
    return 2 * np.cos(2 * np.pi * (phase + 0.5) / 1024)


def received(rng, channel, count):
    """Transmitted symbols [2, count] and the four received components [4, count] (float)."""
    sent = symbols(rng, count)
    theta = np.radians(channel.rotation_deg)
    phi = np.radians(channel.rotation_phase_deg)
    jones = np.array([[np.cos(theta), -np.sin(theta) * np.exp(1j * phi)],
                      [np.sin(theta) * np.exp(-1j * phi), np.cos(theta)]])
    field = jones @ (sent * channel.amplitude)

    gain = 10 ** (channel.gain_imbalance_db / 20)
    psi = np.radians(channel.phase_imbalance_deg)
    components = []
    for pol in range(2):
        in_phase = field[pol].real
        quadrature = gain * (field[pol].imag * np.cos(psi) + field[pol].real * np.sin(psi))
        components += [in_phase, quadrature]
    components = np.array(components)

    power = np.mean(components ** 2)
    noise = np.sqrt(power / 10 ** (channel.snr_db / 10))
    components = components + rng.normal(0, noise, components.shape)
    for k in range(4):
        components[k] = fractional_delay(components[k], channel.skew[k])
    return sent, components


def band_split(component):
    """Low-band and mixed-down high-band streams of one component (float, aligned)."""
    count = len(component)
    high_pass = split_high_pass()
    low_pass = split_low_pass()
    high = np.convolve(component, high_pass, mode="same")
    low = component - high
    high_down = np.convolve(high * lane_mixer_cosine(count), low_pass, mode="same")
    return low, high_down


def quantize_playback(signal):
    return np.clip(np.round(signal * 512), -512, 511).astype(np.int64)


@dataclass
class Scenario:
    sent: np.ndarray
    components: np.ndarray
    playback: np.ndarray
    lane_configs: list
    error_config: ErrorConfig
    preset: np.ndarray
    channel: Channel
    output_amplitude: float


def integer_delays(skew):
    whole = [int(round(s)) for s in skew]
    return [max(whole) - w for w in whole]


def build(seed=1, count=4096, channel=None, tap_gain=1.5, mu_shift=2, switch=4000):
    """Playback [count, 8] with lane configuration, error settings and identity presets.

    Each component (XI, XQ, YI, YQ) is split into a low and a high band; the high band is
    mixed down by fs/4 with the cosine that the lane's NCO makes, so the lane's mixer and
    high-pass FIR return it to its place. Lane 2k carries the low band and lane 2k+1 the
    high band of component k. The channel rotates the polarizations, adds IQ imbalance per
    polarization, skew per component and white noise, which a 4x4 real-valued MIMO
    equalizer undoes together (Xin et al., A Givens Rotation-Based QRD-RLS-CMA Blind
    Equalizer for 4x4 Real-Valued MIMO Coherent Optical Receivers, Abstract).
    """
    rng = np.random.default_rng(seed)
    channel = channel or Channel()
    sent, components = received(rng, channel, count)

    playback = np.zeros((count, 8), dtype=np.int64)
    for k in range(4):
        low, high_down = band_split(components[k])
        playback[:, 2 * k] = quantize_playback(low)
        playback[:, 2 * k + 1] = quantize_playback(high_down)

    delays = integer_delays(channel.skew)
    high_pass = crossover_high_pass()
    lane_configs = []
    for lane in range(8):
        config = LaneConfig(delay=delays[lane // 2], mu_shift=mu_shift)
        if lane % 2:
            # the integer delay comes before the mixer, so the phase word takes it back
            config.nco_freq = NCO_QUARTER_RATE
            config.nco_phase = (-config.delay * NCO_QUARTER_RATE) & 0xFFFFFF
            config.mix_en = 1
            config.fir = high_pass
        lane_configs.append(config)

    # identity presets: output o takes component o from both bands through one tap
    preset = np.zeros((8, OUTPUTS, NTAPS), dtype=np.int64)
    identity = int(round(tap_gain * 1024))
    for lane in range(8):
        preset[lane, lane // 2, IDENTITY_TAP] = identity

    output_amplitude = channel.amplitude * tap_gain
    level = int(round(output_amplitude * 2048))
    radius = int(round(13.2 * output_amplitude ** 2 * 2048))
    error_config = ErrorConfig(mode=MODE_AUTO, adapt_en=1, radius=radius, level=level,
                               switch=switch)
    return Scenario(sent, components, playback, lane_configs, error_config, preset, channel,
                    output_amplitude)
