#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import saft_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# immersion geometry of the workload
WATER_PATH_MM: float = 25.0
PITCH_MM: float = 0.8
WATER_SPEED_MM_PER_US: float = 1.48
PART_SPEED_MM_PER_US: float = 5.90
SAMPLE_RATE_MHZ: float = 40.0
CENTER_FREQUENCY_MHZ: float = 5.0
GATE_LEAD_SAMPLES: float = 2.0

ONE = 0x100  # 1.0 sample in the T0 and STEP format
EXTRA_MAX = 0x3FF

# Cases of the derivative at radius 2 have a folder of their own
RADIUS_FOLDERS = {3: CASES, 2: CASES / "saft_r2"}


def one_way_us(offset_mm, depth_mm):
    """Shortest travel time from a probe offset_mm to the side, through water and the flat surface, to depth_mm."""
    def time(crossing_mm):
        water = math.hypot(WATER_PATH_MM, offset_mm - crossing_mm) / WATER_SPEED_MM_PER_US
        part = math.hypot(crossing_mm, depth_mm) / PART_SPEED_MM_PER_US
        return water + part

    # golden-section search over the surface crossing, the path being convex in it
    low, high = 0.0, offset_mm
    ratio = (math.sqrt(5) - 1) / 2
    for _ in range(80):
        left, right = high - ratio * (high - low), low + ratio * (high - low)
        if time(left) < time(right):
            high = right
        else:
            low = left
    return time((low + high) / 2)


def depth_mm(time_samples):
    """Depth below the surface of the on-axis pulse-echo time counted from the gate start."""
    return max(0.0, time_samples - GATE_LEAD_SAMPLES) * PART_SPEED_MM_PER_US / (2 * SAMPLE_RATE_MHZ)


def extra_delay_samples(r2, depth):
    offset = PITCH_MM * math.sqrt(r2)
    return 2 * (one_way_us(offset, depth) - one_way_us(0.0, depth)) * SAMPLE_RATE_MHZ


def water_path_delays(t0, step, frozen_depth=None, radius=model.RADIUS):
    """Ec(z) in 1/16 samples for classes 1 and up; frozen_depth holds every depth at one value."""
    delays = []
    for r2 in model.aperture(radius).class_r2[1:]:
        row = []
        for z in range(model.DEPTHS):
            depth = depth_mm((t0 + z * step) / ONE) if frozen_depth is None else frozen_depth
            row.append(min(EXTRA_MAX, round(16 * extra_delay_samples(r2, depth))))
        delays.append(row)
    return delays


