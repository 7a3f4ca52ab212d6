import math

import numpy as np

from . import cycle, engine, scenario, storage
from . import lane as lanes
from .error_unit import ErrorConfig, MODE_CMA, MODE_DD, decision
from .fixed import COSINE_QUARTER, cosine, round_shift, sat


def test_cosine_table():
    assert COSINE_QUARTER[0] == 2047
    assert COSINE_QUARTER[255] == 6
    assert COSINE_QUARTER[128] == 1443
    assert all(a >= b for a, b in zip(COSINE_QUARTER, COSINE_QUARTER[1:]))
    for phase in range(1024):
        exact = 2047 * math.cos(2 * math.pi * (phase + 0.5) / 1024)
        assert abs(cosine(phase) - exact) <= 0.5
    assert cosine(256) == -6 and cosine(512) == -2047 and cosine(1023) == 2047


def test_rounding_and_saturation():
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -1
    assert round_shift(-5, 2) == -1
    assert round_shift(511, 10) == 0 and round_shift(512, 10) == 1
    assert sat(2048, 12) == 2047 and sat(-2049, 12) == -2048
    assert sat(3 * 2047 * 2047, 24) == (1 << 23) - 1


def test_partial_sum_saturates():
    # at NTAPS 2 only (-2048) * (-2048) twice leaves the 24-bit range, by one LSB
    taps = np.full((4, lanes.NTAPS), -0x800)
    taps[1] = 0x7FF
    taps[2] = 1
    line = np.full(lanes.NTAPS, -2048)
    sums = lanes.partial_sums(taps, line)
    assert sums[0] == (1 << 23) - 1
    assert sums[1] == max(-lanes.NTAPS * 2047 * 2048, -(1 << 23))
    assert sums[2] == -lanes.NTAPS * 2048
    if lanes.NTAPS == 3:
        assert sums[1] == -(1 << 23)


def test_ntaps_from_package():
    import tempfile
    assert lanes.NTAPS in (2, 3)
    with tempfile.TemporaryDirectory() as directory:
        for text, ntaps in (("  localparam int NTAPS = 2;\n", 2), ("localparam int NTAPS=3 ;", 3)):
            with open(f"{directory}/pkg.sv", "w") as handle:
                handle.write(text)
            assert lanes.read_ntaps(f"{directory}/pkg.sv") == ntaps
        for text in ("localparam int NTAPS = 4;", "localparam NTAPS = 2;", "",
                     "localparam int NTAPS = 2;\nlocalparam int NTAPS = 3;"):
            with open(f"{directory}/pkg.sv", "w") as handle:
                handle.write(text)
            try:
                lanes.read_ntaps(f"{directory}/pkg.sv")
            except RuntimeError:
                continue
            raise AssertionError(f"accepted {text!r}")


def test_trim_and_mixer():
    # the FIR passes its centre tap, so sample n leaves the FIR as x_f(n + 7)
    saturating = lanes.LaneConfig(gain=0xFFF, offset=0x1FF)
    assert lanes.front_end([511] * 8, saturating)[7] == 2047
    assert lanes.front_end([0] * 8, saturating)[7] == 2044
    assert lanes.front_end([0] * 7, saturating)[6] == 0
    halved = lanes.LaneConfig(gain=0x400, offset=-3 & 0x3FF)
    assert lanes.front_end([101] * 8, halved)[7] == round_shift(101 * 0x400 - (3 << 11), 9)
    mixing = lanes.LaneConfig(mix_en=1)
    assert lanes.front_end([-512] * 8, mixing)[7] == -2048
    assert lanes.front_end([100] * 8, mixing)[7] == round_shift(400 * 2047, 10)


def test_error_unit():
    assert decision(0, 100) == 100 and decision(199, 100) == 100 and decision(200, 100) == 300
    assert decision(-1, 100) == -100 and decision(-200, 100) == -100
    assert decision(-201, 100) == -300
    unit = engine.ErrorUnit(ErrorConfig(mode=2, adapt_en=1, radius=1024, level=300, switch=2))
    modes = [unit.broadcast(np.array([512, 0, 0, 0]))[2] for _ in range(4)]
    assert modes == [MODE_CMA, MODE_CMA, MODE_DD, MODE_DD]
    unit = engine.ErrorUnit(ErrorConfig(mode=3, adapt_en=1, radius=1024, level=300, switch=2))
    modes = [unit.broadcast(np.array([512, 0, 0, 0]))[2] for _ in range(4)]
    assert modes == [MODE_CMA, MODE_CMA, MODE_DD, MODE_DD]
    _, errors, _ = engine.ErrorUnit(ErrorConfig(mode=MODE_CMA, radius=1024)).broadcast(
        np.array([512, 0, 0, 0]))
    assert errors[0] == 224


