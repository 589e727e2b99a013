#!/usr/bin/env python3
import filecmp
import math
import os
import sys
import tempfile
import traceback
from concurrent.futures import ProcessPoolExecutor
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bf_model as model
import gen_cases

CASE_FILES = ("stim.txt", "stim.hex", "seed.hex", "expect.hex", "meta.txt")


def hardware_step(distance, residual, row_pitch, depth):
    residual += row_pitch * (2 * depth + row_pitch)
    step = 0
    for bit in (4, 3, 2, 1, 0):
        trial = (2 * (distance + step) + (1 << bit)) << bit
        if trial <= residual:
            residual -= trial
            step += 1 << bit
    return distance + step, residual


def check_recursion():
    laterals = sorted(set(range(0, 4096, 31)) | {1, 2, 3, 15, 16, 17, 4094, 4095})
    for row_pitch in range(1, 17):
        for lateral in laterals:
            distance, residual = lateral, 0
            distances = model.receive_distances(lateral, row_pitch)
            assert distances[0] == lateral
            for row in range(1, model.ROWS):
                depth = (row - 1) * row_pitch
                previous = distance
                distance, residual = hardware_step(distance, residual, row_pitch, depth)
                exact = math.isqrt(lateral * lateral + (row * row_pitch) ** 2)
                assert distance == exact, f"adx {lateral} ROW_PITCH {row_pitch} row {row}: {distance} != {exact}"
                assert distances[row] == exact, f"model recursion, adx {lateral} ROW_PITCH {row_pitch} row {row}"
                assert 0 <= residual <= 2 * distance
                assert distance - previous <= row_pitch


def window_reference(lane0_index, index):
    start = min(max(lane0_index, 0), 510) // 2
    if index < 0 or index + 1 > 511:
        return None
    if index < 2 * start or index + 1 > 2 * start + 7:
        return -1
    return index - 2 * start


def check_window():
    examples = [
        (4, 10, 6), (4, 11, -1), (5, 10, 6), (5, 11, -1), (5, 4, 0), (5, 3, -1),
        (-5, -1, None), (-5, 6, 6), (-5, 7, -1), (600, 511, None), (510, 510, 0), (511, 510, 0),
        (509, 510, 2), (0, 0, 0), (0, 511, None),
    ]
    for lane0_index, index, expected in examples:
        offset = model.window_offset(index, model.window_start(lane0_index))
        assert offset == expected, f"lane 0 at {lane0_index}, lane at {index}: {offset} != {expected}"
    for lane0_index in range(-20, 531):
        start = model.window_start(lane0_index)
        for index in range(lane0_index - 10, lane0_index + 12):
            assert model.window_offset(index, start) == window_reference(lane0_index, index)
        # lane 0 sets the window, so at L = 1, where every lane is lane 0, no term can overflow
        assert model.window_offset(lane0_index, start) in (None, 0, 1), f"lane 0 at {lane0_index} overflows"


def check_sample_memory():
    stream = model.SampleStream(0x13579BDF)
    beats = stream.event()
    memories = [model.SampleMemory() for _ in range(model.PARTITIONS)]
    model.load_event(memories, beats)
    for channel in range(model.CHANNELS):
        samples = model.channel_samples(beats, channel)
        memory = memories[channel >> 3]
        for index in range(model.SAMPLES):
            word = index >> 1
            address = ((channel & 7) << 6) | (word >> 2)
            stored = (memory.banks[word & 3][address] >> (32 * (index & 1))) & model.MASK32
            assert stored == samples[index], f"channel {channel} sample {index}"
        for start in range(256):
            window = memory.read_window(channel & 7, start)
            for offset in range(model.WINDOW):
                if 2 * start + offset < model.SAMPLES:
                    assert window[offset] == model.split_sample(samples[2 * start + offset]), \
                        f"channel {channel} window {start} offset {offset}"


def check_stream():
    stream = model.SampleStream(1)
    first = [stream.next_sample() for _ in range(16)]
    assert first[:3] == [270369, 67634689, 2647435461]
    case = gen_cases.CASES[0]
    stream = model.SampleStream(case.seed)
    event = direct_events(case)[0]
    for channel in range(model.CHANNELS):
        for index in range(model.SAMPLES):
            assert model.split_sample(stream.next_sample()) == event[channel][index], f"sample {index}"
    stream = model.SampleStream(1)
    beats = [stream.next_beat(), stream.next_beat()]
    for j in range(16):
        assert (beats[j >> 3] >> (32 * (j & 7))) & model.MASK32 == first[j]
    assert model.split_sample(0x8000FFFF) == (-1, -32768)