def monotone_delays(rng, step, rise_max=12, classes=6):
    """Random Ec(z) for classes 1 and up whose class times never decrease at this STEP."""
    fall_max = min(step // 16, 24)
    delays = []
    for _ in range(classes):
        value = rng.randrange(0, 240)
        row = []
        for z in range(model.DEPTHS):
            if z:
                value = max(0, min(EXTRA_MAX, value + rng.randint(-fall_max, rise_max)))
            row.append(value)
        delays.append(row)
    return delays


def steep_delays(rises, offsets):
    """Ec(z) rising by rises[c] samples a depth from offsets[c] sixteenths, up to the largest delay."""
    return [[min(EXTRA_MAX, offset + 16 * rise * z) for z in range(model.DEPTHS)]
            for rise, offset in zip(rises, offsets)]


def put_set(tables, delay_set, delays, rng):
    """Pack classes 1 and up into the tables at one set; bits 31:30 get random filler."""
    for z in range(model.DEPTHS):
        address = (delay_set << 6) | z
        for table in range(len(tables)):
            first = 3 * table
            word = delays[first][z] | (delays[first + 1][z] << 10) | (delays[first + 2][z] << 20)
            tables[table][address] = word | (rng.randrange(4) << 30)


def random_tables(rng, radius=model.RADIUS):
    """Every set holds random delays that stay monotone down to STEP = 0.5."""
    aperture = model.aperture(radius)
    tables = [[0] * model.TABLE_WORDS for _ in range(aperture.tables)]
    for delay_set in range(4):
        put_set(tables, delay_set, monotone_delays(rng, ONE // 2, classes=aperture.classes - 1), rng)
    return tables


def no_delays(radius):
    """Ec(z) = 0 for classes 1 and up."""
    return [[0] * model.DEPTHS for _ in range(model.aperture(radius).classes - 1)]


def pack(samples):
    return sum((sample & 0xFF) << (8 * i) for i, sample in enumerate(samples))


def random_volume(rng, lines):
    return [rng.getrandbits(32) for _ in range(lines * model.LINE_WORDS)]


def wavelet(time_samples, amplitude):
    sigma = 1.4
    phase = 2 * math.pi * CENTER_FREQUENCY_MHZ / SAMPLE_RATE_MHZ * time_samples
    return amplitude * math.exp(-0.5 * (time_samples / sigma) ** 2) * math.cos(phase)


def echo_volume(rng, lines, reflectors, back_wall=None):
    """A-scans of point reflectors (x, y in positions, depth in mm, amplitude) under a flat surface,
    with a back-wall echo at the sample time back_wall if given."""
    beam_mm = 1.6
    surface_us = one_way_us(0.0, 0.0)
    words = []
    for line in range(lines):
        for position in range(model.POSITIONS):
            trace = [wavelet(i - GATE_LEAD_SAMPLES, 110.0) for i in range(model.SAMPLES)]
            if back_wall is not None:
                trace = [value + wavelet(i - back_wall, 60.0) for i, value in enumerate(trace)]
            for x, y, depth, amplitude in reflectors:
                offset = PITCH_MM * math.hypot(position - x, line - y)
                arrival = GATE_LEAD_SAMPLES + 2 * (one_way_us(offset, depth) - surface_us) * SAMPLE_RATE_MHZ
                gain = amplitude * math.exp(-((offset / beam_mm) ** 2))
                for i in range(model.SAMPLES):
                    trace[i] += wavelet(i - arrival, gain)
            samples = [max(-128, min(127, round(value + rng.gauss(0.0, 2.0)))) for value in trace]
            words.extend(pack(samples[4 * k:4 * k + 4]) for k in range(model.WORDS_PER_POSITION))
    return words


def random_weights(rng, radius=model.RADIUS):
    return [rng.randrange(256) for _ in range(model.aperture(radius).classes)]


def center_only(weight, radius=model.RADIUS):
    """Weights of class 0 alone."""
    return [weight] + [0] * (model.aperture(radius).classes - 1)


APODIZATION = [64, 60, 56, 48, 44, 36, 32]


def apodization(radius=model.RADIUS):
    return APODIZATION[:model.aperture(radius).classes]


class Case:
    def __init__(self, name, seed, about, rehearsal=False, larger_tie=False, radius=model.RADIUS):
        self.name = name
        self.about = about
        self.rehearsal = rehearsal
        # The derivative has the function of release 1.4, whose tie rule every case of radius 2 follows
        self.larger_tie = larger_tie or radius != model.RADIUS
        self.radius = radius
        self.rng = random.Random(seed)
        self.tables = random_tables(self.rng, radius)
        self.volumes = []
        self.inputs = []
        self.expected = []
        # Peak words that the larger-depth tie rule would change in a case of release 1.2
        self.ties_changed = 0

    def volume(self, config, words=None, load=True, unloaded=False, gate=None, kept=False, busy=False):
        """Add a volume. gate is the GATE value that the testbench writes before it, or, when kept
        is set, the value that must already be in force; busy asks for a dropped GATE write while
        the volume runs."""
        if words is None:
            words = random_volume(self.rng, config.lines)
        # Fill the fields of weights that the radius lacks, which the engine must ignore
        absent = model.WEIGHT_FIELDS - len(config.weights)
        config.weights = config.weights + [self.rng.randrange(1, 256) for _ in range(absent)]
        flags = (model.FLAG_LOAD if load else 0) | (model.FLAG_UNLOADED if unloaded else 0)
        if gate is not None:
            config.gate = gate
            flags |= model.gate_flags(gate)
        elif kept:
            config.gate = model.gate_reset(self.rehearsal)
        flags |= (model.FLAG_GATE_KEPT if kept else 0) | (model.FLAG_GATE_BUSY if busy else 0)
        flags |= model.FLAG_REHEARSAL if self.rehearsal else 0
        flags |= model.FLAG_LARGER_TIE if self.larger_tie else 0
        larger_depth = model.larger_depth_wins(flags)
        output = []
        if not unloaded:
            output, held = model.run_volume(config, self.tables, words, larger_depth, self.radius)
            flags |= model.FLAG_HELD if held else 0
            if not larger_depth:
                other, _ = model.run_volume(config, self.tables, words, True, self.radius)
                self.ties_changed += sum(1 for old, new in zip(output, other) if old != new)
        self.volumes.append((config, flags, len(self.inputs), len(self.expected), len(output)))
        self.inputs.extend(words)
        self.expected.extend(output)
        return output

    def write(self, parent=None):
        folder = (parent or RADIUS_FOLDERS[self.radius]) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        command = "model/make_cases.py" + (f" --radius {self.radius}" if self.radius != model.RADIUS else "")
        command += " --volume-max" if parent else ""
        if self.radius == model.RADIUS:
            title = f"generated by {command}, case {self.name}: "
            table_names = "TABLE0 then TABLE1"
        else:
            title = f"generated by {command}, case {self.name} of saft_r2: "
            table_names = "TABLE0 alone"
        config = [len(self.volumes)] + [0] * (model.CONFIG_STRIDE - 1)
        if self.radius != model.RADIUS:
            config[model.HEADER_RADIUS] = self.radius
        for settings, flags, input_base, expected_base, expected_words in self.volumes:
            fields = [settings.lines, settings.t0, settings.step, settings.shift, settings.delay_set,
                      *settings.weights, flags, input_base, expected_base, expected_words]
            config.extend(fields)
        header = "volume count" if self.radius == model.RADIUS else "volume count and radius"
        model.write_hex(folder / "config.hex", config, title + header + ", then 16 words a volume")
        model.write_hex(folder / "tables.hex", [word for table in self.tables for word in table], title + table_names)
        model.write_hex(folder / "ascan.hex", self.inputs, title + "A-scan words of every volume")
        model.write_hex(folder / "expected.hex", self.expected, title + "expected voxel port words")
        print(f"{self.name}: {len(self.volumes)} volumes, {len(self.inputs)} input words, "
              f"{len(self.expected)} output words ({self.about})")
        if not (self.rehearsal or self.larger_tie):
            print(f"  {self.name}: {self.ties_changed} peak words differ under the larger-depth tie rule")
        return self


def saturated(output):
    voxels = [half for word in output for half in (word & 0xFFFF, word >> 16)]
    return sum(1 for value in voxels if value in (0x7FFF, 0x8000))


def workload(radius=model.RADIUS):
    # Run 16 lines at radius 2, so that the fill passes from bank 5 to bank 0 twice (13 at least)
    lines = 12 if radius == model.RADIUS else 16
    case = Case("workload", 1, f"water path, STEP 1.0, N {lines}", radius=radius)
    t0, step = int(GATE_LEAD_SAMPLES * ONE), ONE
    put_set(case.tables, 0, water_path_delays(t0, step, radius=radius), case.rng)
    reflectors = [(8.3, 4.0, 1.5, 70.0), (20.0, 7.5, 3.0, 60.0), (26.4, 2.2, 4.2, 80.0),
                  (13.0, 9.0, 0.8, 50.0), (4.0, 10.6, 3.6, 65.0)]
    words = echo_volume(case.rng, lines, reflectors)
    config = model.Config(lines, t0, step, 5, 0, apodization(radius))
    output = case.volume(config, words)
    print(f"  workload: {saturated(output)} saturated voxels")
    return case.write()


def slope125(radius=model.RADIUS):
    case = Case("slope125", 2, "every class time rising 1.25 samples a depth, N 7", radius=radius)
    depth = depth_mm(32 * 1.25)
    put_set(case.tables, 1, water_path_delays(0, 0x140, frozen_depth=depth, radius=radius), case.rng)
    case.volume(model.Config(7, 0, 0x140, 9, 1, random_weights(case.rng, radius)))
    return case.write()


def backpressure(radius=model.RADIUS):
    case = Case("backpressure", 3, "random data and tables under stalls", radius=radius)
    case.volume(model.Config(3, 0x0100, 0x0100, 9, 2, random_weights(case.rng, radius)))
    return case.write()


def small(larger_tie=False, radius=model.RADIUS):
    if larger_tie:
        case = Case("small_tie", 4, "the small case with the larger-depth tie rule", larger_tie=True)
    else:
        case = Case("small", 4, "N = 1 to 5 back to back", radius=radius)
    settings = [(0x0000, 0x0100, 0, 0), (0x0380, 0x00C0, 3, 1), (0x0100, 0x0120, 15, 2),
                (0x0050, 0x0080, 12, 3), (0x0A00, 0x00E0, 8, 0)]
    for lines, (t0, step, shift, delay_set) in enumerate(settings, 1):
        output = case.volume(model.Config(lines, t0, step, shift, delay_set, random_weights(case.rng, radius)))
        print(f"  small N = {lines}: {saturated(output)} saturated voxels")
    return case.write()


def regs(radius=model.RADIUS):
    case = Case("regs", 5, "busy, dropped writes, abort and a clean volume", radius=radius)
    case.volume(model.Config(2, 0x0200, 0x0100, 9, 1, random_weights(case.rng, radius)))
    case.volume(model.Config(2, 0x0080, 0x0110, 9, 1, random_weights(case.rng, radius)))
    case.volume(model.Config(1, 0x0300, 0x00F0, 9, 2, random_weights(case.rng, radius)))
    return case.write()


def r1_position(larger_tie=False):
    if larger_tie:
        case = Case("r1_position_tie", 6, "the r1_position case with the larger-depth tie rule", larger_tie=True)
    else:
        case = Case("r1_position", 6, "T0 = 0, records ending exactly at z = 63, STEP 0, requests passed while waiting")
    zero = [[0] * model.DEPTHS for _ in range(6)]
    put_set(case.tables, 2, zero, case.rng)
    put_set(case.tables, 0, water_path_delays(0x00F0, ONE), case.rng)
    ending = []
    for share in (0.1, 0.3, 0.45, 0.6, 0.8, 0.95):
        ending.append([round(16 * share * (63 - z)) for z in range(model.DEPTHS)])
    put_set(case.tables, 1, ending, case.rng)
    case.volume(model.Config(2, 0x0000, ONE, 9, 2, random_weights(case.rng)))
    case.volume(model.Config(1, 0x00F0, ONE, 9, 0, random_weights(case.rng)))
    case.volume(model.Config(1, 0x0000, ONE, 9, 1, random_weights(case.rng)))
    # Read one word a position, so that requests run ahead to the next position at once
    case.volume(model.Config(4, 0x0150, 0x0000, 9, 2, random_weights(case.rng)))
    # Leave requests waiting for a grant in rows other than the center when the head passes them
    put_set(case.tables, 3, steep_delays((10, 0, 12, 14, 14, 0), (0, 12, 36, 28, 28, 20)), case.rng)
    case.volume(model.Config(4, 0x0280, 0x0020, 9, 3, random_weights(case.rng)))
    return case.write()


def r2_jump():
    case = Case("r2_jump", 7, "forward jumps, the largest STEP, an unloaded delay set, every row in use")
    jumps = [[0] * model.DEPTHS for _ in range(6)]
    for z in range(model.DEPTHS):
        jumps[5][z] = 0 if z < 11 else 20 * 16
        jumps[2][z] = 5 * 16 if z < 30 else 25 * 16
        jumps[0][z] = 0 if z < 40 else 8 * 16
        jumps[1][z] = 0 if z < 25 else 12 * 16
        jumps[3][z] = 4 * 16 if z < 20 else 28 * 16
        jumps[4][z] = 0 if z < 5 else (63 * 16 if z >= 50 else 30 * 16)
    put_set(case.tables, 0, jumps, case.rng)
    put_set(case.tables, 1, water_path_delays(0x0200, ONE), case.rng)
    case.volume(model.Config(2, 0x0000, ONE, 9, 0, random_weights(case.rng)))
    case.volume(model.Config(1, 0x0123, 0xFFFF, 9, 1, random_weights(case.rng)))
    case.volume(model.Config(1, 0x0180, 0x1400, 9, 1, random_weights(case.rng)))
    case.volume(model.Config(1, 0x0000, ONE, 9, 3, random_weights(case.rng)), load=False, unloaded=True)
    # Repeat the steep cases with every row of the aperture in use
    case.volume(model.Config(4, 0x0180, 0x1400, 9, 1, random_weights(case.rng)))
    case.volume(model.Config(4, 0x0000, ONE, 9, 0, random_weights(case.rng)))
    # Pass words whose requests still wait for a grant
    put_set(case.tables, 2, steep_delays((14, 14, 10, 14, 10, 0), (20, 20, 20, 20, 28, 28)), case.rng)
    case.volume(model.Config(4, 0x0300, 0x0010, 9, 2, random_weights(case.rng)))
    return case.write()


def r3_outstall(radius=model.RADIUS):
    case = Case("r3_outstall", 8, "vox_ready low at every phase of a column", radius=radius)
    put_set(case.tables, 1, water_path_delays(0x0200, ONE, radius=radius), case.rng)
    case.volume(model.Config(2, 0x0200, ONE, 9, 1, random_weights(case.rng, radius)))
    return case.write()


def reset_core(radius=model.RADIUS):
    case = Case("reset_core", 9, "core reset in traffic and in table writes", radius=radius)
    put_set(case.tables, 0, water_path_delays(0x0200, ONE, radius=radius), case.rng)
    case.volume(model.Config(2, 0x0200, ONE, 9, 0, random_weights(case.rng, radius)))
    return case.write()


def reset_reg(radius=model.RADIUS):
    case = Case("reset_reg", 10, "register port reset while the engine runs", radius=radius)
    case.volume(model.Config(3, 0x0100, ONE, 9, 2, random_weights(case.rng, radius)))
    return case.write()


def reset_both(radius=model.RADIUS):
    case = Case("reset_both", 11, "both resets from a random state", radius=radius)
    case.volume(model.Config(1, 0x0100, ONE, 9, 3, random_weights(case.rng, radius)))
    return case.write()


def held():
    case = Case("held", 12, "decreasing class times")
    delays = monotone_delays(case.rng, ONE)
    for z in range(model.DEPTHS):
        delays[1][z] = 4 * 16 if z < 20 else 16
        delays[4][z] = 40 + (24 if z % 2 else 0)
        delays[3][z] = 300 - 24 * min(max(z - 30, 0), 10)
    put_set(case.tables, 1, delays, case.rng)
    case.volume(model.Config(1, 0x0100, ONE, 9, 1, random_weights(case.rng)))
    case.volume(model.Config(1, 0x0100, ONE, 9, 2, random_weights(case.rng)))
    return case.write()


def gate_value(start, end):
    return (end << 8) | start


def profile_words(columns):
    """One line whose position x holds the 64 samples columns[x]."""
    words = []
    for samples in columns:
        words.extend(pack(samples[4 * k:4 * k + 4]) for k in range(model.WORDS_PER_POSITION))
    return words


def full_peaks(output):
    """Peak words of release 1.0, over all 64 depths, recomputed from the voxel words."""
    peaks = []
    for base in range(0, len(output), model.COLUMN_WORDS):
        voxels = [model.signed16(half) for word in output[base:base + 32] for half in (word, word >> 16)]
        magnitudes = [abs(value) for value in voxels]
        peaks.append((magnitudes.index(max(magnitudes)) << 16) | max(magnitudes))
    return peaks


def tie_profiles(rng, start, end):
    """Samples whose voxels tie inside the gate, with larger ones just outside it.

    With class 0 alone, W0 = 1, SHIFT 0, T0 0, STEP 1.0 and no extra delay, Q(z) is 16 S(z).
    """
    columns = []
    for x in range(model.POSITIONS):
        kind = x % 4
        if kind == 0:
            samples = [rng.choice((-1, 1)) * (20 + x)] * model.SAMPLES
        else:
            samples = [rng.randint(-40, 40) for _ in range(model.SAMPLES)]
            level = rng.randint(60, 120)
            if kind == 1:
                depths = sorted(rng.sample(range(start + 1, end), 3))
            elif kind == 2:
                depths = [start, end]
            elif x % 8 == 3:
                depths = [end - 1, end]
            else:
                depths = [end]
            for depth in depths:
                samples[depth] = rng.choice((-1, 1)) * level
            samples[start - 1] = -(level + 1)
            samples[end + 1] = level + 2
        samples[63] = 0
        columns.append(samples)
    return columns


def gate(rehearsal=False, larger_tie=False, radius=model.RADIUS):
    if rehearsal:
        case = Case("rehearsal_gate", 13, "the gate case with the rehearsal's tie rule and GATE reset", rehearsal=True)
    elif larger_tie:
        case = Case("gate_tie", 13, "the gate case with the larger-depth tie rule", larger_tie=True)
    else:
        case = Case("gate", 13, "the depth gate of the column peak", radius=radius)
    no_delay = 3
    put_set(case.tables, no_delay, no_delays(radius), case.rng)
    t0 = int(GATE_LEAD_SAMPLES * ONE)
    put_set(case.tables, 0, water_path_delays(t0, ONE, radius=radius), case.rng)
    center = center_only(1, radius)

    # GATE at its reset value, never written, gives the peak of release 1.0
    output = case.volume(model.Config(1, 0x0100, 0x0080, 9, 1, random_weights(case.rng, radius)), kept=True)
    if rehearsal:
        assert all((word >> 16) & 0x3F >= 1 for word in output[32::33])
    else:
        assert output[32::33] == full_peaks(output)

    # The gate leaves out the front-surface echo and the back wall, which hold the true peaks
    start, end = 12, 54
    reflectors = [(6.0, 0.0, 1.5, 70.0), (18.0, 0.5, 3.0, 60.0), (27.0, 1.0, 4.2, 80.0)]
    words = echo_volume(case.rng, 2, reflectors, back_wall=60.0)
    output = case.volume(model.Config(2, t0, ONE, 5, 0, apodization(radius)), words, gate=gate_value(start, end))
    full = [(word >> 16) & 0x3F for word in full_peaks(output)]
    front, back = sum(1 for depth in full if depth < start), sum(1 for depth in full if depth > end)
    assert front >= 8 and back >= 8, (front, back)
    print(f"  gate {start} to {end}: the true peak lies before it in {front} and after it in {back} of 64 columns")

    # One depth, the last depth alone, and an empty gate
    case.volume(model.Config(1, 0x0200, 0x00C0, 8, 2, random_weights(case.rng, radius)), gate=gate_value(37, 37))
    case.volume(model.Config(1, 0x0000, 0x00F0, 8, 1, random_weights(case.rng, radius)), gate=gate_value(63, 63))
    output = case.volume(model.Config(1, 0x0100, 0x0100, 9, 2, random_weights(case.rng, radius)), gate=gate_value(33, 32))
    assert all(word == 0 for word in output[32::33])

    # Ties inside the gate, with larger magnitudes at START - 1 and END + 1
    start, end = 10, 40
    words = profile_words(tie_profiles(case.rng, start, end))
    output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center), words, gate=gate_value(start, end))
    depths = [(word >> 16) & 0x3F for word in output[32::33]]
    if case.rehearsal or case.larger_tie:
        assert depths.count(end) >= 16 and depths.count(start) == 0, depths
    else:
        assert depths.count(start) >= 16 and depths.count(end) == 4, depths

    # A GATE write while busy is dropped, and the gate before it stays for the next volume too
    case.volume(model.Config(1, 0x0080, 0x00E0, 9, 1, random_weights(case.rng, radius)), gate=gate_value(5, 58), busy=True)
    case.volume(model.Config(1, 0x0180, 0x00A0, 9, 2, random_weights(case.rng, radius)), gate=gate_value(5, 58), kept=True)
    return case.write()


def rehearsal_profiles(rng, depth_zero_wins):
    """Samples of one line whose voxels tie, with class 0 alone as in tie_profiles.

    With depth_zero_wins, depth 0 holds the largest magnitude of every column, and a gate that
    leaves it out finds the ties behind it. Otherwise depth 0 ties with later depths.
    """
    columns = []
    for x in range(model.POSITIONS):
        kind = x % 4
        level = rng.randint(60, 110)
        if kind == 0:
            samples = [rng.choice((-1, 1)) * level for _ in range(model.SAMPLES)]
        else:
            samples = [rng.randint(-40, 40) for _ in range(model.SAMPLES)]
            if kind == 1:
                depths = sorted(rng.sample(range(2, 62), 3))
            elif kind == 2:
                depths = [1, 63]
            else:
                depths = [1]
            for depth in depths:
                samples[depth] = rng.choice((-1, 1)) * level
        if depth_zero_wins:
            samples[0] = rng.choice((-1, 1)) * (level + 10)
        elif kind != 3:
            samples[0] = rng.choice((-1, 1)) * level
        else:
            samples[0], samples[1] = level + 5, 0
        columns.append(samples)
    return columns


def rehearsal():
    case = Case("rehearsal", 14, "the rehearsal: ties to the larger depth, GATE reset, STATUS.STALL", rehearsal=True)
    no_delay = 3
    put_set(case.tables, no_delay, [[0] * model.DEPTHS for _ in range(6)], case.rng)
    center = [1, 0, 0, 0, 0, 0, 0]

    # GATE at the rehearsal's reset value leaves out depth 0, which holds every true peak
    words = profile_words(rehearsal_profiles(case.rng, True))
    output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center), words, kept=True)
    depths = [(word >> 16) & 0x3F for word in output[32::33]]
    assert 0 not in depths and depths.count(63) >= 16 and depths.count(1) == 8, depths

    # All 64 depths, with depth 0 tied to later depths
    words = profile_words(rehearsal_profiles(case.rng, False))
    output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center), words, gate=gate_value(0, 63))
    depths = [(word >> 16) & 0x3F for word in output[32::33]]
    assert depths.count(63) >= 16 and depths.count(0) == 8, depths

    # Random data and tables for the stall flag, long enough for every stall trial
    case.volume(model.Config(4, 0x0100, ONE, 9, 1, random_weights(case.rng)))
    return case.write()


