# Reference model checks

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import saft_model as model  # noqa: E402


def single_position_volume(samples, position=0):
    """One line whose only non-zero A-scan is at the given position."""
    words = [0] * model.LINE_WORDS
    for k in range(model.WORDS_PER_POSITION):
        words[position * 16 + k] = sum((samples[4 * k + i] & 0xFF) << (8 * i) for i in range(4))
    return words


def ramp_samples():
    return [(10 * i) % 120 for i in range(model.SAMPLES)]


def empty_tables():
    return [[0] * model.TABLE_WORDS, [0] * model.TABLE_WORDS]


def test_stream_count():
    assert len(model.STREAMS) == 29
    counts = [sum(1 for _, _, c in model.STREAMS if c == class_index) for class_index in range(7)]
    assert counts == [1, 4, 4, 4, 8, 4, 4]


def test_interpolation():
    assert model.interpolate(10, 20, 8) == 240
    assert model.interpolate(-128, 127, 15) == 1777
    assert model.interpolate(127, -128, 0) == 2032
    assert model.interpolate(-128, -128, 15) == -2048


def test_rounding_half_up():
    assert model.scale(5, 1) == 3
    assert model.scale(-5, 1) == -2
    assert model.scale(-6, 2) == -1
    assert model.scale(-7, 2) == -2
    assert model.scale(33554431, 15) == 1024
    assert model.scale(-33554432, 15) == -1024


def test_saturation():
    assert model.scale(32767, 0) == 32767
    assert model.scale(32768, 0) == 32767
    assert model.scale(-32768, 0) == -32768
    assert model.scale(-32769, 0) == -32768
    assert model.scale(65534, 1) == 32767
    assert model.scale(65535, 1) == 32767


def test_peak_tie_takes_smaller_depth():
    voxels = [0] * 64
    voxels[5], voxels[3], voxels[9] = 700, -700, 699
    assert model.peak(voxels) == (700, 3)
    voxels[60] = -32768
    assert model.peak(voxels) == (32768, 60)
    words = model.column_words(voxels)
    assert words[32] == (60 << 16) | 0x8000
    assert words[1] == (-700 & 0xFFFF) << 16
    assert words[2] == 700 << 16


def test_index_and_fraction():
    assert model.index_and_fraction(0x0128) == (1, 2)
    assert model.index_and_fraction(0x3FF0) == (63, 15)
    assert model.index_and_fraction(0x4000) == (64, 0)


def test_held_time():
    tables = empty_tables()
    tables[0][0] = 0x020
    config = model.Config(1, 0x0100, 0x0100, 0, 0)
    times, decreased = model.class_times(config, tables)
    assert decreased
    assert times[1][0] == 768 and times[1][1] == 768 and times[1][2] == 768 and times[1][3] == 1024
    assert times[0][1] == 512


def test_extra_delay_fields_and_set():
    tables = empty_tables()
    tables[0][(2 << 6) | 5] = (3 << 30) | (0x123 << 20) | (0x045 << 10) | 0x3FF
    tables[1][(2 << 6) | 5] = (0x001 << 20) | (0x200 << 10) | 0x010
    assert [model.extra_delay(tables, 2, 5, c) for c in range(7)] == [0, 0x3FF, 0x045, 0x123, 0x010, 0x200, 0x001]
    assert model.extra_delay(tables, 1, 5, 1) == 0


def test_center_voxel_by_hand():
    words = single_position_volume(ramp_samples())
    config = model.Config(1, 0x0180, 0x0100, 0, 0, [1, 0, 0, 0, 0, 0, 0])
    output, held = model.run_volume(config, empty_tables(), words)
    assert not held and len(output) == 1056
    # z = 0 reads samples 1 and 2 (10, 20) at f = 8, z = 1 samples 2 and 3 (20, 30)
    assert output[0] == (400 << 16) | 240
    # columns of other positions are silent
    assert output[33:65] == [0] * 32 and output[65] == 0


