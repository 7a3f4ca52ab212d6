import argparse
import os

import numpy as np

from . import caseio, engine, scenario, storage
from . import lane as lanes
from .error_unit import ErrorConfig, MODE_CMA, err_word

# register map
CTRL = 0x0004
IRQ_STATUS = 0x000C
ERR_CTRL = 0x0020
ERR_COUNT = 0x0030
REC_CTRL = 0x0040
REC_DECIM = 0x0044
REC_STATUS = 0x0048
REC_RELEASE = 0x004C
TAP_CTRL = 0x0060
TAP_STATUS = 0x0064
IRQ_PRESET_DONE = 1 << 3
IRQ_SNAP_DONE = 1 << 4
LANE_BASE = 0x1000
PRESET_WINDOW = 0
SNAPSHOT_WINDOW = 1

SETTLE_CYCLES = 64
DRAIN_CYCLES = 300


def lane_register(lane, register):
    return LANE_BASE + 0x100 * lane + 4 * register


def window_address(window, word, high=False):
    return 0x8000 + 0x800 * window + 8 * word + (4 if high else 0)


def record_window(bank, output):
    return 2 + 4 * bank + output


def playback_rows(valid, data):
    rows = []
    for k in range(len(valid)):
        word = 0
        if valid[k]:
            word = 0xFF << 80
        for lane in range(8):
            word |= (int(data[k, lane]) & 0x3FF) << (10 * lane)
        rows.append(word)
    return rows


def eq_words(eq):
    words = []
    for y in eq:
        word = 0
        for o in range(4):
            word |= (int(y[o]) & 0xFFFF) << (16 * o)
        words.append(word)
    return words


def configure_lanes(script, lane_configs):
    for lane, config in enumerate(lane_configs):
        for register, value in config.register_writes():
            script.write(lane_register(lane, register), value)
    last = lane_configs[-1].register_writes()
    for register, value in last[:6]:
        script.read(lane_register(7, register), value)


def configure_error(script, error_config):
    for address, value in error_config.register_writes():
        script.write(address, value)


def write_words(script, window, first, words, pieces=False):
    """Host writes of 64-bit SRAM words as two 32-bit halves, low half first."""
    for index, word in enumerate(words):
        address = first + index
        low = word & 0xFFFFFFFF
        high = word >> 32
        script.write(window_address(window, address), low)
        script.write(window_address(window, address, True), high)


def read_words(script, window, first, words):
    for index, word in enumerate(words):
        script.read(window_address(window, first + index), word & 0xFFFFFFFF)
        script.read(window_address(window, first + index, True), word >> 32)


def tap_command(script, command, done_bit):
    """TAP_CTRL command, completion seen on its IRQ_STATUS done bit (cleared before and
    after), so that a poll cannot pass before the command has started."""
    script.write(IRQ_STATUS, done_bit)
    script.write(TAP_CTRL, command)
    script.poll(IRQ_STATUS, done_bit, done_bit)
    script.write(IRQ_STATUS, done_bit)
    script.read(TAP_STATUS, 0, 3)


def load_preset(script, preset_set):
    tap_command(script, 1 | (preset_set << 8), IRQ_PRESET_DONE)


def snapshot(script, slot):
    tap_command(script, 2 | (slot << 16), IRQ_SNAP_DONE)


def taps_of(accumulators):
    return lanes.applied_taps(np.asarray(accumulators))


def save_top(directory, case, script, valid, data, eq, description):
    os.makedirs(directory, exist_ok=True)
    caseio.write_hex(directory, "script.hex", case, script.rows, 22)
    caseio.write_hex(directory, "playback.hex", case, playback_rows(valid, data), 22)
    caseio.write_hex(directory, "eq_expected.hex", case, eq_words(eq), 16)
    caseio.write_text(directory, "case.txt", case, description)