def peak_column(rng, peaks, spread=40, level_at=None):
    """Samples of one column: random ones within +-spread, and the given samples at their depths."""
    samples = [rng.randint(-spread, spread) for _ in range(model.SAMPLES)]
    for depth, value in peaks.items():
        samples[depth] = value
    return samples


def signed(rng, level):
    return rng.choice((-1, 1)) * level


def peak_depths(output):
    return [(word >> 16) & 0x3F for word in output[32::33]]


def peak_magnitudes(output):
    return [word & 0xFFFF for word in output[32::33]]


def tie_columns(rng, lines):
    """Columns whose largest magnitude occurs at several depths, for a gate over all 64 depths.

    With class 0 alone, W0 = 16, SHIFT 0, T0 0, STEP 1.0 and no extra delay, Q(z) is 256 S(z), so
    a sample of -128 gives -32768 exactly. Returns the columns and the depth that must win each.
    """
    columns, winners = [], []
    for x in range(lines * model.POSITIONS):
        kind = x % 8
        level = rng.randint(60, 127)
        if kind == 0:
            depths = sorted(rng.sample(range(64), rng.randint(3, 5)))
            peaks = {depth: signed(rng, level) for depth in depths}
            peaks[depths[0]], peaks[depths[-1]] = -level, level
        elif kind == 1:
            depths = sorted(rng.sample(range(64), rng.randint(2, 4)))
            peaks = {depth: -128 for depth in depths}
            peaks.update({depth: 127 for depth in rng.sample(range(64), 3) if depth not in depths})
        elif kind == 2:
            depths = list(range(64))
            peaks = {depth: signed(rng, level) for depth in depths}
        elif kind == 3:
            depths = list(range(64))
            peaks = {depth: 0 for depth in depths}
        elif kind == 4:
            depths = [0] + sorted(rng.sample(range(1, 64), 2))
            peaks = {depth: signed(rng, level) for depth in depths}
        elif kind == 5:
            first = rng.randrange(63)
            depths = [first, first + 1]
            peaks = {first: level, first + 1: -level}
        elif kind == 6:
            depths = [62, 63]
            peaks = {62: -level, 63: level}
        else:
            depths = [rng.randrange(64)]
            peaks = {depths[0]: signed(rng, level)}
        columns.append(peak_column(rng, peaks, spread=min(level - 1, 59)))
        winners.append(depths[-1])
    return columns, winners