def test_edge_position_and_line():
    words = single_position_volume(ramp_samples(), position=1)
    config = model.Config(1, 0x0200, 0x0100, 0, 0, [0, 1, 0, 0, 0, 0, 0])
    output, _ = model.run_volume(config, empty_tables(), words)
    # x = 0 sees position 1 through dx = +1 only; lines -1 and 1 read as zero
    assert output[0] & 0xFFFF == 16 * 20
    # x = 2 sees position 1 through dx = -1
    assert output[2 * 33] & 0xFFFF == 16 * 20


def test_last_sample_and_beyond():
    samples = ramp_samples()
    words = single_position_volume(samples)
    config = model.Config(1, 63 * 256 + 0x80, 0x0100, 0, 0, [1, 0, 0, 0, 0, 0, 0])
    output, _ = model.run_volume(config, empty_tables(), words)
    # s = 63, f = 8 reads b = S(64) = 0; z = 1 is past the record
    assert output[0] == 8 * samples[63]


def test_weighted_sum_and_shift():
    words = single_position_volume([100] * 64, position=5)
    config = model.Config(1, 0x0000, 0x0100, 4, 0, [3, 7, 0, 0, 0, 0, 0])
    output, _ = model.run_volume(config, empty_tables(), words)
    # x = 5: 3 * 1600 = 4800 -> 300, x = 4 and 6: 7 * 1600 = 11200 -> 700
    assert output[5 * 33] & 0xFFFF == 300
    assert output[4 * 33] & 0xFFFF == 700
    assert output[6 * 33] & 0xFFFF == 700
    assert output[5 * 33 + 32] == 300


# depth gate

def ungated_peak(voxels):
    """The column peak of release 1.0, over all 64 depths."""
    best = max(abs(value) for value in voxels)
    return best, [abs(value) for value in voxels].index(best)


def gate(start, end):
    return (end << 8) | start


def test_gate_reset_value_takes_every_depth():
    assert model.gate_depths(model.GATE_RESET) == (0, 63)
    assert model.Config(1, 0, 0, 0, 0).gate == 0x3F00
    voxels = [((z * 7919) % 4001) - 2000 for z in range(64)]
    voxels[0], voxels[63] = 1999, -2000
    assert model.peak(voxels) == ungated_peak(voxels)
    assert model.peak(voxels, model.GATE_RESET) == model.peak(voxels)


def test_gate_leaves_out_the_true_peak():
    voxels = [100] * 64
    voxels[2] = -9000
    voxels[50] = 8000
    voxels[30] = -700
    assert model.peak(voxels) == (9000, 2)
    assert model.peak(voxels, gate(10, 40)) == (700, 30)
    assert model.peak(voxels, gate(3, 63)) == (8000, 50)


def test_gate_of_one_depth():
    voxels = [-(z + 1) for z in range(64)]
    assert model.peak(voxels, gate(17, 17)) == (18, 17)
    assert model.peak(voxels, gate(0, 0)) == (1, 0)
    assert model.peak(voxels, gate(63, 63)) == (64, 63)
    voxels[63] = -32768
    assert model.column_words(voxels, gate(63, 63))[32] == (63 << 16) | 0x8000


def test_gate_start_after_end_gives_zero():
    voxels = [5000] * 64
    assert model.peak(voxels, gate(41, 40)) == (0, 0)
    assert model.peak(voxels, gate(63, 0)) == (0, 0)
    words = model.column_words(voxels, gate(1, 0))
    assert words[32] == 0
    assert words[:32] == model.column_words(voxels)[:32]


def test_gate_tie_takes_smallest_depth_inside():
    voxels = [0] * 64
    voxels[4], voxels[12], voxels[20], voxels[33] = 900, -800, 800, 800
    assert model.peak(voxels, gate(10, 40)) == (800, 12)
    assert model.peak(voxels, gate(13, 40)) == (800, 20)
    # equal values just outside both ends of the gate
    voxels = [300] * 64
    voxels[9], voxels[41] = 301, 301
    assert model.peak(voxels, gate(10, 40)) == (300, 10)
    assert model.peak(voxels, gate(9, 41)) == (301, 9)


