import argparse
import os

import numpy as np

from . import caseio, engine, scenario, storage
from .fixed import round_shift, sat
from . import lane as lanes
from .error_unit import ErrorConfig, ErrorUnit, MODE_CMA, MODE_DD, decision, err_word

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


def record_host_case(directory, case, seed, rows, gap_fraction):
    """Host writes to the bank being recorded while groups arrive with gaps.

    Once the recorder reaches address 64 of a bank, the host writes words below 64 of it, which
    the recorder has passed and does not write again (no release, so the recorder stops
    with an overflow when the other bank fills). Each write must wait for an edge at which
    the bank is neither written nor about to take a pending group, so every written word
    must read back after recording."""
    host_addresses = (3, 4, 21, 38, 39, 50, 62, 63)
    recorded_words = (0, 2, 63, 64, 65, 127, 200, 255)
    build = scenario.build(seed=seed, count=rows, mu_shift=0, switch=512)
    build.error_config.adapt_en = 0
    rng = np.random.default_rng(seed + 100)
    valid = rng.random(rows) >= gap_fraction
    result = engine.TopModel(build.lane_configs, build.error_config,
                             accumulators=build.preset << 12).run(valid, build.playback)

    groups = storage.record_groups(result.eq)
    assert len(groups) >= 512 + 16
    recorder = storage.Recorder(0)
    for g in range(len(groups)):
        recorder.take(groups[g])
    assert recorder.overflow

    # output o of each bank takes host_addresses[o::4]
    host_words = {}
    for bank in range(2):
        for index, address in enumerate(host_addresses):
            output = index % 4
            high, low = (int(v) for v in rng.integers(0, 1 << 32, size=2))
            host_words[(bank, output, address)] = (high << 32) | low
    image = recorder.banks.copy()
    for (bank, output, address), word in host_words.items():
        image[bank, output, address] = word

    script = caseio.TopScript()
    configure_lanes(script, build.lane_configs)
    configure_error(script, build.error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(build.preset))
    load_preset(script, 0)
    script.write(REC_DECIM, 0)
    script.write(REC_CTRL, 3)
    script.wait(SETTLE_CYCLES)
    script.play()
    for bank in range(2):
        # address bit 6 set in this bank: the recorder is at 64 to 127
        script.poll(REC_STATUS, 0x4000 | (bank << 3), 0x4008)
        for (word_bank, output, address), word in host_words.items():
            if word_bank == bank:
                write_words(script, record_window(bank, output), address, [word])
    script.wait_end(DRAIN_CYCLES)

    status = recorder.status()
    script.read(REC_STATUS, status, 0x17)
    script.read(IRQ_STATUS, 0x7, 0x7)
    for bank in range(2):
        for output in range(4):
            window = record_window(bank, output)
            addresses = sorted(set(recorded_words) | {a for b, o, a in host_words
                                                    if b == bank and o == output})
            for address in addresses:
                read_words(script, window, address, [int(image[bank, output, address])])
    script.end()

    description = [
        f"case {case}: recorder on the scenario playback (adaptation off), {rows} rows, "
        f"{int(valid.sum())} valid samples ({gap_fraction:.0%} gaps), seed {seed}",
        f"REC_DECIM 0; complete groups {len(groups)}; groups written {recorder.written}, "
        "then an overflow (no release)",
        "once REC_STATUS shows address 64 to 127 of a bank, the host writes words "
        f"{list(host_addresses)} of that bank as two 32-bit halves, output o taking the "
        "addresses at positions o and o + 4 of the list",
        f"REC_STATUS expected {status:#06x} under mask 0x17; IRQ_STATUS[2:0] expected 0x7",
        f"words read back from each record SRAM: the host's and {list(recorded_words)}; "
        "full final images, host words included, in rec_a<o>.img.hex and rec_b<o>.img.hex",
    ]
    save_top(directory, case, script, valid, build.playback, result.eq, description)
    for bank, name in ((0, "a"), (1, "b")):
        for output in range(4):
            caseio.write_hex(directory, f"rec_{name}{output}.img.hex", case,
                             [int(v) for v in image[bank, output]], 16)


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