def saturated_columns(rng):
    """Columns for W0 = 255, where Q(z) = 4080 S(z) saturates at |S| >= 9 and is exact below.

    Returns the columns and the depth that must win each.
    """
    columns, winners = [], []
    for x in range(model.POSITIONS):
        kind = x % 4
        if kind == 0:
            # Positive saturation at several depths ties at 0x7FFF
            depths = sorted(rng.sample(range(64), 4))
            peaks = {depth: rng.randint(9, 127) for depth in depths}
        elif kind == 1:
            # -32768 beats 32767, and ties with itself
            depths = sorted(rng.sample(range(64), 3))
            peaks = {depth: rng.randint(9, 127) for depth in rng.sample(range(64), 6)}
            peaks.update({depth: rng.randint(-128, -9) for depth in depths})
        elif kind == 2:
            # -32640 and 32640 tie below saturation
            depths = sorted(rng.sample(range(64), 3))
            peaks = {depth: signed(rng, 8) for depth in depths}
        else:
            depths = [rng.randrange(64)]
            peaks = {depths[0]: -8}
        columns.append(peak_column(rng, peaks, spread=7))
        winners.append(depths[-1])
    return columns, winners


def peak_ties(radius=model.RADIUS):
    case = Case("peak_ties", 15, "the larger-depth tie rule: ties of the column peak keep the larger depth", larger_tie=True,
                radius=radius)
    no_delay = 3
    put_set(case.tables, no_delay, no_delays(radius), case.rng)

    # Ties over all 64 depths, -32768 among them
    columns, winners = tie_columns(case.rng, 2)
    output = case.volume(model.Config(2, 0x0000, ONE, 0, no_delay, center_only(16, radius)), profile_words(columns),
                         gate=gate_value(0, 63))
    assert peak_depths(output) == winners, (peak_depths(output), winners)
    assert peak_magnitudes(output).count(0x8000) == 8 and peak_magnitudes(output).count(0) == 8
    full = [(word >> 16) & 0x3F for word in full_peaks(output)]
    print(f"  peak_ties: {sum(1 for old, new in zip(full, winners) if old != new)} of 64 peaks move to a larger depth")

    # Saturated voxels tie at 0x7FFF and 0x8000
    columns, winners = saturated_columns(case.rng)
    output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center_only(255, radius)), profile_words(columns),
                         gate=gate_value(0, 63))
    assert peak_depths(output) == winners, (peak_depths(output), winners)
    assert set(peak_magnitudes(output)[0::4]) == {0x7FFF} and set(peak_magnitudes(output)[1::4]) == {0x8000}
    assert set(peak_magnitudes(output)[2::4]) == {32640}
    return case.write()