def scenario_case(directory, case, seed, rows, gap_fraction):
    """Workload-type case on the dual-polarization scenario, adaptation CMA then DD."""
    build = scenario.build(seed=seed, count=rows, mu_shift=0, switch=512)
    rng = np.random.default_rng(seed + 100)
    valid = np.ones(rows, dtype=bool)
    if gap_fraction:
        valid = rng.random(rows) >= gap_fraction

    model = engine.TopModel(build.lane_configs, build.error_config,
                            accumulators=build.preset << 12)
    result = model.run(valid, build.playback)
    final = taps_of(result.accumulators)

    script = caseio.TopScript()
    configure_lanes(script, build.lane_configs)
    configure_error(script, build.error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(build.preset))
    load_preset(script, 0)
    script.wait(SETTLE_CYCLES)
    script.play()
    script.wait_end(DRAIN_CYCLES)
    script.read(ERR_COUNT, result.err_count)
    snapshot(script, 0)
    read_words(script, SNAPSHOT_WINDOW, 0, storage.set_words(final))
    script.end()

    modes = [b[3] for b in result.broadcasts]
    description = [
        f"case {case}: dual-polarization 16-QAM playback, {rows} rows, "
        f"{int(valid.sum())} valid samples ({gap_fraction:.0%} gaps), seed {seed}",
        f"channel: {build.channel}",
        f"error unit: {build.error_config}",
        f"lane 1 (high band): {build.lane_configs[1]}",
        "presets: set 0 = identity (output o from both bands of component o, tap "
        f"{scenario.IDENTITY_TAP} = {build.preset.max():#x})",
        f"err_valid broadcasts (ERR_COUNT): {result.err_count}, CMA {modes.count(0)}, "
        f"DD {modes.count(1)}",
        f"taps changed by adaptation: {int(np.count_nonzero(final != build.preset))} of "
        f"{final.size} (NTAPS {lanes.NTAPS}); final taps read back from snapshot slot 0",
    ]
    save_top(directory, case, script, valid, build.playback, result.eq, description)


def record_case(directory, case, seed, rows, decimation, release_a):
    """Recorder on the scenario playback (adaptation off). With release_a the host releases
    bank A after it fills and before bank B fills."""
    check_words = (0, 1, 2, 127, 128, 200, 254, 255)
    build = scenario.build(seed=seed, count=rows, mu_shift=0, switch=512)
    build.error_config.adapt_en = 0
    valid = np.ones(rows, dtype=bool)
    result = engine.TopModel(build.lane_configs, build.error_config,
                             accumulators=build.preset << 12).run(valid, build.playback)

    groups = storage.record_groups(result.eq)
    recorder = storage.Recorder(decimation)
    first_fill = None
    for g in range(len(groups)):
        if release_a and recorder.written == 256 and recorder.full[0]:
            first_fill = recorder.banks[0].copy()
            recorder.release(0)
        recorder.take(groups[g])

    script = caseio.TopScript()
    configure_lanes(script, build.lane_configs)
    configure_error(script, build.error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(build.preset))
    load_preset(script, 0)
    script.write(REC_DECIM, decimation)
    script.write(REC_CTRL, 3)
    script.wait(SETTLE_CYCLES)
    script.play()
    if release_a:
        # read a little of bank A while bank B fills, then release A
        script.poll(REC_STATUS, 1, 1)
        for output in range(4):
            for address in (0, 255):
                word = int(first_fill[output, address])
                window = record_window(0, output)
                script.read(window_address(window, address), word & 0xFFFFFFFF)
                script.read(window_address(window, address, True), word >> 32)
        script.write(REC_RELEASE, 1)
    script.wait_end(DRAIN_CYCLES)

    status = recorder.status()
    status_mask = 0x17 if recorder.overflow else 0xFF1F
    script.read(REC_STATUS, status, status_mask)
    irq = int(recorder.written >= 256) | (int(recorder.written >= 512) << 1)
    irq |= int(recorder.overflow) << 2
    script.read(IRQ_STATUS, irq, 0x7)
    for bank in range(2):
        for output in range(4):
            window = record_window(bank, output)
            for address in check_words:
                word = int(recorder.banks[bank, output, address])
                script.read(window_address(window, address), word & 0xFFFFFFFF)
                script.read(window_address(window, address, True), word >> 32)
    script.end()

    description = [
        f"case {case}: recorder on the scenario playback (adaptation off), {rows} rows, "
        f"seed {seed}",
        f"REC_DECIM {decimation}; complete groups {len(groups)}; groups written "
        f"{recorder.written}; bank A released by the host after it filled: {release_a}",
        f"REC_STATUS expected {status:#06x} under mask {status_mask:#06x} (current bank and "
        "address are not checked after an overflow); IRQ_STATUS[2:0] expected "
        f"{irq:#x}",
        f"words read back from each record SRAM: {list(check_words)}; "
        "full final images in rec_a<o>.img.hex and rec_b<o>.img.hex",
    ]
    save_top(directory, case, script, valid, build.playback, result.eq, description)
    for bank, name in ((0, "a"), (1, "b")):
        for output in range(4):
            caseio.write_hex(directory, f"rec_{name}{output}.img.hex", case,
                             [int(v) for v in recorder.banks[bank, output]], 16)