def psum_rails_case(directory, case, railed, sweep=256):
    """Partial sums of the lanes in `railed` held at the 24-bit rails while one vernier lane
    per output sweeps the octet sum's remainder below one output LSB.

    Output o sums the railed lane, whose taps lie at or next to -0x800 and 0x7ff, and the
    vernier lane of output o through its tap (1, 0, ..), with a trim gain of 0x200 so that
    x_f is the playback value itself. The other verniers reach output o through taps of -0x800 and add only
    multiples of 2048. The sweep passes the vernier value that puts the octet sum exactly
    half an output LSB above the rail's rounding, so a partial sum that is off its rail by
    any amount changes the rounded output."""
    verniers = [lane for lane in range(8) if lane not in railed]
    rail_gain = 0x804
    lane_configs = [lanes.LaneConfig(adapt_en=0) for _ in range(8)]
    for lane in railed:
        lane_configs[lane].gain = rail_gain
    for lane in verniers:
        lane_configs[lane].gain = 0x200
    error_config = ErrorConfig(mode=MODE_CMA, adapt_en=0)

    # railed lanes: XI and YQ at the upper rail for -512, XQ just below it, YI towards the
    # lower rail; a playback of +511 gives 2047 after the trim and moves each sum the other way
    rail_taps = {0: [-0x800] * 3, 1: [-0x800, -0x7FF, -0x800], 2: [0x7FF] * 3, 3: [-0x800] * 3}
    preset = np.zeros((8, 4, lanes.NTAPS), dtype=np.int64)
    for lane in railed:
        for o in range(4):
            preset[lane, o] = rail_taps[o][:lanes.NTAPS]
    for o, lane in enumerate(verniers):
        preset[lane, :, :] = -0x800
        preset[lane, o, :] = 0
        preset[lane, o, 0] = 1

    # the remainder that sits half an LSB above the upper rail's rounding is -511 mod 1024,
    # and +511 below the lower rail
    upper = np.arange(-512, -512 + sweep)
    lower = np.arange(512 - sweep, 512)
    rows = []
    for lane in railed:
        for level, values in ((-512, upper), (511, lower)):
            for value in values:
                row = np.zeros(8, dtype=np.int64)
                row[lane] = level
                row[verniers] = value
                rows.append(row)
            rows += [np.zeros(8, dtype=np.int64)] * 8
    data = np.array(rows)
    valid = np.ones(len(rows), dtype=bool)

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
    script.end()

    lines = np.stack([lanes.regressors(lanes.front_end(data[:, l], lane_configs[l]))
                      for l in range(8)])
    raw = (preset[:, None] * lines[:, :, None, :]).sum(axis=3)
    high = raw > (1 << 23) - 1
    low = raw < -(1 << 23)
    octet = lanes.partial_sums(preset[:, None], lines).sum(axis=0)
    critical = 0
    for lane in railed:
        ps = lanes.partial_sums(preset[lane], lines[lane])
        critical += int(np.count_nonzero((ps == (1 << 23) - 1) & ((octet + 512) % 1024 == 0)))
        critical += int(np.count_nonzero((ps == -(1 << 23)) & ((octet + 512) % 1024 == 1023)))
    assert critical >= 2 * len(railed)
    description = [f"case {case}: lanes {list(railed)} take turns at the partial-sum rails "
                   f"(trim gain {rail_gain:#x}, playback -512 and +511, taps -0x800 and "
                   f"0x7ff), lanes {verniers} sweep {sweep} values each side as the "
                   "verniers of XI, XQ, YI and YQ (trim gain 0x200, tap 1 on their own "
                   "output, -0x800 on the others); adaptation off",
                   f"rows {len(rows)}; partial sums above the upper rail {int(high.sum())}, "
                   f"below the lower rail {int(low.sum())} (NTAPS {lanes.NTAPS})",
                   f"railed partial sums whose octet sum sits on a rounding edge: {critical}"]
    save_top(directory, case, script, valid, data, result.eq, description)