def edge_columns(rng, start, end):
    """Columns with ties at START and END of the gate, and equal or larger magnitudes just outside it.

    Q(z) is 256 S(z) as in tie_columns. Returns the columns and the depth that must win each.
    """
    before, after = start - 1 if start > 0 else None, end + 1 if end < 63 else None
    columns, winners = [], []
    for x in range(model.POSITIONS):
        kind = x % 8
        level = rng.randint(60, 126)
        outside = {}
        if kind == 0:
            peaks, winner = {start: signed(rng, level), end: signed(rng, level)}, end
        elif kind == 1:
            peaks, winner = {start: signed(rng, level)}, start
            outside = {before: signed(rng, level)}
        elif kind == 2:
            peaks, winner = {end: signed(rng, level)}, end
            outside = {after: signed(rng, level)}
        elif kind == 3:
            peaks, winner = {start: -128, end: -128}, end
            outside = {before: -128, after: -128}
        elif kind == 4:
            peaks, winner = {depth: signed(rng, level) for depth in range(64)}, end
        elif kind == 5:
            peaks, winner = {depth: 0 for depth in range(64)}, end
        elif kind == 6:
            peaks, winner = {start: level, min(start + 1, end): -level}, min(start + 1, end)
            outside = {before: level + 1}
        else:
            peaks, winner = {max(end - 1, start): -level, end: level}, end
            outside = {after: -(level + 1)}
        peaks.update({depth: value for depth, value in outside.items() if depth is not None})
        spread = 0 if kind == 5 else level - 1
        columns.append(peak_column(rng, peaks, spread=spread))
        winners.append(winner)
    return columns, winners


