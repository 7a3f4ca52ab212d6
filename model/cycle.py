import numpy as np

from . import lane as lanes
from .engine import combine
from .error_unit import ErrorUnit
from .fixed import sat


def fir_output_register(valid, data, config):
    """Content of the FIR output register before each edge: (valid[k], value[k]).

    The register loads at c16 = c0 + 16, so it is seen by edge c0 + 17."""
    rows = len(valid)
    capture = np.flatnonzero(valid)
    x_f = lanes.front_end(np.asarray(data, dtype=np.int64)[capture], config)
    out_valid = np.zeros(rows + 256, dtype=bool)
    out_value = np.zeros(rows + 256, dtype=np.int64)
    out_valid[capture + 17] = True
    out_value[capture + 17] = x_f
    return out_valid, out_value


class LaneRegisters:
    def __init__(self, config, accumulators):
        self.config = config
        self.line = np.zeros(lanes.NTAPS, dtype=np.int64)
        self.line_valid = False
        self.products = np.zeros((lanes.OUTPUTS, lanes.NTAPS), dtype=np.int64)
        self.products_valid = False
        self.ps = np.zeros(lanes.OUTPUTS, dtype=np.int64)
        self.ps_valid = False
        self.accumulators = np.array(accumulators, dtype=np.int64)
        self.coefficients = lanes.applied_taps(self.accumulators)
        self.chain = [np.zeros(lanes.NTAPS, dtype=np.int64) for _ in range(6)]
        self.error = np.zeros(lanes.OUTPUTS, dtype=np.int64)
        self.error_valid = False
        self.step = np.zeros((lanes.OUTPUTS, lanes.NTAPS), dtype=np.int64)
        self.step_valid = False
        self.toggle = 0
        self.toggle_copy = 0

    def edge(self, qtr_edge, fir_valid, fir_value, err_valid, err_data):
        """All registers load at once from the values before the edge."""
        line, line_valid = self.line.copy(), self.line_valid
        coefficients = self.coefficients.copy()
        products, products_valid = self.products, self.products_valid
        chain, error, error_valid = list(self.chain), self.error, self.error_valid
        step, step_valid = self.step, self.step_valid
        toggle, toggle_copy, accumulators = self.toggle, self.toggle_copy, self.accumulators

        if fir_valid:
            self.line = np.concatenate(([fir_value], line[:-1])).astype(np.int64)
        self.line_valid = fir_valid
        self.products = coefficients * line[None, :]
        self.products_valid = line_valid
        self.ps = sat(products.sum(axis=1), 24)
        self.ps_valid = products_valid

        if qtr_edge:
            self.chain = [line] + chain[:5]
            self.error = np.asarray(err_data, dtype=np.int64)
            self.error_valid = bool(err_valid)
            self.step = lanes.update(error, chain[5], self.config.mu_shift)
            self.step_valid = error_valid and bool(self.config.adapt_en)
            if step_valid:
                self.accumulators = lanes.accumulate(accumulators, step)
            self.toggle = 1 - toggle

        self.toggle_copy = toggle
        if toggle != toggle_copy:
            self.coefficients = lanes.applied_taps(accumulators)


class TopRegisters:
    """Register-by-register model of the MIMO stage, combiner, error unit and adaptation,
    one clk_core edge per step, slow, for checking engine.TopModel on short runs. The front
    end comes from lane.front_end, placed at its fixed pipeline edge."""

    def __init__(self, lane_configs, error_config, accumulators, qtr_phase=0):
        self.lanes = [LaneRegisters(lane_configs[l], accumulators[l]) for l in range(8)]
        self.error_unit = ErrorUnit(error_config)
        self.qtr_phase = qtr_phase
        self.pipe = [(np.zeros(4, dtype=np.int64), False)] * 6
        self.stage0 = (np.zeros(4, dtype=np.int64), False)
        self.stage1 = (np.zeros(4, dtype=np.int64), False)
        self.broadcast = (np.zeros(4, dtype=np.int64), False)

    def run(self, valid, data, extra=80):
        rows = len(valid) + extra
        fir = [fir_output_register(valid, np.asarray(data)[:, l], self.lanes[l].config)
               for l in range(8)]
        eq = []
        for k in range(rows):
            qtr_edge = k % 4 == self.qtr_phase

            # top registers from the values before the edge
            partial = np.array([lane.ps for lane in self.lanes])
            all_valid = all(lane.ps_valid for lane in self.lanes)
            old_pipe, old_stage0, old_stage1 = self.pipe, self.stage0, self.stage1
            old_broadcast = self.broadcast
            # pair, quad, octet, eq, two return registers: the sum is formed at once and
            # carried through the stages, which is exact because no stage saturates
            self.pipe = [(combine(partial), all_valid)] + old_pipe[:5]
            if old_pipe[3][1]:
                eq.append(old_pipe[3][0])
            if qtr_edge:
                self.stage0 = old_pipe[5]
                self.stage1 = old_stage0
                y, v = old_stage1
                if v:
                    err_valid, errors, _ = self.error_unit.broadcast(y)
                    self.broadcast = (errors, err_valid)
                else:
                    self.broadcast = (np.zeros(4, dtype=np.int64), False)

            for l, lane in enumerate(self.lanes):
                lane.edge(qtr_edge, fir[l][0][k], fir[l][1][k], old_broadcast[1],
                          old_broadcast[0])
        return np.array(eq), np.array([lane.accumulators for lane in self.lanes])


def run_lane(config, valid, data, err_valid, err_data, accumulators, extra=80, qtr_phase=0):
    registers = LaneRegisters(config, accumulators)
    fir_valid, fir_value = fir_output_register(valid, data, config)
    rows = len(valid) + extra
    sums = []
    for k in range(rows):
        if registers.ps_valid:
            sums.append(registers.ps.copy())
        inside = k < len(err_valid)
        registers.edge(k % 4 == qtr_phase, fir_valid[k], fir_value[k],
                       err_valid[k] if inside else False,
                       err_data[k] if inside else np.zeros(4, dtype=np.int64))
    return np.array(sums), registers.accumulators