def dd_rail_outputs(level):
    """Sampled outputs whose decision-directed differences d - y lie around and beyond
    both 12-bit clamps."""
    def output_for(difference):
        # the slicer puts y >= 2A on 3A and y < -2A on -3A
        return 3 * level - difference if difference <= -level else -3 * level - difference

    inner = [2047, 2046, 2040, 2030, 2018, 2017, 2016, 2015, 2000, 1900, 1024]
    outer = [2048, 2049, 2050, 2060, 2100, 2300, 2600, 3100, 4000, 5000, 6000]
    differences = []
    for magnitude in inner + outer:
        differences.append([-magnitude] * 4)
        differences.append([magnitude] * 4)
    differences.append([-2047, -2017, -2049, -3000])
    differences.append([2047, 2017, 2049, 3000])
    differences.append([-1, 5, -700, 1500])
    outputs = [[output_for(d) for d in row] for row in differences]
    for row, wanted in zip(differences, outputs):
        assert [decision(y, level) - y for y in wanted] == row
    return outputs


def cma_rail_outputs(radius):
    """Sampled outputs whose constant-modulus products y m / 2^11, before the clamp, lie
    nearest to values around and beyond both 12-bit limits. All four outputs have the same
    magnitude, so both polarizations have the same modulus error m."""
    def unclamped(a):
        power = 2 * a * a
        modulus = sat(radius - (power >> 11), 16)
        return round_shift(a * modulus, 11)

    wanted = [1500, 2040, 2047, 2048, 2049, 2060, 2300, 3000, 4000]
    outputs = []
    for value in wanted + [-v for v in wanted]:
        a = min(range(-2400, 2401), key=lambda a: (abs(unclamped(a) - value), abs(a)))
        outputs.append([a, a, a, a])
        outputs.append([-a, -a, -a, -a])
    return outputs