def test_gate_register_fields():
    assert model.Config(1, 0, 0, 0, 0, gate=0xFFFF_FFFF).masked().gate == 0x3F3F
    assert model.Config(1, 0, 0, 0, 0, gate=0xC0C0).masked().gate == 0


def test_gate_in_case_flags():
    # release 1.0 cases use flag bits 2:0 only, which leave GATE at its reset value
    for flags in range(8):
        assert model.flags_gate(flags) == model.GATE_RESET
    assert model.flags_gate(model.gate_flags(0)) == 0
    assert model.flags_gate(model.gate_flags(gate(5, 44)) | model.FLAG_LOAD) == gate(5, 44)
    assert model.gate_flags(gate(63, 63)) == model.FLAG_GATE | (0x3F3F << 16)


def test_gate_changes_only_peak_words():
    words = single_position_volume([((7 * i) % 200) - 100 for i in range(64)], position=3)
    config = model.Config(1, 0x0100, 0x0100, 0, 0, [5, 3, 0, 0, 0, 0, 0])
    reference, _ = model.run_volume(config, empty_tables(), words)
    config.gate = gate(20, 30)
    gated, _ = model.run_volume(config, empty_tables(), words)
    for index, (seen, wanted) in enumerate(zip(gated, reference)):
        if index % 33 != 32:
            assert seen == wanted
    voxels = [model.signed16(half) for word in reference[3 * 33:3 * 33 + 32] for half in (word, word >> 16)]
    magnitude, depth = model.peak(voxels, gate(20, 30))
    assert gated[3 * 33 + 32] == (depth << 16) | magnitude and 20 <= depth <= 30


def test_rehearsal_tie_takes_larger_depth():
    voxels = [0] * 64
    voxels[5], voxels[3], voxels[9] = 700, -700, 699
    assert model.peak(voxels, larger_depth=True) == (700, 5)
    voxels = [300] * 64
    assert model.peak(voxels, larger_depth=True) == (300, 63)
    assert model.peak(voxels, gate(10, 40), larger_depth=True) == (300, 40)
    voxels[0] = -32768
    assert model.peak(voxels, larger_depth=True) == (0x8000, 0)


def test_rehearsal_gate_reset_leaves_out_depth_zero():
    assert model.gate_reset() == model.GATE_RESET
    assert model.gate_depths(model.gate_reset(rehearsal=True)) == (1, 63)
    voxels = [10] * 64
    voxels[0], voxels[1], voxels[62] = 900, -40, 40
    assert model.peak(voxels, model.REHEARSAL_GATE_RESET, larger_depth=True) == (40, 62)
    assert model.peak(voxels, model.REHEARSAL_GATE_RESET) == (40, 1)


def test_rehearsal_flags():
    rehearsal = model.FLAG_REHEARSAL
    assert model.flags_gate(rehearsal) == model.GATE_RESET
    assert model.flags_gate(model.FLAG_GATE_KEPT) == model.GATE_RESET
    assert model.flags_gate(rehearsal | model.FLAG_GATE_KEPT) == model.REHEARSAL_GATE_RESET
    assert model.flags_gate(rehearsal | model.FLAG_GATE_KEPT | model.gate_flags(gate(2, 9))) == gate(2, 9)


def test_rehearsal_changes_only_tied_peaks():
    samples = [40] * 64
    samples[7], samples[30] = -90, 90
    words = single_position_volume(samples, position=5)
    config = model.Config(1, 0, 0x0100, 0, 0, [1, 0, 0, 0, 0, 0, 0])
    release, _ = model.run_volume(config, empty_tables(), words)
    rehearsal, _ = model.run_volume(config, empty_tables(), words, larger_depth=True)
    for index, (old, new) in enumerate(zip(release, rehearsal)):
        if index % 33 != 32:
            assert old == new
    assert release[5 * 33 + 32] == (7 << 16) | 1440
    assert rehearsal[5 * 33 + 32] == (30 << 16) | 1440
    # every voxel of column 20 is 0, a tie over all 64 depths
    assert release[20 * 33 + 32] == 0
    assert rehearsal[20 * 33 + 32] == 63 << 16