def check_sine_table():
    assert model.QUARTER_SINE[0] == 0 and model.QUARTER_SINE[32] == 23170 and model.QUARTER_SINE[64] == 32767
    for i in range(65):
        exact = 32767 * math.sin(2 * math.pi * i / 256)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, f"Q[{i}] rounds at a tie"
    for phase in range(256):
        assert model.SINE[phase] == round(32767 * math.sin(2 * math.pi * phase / 256)), f"sin({phase})"
        assert model.SINE[phase] == -model.SINE[(phase + 128) & 255]
        assert model.SINE[phase] == model.SINE[(128 - phase) & 255]
        assert model.COSINE[phase] == model.SINE[(phase + 64) & 255]
        assert model.COSINE[phase] == model.COSINE[(256 - phase) & 255]


def floor_shift(value, bits):
    return math.floor(Fraction(value, 1 << bits))


def check_arithmetic():
    extremes = (-32768, -32767, -1, 0, 1, 32766, 32767)
    largest = 0
    for first in extremes:
        for second in extremes:
            for fraction in range(16):
                for phase in range(0, 256, 3):
                    sample0, sample1 = (first, second), (second, first)
                    term = model.lane_term(sample0, sample1, fraction, phase, model.FULL_APERTURE_WEIGHT)
                    in_phase = first + floor_shift(fraction * (second - first), 4)
                    quadrature = second + floor_shift(fraction * (first - second), 4)
                    cos_value, sin_value = model.COSINE[phase], model.SINE[phase]
                    rotated = (floor_shift(in_phase * cos_value - quadrature * sin_value, 15),
                               floor_shift(in_phase * sin_value + quadrature * cos_value, 15))
                    assert term == rotated, f"term of {sample0}, {sample1}, f {fraction}, ph {phase}"
                    largest = max(largest, abs(term[0]), abs(term[1]))
    assert 8 * largest < 1 << (model.PARTIAL_WIDTH - 1)
    assert 32 * largest < 1 << (model.BEAM_WIDTH - 1)
    assert 16 * 32 * largest < 1 << (model.PIXEL_WIDTH - 1)
    assert model.lane_term((-3, 5), (-3, 5), 0, 0, 1) == (-1, 0)
    assert model.ps_data([(-1, 1), (0, -(1 << 20))]) == 0x1FFFFF | 1 << 21 | 1 << 83

    config = model.Config.from_registers(model.apply_writes([
        (model.ADDRESSES["TX_BASE0"], 0x7FFF), (model.ADDRESSES["TX_COL_STEP0"], 0x7FFF),
        (model.ADDRESSES["TX_ROW_STEP0"], 0xFF)]))
    assert model.transmit_delay(config, 0, 127, 0) == 32767 * 128 - 4 * (1 << 20)
    assert model.transmit_delay(config, 0, 15, 255) == 32767 * 16 + 255 * 255 - (1 << 20)
    assert model.phase_index(-1, 512) == (0xFFFF * 512 >> 8) & 255
    for delay in range(-(1 << 19), 1 << 19, 4099):
        assert model.phase_index(delay, 4095) == (((delay % (1 << 20)) * 4095) >> 8) & 255


def check_apodization():
    writes = [(model.ADDRESSES["APOD"], (128 << 8) | 1)]
    config = model.Config.from_registers(model.apply_writes(writes))
    assert model.apodization_weight(config, 0, 0) == 127
    assert model.apodization_weight(config, 1, 0) == 0
    assert model.apodization_weight(config, 0, 4080) == 127
    assert model.apodization_weight(config, 255, 4080) == 127
    assert model.apodization_weight(config, 256, 4080) == 117
    assert model.apodization_weight(config, 2040, 4080) == 1
    assert model.apodization_weight(config, 2041, 4080) == 0
    full = model.Config.from_registers(model.apply_writes([]))
    assert model.apodization_weight(full, 4095, 0) == 128