def error_rails_case(directory, case, mode, spacing=64):
    """Errors set one by one around and beyond both 12-bit clamps, each read back through
    one tap update of a probe lane.

    Lanes 0 to 3 set output o at the sampled output exactly, y_o = p(n) + 4 p(n - 1) + 8 c,
    with p from lane o (taps 0x100 and 0x400) and c from lane 4 (taps 0x400 on all
    outputs); none of them adapts. Lane 7 adapts with mu_shift 0 and plays a single -512 or
    +511 at the sampled output's regressor position t, so that its update is
    e_o * (-2048) or e_o * 2044 and every error value moves the applied tap. The probe's
    own taps add round(x_f w_(o,t) / 2^10) to y, which the drive takes into account. The
    probe taps show on eq_data whenever the next impulse passes its MIMO line. The last
    updates drive the tap accumulators into both saturation limits."""
    level = 64
    radius = 1690
    error_config = ErrorConfig(mode=mode, adapt_en=1, level=level, radius=radius, switch=0)
    lane_configs = [lanes.LaneConfig(adapt_en=0, mu_shift=0) for _ in range(8)]
    lane_configs[7].adapt_en = 1
    preset = np.zeros((8, 4, lanes.NTAPS), dtype=np.int64)
    for o in range(4):
        preset[o, o, 0] = 0x100
        preset[o, o, 1] = 0x400
    preset[4, :, :2] = 0x400

    if mode == MODE_DD:
        targets = dd_rail_outputs(level)
        # errors of -2048 and +2047, for the saturation of the tap 0 accumulators
        low = dd_rail_outputs(level)[0]
        high = dd_rail_outputs(level)[1]
    else:
        targets = cma_rail_outputs(radius)
        # the smallest output whose error reaches the lower clamp, and its negative
        clamped = [y for y in targets
                   if ErrorUnit(error_config).broadcast(np.array(y))[1][0] == -2048]
        low = min(clamped, key=lambda y: abs(y[0]))
        high = [-a for a in low]
    # up three times, then down six times
    saturating = [low] * 3 + [high] * 6
    unit = ErrorUnit(error_config)

    rows = 16 + spacing * (len(targets) + len(saturating) + 2)
    data = np.zeros((rows, 8), dtype=np.int64)
    accumulators = np.zeros((4, lanes.NTAPS), dtype=np.int64)
    planned = []
    sample = 16
    for index, wanted in enumerate(targets + saturating):
        wanted = np.array(wanted, dtype=np.int64)
        t = index % lanes.NTAPS
        sample += (-(sample + lanes.PRODUCT_EDGE)) % 4
        _, errors, _ = unit.broadcast(wanted)
        if index < len(targets):
            upward = accumulators[:, t].sum() <= 0
            impulse = -512 if (errors.sum() < 0) == upward else 511
        else:
            t = 0
            impulse = -512
        regressor = 4 * impulse if impulse > 0 else -2048
        taps = lanes.applied_taps(accumulators)
        drive = wanted - round_shift(regressor * taps[:, t], 10)
        coarse = int(np.clip(np.round(drive.mean() / 8), -512, 511))
        rest = drive - 8 * coarse
        older = np.clip(np.round(rest / 4), -512, 511).astype(np.int64)
        newer = rest - 4 * older
        assert np.all(np.abs(newer) <= 511), (wanted, drive)
        # the fir passes row r to x_f(r + 7); the MIMO line of sample m holds x_f(m), x_f(m - 1)
        for o in range(4):
            data[sample - 7, o] = newer[o]
            data[sample - 8, o] = older[o]
        data[sample - 7, 4] = coarse
        data[sample - 8, 4] = coarse
        data[sample - 7 - t, 7] = impulse
        accumulators[:, t] = lanes.accumulate(accumulators[:, t], errors * regressor)
        planned.append((sample, [int(e) for e in errors], t, impulse))
        sample += spacing
    valid = np.ones(rows, dtype=bool)

    result = engine.TopModel(lane_configs, error_config,
                             accumulators=preset << 12).run(valid, data)
    by_sample = {n: errors for n, _, errors, _ in result.broadcasts}
    for n, errors, t, impulse in planned:
        assert list(by_sample[n]) == errors, (n, by_sample[n], errors)
    final = taps_of(result.accumulators)
    assert np.array_equal(final[7], lanes.applied_taps(accumulators))

    script = caseio.TopScript()
    configure_lanes(script, lane_configs)
    configure_error(script, error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(preset))
    load_preset(script, 0)
    script.wait(SETTLE_CYCLES)
    script.play()
    script.wait_end(DRAIN_CYCLES)
    script.read(ERR_COUNT, result.err_count)
    snapshot(script, 0)
    read_words(script, SNAPSHOT_WINDOW, 0, storage.set_words(final))
    script.end()

    name = "decision-directed" if mode == MODE_DD else "constant-modulus"
    clamped_low = sum(e == -2048 for _, errors, _, _ in planned for e in errors)
    clamped_high = sum(e == 2047 for _, errors, _, _ in planned for e in errors)
    description = [f"case {case}: {name} errors (ERR_CTRL mode {mode}, ERR_LEVEL {level:#x}, "
                   f"ERR_RADIUS {radius:#x}) set at {len(planned)} sampled outputs, {spacing} "
                   "rows apart; lanes 0-3 and 4 drive the outputs, lane 7 (mu_shift 0) takes "
                   "one update per sampled output from a single -512 or +511 at regressor "
                   "position t",
                   "errors per sample (XI, XQ, YI, YQ), position t, probe sample: "
                   + "; ".join(f"{errors} t{t} {impulse:+d}" for _, errors, t, impulse
                               in planned),
                   f"errors at the clamps: {clamped_low} at -2048, {clamped_high} at +2047; "
                   f"ERR_COUNT {result.err_count}",
                   f"lane 7 taps at the end (o, t): {final[7].tolist()}; the last nine "
                   "updates saturate the tap 0 accumulators at both limits"]
    save_top(directory, case, script, valid, data, result.eq, description)