def peak_tie_edges(radius=model.RADIUS):
    case = Case("peak_tie_edges", 16, "the larger-depth tie rule: peak ties at START and END of the gate", larger_tie=True,
                radius=radius)
    no_delay = 3
    put_set(case.tables, no_delay, no_delays(radius), case.rng)
    center = center_only(16, radius)

    # Gates inside the column, across all of it, at both ends of it, and of one depth
    for start, end in ((10, 40), (0, 63), (0, 1), (62, 63), (37, 37)):
        columns, winners = edge_columns(case.rng, start, end)
        output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center), profile_words(columns),
                             gate=gate_value(start, end))
        assert peak_depths(output) == winners, (start, end, peak_depths(output), winners)
        if start < end:
            assert peak_depths(output).count(end) >= 16, (start, end)
        print(f"  peak_tie_edges {start} to {end}: {peak_depths(output).count(end)} of 32 peaks at END")

    # An empty gate, with zero and tied voxels at its START and END, still gives peak words of 0
    columns, _ = edge_columns(case.rng, 41, 40)
    output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, center), profile_words(columns),
                         gate=gate_value(41, 40))
    assert all(word == 0 for word in output[32::33])
    return case.write()


def full_scale_columns(rng, start, end, lowest, largest, spread):
    """Columns in which voxels of -32768 tie a peak of magnitude 0x8000 at START, inside the gate and at END.

    lowest() gives a sample whose voxel is -32768, largest() one whose magnitude comes next below
    0x8000, and samples within +-spread give smaller voxels. The column before each START tie ends
    with a peak of 0x8000, so the peak register already holds that magnitude when START comes.
    Returns the columns and the depth that must win each.
    """
    before, after = start - 1 if start > 0 else None, end + 1 if end < 63 else None
    inside = list(range(start + 1, end))
    columns, winners = [], []
    for x in range(model.POSITIONS):
        kind = x % 8
        middle = sorted(rng.sample(inside, min(2, len(inside))))
        outside = {}
        # START, inside and END, with more just outside
        if kind == 0:
            ties = [start] + middle[:1] + [end]
            outside = {before: lowest(), after: lowest()}
        # START and inside, the next magnitude at END
        elif kind == 1:
            ties = [start] + middle
            outside = {end: largest(), after: lowest()}
        # Twice inside
        elif kind == 2:
            ties = middle or [start]
            outside = {start: largest()} if middle else {}
        # START alone, after a peak of 0x8000
        elif kind == 3:
            ties = [start]
            outside = {before: lowest()}
            outside.update({depth: largest() for depth in middle + [end] if depth != start})
        # Inside and END
        elif kind == 4:
            ties = middle[-1:] + [end]
        # END alone
        elif kind == 5:
            ties = [end]
            outside = {before: lowest()}
            outside.update({start: largest()} if start != end else {})
        # START and END
        elif kind == 6:
            ties = sorted({start, end})
        # Every depth
        else:
            ties = list(range(start, end + 1))
            outside = {depth: lowest() for depth in range(64)}
        peaks = {depth: value for depth, value in outside.items() if depth is not None}
        peaks.update({depth: lowest() for depth in ties})
        columns.append(peak_column(rng, peaks, spread=spread))
        winners.append(max(ties))
    return columns, winners


