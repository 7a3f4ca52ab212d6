from dataclasses import dataclass, field

import numpy as np

from . import lane as lanes
from .error_unit import ErrorUnit
from .fixed import round_shift, sat

LANES = 8

LOOP_CORE_CYCLES = 30
ERROR_INPUT_AFTER_PRODUCT = 8
LANE_ERROR_AFTER_PRODUCT = 20
EQ_AFTER_PRODUCT = 5


def combine(partial):
    """Octet sum of the eight lanes' partial sums, then y = sat16(round(S / 2^10))."""
    return sat(round_shift(partial.sum(axis=0), 10), 16)


@dataclass
class TopResult:
    eq: np.ndarray
    eq_cycle: np.ndarray
    accumulators: np.ndarray
    broadcasts: list = field(default_factory=list)
    err_count: int = 0
    probe_taps: list = field(default_factory=list)


class TopModel:
    """Eight lanes, combiner, error unit and adaptation, walked sample by sample.

    Time is counted in clk_core edges. A valid playback sample n is captured at edge c0(n)
    and its products load at P(n) = c0(n) + 18. Taps change only at the clk_core edge after
    a clk_qtr edge, so applying each update before the first product edge that sees it
    reproduces the pipeline registers exactly: the error unit takes sample m iff P(m) is a
    clk_qtr edge, its update reaches the coefficient registers at edge P(m) + 29, so sample
    n uses it iff P(n) >= P(m) + 30; the update of tap t from sample m uses u_t = x(m - t),
    the MIMO line that the product registers multiplied at edge P(m). The register model in
    cycle.py checks this on short runs.

    The real-valued 4x4 structure, in which every output sums FIRs of all in-phase and
    quadrature inputs, follows Xin et al., A Givens Rotation-Based QRD-RLS-CMA Blind
    Equalizer for 4x4 Real-Valued MIMO Coherent Optical Receivers (Abstract); here each
    input is split into two bands, so there are eight inputs.
    """

    def __init__(self, lane_configs, error_config, accumulators=None, qtr_phase=0):
        self.lane_configs = lane_configs
        self.error_config = error_config
        self.qtr_phase = qtr_phase
        if accumulators is None:
            accumulators = np.zeros((LANES, lanes.OUTPUTS, lanes.NTAPS), dtype=np.int64)
        self.initial = np.array(accumulators, dtype=np.int64)

    def run(self, valid, data, keep_broadcasts=True, probes=()):
        """valid[k] (all eight pb_valid equal), data[k, lane]: playback row k sampled at edge k.

        Edge k is a clk_qtr edge iff k % 4 == qtr_phase. probes: sample indices at which the
        applied taps in use are recorded (result.probe_taps).
        """
        valid = np.asarray(valid, dtype=bool)
        data = np.asarray(data, dtype=np.int64)
        capture = np.flatnonzero(valid)
        product_edge = capture + lanes.PRODUCT_EDGE
        count = len(capture)

        lines = np.stack([
            lanes.regressors(lanes.front_end(data[capture, lane], self.lane_configs[lane]))
            for lane in range(LANES)
        ])

        mu_shift = [c.mu_shift for c in self.lane_configs]
        adapting = [lane for lane in range(LANES) if self.lane_configs[lane].adapt_en]

        accumulators = self.initial.copy()
        taps = lanes.applied_taps(accumulators)
        error_unit = ErrorUnit(self.error_config)
        pending = []
        eq = np.zeros((count, 4), dtype=np.int64)
        broadcasts = []
        probe_taps = []
        probes = list(probes)

        for n in range(count):
            edge = product_edge[n]

            # updates in use at this product edge
            changed = False
            while pending and pending[0][0] <= edge:
                _, step = pending.pop(0)
                for lane in adapting:
                    accumulators[lane] = lanes.accumulate(accumulators[lane], step[lane])
                changed = True
            if changed:
                taps = lanes.applied_taps(accumulators)
            while probes and probes[0] == n:
                probe_taps.append(taps.copy())
                probes.pop(0)

            line = lines[:, n, :]
            y = combine(lanes.partial_sums(taps, line))
            eq[n] = y

            # error unit takes samples whose product edge is a clk_qtr edge
            if edge % 4 == self.qtr_phase:
                err_valid, errors, mode = error_unit.broadcast(y)
                if err_valid:
                    step = np.zeros_like(accumulators)
                    for lane in adapting:
                        step[lane] = lanes.update(errors, line[lane], mu_shift[lane])
                    pending.append((edge + LOOP_CORE_CYCLES, step))
                    if keep_broadcasts:
                        broadcasts.append((n, int(edge), errors.copy(), mode))

        for _, step in pending:
            for lane in adapting:
                accumulators[lane] = lanes.accumulate(accumulators[lane], step[lane])

        return TopResult(
            eq=eq,
            eq_cycle=product_edge + EQ_AFTER_PRODUCT,
            accumulators=accumulators,
            broadcasts=broadcasts,
            err_count=error_unit.err_count(),
            probe_taps=probe_taps,
        )


def run_lane(config, valid, data, err_valid, err_data, accumulators=None, qtr_phase=0):
    """One lane with its error input driven from outside (lane bench).

    err_valid[k], err_data[k, 4] are the error port values sampled at edge k; the lane takes
    them only at clk_qtr edges E, pairs them with the MIMO line that its product registers
    multiplied at edge E - 20, and the result is in use from product edge E + 10 on.
    Returns (ps of each valid sample [n, 4], accumulators at the end).
    """
    valid = np.asarray(valid, dtype=bool)
    capture = np.flatnonzero(valid)
    product_edge = capture + lanes.PRODUCT_EDGE
    x_f = lanes.front_end(np.asarray(data, dtype=np.int64)[capture], config)
    line = lanes.regressors(x_f)

    def line_before(edge):
        # the MIMO line shifts at c17 = c0 + 17, so edge E sees samples with c0 <= E - 18
        shifted = np.searchsorted(capture, edge - lanes.MIMO_LINE_EDGE, side="left")
        if shifted == 0:
            return np.zeros(lanes.NTAPS, dtype=np.int64)
        return line[shifted - 1]

    updates = []
    if config.adapt_en:
        for edge in range(len(err_valid)):
            if edge % 4 == qtr_phase and err_valid[edge]:
                errors = np.asarray(err_data[edge], dtype=np.int64)
                regressor = line_before(edge - (LANE_ERROR_AFTER_PRODUCT))
                step = lanes.update(errors, regressor, config.mu_shift)
                updates.append((edge + LOOP_CORE_CYCLES - LANE_ERROR_AFTER_PRODUCT, step))

    if accumulators is None:
        accumulators = np.zeros((lanes.OUTPUTS, lanes.NTAPS), dtype=np.int64)
    accumulators = np.array(accumulators, dtype=np.int64)
    taps = lanes.applied_taps(accumulators)
    sums = np.zeros((len(capture), 4), dtype=np.int64)
    for n in range(len(capture)):
        changed = False
        while updates and updates[0][0] <= product_edge[n]:
            accumulators = lanes.accumulate(accumulators, updates.pop(0)[1])
            changed = True
        if changed:
            taps = lanes.applied_taps(accumulators)
        sums[n] = lanes.partial_sums(taps, line[n])
    for _, step in updates:
        accumulators = lanes.accumulate(accumulators, step)
    return sums, accumulators
