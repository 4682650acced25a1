#!/usr/bin/env python3
# SAFT engine reference model

import argparse
import functools
import pathlib
import sys
from dataclasses import dataclass, field

RADIUS = 3
POSITIONS = 32
SAMPLES = 64
DEPTHS = 64
WORDS_PER_POSITION = SAMPLES // 4
LINE_WORDS = POSITIONS * WORDS_PER_POSITION
COLUMN_WORDS = DEPTHS // 2 + 1
LINE_OUT_WORDS = POSITIONS * COLUMN_WORDS
TABLE_WORDS = 256
# Register N holds 10 bits
LINES_MAX = 1023

# Radius 2 is the derivative saft_r2
RADII = (2, 3)

VOXEL_MIN = -(1 << 15)
VOXEL_MAX = (1 << 15) - 1

# GATE register: START in bits 5:0, END in bits 13:8
GATE_RESET = 0x3F00
GATE_MASK = 0x3F3F

# Rehearsal of a metal-only ECO, which is not a release: a peak tie keeps the larger depth, and
# GATE resets to START 1, END 63
REHEARSAL_GATE_RESET = 0x3F01


def gate_reset(rehearsal=False):
    return REHEARSAL_GATE_RESET if rehearsal else GATE_RESET


@dataclass(frozen=True)
class Aperture:
    """Streams, classes and delay tables of one aperture radius."""
    radius: int
    class_r2: tuple
    streams: tuple

    @property
    def classes(self):
        return len(self.class_r2)

    @property
    def tables(self):
        """Delay tables, three classes a table from class 1 on."""
        return (self.classes + 1) // 3


@functools.lru_cache(maxsize=None)
def aperture(radius=RADIUS):
    """The aperture of a radius: classes by squared distance, and (dx, dy, class) of every stream,
    row by row from dy = -radius."""
    if radius not in RADII:
        raise ValueError(f"radius {radius} is not one of {RADII}")
    span = range(-radius, radius + 1)
    class_r2 = tuple(sorted({dx * dx + dy * dy for dy in span for dx in span if dx * dx + dy * dy <= radius * radius}))
    streams = tuple((dx, dy, class_r2.index(dx * dx + dy * dy)) for dy in span for dx in span
                    if dx * dx + dy * dy <= radius * radius)
    return Aperture(radius, class_r2, streams)


# squared distance of each class, in class order, and the streams at radius 3
CLASS_R2 = aperture().class_r2
CLASSES = aperture().classes
STREAMS = aperture().streams