def impulse_case(directory, case):
    """Single nonzero samples on lane 0 over a zero background.

    Lane 0 output XI has the nonzero taps (0.25, 0.5, 0.25)[:NTAPS] and every other tap is
    zero, so only these taps can change, and tap t changes only through the error of the
    output sample that holds the impulse at regressor position t. An impulse aligned for
    position NTAPS or later meets no tap and changes nothing. Impulse pairs 29 and 30 cycles
    apart show the loop bound at the ports."""
    spacing = 768
    fir_delay = 7
    amplitude = 256
    lane_configs = [lanes.LaneConfig(mu_shift=0) for _ in range(8)]
    error_config = ErrorConfig(mode=MODE_CMA, adapt_en=1, radius=1024, level=0, switch=0)
    preset = np.zeros((8, 4, lanes.NTAPS), dtype=np.int64)
    preset[0, 0] = [0x100, 0x200, 0x100][:lanes.NTAPS]
    xi_taps = ", ".join(f"{int(v):#x}" for v in preset[0, 0])

    valid = []
    data = []

    def idle(count, flag=True):
        valid.extend([flag] * count)
        data.extend([0] * count)

    def impulse():
        valid.append(True)
        data.append(amplitude)
        return len(valid) - 1

    def align(target):
        # the output holding an impulse of row r at tap t has product edge r + 25 + t
        idle((-(len(valid) + 7 + lanes.PRODUCT_EDGE + target)) % 4)

    events = []
    idle(64)
    for target in (0, 1, 2, 3):
        start = len(valid)
        align(target)
        events.append(("alignment", target, impulse(), None))
        idle(spacing - (len(valid) - start))
    for distance, gap in ((29, 0), (30, 0), (20, 10), (20, 9)):
        start = len(valid)
        align(0)
        first = impulse()
        if gap:
            idle(12)
            idle(gap, False)
            idle(distance - 1 - 12)
        else:
            idle(distance - 1)
        events.append(("pair", distance, first, impulse()))
        idle(spacing - (len(valid) - start))

    valid = np.array(valid, dtype=bool)
    data_lanes = np.zeros((len(valid), 8), dtype=np.int64)
    data_lanes[:, 0] = data
    capture = np.flatnonzero(valid)
    sample_of_row = {int(r): n for n, r in enumerate(capture)}
    product_edge = capture + lanes.PRODUCT_EDGE

    quiet_rows = [(second if second is not None else first) + 200
                  for _, _, first, second in events]
    result = engine.TopModel(lane_configs, error_config, accumulators=preset << 12).run(
        valid, data_lanes, probes=[sample_of_row[r] for r in quiet_rows])

    script = caseio.TopScript()
    configure_lanes(script, lane_configs)
    configure_error(script, error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(preset))
    load_preset(script, 0)
    script.wait(SETTLE_CYCLES)
    script.play()

    description = [f"case {case}: zero playback except single samples of {amplitude} on lane 0; "
                   f"NTAPS {lanes.NTAPS}; lane 0 output XI taps ({xi_taps}), every other tap "
                   "zero; CMA, ERR_RADIUS 1024, mu_shift 0; a snapshot after each event in a "
                   "quiet window (slot = event)"]
    loop_lines = []
    updated = {b[0] for b in result.broadcasts if np.any(b[2])}
    for index, (kind, setting, first, second) in enumerate(events):
        script.wait_row(quiet_rows[index])
        snapshot(script, index)
        taps = result.probe_taps[index][0, 0]
        holders = [sample_of_row[first] + fir_delay + t for t in range(lanes.NTAPS)]
        sampled = [t for t, n in enumerate(holders) if n in updated]
        if kind == "alignment":
            expected = [setting] if setting < lanes.NTAPS else []
            description.append(f"event {index}: impulse at row {first}, aligned for regressor "
                               f"position {setting}; taps updated: {sampled} (expected "
                               f"{expected}); lane 0 XI taps after: "
                               f"{[hex(int(v) & 0xFFF) for v in taps]}")
            assert sampled == expected
        else:
            m = holders[0]
            n = sample_of_row[second] + fir_delay
            distance = int(product_edge[n] - product_edge[m])
            uses = distance >= engine.LOOP_CORE_CYCLES
            description.append(f"event {index}: impulses at rows {first} and {second}, {setting} "
                               f"samples apart; the error of sample {m} updates tap 0; sample "
                               f"{n} holds the second impulse at tap 0, {distance} cycles "
                               f"later, uses the update: {uses}; eq[{n}] XI = "
                               f"{int(result.eq[n, 0])}")
            loop_lines.append((m << 32) | (n << 16) | (distance << 1) | int(uses))
    script.wait_end(DRAIN_CYCLES)
    for index, taps in enumerate(result.probe_taps):
        read_words(script, SNAPSHOT_WINDOW, index * storage.WORDS_PER_SET,
                   storage.set_words(taps))
    script.end()
    description.append("loop_checks.hex, one line per pair: [47:32] sample m whose error updates "
                       "tap 0, [31:16] sample n that holds the second impulse at tap 0, [15:1] "
                       "cycles from the eq_valid of m to the eq_valid of n, [0] 1 if n uses the "
                       "update (cycles >= 30)")
    save_top(directory, case, script, valid, data_lanes, result.eq, description)
    caseio.write_hex(directory, "loop_checks.hex", case, loop_lines, 12)