def test_set_layout_round_trip():
    rng = np.random.default_rng(1)
    taps = rng.integers(-2048, 2048, size=(8, 4, lanes.NTAPS))
    words = storage.set_words(taps)
    assert len(words) == storage.WORDS_PER_SET == 6 * lanes.NTAPS
    assert storage.PRESET_SETS == {2: 16, 3: 14}[lanes.NTAPS]
    assert storage.SNAPSHOT_SLOTS * storage.WORDS_PER_SET <= 256
    assert np.array_equal(storage.taps_from_set_words(words), taps)
    assert words[0] & 0xFFF == taps[0, 0, 0] & 0xFFF
    assert (words[0] >> 48) & 0xFFF == taps[0, 0, 1] & 0xFFF


def test_recorder_overflow():
    recorder = storage.Recorder(0)
    for g in range(600):
        recorder.take([g, g, g, g])
    assert recorder.overflow and recorder.full == [True, True] and recorder.written == 512
    assert recorder.banks[0, 0, 0] == 0 and recorder.banks[1, 0, 255] == 511
    recorder = storage.Recorder(2)
    for g in range(9):
        recorder.take([g] * 4)
    assert list(recorder.banks[0, 0, :3]) == [0, 3, 6]


def short_scenario(rows, seed):
    build = scenario.build(seed=seed, count=rows, mu_shift=0, switch=150)
    valid = np.random.default_rng(seed).random(rows) >= 0.3
    return build, valid


def test_loop_timing_against_registers():
    build, valid = short_scenario(1200, 3)
    accumulators = build.preset << 12
    for phase in range(4):
        model = engine.TopModel(build.lane_configs, build.error_config, accumulators, phase)
        result = model.run(valid, build.playback)
        registers = cycle.TopRegisters(build.lane_configs, build.error_config, accumulators,
                                       phase)
        eq, final = registers.run(valid, build.playback)
        assert result.err_count > 100
        assert np.array_equal(result.eq, eq)
        assert np.array_equal(result.accumulators, final)


def test_loop_bound_is_sensitive():
    # one cycle more or less on the loop must change the output
    build, valid = short_scenario(800, 4)
    accumulators = build.preset << 12
    reference = engine.TopModel(build.lane_configs, build.error_config, accumulators).run(
        valid, build.playback).eq
    for loop in (29, 31):
        engine.LOOP_CORE_CYCLES = loop
        try:
            other = engine.TopModel(build.lane_configs, build.error_config, accumulators).run(
                valid, build.playback).eq
        finally:
            engine.LOOP_CORE_CYCLES = 30
        assert not np.array_equal(other, reference)


def test_lane_against_registers():
    rng = np.random.default_rng(9)
    rows = 900
    config = lanes.LaneConfig(delay=2, gain=0x700, offset=12, nco_freq=0x101010, mix_en=1,
                              mu_shift=2, fir=[v & 0xFFF for v in (3, -8, 20, -40, 60, 90,
                                                                    150, 300)])
    valid = rng.random(rows) >= 0.25
    data = rng.integers(-400, 400, size=rows)
    err_valid = rng.random(rows) < 0.5
    err_data = rng.integers(-300, 300, size=(rows, 4))
    taps = rng.integers(-1000, 1000, size=(4, lanes.NTAPS))
    sums, final = engine.run_lane(config, valid, data, err_valid, err_data, taps << 12)
    sums_registers, final_registers = cycle.run_lane(config, valid, data, err_valid, err_data,
                                                     taps << 12)
    assert np.array_equal(sums, sums_registers)
    assert np.array_equal(final, final_registers)
    assert not np.array_equal(final, taps << 12)


def test_impulse_updates_tap_t_from_sample_m_plus_t():
    lane_configs = [lanes.LaneConfig(mu_shift=0) for _ in range(8)]
    error_config = ErrorConfig(mode=MODE_CMA, adapt_en=1, radius=1024)
    preset = np.zeros((8, 4, lanes.NTAPS), dtype=np.int64)
    preset[0, 0] = [0x100, 0x200, 0x100][:lanes.NTAPS]
    for row in range(100, 104):
        data = np.zeros((200, 8), dtype=np.int64)
        data[row, 0] = 256
        result = engine.TopModel(lane_configs, error_config, preset << 12).run(
            np.ones(200, dtype=bool), data)
        changed = np.flatnonzero(lanes.applied_taps(result.accumulators)[0, 0] != preset[0, 0])
        sampled = [t for t in range(lanes.NTAPS)
                   if (row + 7 + t + lanes.PRODUCT_EDGE) % 4 == 0]
        assert list(changed) == sampled


def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    values = [int(line, 16) for line in lines if line]
    assert values[0] == len(values) - 1
    return values[1:]