# larger-depth tie rule

def test_larger_tie_tie_takes_larger_depth():
    voxels = [0] * 64
    voxels[3], voxels[5], voxels[9], voxels[40] = -700, 700, 699, -700
    assert model.peak(voxels, larger_depth=True) == (700, 40)
    assert model.peak(voxels, gate(0, 39), larger_depth=True) == (700, 5)
    assert model.peak(voxels, gate(4, 39), larger_depth=True) == (700, 5)
    assert model.peak(voxels, gate(6, 39), larger_depth=True) == (699, 9)
    # -32768 ties only with itself, and its magnitude 0x8000 beats 32767
    voxels[12], voxels[50], voxels[61] = -32768, 32767, -32768
    assert model.peak(voxels, larger_depth=True) == (0x8000, 61)
    assert model.peak(voxels, gate(0, 60), larger_depth=True) == (0x8000, 12)
    assert model.column_words(voxels, larger_depth=True)[32] == (61 << 16) | 0x8000
    # an all-zero column ties over the whole gate
    assert model.peak([0] * 64, larger_depth=True) == (0, 63)
    assert model.peak([0] * 64, gate(7, 20), larger_depth=True) == (0, 20)


def test_larger_tie_ties_at_both_ends_of_the_gate():
    voxels = [300] * 64
    voxels[9], voxels[41] = 301, 301
    assert model.peak(voxels, gate(10, 40), larger_depth=True) == (300, 40)
    assert model.peak(voxels, gate(9, 41), larger_depth=True) == (301, 41)
    # equal magnitudes just outside the gate take no part
    voxels = [0] * 64
    voxels[9], voxels[10], voxels[40], voxels[41] = -500, 500, -500, 500
    assert model.peak(voxels, gate(10, 40), larger_depth=True) == (500, 40)
    assert model.peak(voxels, gate(10, 39), larger_depth=True) == (500, 10)
    assert model.peak(voxels, gate(11, 40), larger_depth=True) == (500, 40)
    assert model.peak(voxels, gate(40, 40), larger_depth=True) == (500, 40)
    assert model.peak(voxels, gate(41, 40), larger_depth=True) == (0, 0)


def test_larger_tie_flags():
    flags = model.FLAG_LARGER_TIE
    assert model.larger_depth_wins(flags) and model.larger_depth_wins(model.FLAG_REHEARSAL)
    assert not model.larger_depth_wins(model.FLAG_GATE_KEPT | model.FLAG_HELD | model.gate_flags(gate(2, 9)))
    # the tie rule keeps the GATE reset value of release 1.1
    assert model.flags_gate(flags) == model.GATE_RESET
    assert model.flags_gate(flags | model.FLAG_GATE_KEPT) == model.GATE_RESET
    assert model.flags_gate(flags | model.gate_flags(gate(2, 9))) == gate(2, 9)
    for low_flags in range(model.FLAG_REHEARSAL):
        assert model.flags_gate(low_flags | flags) == model.flags_gate(low_flags)


def test_larger_tie_changes_only_tied_peaks():
    samples = [0] * 64
    samples[7], samples[30], samples[44] = -90, 90, -128
    samples[50], samples[59] = -128, 127
    words = single_position_volume(samples, position=6)
    config = model.Config(1, 0, 0x0100, 0, 0, [16, 0, 0, 0, 0, 0, 0])
    release_1_2, _ = model.run_volume(config, empty_tables(), words)
    larger_tie, _ = model.run_volume(config, empty_tables(), words, larger_depth=True)
    for index, (old, new) in enumerate(zip(release_1_2, larger_tie)):
        if index % 33 != 32:
            assert old == new
    # Q = 256 S, so -128 gives -32768 exactly at depths 44 and 50
    assert release_1_2[6 * 33 + 22] == 0x8000 and release_1_2[6 * 33 + 25] == 0x8000
    assert release_1_2[6 * 33 + 32] == (44 << 16) | 0x8000
    assert larger_tie[6 * 33 + 32] == (50 << 16) | 0x8000
    config.gate = gate(0, 40)
    larger_tie, _ = model.run_volume(config, empty_tables(), words, larger_depth=True)
    assert larger_tie[6 * 33 + 32] == (30 << 16) | (90 * 256)
    # silent columns give END under the tie rule and START in 1.2
    assert larger_tie[33 + 32] == 40 << 16
    assert release_1_2[33 + 32] == 0