def check_registers():
    registers = model.RegisterFile()
    for name, value in (("ID", 0x42460001), ("FRAME", 0x0101), ("ROW_PITCH", 16), ("STATUS", 0)):
        assert registers.read(model.ADDRESSES[name]) == ("OKAY", value), name
    refused = [("FRAME", 0x0000), ("FRAME", 0x0111), ("FRAME", 0x1100), ("FRAME", 0x1000), ("FRAME", 0x0010),
               ("FRAME", 0x1F10), ("ROW_PITCH", 0), ("ROW_PITCH", 17), ("ROW_PITCH", 31), ("ROW_PITCH", 0x20),
               ("ID", 0), ("STATUS", 0), ("BIST_FAIL", 0), ("CTRL", 3)]
    for name, data in refused:
        address = model.ADDRESSES[name]
        before = registers.read(address)
        assert registers.write(address, data) == "SLVERR", f"{name} {data:#x}"
        assert registers.read(address) == before, f"{name} changed by a refused write"
    for address in (0x00C, 0x018, 0x03C, 0x04C, 0x13C, 0x144, 0xFFC):
        assert registers.write(address, 1) == "SLVERR" and registers.read(address) == ("SLVERR", 0)
    accepted = [("FRAME", 0x1010, 0x1010), ("FRAME", 0xE1E1, 0x0101), ("ROW_PITCH", 1, 1),
                ("ROW_PITCH", 0xFFF0, 16), ("X_ORIGIN", 0xFFFF8000, 0x8000), ("TX_ROW_STEP15", 0x1FF, 0xFF),
                ("APOD", 0xFFFFFFFF, 0xFF01)]
    for name, data, value in accepted:
        address = model.ADDRESSES[name]
        assert registers.write(address, data) == "OKAY", f"{name} {data:#x}"
        assert registers.read(address) == ("OKAY", value), f"{name} reads {registers.read(address)}"
    assert registers.write(model.ADDRESSES["CTRL"], model.CTRL_START) == "OKAY"
    assert registers.read(model.ADDRESSES["CTRL"]) == ("OKAY", 0)
    config = model.Config.from_registers(registers)
    assert config.x_origin == -32768 and config.tx_row_step[15] == 255 and config.apod_slope == 255