def peak_tie_full_scale(radius=model.RADIUS):
    case = Case("peak_tie_full_scale", 18, "release 1.4: voxels of -32768 tie a peak of 0x8000 at START, inside the gate and at END",
                larger_tie=True, radius=radius)
    no_delay = 3
    put_set(case.tables, no_delay, no_delays(radius), case.rng)

    # W0 = 16 gives -32768 exactly from a sample of -128, and 32512 at most from others
    exact = (center_only(16, radius), lambda: -128, lambda: 127, 126)
    # W0 = 255 saturates every sample of -9 or less to -32768 and of 9 or more to 32767
    saturated = (center_only(255, radius), lambda: case.rng.randint(-128, -9), lambda: case.rng.randint(9, 127), 8)

    # Gates inside the column, across all of it, at both ends of it, and of one depth
    for start, end, (weights, lowest, largest, spread) in ((10, 40, exact), (0, 63, exact), (1, 62, saturated),
                                                           (0, 1, exact), (63, 63, saturated)):
        columns, winners = full_scale_columns(case.rng, start, end, lowest, largest, spread)
        output = case.volume(model.Config(1, 0x0000, ONE, 0, no_delay, weights), profile_words(columns),
                             gate=gate_value(start, end))
        assert peak_depths(output) == winners, (start, end, peak_depths(output), winners)
        assert set(peak_magnitudes(output)) == {0x8000}, (start, end, peak_magnitudes(output))
        print(f"  peak_tie_full_scale {start} to {end}: {peak_depths(output).count(end)} of 32 peaks at END, "
              f"{sum(1 for depth in winners if start < depth < end)} inside the gate and "
              f"{sum(1 for depth in winners if depth == start and start != end)} at START")
    return case.write()


def stall(radius=model.RADIUS):
    case = Case("stall", 17, "release 1.3: random data for the STALL trials", radius=radius)
    case.volume(model.Config(3, 0x0100, ONE, 9, 2, random_weights(case.rng, radius)))
    return case.write()


# Cases whose words the larger-depth tie rule changes, written again with it for release 1.4's bench
LARGER_TIE_COPIES = {"small": small, "r1_position": r1_position, "gate": gate}


# Cases of saft_r2 whose delay tables follow the classes of radius 2