# release 1.4: ties of the full-scale magnitude

def test_full_scale_tie_at_start_inside_and_end():
    voxels = [32767] * 64
    voxels[10], voxels[25], voxels[40] = -32768, -32768, -32768
    assert model.peak(voxels, gate(10, 40), larger_depth=True) == (0x8000, 40)
    assert model.peak(voxels, gate(10, 39), larger_depth=True) == (0x8000, 25)
    assert model.peak(voxels, gate(10, 24), larger_depth=True) == (0x8000, 10)
    assert model.peak(voxels, gate(25, 25), larger_depth=True) == (0x8000, 25)
    # release 1.3 keeps START
    assert model.peak(voxels, gate(10, 40)) == (0x8000, 10)
    # ties just outside the gate take no part
    voxels[9], voxels[41] = -32768, -32768
    assert model.peak(voxels, gate(10, 40), larger_depth=True) == (0x8000, 40)
    assert model.peak(voxels, gate(11, 39), larger_depth=True) == (0x8000, 25)
    assert model.column_words(voxels, gate(10, 40), larger_depth=True)[32] == (40 << 16) | 0x8000
    # a whole column of -32768
    assert model.peak([-32768] * 64, larger_depth=True) == (0x8000, 63)
    assert model.peak([-32768] * 64, gate(0, 0), larger_depth=True) == (0x8000, 0)


def test_full_scale_tie_from_saturation():
    samples = [8] * 64
    samples[0], samples[12], samples[30], samples[63] = -9, -128, -9, -128
    samples[50] = 127
    words = single_position_volume(samples, position=2)
    config = model.Config(1, 0, 0x0100, 0, 0, [255, 0, 0, 0, 0, 0, 0])
    release_1_3, _ = model.run_volume(config, empty_tables(), words)
    release_1_4, _ = model.run_volume(config, empty_tables(), words, larger_depth=True)
    # Q = 4080 S saturates -9 and -128 alike to -32768, and 127 to 32767
    column = release_1_4[2 * 33:3 * 33]
    assert column[0] & 0xFFFF == 0x8000 and column[6] & 0xFFFF == 0x8000 and column[15] & 0xFFFF == 0x8000
    assert column[25] & 0xFFFF == 0x7FFF and column[1] & 0xFFFF == 32640
    assert release_1_3[2 * 33 + 32] == 0x8000
    assert release_1_4[2 * 33 + 32] == (63 << 16) | 0x8000
    for start, end, depth, magnitude in ((0, 62, 30, 0x8000), (1, 29, 12, 0x8000), (13, 40, 30, 0x8000),
                                         (13, 29, 29, 32640), (50, 62, 50, 0x7FFF)):
        config.gate = gate(start, end)
        release_1_4, _ = model.run_volume(config, empty_tables(), words, larger_depth=True)
        assert release_1_4[2 * 33 + 32] == (depth << 16) | magnitude, (start, end, hex(release_1_4[2 * 33 + 32]))


def test_full_scale_case():
    folder = pathlib.Path(__file__).resolve().parent / "cases" / "peak_tie_full_scale"
    volumes, _ = model.read_case(folder)
    places = set()
    for settings, flags, _, expected in volumes:
        assert flags & model.FLAG_LARGER_TIE
        start, end = model.gate_depths(settings.gate)
        peaks = expected[32::33]
        assert len(peaks) == 32 and all(word & 0xFFFF == 0x8000 for word in peaks)
        for depth in ((word >> 16) & 0x3F for word in peaks):
            assert start <= depth <= end
            places.add("START" if depth == start else "END" if depth == end else "inside")
    assert places == {"START", "inside", "END"}