def fullscale_case(directory, case, seed=7, rows=1024):
    rng = np.random.default_rng(seed)
    lane_configs = [lanes.LaneConfig() for _ in range(8)]
    lane_configs[6].gain = 0xFFF
    lane_configs[6].offset = 0x1FF
    lane_configs[7].mix_en = 1
    lane_configs[7].nco_freq = 0x2A0001
    error_config = ErrorConfig(mode=MODE_CMA, adapt_en=0)

    rails = np.array([-512, 511])
    data = rails[rng.integers(0, 2, size=(rows, 8))]
    # long runs of one rail, so all taps of a lane see equal samples
    runs = rng.integers(0, 2, size=(rows // 8, 8))
    data[: (rows // 8) * 8] = np.repeat(rails[runs], 8, axis=0)
    valid = np.ones(rows, dtype=bool)
    valid[rng.random(rows) < 0.1] = False

    tap_rails = np.array([0x7FF, -0x800])
    preset = tap_rails[rng.integers(0, 2, size=(8, 4, lanes.NTAPS))]
    preset[:, 3, :] = np.where(np.arange(8)[:, None] < 4, 0x7FF, -0x800)

    result = engine.TopModel(lane_configs, error_config,
                             accumulators=preset << 12).run(valid, data)
    script = caseio.TopScript()
    configure_lanes(script, lane_configs)
    configure_error(script, error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(preset))
    load_preset(script, 0)
    script.wait(SETTLE_CYCLES)
    script.play()
    script.wait_end(DRAIN_CYCLES)
    snapshot(script, 0)
    read_words(script, SNAPSHOT_WINDOW, 0, storage.set_words(preset))
    script.end()

    # the same outputs without the lanes' 24-bit saturation show what it changes
    lines = np.stack([lanes.regressors(lanes.front_end(data[valid, l], lane_configs[l]))
                      for l in range(8)])
    raw = (preset[:, None] * lines[:, :, None, :]).sum(axis=3)
    saturated = np.abs(raw) > (1 << 23) - 1
    unsaturated = engine.combine(raw)
    changed = np.any(unsaturated != result.eq, axis=1)
    description = [f"case {case}: playback at the rails (+511/-512) in runs of 8, 10% gaps, taps "
                   f"at the rails (0x7ff, 0x800), NTAPS {lanes.NTAPS}, adaptation off; output YQ "
                   "sums lanes 0-3 at +rail and 4-7 at -rail",
                   "lane 6 trim gain 0xfff and offset 0x1ff (trim saturation), lane 7 mixer on",
                   f"lane partial sums that saturate: {int(saturated.sum())} of {saturated.size} "
                   f"({int(saturated[..., 3].sum())} of them YQ)",
                   f"eq samples that the lane saturation changes: {int(changed.sum())} of "
                   f"{len(changed)}",
                   "eq outputs at the 16-bit rails: "
                   f"{int(np.count_nonzero(np.abs(result.eq) >= 32767))}"]
    save_top(directory, case, script, valid, data, result.eq, description)


def presets_case(directory, case, seed=5):
    rng = np.random.default_rng(seed)
    sets = rng.integers(-2048, 2048, size=(storage.PRESET_SETS, 8, 4, lanes.NTAPS))
    error_config = ErrorConfig(mode=MODE_CMA, adapt_en=0)
    script = caseio.TopScript()
    configure_error(script, error_config)

    # set 0 word 0 in byte pieces, set 1 word 0 high half first; the others in halves
    for s in range(storage.PRESET_SETS):
        words = storage.set_words(sets[s])
        base = s * storage.WORDS_PER_SET
        if s == 0:
            word = words[0]
            script.write(window_address(0, base), 0xFFFFFFFF, 0xF)
            script.write(window_address(0, base), word & 0xFFFFFFFF, 0x3)
            script.write(window_address(0, base), word & 0xFFFFFFFF, 0xC)
            for byte in range(4):
                script.write(window_address(0, base, True), word >> 32, 1 << byte)
            write_words(script, 0, base + 1, words[1:])
        elif s == 1:
            word = words[0]
            script.write(window_address(0, base, True), word >> 32)
            script.write(window_address(0, base), word & 0xFFFFFFFF)
            write_words(script, 0, base + 1, words[1:])
        else:
            write_words(script, 0, base, words)
    read_words(script, 0, 0, storage.set_words(sets[0])[:2])
    read_words(script, 0, storage.WORDS_PER_SET, storage.set_words(sets[1])[:2])

    order = [(5 * slot + 2) % storage.PRESET_SETS for slot in range(storage.SNAPSHOT_SLOTS)]
    for slot, preset_set in enumerate(order):
        load_preset(script, preset_set)
        snapshot(script, slot)
    image = []
    for slot, preset_set in enumerate(order):
        image += storage.set_words(sets[preset_set])
    read_words(script, SNAPSHOT_WINDOW, 0, image)

    # out of range commands set the error bit and are ignored, an accepted one clears it
    rejected = []
    if storage.PRESET_SETS < 16:
        script.write(TAP_CTRL, 1 | (storage.PRESET_SETS << 8))
        script.poll(TAP_STATUS, 2, 2)
        load_preset(script, 0)
        rejected.append(f"a load of set {storage.PRESET_SETS}")
    script.write(TAP_CTRL, 2 | (storage.SNAPSHOT_SLOTS << 16))
    script.poll(TAP_STATUS, 2, 2)
    rejected.append(f"a snapshot to slot {storage.SNAPSHOT_SLOTS}")
    script.end()

    valid = np.zeros(0, dtype=bool)
    data = np.zeros((0, 8), dtype=np.int64)
    description = [f"case {case}: NTAPS {lanes.NTAPS}, {storage.PRESET_SETS} random preset sets "
                   f"of {storage.WORDS_PER_SET} words written over the preset window (set 0 "
                   "word 0 with partial strobes, set 1 word 0 high half first), slot s loaded "
                   f"from set (5 s + 2) mod {storage.PRESET_SETS} and snapped, then all "
                   f"{len(image)} snapshot words read; last {' and '.join(rejected)}, "
                   "which must set TAP_STATUS error",
                   f"slot order of sets: {order}"]
    save_top(directory, case, script, valid, data, np.zeros((0, 4)), description)
    caseio.write_hex(directory, "snapshot.img.hex", case, image + [0] * (256 - len(image)), 16)


def lane_rows(valid, data, err_valid, err_data):
    rows = []
    for k in range(len(valid)):
        word = (int(valid[k]) << 63) | ((int(data[k]) & 0x3FF) << 52)
        word |= (int(err_valid[k]) << 48) | err_word(err_data[k])
        rows.append(word)
    return rows


def hold_quarter(err_valid, err_data):
    """Hold each clk_qtr edge's error on rows k-3..k, so the bench may drive every row."""
    rows = len(err_valid)
    for k in range(0, rows, 4):
        for j in range(max(0, k - 3), k):
            err_valid[j] = err_valid[k]
            err_data[j] = err_data[k]


def lane_case(directory, case, config, valid, data, err_valid, err_data, taps, description):
    hold_quarter(err_valid, err_data)
    sums, accumulators = engine.run_lane(config, valid, data, err_valid, err_data,
                                         accumulators=np.asarray(taps) << 12)
    script = caseio.LaneScript()
    for register, value in config.register_writes():
        script.cfg_write(register, value)
    for register, value in config.register_writes():
        script.cfg_read(register, value)
    script.cfg_read(6, 0)
    for t in range(lanes.NTAPS):
        script.tap_write(t, lanes.tap_word(taps, t))
    script.tap_snap()
    for t in range(lanes.NTAPS):
        script.tap_read(t, lanes.tap_word(taps, t))
    script.wait(SETTLE_CYCLES)
    script.play()
    script.wait_end(DRAIN_CYCLES)
    final = taps_of(accumulators)
    script.tap_snap()
    for t in range(lanes.NTAPS):
        script.tap_read(t, lanes.tap_word(final, t))
    script.end()

    os.makedirs(directory, exist_ok=True)
    caseio.write_hex(directory, "lane_script.hex", case, script.rows, 16)
    caseio.write_hex(directory, "lane_rows.hex", case,
                     lane_rows(valid, data, err_valid, err_data), 16)
    caseio.write_hex(directory, "lane_ps.hex", case, [lanes.ps_word(s) for s in sums], 24)
    rails = int(np.count_nonzero((sums == (1 << 23) - 1) | (sums == -(1 << 23))))
    description = description + [f"NTAPS {lanes.NTAPS}; ps samples: {len(sums)}; partial sums "
                                 f"at the 24-bit rails: {rails}; final taps (o, t): "
                                 f"{final.tolist()}"]
    caseio.write_text(directory, "case.txt", case, description)
    return final


def lane_basic(directory, case, seed=21, rows=2000):
    rng = np.random.default_rng(seed)
    config = lanes.LaneConfig(delay=3, gain=0x6A3, offset=-37 & 0x3FF, nco_freq=0x123457,
                              nco_phase=0x0ABCDE, mix_en=1, mu_shift=3, adapt_en=1,
                              fir=[v & 0xFFF for v in (-9, 14, 0, -41, 22, 96, 180, 230)])
    valid = rng.random(rows) >= 0.2
    data = rng.integers(-300, 300, size=rows)
    err_valid = np.zeros(rows, dtype=bool)
    err_data = np.zeros((rows, 4), dtype=np.int64)
    edges = np.arange(0, rows, 4)
    err_valid[edges] = rng.random(len(edges)) < 0.7
    err_data[edges] = rng.integers(-200, 200, size=(len(edges), 4))
    taps = rng.integers(-900, 900, size=(4, lanes.NTAPS))
    lane_case(directory, case, config, valid, data, err_valid, err_data, taps,
              [f"case {case}: lane with delay 3, trim gain 0x6a3 offset -37, NCO freq 0x123457 "
               "phase 0x0abcde, mixer on, FIR (-9, 14, 0, -41, 22, 96, 180, 230), mu_shift 3; "
               "20% valid gaps; random errors on 70% of the clk_qtr edges"])


def lane_fullscale(directory, case, seed=22, rows=800):
    rng = np.random.default_rng(seed)
    config = lanes.LaneConfig(mu_shift=0, adapt_en=0)
    rails = np.array([-512, 511])
    data = np.repeat(rails[rng.integers(0, 2, size=rows // 4)], 4)
    valid = rng.random(rows) >= 0.1
    err_valid = np.zeros(rows, dtype=bool)
    err_data = np.zeros((rows, 4), dtype=np.int64)
    err_valid[::4] = True
    err_data[::4] = rng.integers(-2048, 2048, size=(len(err_valid[::4]), 4))
    taps = np.array([[0x7FF, 0x7FF, 0x7FF], [-0x800, -0x800, -0x800],
                     [0x7FF, -0x800, 0x7FF], [-0x800, 0x7FF, 0x7FF]])[:, :lanes.NTAPS]
    if lanes.NTAPS == 2:
        saturation = ("partial sums saturate only where two products of -2048 by -2048 "
                      "reach 2^23")
    else:
        saturation = "partial sums saturate at +-2^23"
    lane_case(directory, case, config, valid, data, err_valid, err_data, taps,
              [f"case {case}: playback at the rails in runs of 4, taps at the rails, "
               "adaptation disabled by the lane's ADAPT register while err_valid is driven "
               f"(taps must not move); {saturation}"])


def lane_impulse(directory, case, rows=400):
    """Impulses on the lane with one error each: the error captured at clk_qtr edge E pairs
    with the MIMO line that the product registers multiplied at edge E - 20."""
    config = lanes.LaneConfig(mu_shift=0, adapt_en=1)
    valid = np.ones(rows, dtype=bool)
    data = np.zeros(rows, dtype=np.int64)
    err_valid = np.zeros(rows, dtype=bool)
    err_data = np.zeros((rows, 4), dtype=np.int64)
    # an impulse of row r holds regressor position t at product edge r + 25 + t, which must
    # be a clk_qtr edge; the last impulse gets its error one quarter cycle late (no change)
    plan = ((43, 0, 256, 0), (142, 1, -200, 0), (241, 2, 100, 0), (323, 0, 256, 4))
    for row, t, value, late in plan:
        data[row] = value
        edge = row + 7 + lanes.PRODUCT_EDGE + t + engine.LANE_ERROR_AFTER_PRODUCT + late
        err_valid[edge] = True
        err_data[edge] = [300, -300, 150, -150]
    taps = np.array([[0x100, 0x200, 0x100][:lanes.NTAPS]] * 4)
    final = lane_case(directory, case, config, valid, data, err_valid, err_data, taps,
                      [f"case {case}: single samples at rows 43, 142, 241, 323 with one error "
                       "each; the first three errors meet their impulse at regressor position "
                       "0, 1, 2, and each position below NTAPS changes its tap column; a "
                       "position beyond the MIMO line changes nothing; the last error comes "
                       "one quarter cycle late and changes nothing"])
    changed = [t for t in range(lanes.NTAPS) if np.any(final[:, t] != taps[:, t])]
    assert changed == list(range(min(3, lanes.NTAPS)))


CASES = {
    "workload": lambda d, c: scenario_case(d, c, seed=11, rows=4096, gap_fraction=0.0),
    "gaps": lambda d, c: scenario_case(d, c, seed=12, rows=3072, gap_fraction=0.25),
    "impulse": impulse_case,
    "fullscale": fullscale_case,
    "record": lambda d, c: record_case(d, c, seed=13, rows=5200, decimation=1, release_a=True),
    "record_overflow": lambda d, c: record_case(d, c, seed=14, rows=2400, decimation=0,
                                                release_a=False),
    "presets": presets_case,
    "lane_basic": lane_basic,
    "lane_fullscale": lane_fullscale,
    "lane_impulse": lane_impulse,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    for case in arguments.cases or CASES:
        directory = os.path.join(arguments.out, case)
        os.makedirs(directory, exist_ok=True)
        CASES[case](directory, case)
        print(f"wrote {directory}")


if __name__ == "__main__":
    main()