def decode_top_case(directory):
    """Rebuild lane configuration, error settings and presets from the script's writes."""
    configs = [lanes.LaneConfig() for _ in range(8)]
    registers = {}
    preset_halves = {}
    for row in read_hex(f"{directory}/script.hex"):
        op, address, data = row >> 80, (row >> 64) & 0xFFFF, (row >> 32) & 0xFFFFFFFF
        if op != 1:
            continue
        if 0x1000 <= address < 0x1800:
            lane, register = (address - 0x1000) >> 8, (address & 0xFF) >> 2
            config = configs[lane]
            if register == 0:
                config.delay = data & 31
            elif register == 1:
                config.gain, config.offset = data & 0xFFF, (data >> 16) & 0x3FF
            elif register == 2:
                config.nco_freq = data & 0xFFFFFF
            elif register == 3:
                config.nco_phase = data & 0xFFFFFF
            elif register == 4:
                config.mix_en = data & 1
            elif register == 5:
                config.mu_shift, config.adapt_en = data & 15, (data >> 8) & 1
            elif 8 <= register < 16:
                config.fir[register - 8] = data & 0xFFF
        elif 0x8000 <= address < 0x8800:
            preset_halves[address - 0x8000] = data
        else:
            registers[address] = data
    words = [preset_halves[8 * w] | (preset_halves[8 * w + 4] << 32)
             for w in range(storage.WORDS_PER_SET)]
    control = registers[0x20]
    error_config = ErrorConfig(mode=control & 3, adapt_en=(control >> 4) & 1,
                               radius=registers[0x24], level=registers[0x28],
                               switch=registers[0x2C])
    return configs, error_config, storage.taps_from_set_words(words)


def test_case_files_decode():
    import tempfile
    from . import gen_cases
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.CASES["gaps"](directory, "gaps")
        configs, error_config, taps = decode_top_case(directory)
        rows = read_hex(f"{directory}/playback.hex")
        valid = np.array([(row >> 80) == 0xFF for row in rows])
        data = np.array([[((row >> (10 * l)) & 0x3FF) - (((row >> (10 * l)) & 0x200) << 1)
                          for l in range(8)] for row in rows])
        result = engine.TopModel(configs, error_config, taps << 12).run(valid, data)
        expected = read_hex(f"{directory}/eq_expected.hex")
        got = [sum((int(y[o]) & 0xFFFF) << (16 * o) for o in range(4)) for y in result.eq]
        assert got == expected and result.err_count > 0


def test_rail_cases_against_registers():
    # saturated taps, errors at their clamps and the probe's single updates, register by register
    import tempfile
    from . import gen_cases
    for case in ("tap_rails", "error_rails"):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.CASES[case](directory, case)
            configs, error_config, taps = decode_top_case(directory)
            rows = read_hex(f"{directory}/playback.hex")
            valid = np.array([(row >> 80) == 0xFF for row in rows])
            data = np.array([[lanes.to_signed(row >> (10 * l), 10) for l in range(8)]
                             for row in rows])
            if case == "error_rails":
                valid, data = valid[:1200], data[:1200]
            result = engine.TopModel(configs, error_config, taps << 12).run(valid, data)
            eq, final = cycle.TopRegisters(configs, error_config, taps << 12).run(valid, data)
            assert np.array_equal(result.eq, eq)
            assert np.array_equal(result.accumulators, final)
            if case == "tap_rails":
                assert np.all(np.abs(lanes.applied_taps(final)) >= 2047)


def test_lane_case_files_decode():
    import tempfile
    from . import gen_cases
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.CASES["lane_basic"](directory, "lane_basic")
        config = lanes.LaneConfig()
        taps = np.zeros((4, lanes.NTAPS), dtype=np.int64)
        fields = ["delay", None, "nco_freq", "nco_phase", "mix_en"]
        for row in read_hex(f"{directory}/lane_script.hex"):
            op, address, data = row >> 56, (row >> 48) & 0xFF, row & ((1 << 48) - 1)
            if op == 1 and address in (0, 2, 3, 4):
                setattr(config, fields[address], data)
            elif op == 1 and address == 1:
                config.gain, config.offset = data & 0xFFF, (data >> 16) & 0x3FF
            elif op == 1 and address == 5:
                config.mu_shift, config.adapt_en = data & 15, (data >> 8) & 1
            elif op == 1 and 8 <= address < 16:
                config.fir[address - 8] = data
            elif op == 3 and not np.any(taps[:, address]):
                taps[:, address] = lanes.taps_from_word(data)
        rows = read_hex(f"{directory}/lane_rows.hex")
        valid = np.array([row >> 63 for row in rows], dtype=bool)
        data = np.array([lanes.to_signed(row >> 52, 10) for row in rows])
        err_valid = np.array([(row >> 48) & 1 for row in rows], dtype=bool)
        err_data = np.array([lanes.taps_from_word(row) for row in rows])
        sums, _ = engine.run_lane(config, valid, data, err_valid, err_data, taps << 12)
        assert [lanes.ps_word(s) for s in sums] == read_hex(f"{directory}/lane_ps.hex")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