# saft_r2: radius 2

def test_radius_2_aperture():
    aperture = model.aperture(2)
    assert len(aperture.streams) == 13
    assert aperture.class_r2 == (0, 1, 2, 4) and aperture.classes == 4 and aperture.tables == 1
    counts = [sum(1 for _, _, c in aperture.streams if c == class_index) for class_index in range(4)]
    assert counts == [1, 4, 4, 4]
    assert sorted({dy for _, dy, _ in aperture.streams}) == [-2, -1, 0, 1, 2]
    assert model.aperture(3).tables == 2 and model.aperture(3).streams == tuple(model.STREAMS)
    try:
        model.aperture(4)
    except ValueError:
        pass
    else:
        raise AssertionError("radius 4 was taken")


def test_radius_2_leaves_out_offsets_beyond_two():
    words = single_position_volume([100] * 64, position=5)
    config = model.Config(1, 0x0000, 0x0100, 0, 0, [0, 0, 0, 1, 0, 0, 1])
    radius_3, _ = model.run_volume(config, empty_tables(), words)
    radius_2, _ = model.run_volume(config, empty_tables(), words, radius=2)
    # x = 8 sees position 5 through dx = -3, class 6, at radius 3 alone
    assert radius_3[8 * 33] & 0xFFFF == 1600 and radius_2[8 * 33] == 0
    # x = 7 sees it through dx = -2, class 3, at both radii
    assert radius_3[7 * 33] & 0xFFFF == 1600 and radius_2[7 * 33] & 0xFFFF == 1600
    assert radius_2[9 * 33:] == [0] * (len(radius_2) - 9 * 33)


def test_radius_2_ignores_weights_4_to_6():
    words = single_position_volume([((5 * i) % 90) - 45 for i in range(64)], position=10)
    tables = empty_tables()
    tables[0][5] = (0x030 << 20) | (0x020 << 10) | 0x010
    config = model.Config(1, 0x0180, 0x0100, 2, 0, [3, 5, 7, 9])
    reference, _ = model.run_volume(config, tables[:1], words, radius=2)
    config.weights = [3, 5, 7, 9, 255, 255, 255]
    filled, _ = model.run_volume(config, tables[:1], words, radius=2)
    assert filled == reference and any(reference)


def test_radius_2_line_edges():
    words = [0] * (3 * model.LINE_WORDS)
    words[:16] = single_position_volume([40] * 64)[:16]
    config = model.Config(3, 0x0000, 0x0100, 0, 0, [0, 0, 0, 1])
    output, _ = model.run_volume(config, empty_tables()[:1], words, radius=2)
    # output line 2 reads line 0 through dy = -2, class 3
    assert output[2 * model.LINE_OUT_WORDS] & 0xFFFF == 640
    config.weights = [1, 1, 1, 0]
    output, _ = model.run_volume(config, empty_tables()[:1], words, radius=2)
    assert all(word == 0 for word in output[2 * model.LINE_OUT_WORDS:])
    assert output[model.LINE_OUT_WORDS] & 0xFFFF == 640


def test_radius_2_cases():
    folder = pathlib.Path(__file__).resolve().parent / "cases" / "saft_r2" / "regs"
    assert model.case_radius(model.read_hex(folder / "config.hex")) == 2
    volumes, tables = model.read_case(folder)
    assert len(tables) == 1 and len(tables[0]) == model.TABLE_WORDS
    for settings, flags, _, _ in volumes:
        assert flags & model.FLAG_LARGER_TIE
        assert len(settings.weights) == 7 and all(weight for weight in settings.weights[4:])
    saft = pathlib.Path(__file__).resolve().parent / "cases" / "regs"
    assert model.case_radius(model.read_hex(saft / "config.hex")) == 3
    assert model.check_case(folder, radius=3) == 1


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: ok")
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: FAILED {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