@dataclass
class Config:
    lines: int
    t0: int
    step: int
    shift: int
    delay_set: int
    weights: list = field(default_factory=lambda: [0] * CLASSES)
    gate: int = GATE_RESET

    def masked(self):
        """The register values as the engine stores them."""
        return Config(self.lines & 0x3FF, self.t0 & 0xFFFF, self.step & 0xFFFF, self.shift & 0xF,
                      self.delay_set & 0x3, [weight & 0xFF for weight in self.weights], self.gate & GATE_MASK)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def extra_delay(tables, delay_set, z, class_index):
    """Ec(z) in 1/16 samples; class 0 has none."""
    if class_index == 0:
        return 0
    table = tables[(class_index - 1) // 3]
    word = table[(delay_set << 6) | z]
    return (word >> (10 * ((class_index - 1) % 3))) & 0x3FF


def class_times(config, tables, radius=RADIUS):
    """Held class times hc(z) in 1/256 samples, and whether any class time decreased."""
    config = config.masked()
    decreased = False
    times = []
    for class_index in range(aperture(radius).classes):
        row = []
        for z in range(DEPTHS):
            time = config.t0 + z * config.step + 16 * extra_delay(tables, config.delay_set, z, class_index)
            if row and time < row[-1]:
                decreased = True
                time = row[-1]
            row.append(time)
        times.append(row)
    return times, decreased


def index_and_fraction(time):
    return time >> 8, (time >> 4) & 0xF


def interpolate(a, b, fraction):
    """p = 16a + f(b - a), a signed 12-bit value."""
    return 16 * a + fraction * (b - a)


def scale(total, shift):
    """Round half up by 2^shift, then saturate to 16 bits."""
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return max(VOXEL_MIN, min(VOXEL_MAX, total))


def unpack(words, lines):
    """Samples [line][position][i] of a volume given as 512 words a line."""
    if len(words) != LINE_WORDS * lines:
        raise ValueError(f"a volume of {lines} lines has {LINE_WORDS * lines} words, not {len(words)}")
    volume = []
    for line in range(lines):
        positions = []
        for position in range(POSITIONS):
            base = (line * POSITIONS + position) * WORDS_PER_POSITION
            samples = []
            for word in words[base:base + WORDS_PER_POSITION]:
                samples.extend(signed8(word >> (8 * i)) for i in range(4))
            positions.append(samples)
        volume.append(positions)
    return volume


def column(config, volume, times, y, x, radius=RADIUS):
    """Q(x, y, z) for z = 0..63. Weights beyond the classes of the radius take no part."""
    config = config.masked()
    classes = aperture(radius).classes
    silent = [0] * (SAMPLES + 2)
    sources = []
    for dx, dy, class_index in aperture(radius).streams:
        line, position = y + dy, x + dx
        if 0 <= line < config.lines and 0 <= position < POSITIONS:
            sources.append((volume[line][position] + [0, 0], class_index))
        else:
            sources.append((silent, class_index))
    voxels = []
    for z in range(DEPTHS):
        sums = [0] * classes
        for samples, class_index in sources:
            index, fraction = index_and_fraction(times[class_index][z])
            a = samples[index] if index < SAMPLES else 0
            b = samples[index + 1] if index + 1 < SAMPLES else 0
            sums[class_index] += interpolate(a, b, fraction)
        total = sum(weight * value for weight, value in zip(config.weights[:classes], sums))
        voxels.append(scale(total, config.shift))
    return voxels


def gate_depths(gate):
    """(START, END) of a GATE value."""
    return gate & 0x3F, (gate >> 8) & 0x3F


def peak(voxels, gate=GATE_RESET, larger_depth=False):
    """(magnitude, depth) of the largest |Q| with START <= z <= END. A tie keeps the smaller depth
    as in releases 1.0 to 1.3, or the larger one with larger_depth as in release 1.4.

    The magnitude of -32768 is 0x8000, so two voxels of -32768 tie. With START > END no depth is
    in the gate, and the peak word is 0.
    """
    start, end = gate_depths(gate)
    best, depth = -1, 0
    for z, value in enumerate(voxels):
        if start <= z <= end and (abs(value) > best or (larger_depth and abs(value) == best)):
            best, depth = abs(value), z
    if best < 0:
        return 0, 0
    return best, depth


def column_words(voxels, gate=GATE_RESET, larger_depth=False):
    words = [((voxels[2 * j + 1] & 0xFFFF) << 16) | (voxels[2 * j] & 0xFFFF) for j in range(DEPTHS // 2)]
    magnitude, depth = peak(voxels, gate, larger_depth)
    words.append((depth << 16) | magnitude)
    return words


def run_volume(config, tables, words, larger_depth=False, radius=RADIUS):
    """Output words of one volume, and the HELD flag that it leaves. With larger_depth a peak tie
    keeps the larger depth, as in release 1.4 and the rehearsal, and without it the smaller depth
    of releases 1.0 to 1.3."""
    config = config.masked()
    times, decreased = class_times(config, tables, radius)
    if config.lines == 0:
        return [], False
    volume = unpack(words, config.lines)
    output = []
    for y in range(config.lines):
        for x in range(POSITIONS):
            output.extend(column_words(column(config, volume, times, y, x, radius), config.gate, larger_depth))
    return output, decreased


# case files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.extend(int(word, 16) for word in text.split())
    return values


def write_hex(path, values, title):
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        out.writelines(f"{value & 0xFFFFFFFF:08x}\n" for value in values)


# config.hex: word 0 holds the volume count and word 1 the radius, 0 for 3, then 16 words a volume
CONFIG_STRIDE = 16
HEADER_RADIUS = 1
FIELD_LINES, FIELD_T0, FIELD_STEP, FIELD_SHIFT, FIELD_SET, FIELD_WEIGHTS = 0, 1, 2, 3, 4, 5
FIELD_FLAGS, FIELD_INPUT_BASE, FIELD_EXPECTED_BASE, FIELD_EXPECTED_WORDS = 12, 13, 14, 15
WEIGHT_FIELDS = FIELD_FLAGS - FIELD_WEIGHTS
FLAG_HELD, FLAG_LOAD, FLAG_UNLOADED = 1, 2, 4

# Release 1.1 flags. A volume without FLAG_GATE runs with GATE at its reset value, so the cases
# of release 1.0, whose flag bits 3 and up are 0, keep their meaning.
FLAG_GATE, FLAG_GATE_KEPT, FLAG_GATE_BUSY = 8, 16, 32
FLAGS_GATE_SHIFT = 16
# The expected words follow the rehearsal. Such a volume without FLAG_GATE still runs with
# GATE = 0x3F00, written by the testbench, unless FLAG_GATE_KEPT leaves the rehearsal's reset value.
FLAG_REHEARSAL = 64
# The expected words follow the tie rule of release 1.4, which keeps the larger depth. GATE keeps
# the reset value of release 1.1. Volumes without it keep the smaller depth of releases 1.0 to 1.3.
FLAG_LARGER_TIE = 128


def larger_depth_wins(flags):
    """Whether a volume's peak tie keeps the larger depth, from its flags word."""
    return bool(flags & (FLAG_REHEARSAL | FLAG_LARGER_TIE))


def rule_name(flags):
    if flags & FLAG_LARGER_TIE:
        return " (release 1.4 tie rule)"
    if flags & FLAG_REHEARSAL:
        return " (rehearsal)"
    return ""


def flags_gate(flags):
    """The GATE value of a volume from its flags word: bits 29:16 when FLAG_GATE is set."""
    if flags & FLAG_GATE:
        return (flags >> FLAGS_GATE_SHIFT) & GATE_MASK
    if flags & FLAG_GATE_KEPT and flags & FLAG_REHEARSAL:
        return REHEARSAL_GATE_RESET
    return GATE_RESET


def gate_flags(gate):
    """The flags bits that give a volume this GATE value."""
    return FLAG_GATE | ((gate & GATE_MASK) << FLAGS_GATE_SHIFT)


def case_radius(config):
    """The radius of a case from the words of its config.hex."""
    return config[HEADER_RADIUS] or RADIUS


def read_case(folder):
    """The volumes of a case folder: [(Config, flags, input words, expected words)], and the tables.

    A volume's Config holds all seven weight fields. At radius 2 the fields of W4 to W6 hold values
    that the engine must ignore.
    """
    folder = pathlib.Path(folder)
    config = read_hex(folder / "config.hex")
    tables = aperture(case_radius(config)).tables
    table_words = read_hex(folder / "tables.hex")
    inputs = read_hex(folder / "ascan.hex")
    expected = read_hex(folder / "expected.hex")
    if len(table_words) != tables * TABLE_WORDS:
        raise ValueError(f"{folder}: tables.hex holds {len(table_words)} words, not {tables * TABLE_WORDS}")
    volumes = []
    for number in range(config[0]):
        fields = config[CONFIG_STRIDE * (number + 1):CONFIG_STRIDE * (number + 2)]
        if len(fields) != CONFIG_STRIDE:
            raise ValueError(f"{folder}: config.hex ends inside volume {number}")
        settings = Config(fields[FIELD_LINES], fields[FIELD_T0], fields[FIELD_STEP], fields[FIELD_SHIFT],
                          fields[FIELD_SET], fields[FIELD_WEIGHTS:FIELD_WEIGHTS + WEIGHT_FIELDS],
                          flags_gate(fields[FIELD_FLAGS]))
        base, count = fields[FIELD_INPUT_BASE], LINE_WORDS * settings.lines
        expected_base, expected_count = fields[FIELD_EXPECTED_BASE], fields[FIELD_EXPECTED_WORDS]
        volumes.append((settings, fields[FIELD_FLAGS], inputs[base:base + count],
                        expected[expected_base:expected_base + expected_count]))
    return volumes, [table_words[TABLE_WORDS * table:TABLE_WORDS * (table + 1)] for table in range(tables)]


def check_case(folder, radius=None):
    """Recompute every volume of a case folder at the radius that the case gives; return the number
    of mismatches. A case of another radius than a given one is a mismatch."""
    found = case_radius(read_hex(pathlib.Path(folder) / "config.hex"))
    if radius is not None and found != radius:
        print(f"{folder}: a case of radius {found}, not {radius}")
        return 1
    volumes, tables = read_case(folder)
    failures = 0
    for number, (settings, flags, inputs, expected) in enumerate(volumes):
        if flags & FLAG_UNLOADED:
            print(f"{folder}: volume {number} runs on an unloaded delay set, checked by the testbench")
            continue
        output, held = run_volume(settings, tables, inputs, larger_depth_wins(flags), found)
        wrong = sum(1 for seen, wanted in zip(output, expected) if seen != wanted) + abs(len(output) - len(expected))
        if bool(flags & FLAG_HELD) != held:
            wrong += 1
        print(f"{folder}: volume {number}{rule_name(flags)}, radius {found}, N = {settings.lines}, "
              f"GATE {settings.gate:04x}, {len(output)} words, "
              f"HELD {int(held)}, {'ok' if not wrong else f'{wrong} mismatches'}")
        failures += wrong
    return failures


def case_folders(folder):
    """A case folder, or the case folders inside a folder of one level's cases."""
    folder = pathlib.Path(folder)
    if (folder / "config.hex").exists():
        return [folder]
    inside = sorted(path.parent for path in folder.glob("*/config.hex"))
    if not inside:
        raise ValueError(f"{folder}: neither a case nor a folder of cases")
    return inside


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("--radius", type=int, choices=RADII, help="the aperture radius that every case must have")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    folders = [case for folder in arguments.folders for case in case_folders(folder)]
    failures = sum(check_case(folder, arguments.radius) for folder in folders)
    print(f"model: {len(folders)} cases, " + ("all cases agree" if not failures else f"{failures} mismatches"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