def tap_rails_case(directory, case, spacing=64, updates=4):
    """Every lane's tap accumulators driven into both saturation limits.

    All lanes adapt with mu_shift 0 from zero taps and play the same single samples. With
    ERR_LEVEL at 0xffff the decision is +-A for every output, so the error is +2047 for
    y >= 0 and -2048 below. An impulse of +511 (x_f 2044) at regressor position 0 starts at
    y = 0 and pushes the tap 0 accumulators up until they saturate, and one of -512 (x_f
    -2048) at position 1 pushes the tap 1 accumulators down in the same way."""
    level = 0xFFFF
    error_config = ErrorConfig(mode=MODE_DD, adapt_en=1, level=level, radius=0, switch=0)
    lane_configs = [lanes.LaneConfig(mu_shift=0) for _ in range(8)]
    preset = np.zeros((8, 4, lanes.NTAPS), dtype=np.int64)

    plan = [(0, 511)] * updates + [(1, -512)] * updates
    rows = 16 + spacing * (len(plan) + 2)
    data = np.zeros((rows, 8), dtype=np.int64)
    sample = 16
    impulses = []
    for t, impulse in plan:
        sample += (-(sample + lanes.PRODUCT_EDGE)) % 4
        data[sample - 7 - t, :] = impulse
        impulses.append(sample)
        sample += spacing
    valid = np.ones(rows, dtype=bool)

    result = engine.TopModel(lane_configs, error_config,
                             accumulators=preset << 12).run(valid, data)
    final = taps_of(result.accumulators)
    assert np.all(result.accumulators[:, :, 0] == (1 << 23) - 1)
    assert np.all(result.accumulators[:, :, 1] == -(1 << 23))

    script = caseio.TopScript()
    configure_lanes(script, lane_configs)
    configure_error(script, error_config)
    write_words(script, PRESET_WINDOW, 0, storage.set_words(preset))
    load_preset(script, 0)
    script.wait(SETTLE_CYCLES)
    script.play()
    script.wait_end(DRAIN_CYCLES)
    script.read(ERR_COUNT, result.err_count)
    snapshot(script, 0)
    read_words(script, SNAPSHOT_WINDOW, 0, storage.set_words(final))
    script.end()

    errors = {n: list(e) for n, _, e, _ in result.broadcasts}
    description = [f"case {case}: all lanes adapt (mu_shift 0) from zero taps, ERR_CTRL mode 1, "
                   f"ERR_LEVEL {level:#x}; {updates} impulses of +511 at regressor position 0, "
                   f"then {updates} of -512 at position 1, in every lane at once",
                   "errors at the impulses: " + "; ".join(
                       f"{[int(e) for e in errors[n]]}" for n in impulses),
                   f"taps at the end (lane 0, (o, t)): {final[0].tolist()}; the tap 0 "
                   "accumulators end at +2^23 - 1 and the tap 1 accumulators at -2^23 in "
                   f"every lane; ERR_COUNT {result.err_count}"]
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
    "record_host": lambda d, c: record_host_case(d, c, seed=15, rows=4800, gap_fraction=0.5),
    "presets": presets_case,
    "error_rails": lambda d, c: error_rails_case(d, c, mode=MODE_DD),
    "error_rails_cma": lambda d, c: error_rails_case(d, c, mode=MODE_CMA),
    "tap_rails": tap_rails_case,
    "psum_rails_low": lambda d, c: psum_rails_case(d, c, railed=(0, 1, 2, 3)),
    "psum_rails_high": lambda d, c: psum_rails_case(d, c, railed=(4, 5, 6, 7)),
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