def r1_position_saft_r2():
    case = Case("r1_position", 6, "T0 = 0, records ending exactly at z = 63, STEP 0, requests passed while waiting",
                radius=2)
    put_set(case.tables, 2, no_delays(2), case.rng)
    put_set(case.tables, 0, water_path_delays(0x00F0, ONE, radius=2), case.rng)
    ending = [[round(16 * share * (63 - z)) for z in range(model.DEPTHS)] for share in (0.2, 0.55, 0.95)]
    put_set(case.tables, 1, ending, case.rng)
    case.volume(model.Config(2, 0x0000, ONE, 9, 2, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x00F0, ONE, 9, 0, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x0000, ONE, 9, 1, random_weights(case.rng, 2)))
    # Read one word a position, so that requests run ahead to the next position at once
    case.volume(model.Config(4, 0x0150, 0x0000, 9, 2, random_weights(case.rng, 2)))
    # Leave requests waiting for a grant in rows other than the center when the head passes them
    put_set(case.tables, 3, steep_delays((10, 12, 14), (0, 36, 28)), case.rng)
    case.volume(model.Config(5, 0x0280, 0x0020, 9, 3, random_weights(case.rng, 2)))
    return case.write()


def r2_jump_saft_r2():
    case = Case("r2_jump", 7, "forward jumps, the largest STEP, an unloaded delay set, every row in use", radius=2)
    jumps = no_delays(2)
    for z in range(model.DEPTHS):
        jumps[2][z] = 0 if z < 11 else (20 * 16 if z < 40 else 33 * 16)
        jumps[1][z] = 5 * 16 if z < 30 else 25 * 16
        jumps[0][z] = 0 if z < 5 else (63 * 16 if z >= 50 else 30 * 16)
    put_set(case.tables, 0, jumps, case.rng)
    put_set(case.tables, 1, water_path_delays(0x0200, ONE, radius=2), case.rng)
    case.volume(model.Config(2, 0x0000, ONE, 9, 0, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x0123, 0xFFFF, 9, 1, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x0180, 0x1400, 9, 1, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x0000, ONE, 9, 3, random_weights(case.rng, 2)), load=False, unloaded=True)
    # Repeat the steep cases with every row of the aperture in use
    case.volume(model.Config(5, 0x0180, 0x1400, 9, 1, random_weights(case.rng, 2)))
    case.volume(model.Config(5, 0x0000, ONE, 9, 0, random_weights(case.rng, 2)))
    # Pass words whose requests still wait for a grant
    put_set(case.tables, 2, steep_delays((14, 10, 14), (20, 20, 28)), case.rng)
    case.volume(model.Config(5, 0x0300, 0x0010, 9, 2, random_weights(case.rng, 2)))
    return case.write()


def held_saft_r2():
    case = Case("held", 12, "decreasing class times", radius=2)
    delays = monotone_delays(case.rng, ONE, classes=3)
    for z in range(model.DEPTHS):
        delays[1][z] = 4 * 16 if z < 20 else 16
        delays[2][z] = 40 + (24 if z % 2 else 0)
        delays[0][z] = 300 - 24 * min(max(z - 30, 0), 10)
    put_set(case.tables, 1, delays, case.rng)
    case.volume(model.Config(1, 0x0100, ONE, 9, 1, random_weights(case.rng, 2)))
    case.volume(model.Config(1, 0x0100, ONE, 9, 2, random_weights(case.rng, 2)))
    return case.write()


def long_volume():
    # Run 70 lines, so that output lines 64 to 69, the last line and the rows past it carry bit 6 of the line number
    case = Case("long_volume", 19, "N 70: output lines past 64, the last line at 69", radius=2)
    case.volume(model.Config(70, 0x0100, ONE, 9, 2, random_weights(case.rng, 2)))
    return case.write()


def volume_max(radius, parent):
    """The largest volume, N = 1023, which make writes into build/ and does not commit.

    saft_r2's sources without the radius define are release 1.4, so the case of radius 3 keeps the
    larger depth on a peak tie too.
    """
    case = Case("volume_max", 20, f"N 1023, the largest volume, at radius {radius}", larger_tie=True, radius=radius)
    case.volume(model.Config(model.LINES_MAX, 0x0100, ONE, 9, 1, random_weights(case.rng, radius)))
    return case.write(parent)


def saft_cases():
    changed = []
    for make in (workload, slope125, backpressure, small, regs, r1_position, r2_jump, r3_outstall,
                 reset_core, reset_reg, reset_both, held, gate):
        case = make()
        if case.ties_changed:
            changed.append(case.name)
    gate(rehearsal=True)
    rehearsal()

    # Release 1.4's bench plays every other case of release 1.2 as it is
    assert sorted(changed) == sorted(LARGER_TIE_COPIES), changed
    for make in LARGER_TIE_COPIES.values():
        make(larger_tie=True)
    peak_ties()
    peak_tie_edges()
    peak_tie_full_scale()
    stall()


def saft_r2_cases():
    for make in (workload, slope125, backpressure, small, regs, r3_outstall, reset_core, reset_reg, reset_both,
                 gate, peak_ties, peak_tie_edges, peak_tie_full_scale, stall):
        make(radius=2)
    r1_position_saft_r2()
    r2_jump_saft_r2()
    held_saft_r2()
    long_volume()


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of one aperture radius.")
    parser.add_argument("--radius", type=int, choices=model.RADII, default=model.RADIUS,
                        help="3 for saft, into tests/cases, or 2 for saft_r2, into tests/cases/saft_r2")
    parser.add_argument("--volume-max", type=pathlib.Path, metavar="FOLDER",
                        help="write only the case of the largest volume, N = 1023, into FOLDER/volume_max")
    arguments = parser.parse_args()
    if arguments.volume_max:
        volume_max(arguments.radius, arguments.volume_max)
        return
    if arguments.radius == model.RADIUS:
        saft_cases()
    else:
        saft_r2_cases()
    folder = RADIUS_FOLDERS[arguments.radius]
    total = sum(path.stat().st_size for path in folder.glob("*/*.hex"))
    print(f"cases: {total / 1e6:.2f} MB in {folder.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