def check_cycles():
    # the specification: 2,048 load cycles, 8 x 8 x ceil(256 / L) compute cycles, 26 of drain
    for lanes in (1, 2, 3):
        assert model.angle_cycles(lanes) == 2048 + 8 * 8 * -(-256 // lanes) + 26
    assert model.angle_cycles(1) == 18458
    assert model.angle_cycles(2) == 10266
    assert model.compute_cycles(1) == 16384
    assert model.compute_cycles(2) == 8192
    assert model.compute_cycles(3) == 5504


def lanes_run(case, lanes):
    writes = gen_cases.register_writes(case)
    config = model.Config.from_registers(model.apply_writes(writes))
    result = model.run_frame(config, case.seed, lanes)
    return case.name, lanes, result.tiles, result.win_ovf


def stored_pixels(name):
    path = os.path.join(gen_cases.CASES_FOLDER, name, "expect.hex")
    with open(path) as file:
        lines = file.read().splitlines()
    assert lines[0] == gen_cases.GENERATED_HEX, f"{path} has no generated-by line"
    return [int(line, 16) for line in lines[1:]]


def check_lanes():
    # pixels do not depend on LANES unless a window overflows; the stored cases hold L = gen_cases.LANES
    cases = {case.name: case for case in gen_cases.CASES}
    others = [lanes for lanes in (1, 2, 3) if lanes != gen_cases.LANES]
    runs = [(cases[name], lanes) for name in ("short", "tiles2") for lanes in others]
    runs += [(cases["window_overflow"], lanes) for lanes in (1, 2, 3)]
    with ProcessPoolExecutor(max_workers=gen_cases.WORKERS) as pool:
        results = list(pool.map(lanes_run, *zip(*runs)))
    outcome = {(name, lanes): (tiles, win_ovf) for name, lanes, tiles, win_ovf in results}
    for name in ("short", "tiles2"):
        expected = stored_pixels(name)
        for lanes in others:
            tiles, win_ovf = outcome[(name, lanes)]
            pixels = [word for tile in tiles for word in tile]
            assert win_ovf == 0, f"{name} at L = {lanes} overflows"
            assert pixels == expected, f"{name} at L = {lanes} differs from expect.hex (L = {gen_cases.LANES})"
    # the window_overflow configuration overflows with a second lane and never at one lane
    single, single_overflow = outcome[("window_overflow", 1)]
    assert single_overflow == 0, "window_overflow overflows at L = 1"
    for lanes in (2, 3):
        tiles, overflow = outcome[("window_overflow", lanes)]
        assert overflow == 1, f"window_overflow does not overflow at L = {lanes}"
        assert tiles != single, f"window_overflow at L = {lanes} gives the pixels of L = 1"
    stored, _ = outcome[("window_overflow", gen_cases.LANES)]
    assert [word for tile in stored for word in tile] == stored_pixels("window_overflow")


def check_edges():
    # the edges case reaches both ends of the sample memory, by the specification's formulas
    case = {case.name: case for case in gen_cases.CASES}["edges"]
    assert case.tiles == 1 and len(case.angles) == 1
    found = {"valid at 0": 0, "valid at 510": 0, "below 0": 0, "at 511": 0, "above 511": 0, "clamped": 0}
    positions = [0] * 8
    for column in range(model.COLUMNS):
        for element in range(model.CHANNELS):
            offset = abs(case.x_origin + column * case.col_pitch - element * case.elem_pitch)
            found["clamped"] += offset > 4095
            for row in range(model.ROWS):
                delay, _ = direct_delay(case, case.angles[0], column, element, row)
                index = delay // 16
                if delay < 0:
                    found["below 0"] += 1
                elif index == 511:
                    found["at 511"] += 1
                elif index > 511:
                    found["above 511"] += 1
                else:
                    found["valid at 0"] += index == 0
                    found["valid at 510"] += index == 510
                    positions[index % 8] += delay % 16 != 0
    assert all(found.values()), f"edges misses {[name for name, count in found.items() if not count]}"
    assert all(positions), f"edges misses gather positions {[p for p, count in enumerate(positions) if not count]}"
    assert all(word for word in stored_pixels("edges")), "edges has a zero pixel"

    # the generator's own check refuses a case that misses an edge
    short = {case.name: case for case in gen_cases.CASES}["short"]
    _, config, result = gen_cases.simulate(short)
    try:
        gen_cases.check_edges(short, gen_cases.edge_counts(config), result)
    except ValueError as error:
        assert "sample index 510" in str(error) and "at 511" in str(error), str(error)
    else:
        raise AssertionError("gen_cases.check_edges passes the short case, which reaches no sample past 266")


def check_cases():
    with tempfile.TemporaryDirectory() as folder:
        with ProcessPoolExecutor(max_workers=gen_cases.WORKERS) as pool:
            reports = list(pool.map(gen_cases.generate, gen_cases.CASES, [folder] * len(gen_cases.CASES)))
        for case in gen_cases.CASES:
            for name in CASE_FILES:
                stored = os.path.join(gen_cases.CASES_FOLDER, case.name, name)
                fresh = os.path.join(folder, case.name, name)
                assert os.path.isfile(stored), f"{stored} is missing"
                assert filecmp.cmp(stored, fresh, shallow=False), f"{stored} differs from a fresh generation"
    win_ovf = {name: overflow for name, _, _, overflow, _ in reports}
    # with one lane no window can overflow; the window_overflow case overflows with two or three
    expected = {case.name: 0 for case in gen_cases.CASES}
    expected["window_overflow"] = int(gen_cases.LANES > 1)
    assert win_ovf == expected, f"WIN_OVF {win_ovf}, expected {expected}"
    for case in gen_cases.CASES:
        with open(os.path.join(gen_cases.CASES_FOLDER, case.name, "meta.txt")) as file:
            meta = file.read().splitlines()
        assert f"lanes            {gen_cases.LANES}" in meta, f"{case.name}: meta.txt names another L"
        assert f"expected WIN_OVF {expected[case.name]}" in meta, f"{case.name}: meta.txt expects another WIN_OVF"
        assert f"angle cycles     {model.angle_cycles(gen_cases.LANES)} at L = {gen_cases.LANES} without stalls" in meta


def direct_events(case):
    state = case.seed
    events = []
    for _ in range(case.tiles * len(case.angles)):
        channels = []
        for _ in range(model.CHANNELS):
            samples = []
            for _ in range(model.SAMPLES):
                state ^= (state << 13) & 0xFFFFFFFF
                state ^= state >> 17
                state ^= (state << 5) & 0xFFFFFFFF
                samples.append((state & 0xFFFF, state >> 16))
            channels.append([tuple(value - 0x10000 if value & 0x8000 else value for value in sample)
                             for sample in samples])
        events.append(channels)
    return events


def signed20(value):
    value %= 1 << 20
    return value - (1 << 20) if value >= 1 << 19 else value


def direct_delay(case, angle, global_column, element, row):
    depth = row * case.row_pitch
    transmit = signed20(angle.tx_base + global_column * angle.tx_col_step + row * angle.tx_row_step)
    lateral = min(abs(case.x_origin + global_column * case.col_pitch - element * case.elem_pitch), 4095)
    return signed20(transmit + math.isqrt(lateral * lateral + depth * depth)), lateral


def direct_pixel(case, events, tile, column, row):
    global_column = 8 * tile + column
    depth = row * case.row_pitch
    lane0_row = row - row % gen_cases.LANES
    total = [0, 0]
    for index, angle in enumerate(case.angles):
        samples = events[tile * len(case.angles) + index]
        for element in range(model.CHANNELS):
            delay, lateral = direct_delay(case, angle, global_column, element, row)
            sample_index, fraction = delay // 16, delay % 16
            if not 0 <= sample_index <= 510:
                continue
            lane0_index = direct_delay(case, angle, global_column, element, lane0_row)[0] // 16
            window = min(max(lane0_index, 0), 510) // 2 * 2
            if not window <= sample_index < window + 7:
                continue
            first, second = samples[element][sample_index], samples[element][sample_index + 1]
            value = [first[part] + (fraction * (second[part] - first[part])) // 16 for part in (0, 1)]
            phase = ((delay % 65536) * case.phase_step // 256) % 256
            sin_value = round(32767 * math.sin(2 * math.pi * phase / 256))
            cos_value = round(32767 * math.cos(2 * math.pi * phase / 256))
            rotated = ((value[0] * cos_value - value[1] * sin_value) // 32768,
                       (value[0] * sin_value + value[1] * cos_value) // 32768)
            if case.apod_mode:
                half_width = depth * case.apod_slope // 256
                weight = (127, 117, 100, 77, 52, 28, 11, 1, 0)[
                    len([m for m in range(1, 9) if 8 * lateral > m * half_width])]
            else:
                weight = 128
            total[0] += rotated[0] * weight // 128
            total[1] += rotated[1] * weight // 128
    return ((total[1] % (1 << 32)) << 32) | (total[0] % (1 << 32))


def direct_run(case):
    events = direct_events(case)
    stored = stored_pixels(case.name)
    mismatches = []
    for tile in range(case.tiles):
        for column in range(model.COLUMNS):
            rows = range(model.ROWS) if column in (0, model.COLUMNS - 1) else range(column, model.ROWS, 37)
            for row in rows:
                expected = direct_pixel(case, events, tile, column, row)
                pixel = model.PIXELS * tile + model.ROWS * column + row
                if stored[pixel] != expected:
                    mismatches.append(f"{case.name} tile {tile} pixel {pixel - model.PIXELS * tile}: "
                                      f"{stored[pixel]:016X} != {expected:016X}")
    return mismatches


def check_direct():
    with ProcessPoolExecutor(max_workers=gen_cases.WORKERS) as pool:
        mismatches = [line for lines in pool.map(direct_run, gen_cases.CASES) for line in lines]
    assert not mismatches, f"{len(mismatches)} pixels differ, first {mismatches[0]}"


CHECKS = (
    check_recursion,
    check_window,
    check_sample_memory,
    check_stream,
    check_sine_table,
    check_arithmetic,
    check_apodization,
    check_registers,
    check_cycles,
    check_lanes,
    check_edges,
    check_direct,
    check_cases,
)


def main():
    failures = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            check()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            print(f"PASS {name}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
