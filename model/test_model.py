"""Hand-worked examples for each step of the reference model."""

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rre_model as model  # noqa: E402


def raises(exception, function, *arguments):
    try:
        function(*arguments)
    except exception:
        return True
    return False


def flat_grid(taps0, taps1, gain):
    return [model.grid_word(taps0, taps1, gain)] * model.GRID_POINTS


# Samples and capture packing

def test_sample_beat_layout():
    # reader 0: 1, -1, 0, 31 at bits 0, 6, 12, 18; reader 1: -32, 2 at bits 24, 30
    assert model.pack_beat([1, -1, 0, 31], [-32, 2, 0, 0]) == 0xA07C0FC1
    assert model.unpack_beat(0xA07C0FC1) == ([1, -1, 0, 31], [-32, 2, 0, 0])
    assert raises(ValueError, model.pack_beat, [32, 0, 0, 0], [0, 0, 0, 0])


def test_capture_word_layout():
    x0 = list(range(23))
    x1 = [-n for n in range(23)]
    words = model.capture_words(x0, x1)
    assert len(words) == 2
    assert model.field(words[0], 12, 12) == 0xFC1
    assert model.field(words[0], 240, 12) == 0xB14
    assert words[0] >> 252 == 0
    assert words[1] == 0xA96AD5
    assert model.buffer_positions(words, 23) == (x0, x1)


def test_part_words_and_banks():
    assert len(model.capture_words([0] * 36864, [0] * 36864)) == 1756
    assert len(model.capture_words([0] * 32, [0] * 32)) == 2
    assert len(model.capture_words([0] * 37632, [0] * 37632)) == 1792
    assert model.word_location(9) == (2, 1)
    assert model.word_location(1791) == (6, 255)


def test_packing_round_trip():
    rng = random.Random(7)
    x0 = [rng.randint(-32, 31) for _ in range(1000)]
    x1 = [rng.randint(-32, 31) for _ in range(1000)]
    assert model.samples_from_beats(model.sample_beats(x0, x1)) == (x0, x1)
    assert model.buffer_positions(model.capture_words(x0, x1), 1000) == (x0, x1)


# Position model

def test_learn_step():
    assert model.learn_step(0, 1, 4) == 4096
    assert model.learn_step(0, -1, 4) == -4096
    assert model.learn_step(5, 0, 1) == 2
    assert model.learn_step(-(1 << 31), 32767, 0) == 0x7FFF0000
    assert model.learn_step((1 << 31) - 1, -32768, 15) == 2147352575
    assert model.learn([0, 0], [(1, 16), (1, 16)], 4) == [0, 126976]


def test_offset_interpolation():
    runout = [0] * model.WEDGES
    runout[10] = 100 << 16 | 0xFFFF
    runout[11] = 200 << 16
    assert model.offset(runout, 10 << 8) == 100
    assert model.offset(runout, 10 << 8 | 128) == 150
    assert model.offset(runout, 10 << 8 | 255) == 200
    runout[11] = -100 << 16
    assert model.offset(runout, 10 << 8 | 128) == 0
    runout[511] = -50 << 16
    runout[0] = 50 << 16
    assert model.offset(runout, 511 << 8 | 64) == -25


def test_runout_takes_upper_half():
    runout = [0] * model.WEDGES
    for value, upper in ((-1, -1), (-65536, -1), (-65537, -2), (65535, 0)):
        runout[3] = value
        assert model.offset(runout, 3 << 8) == upper


def test_block_angle_wraps():
    assert model.block_angle(0x1FF00, 0x80, 3) == 0x80
    assert model.block_angle(0x10, 0x1FFFF, 32) == 0x1FFF0


def test_runout_words():
    runout = [0] * model.WEDGES
    runout[6] = -2
    runout[7] = 0x12345678
    words = model.runout_words(runout)
    assert words[3] == 0x12345678FFFFFFFE
    assert model.runout_from_words(words) == runout


# Grid and blend

def test_grid_word_layout():
    taps0 = [1, 2, 3, 4, 5, 6, 7, -512]
    taps1 = [-1, 0, 0, 0, 0, 0, 0, 511]
    word = model.grid_word(taps0, taps1, 0xABC, spare=(1 << 84) - 1)
    assert model.field(word, 0, 10) == 1
    assert model.field(word, 70, 10) == 0x200
    assert model.field(word, 80, 10) == 0x3FF
    assert model.field(word, 150, 10) == 0x1FF
    assert model.field(word, 160, 84) == (1 << 84) - 1
    assert model.field(word, 244, 12) == 0xABC
    assert model.grid_fields(word, 8) == (taps0, taps1, 0xABC)


def test_grid_coordinate():
    assert model.grid_coordinate(1000, -24, 2) == (4, 0)
    assert model.grid_coordinate(100, 0, 0) == (1, 36)
    assert model.grid_coordinate(-5, 0, 0) == (0, 0)
    assert model.grid_coordinate(8127, 0, 0) == (126, 63)
    assert model.grid_coordinate(8191, 0, 0) == (127, 0)
    assert model.grid_coordinate(32767, -32768, 0) == (127, 0)
    assert model.grid_coordinate(32767, -32768, 15) == (0, 1)
    assert model.grid_coordinate(-32768, 32767, 0) == (0, 0)
    assert model.grid_coordinate(-1, 0, 3) == (0, 0)


def test_blend():
    assert model.blend(10, 13, 32) == 12
    assert model.blend(100, -100, 32) == 0
    assert model.blend(-512, 511, 1) == -496
    assert model.blend(-512, 511, 63) == 495
    assert model.blend(4095, 0, 1) == 4031
    assert model.blend(7, 7, 50) == 7


def test_grid_blend_last_point():
    grid = flat_grid([0] * 8, [0] * 8, 100)
    grid[127] = model.grid_word([5] * 8, [-5] * 8, 300)
    grid[126] = model.grid_word([1] * 8, [-1] * 8, 200)
    assert model.grid_blend(grid, 127, 0, 8) == ([5] * 8, [-5] * 8, 300)
    assert model.grid_blend(grid, 126, 32, 8) == ([3] * 8, [-3] * 8, 250)


# Equalizer

def test_accumulate():
    x0, x1 = [5, 6, 7], [-2, 4, 1]
    taps0, taps1 = [2, -1, 0], [1, 0, 3]
    assert [model.accumulate(x0, x1, n, taps0, taps1) for n in range(3)] == [8, 11, 3]


def test_round_and_saturate():
    cases = [((3, 1), 2), ((-3, 1), -1), ((-5, 1), -2), ((5, 2), 1), ((6, 2), 2), ((-6, 2), -1),
             ((-10, 2), -2), ((200, 0), 127), ((-200, 0), -128), ((-128, 0), -128),
             (((1 << 33) - 1, 31), 4)]
    for (product, shift), value in cases:
        assert model.round_and_saturate(product, shift) == value


def test_output_beat_order():
    assert model.output_beats([1, -1, 127, -128, 0, 2, 0, 0]) == [0x807FFF01, 0x00000200]


def test_hand_sector():
    # y[n] = x0[n] + x1[n - 1] / 2 rounded half up, with x0 = 3 and x1[n] = n
    grid = flat_grid([256] + [0] * 7, [0, 128] + [0] * 6, 2048)
    runout = [0] * model.WEDGES
    descriptor = model.Descriptor(length=32, out_shift=19)
    samples = ([3] * 32, list(range(32)))
    expected = [3] + [3 + n // 2 for n in range(1, 32)]
    assert model.equalize(samples, grid, runout, descriptor, 8) == model.output_beats(expected)


def test_taps_switch_on_block_boundary():
    grid = flat_grid([2] + [0] * 7, [0] * 8, 1)
    grid[0] = model.grid_word([1] + [0] * 7, [0] * 8, 1)
    runout = [0] * model.WEDGES
    runout[1] = 64 << 16
    descriptor = model.Descriptor(length=64, start=0, step=0x100)
    samples = ([10] * 64, [0] * 64)
    assert model.equalize(samples, grid, runout, descriptor, 8) == model.output_beats([10] * 32 + [20] * 32)


# Packets and status

def test_descriptor_words():
    descriptor = model.Descriptor(length=4096, start=0x1FC40, step=0x1FF90, origin=-2, grid_shift=15,
                                  out_shift=31, mode=model.REPLAY, tag=0xBEEF)
    words = [0x1100BEEF, 0x1000, 0x1FC40, 0x1FF90, 0x1F0FFFFE]
    assert descriptor.words() == words
    assert model.Descriptor.from_words(words) == descriptor


def test_status_words():
    assert model.sector_end_word(0x1234) == 0x10001234
    assert model.sector_end_word(0x1234, aborted=1) == 0x11001234
    assert model.read_data_word(model.REG_READ, 3) == 0x26000003
    assert model.error_word(model.UNKNOWN_OPCODE, 0x9000ABCD) == 0x3190ABCD
    assert model.error_word(model.BAD_LENGTH, 0x1100BEEF) == 0x3210BEEF


def test_registers():
    block = model.Block(10)
    status, _ = block.run(model.reg_read_packet(0x00) + model.reg_read_packet(0x03) + model.reg_read_packet(0x07)
                          + model.reg_write_packet(0x09, 0x56000000) + [0xF0000001, 0x00000000]
                          + model.reg_write_packet(0x03, 0xFFFFFFFF) + model.reg_read_packet(0x03)
                          + model.reg_write_packet(0x06, 5) + model.reg_read_packet(0x06))
    assert status == [0x26000000, 0x5252450A, 0x26000003, 0x104, 0x34600007, 0x34500009, 0x31F00001,
                      0x31000000, 0x26000003, 0x10F, 0x26000006, 0]


def test_runout_write_and_read():
    block = model.Block(10)
    status, _ = block.run(model.runout_write_packet(5, 0xFFFFFFFE, 7) + model.runout_read_packet(5))
    assert status == [0x24000005, 0xFFFFFFFE, 7]
    assert block.runout[10:12] == [-2, 7]


def test_descriptor_lengths():
    block = model.Block(8)
    words = []
    for length in (0, 33, 37664):
        words += model.Descriptor(length=length, tag=length).words()
    status, outputs = block.run(words)
    assert status == [0x32100000, 0x32100021, 0x32109320]
    assert outputs == []


def test_pes_spacing_and_enable():
    block = model.Block(8)
    block.runout = [0] * model.WEDGES
    block.pes([(0, 1, 16), (10, 1, 16), (16, 1, 16), (31, 2, 5), (32, 3, 1)])
    assert block.pes_drops == 2
    assert block.runout[1:4] == [126976, 0, 4096]
    block.run(model.reg_write_packet(model.REG_LEARN, 4))
    block.pes([(100, 4, 1), (101, 4, 1)])
    assert block.pes_drops == 2 and block.runout[4] == 0


def test_sectors_through_packets():
    rng = random.Random(3)
    x0 = [rng.randint(-32, 31) for _ in range(64)]
    x1 = [rng.randint(-32, 31) for _ in range(64)]
    grid = [model.grid_word([rng.randint(-512, 511) for _ in range(8)], [rng.randint(-512, 511) for _ in range(8)],
                            rng.randint(0, 4095)) for _ in range(model.GRID_POINTS)]
    runout = [rng.getrandbits(32) - (1 << 31) for _ in range(model.WEDGES)]
    capture = model.Descriptor(length=64, start=0x12345, step=0x777, origin=-300, grid_shift=6, out_shift=20, tag=1)
    replay = model.Descriptor(length=32, start=0x00F00, step=0x100, origin=900, grid_shift=5, out_shift=21,
                              mode=model.REPLAY, tag=2)

    block = model.Block(8)
    words = []
    for point, word in enumerate(grid):
        words += model.grid_write_packet(point, word)
    for index, word in enumerate(model.runout_words(runout)):
        words += model.runout_write_packet(index, word & model.MASK32, word >> 32)
    words += capture.words() + replay.words() + model.reg_read_packet(0x05) + model.reg_read_packet(0x06)
    status, outputs = block.run(words, model.sample_beats(x0, x1))
    assert status == [0x10000001, 0x10000002, 0x26000005, 2, 0x26000006, 64]
    assert outputs[0] == model.equalize((x0, x1), grid, runout, capture, 8)
    assert outputs[1] == model.equalize((x0, x1), grid, runout, replay, 8)

    empty = model.Block(8)
    empty.grid, empty.runout = grid, runout
    assert raises(ValueError, empty.run, replay.words())


# Rail count revision

def rail_sector(out_shift=12):
    """Block of 8 taps, a grid with y = x0 * 2^(19 - s), and a 32-position sector at shift s."""
    block = model.Block(8, revision=model.RAILS)
    block.grid = flat_grid([256] + [0] * 7, [0] * 8, 2048)
    block.runout = [0] * model.WEDGES
    return block, model.Descriptor(length=32, out_shift=out_shift, tag=0x77)


def rails_after(block, words, beats=()):
    status, _ = block.run(words + model.reg_read_packet(model.REG_RAILS), beats)
    assert status[-2] == model.read_data_word(model.REG_READ, model.REG_RAILS)
    return status[-1]


def test_rail_positions():
    assert model.rail_positions([0x807FFF01, 0x7F7F8080, 0x817E0000]) == 6
    assert model.rail_positions([]) == 0


def test_rails_counts_capture_and_replay():
    block, capture = rail_sector()
    replay = model.Descriptor(length=32, out_shift=13, mode=model.REPLAY, tag=0x78)
    # shift 12: x0 of 1 and -1 reach 128 and -128 and land on the rails, 0 does not
    x0 = [1, -1, 1, -1, 0, 1, 0, 0] + [0] * 24
    beats = model.sample_beats(x0, [0] * 32)
    assert rails_after(block, capture.words(), beats) == 5
    # shift 13 halves the outputs to 64 and -64, so the replay adds nothing
    assert rails_after(block, replay.words()) == 5
    assert rails_after(block, capture.words(), beats) == 10
    assert block.sectors == 3


def test_rails_saturate_with_four_in_one_beat():
    block, capture = rail_sector()
    beats = model.sample_beats([1, -1, -1, 1] + [0] * 28, [0] * 32)
    # 0xfffc + 4 carries exactly into bit 16, so its low half is 0
    points = ((0xFFFA, 0xFFFE), (0xFFFB, 0xFFFF), (0xFFFC, 0xFFFF), (0xFFFD, 0xFFFF), (0xFFFE, 0xFFFF),
              (0xFFFF, 0xFFFF))
    for start, end in points:
        words = model.reg_write_packet(model.REG_RAILS, start) + capture.words()
        assert rails_after(block, words, beats) == end, hex(start)


def test_rails_write_sets_the_count():
    block, capture = rail_sector()
    assert rails_after(block, model.reg_write_packet(model.REG_RAILS, 0x12345678)) == 0x5678
    beats = model.sample_beats([1, 0, 0, -1] + [0] * 28, [0] * 32)
    assert rails_after(block, capture.words(), beats) == 0x567A
    assert rails_after(block, model.reg_write_packet(model.REG_RAILS, 0)) == 0


def test_rails_soft_reset_keeps_and_rst_n_clears():
    block, capture = rail_sector()
    assert rails_after(block, model.reg_write_packet(model.REG_RAILS, 0x0123)) == 0x0123
    assert rails_after(block, model.reg_write_packet(model.REG_CONTROL, 0x7)) == 0x0123
    grid, runout = block.grid, block.runout
    block.reset()
    assert rails_after(block, []) == 0
    assert block.grid is grid and block.runout is runout
    assert block.learn == model.LEARN_RESET and block.pes_drops == 0


def test_rails_unmapped_in_the_base():
    _, capture = rail_sector()
    base = model.Block(8)
    base.grid, base.runout = flat_grid([256] + [0] * 7, [0] * 8, 2048), [0] * model.WEDGES
    status, _ = base.run(model.reg_read_packet(0x07) + model.reg_write_packet(0x07, 5) + capture.words()
                         + model.reg_read_packet(0x07), model.sample_beats([1] * 32, [0] * 32))
    assert status == [0x34600007, 0x34500007, 0x10000077, 0x34600007]

    revision, _ = rail_sector()
    status, _ = revision.run(model.reg_read_packet(0x08) + model.reg_write_packet(0x08, 5))
    assert status == [0x34600008, 0x34500008]
    assert raises(ValueError, model.Block, 8, "rail")


def test_rails_case_meets_its_purpose():
    case = gen_cases.rails_case(12)
    counts = []
    near = set()
    buffer = None
    for descriptor, samples in case.sectors:
        buffer = samples if samples is not None else buffer
        beats = model.equalize(buffer, case.grid, case.runout, descriptor, 12)
        counts.append([model.rail_positions([beat]) for beat in beats])
        near |= {model.field(beat, 8 * p, 8) for beat in beats for p in range(4)}
    assert any(4 in sector for sector in counts)
    assert any(sum(sector) == 0 for sector in counts)
    assert any(sum(sector) > 0 and descriptor.mode == model.REPLAY
               for sector, (descriptor, _) in zip(counts, case.sectors))
    assert {0x7E, 0x81} <= near


def test_rails_check_catches_a_corrupt_count():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.write_case(gen_cases.rails_case(12), folder, 12, model.RAILS)
        sectors, beats, total = gen_cases.check_case(folder, model.RAILS)
        assert (sectors, beats) == (5, 384) and total > 0
        assert raises(gen_cases.CaseError, gen_cases.check_case, folder)

        path = os.path.join(folder, "rails.hex")
        with open(path) as source:
            lines = source.read().splitlines()
        for number, line in ((1, "0000014f"), (2, "00000001"), (5, None)):
            original = list(lines)
            if line is None:
                del lines[number]
            else:
                lines[number] = line
            with open(path, "w") as out:
                out.write("\n".join(lines) + "\n")
            assert raises(gen_cases.CaseError, gen_cases.check_case, folder, model.RAILS), number
            lines = original
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        assert gen_cases.check_case(folder, model.RAILS) == (sectors, beats, total)


# Failure on a wrong expectation

def test_wrong_expected_value_fails():
    grid = flat_grid([256] + [0] * 7, [0, 128] + [0] * 6, 2048)
    descriptor = model.Descriptor(length=32, out_shift=19)
    actual = model.equalize(([3] * 32, list(range(32))), grid, [0] * model.WEDGES, descriptor, 8)
    wrong = [3] + [3 + n // 2 for n in range(1, 32)]
    wrong[5] += 1
    assert raises(gen_cases.CaseError, gen_cases.compare, "hand sector", model.output_beats(wrong), actual)


def test_case_check_catches_corrupt_files():
    with tempfile.TemporaryDirectory() as folder:
        case = gen_cases.stalls_case(10)
        case.sectors[0][0].length = 256
        case.sectors[0] = (case.sectors[0][0], tuple(x[:256] for x in case.sectors[0][1]))
        gen_cases.write_case(case, folder, 10)
        assert gen_cases.check_case(folder) == (1, 64)

        for name, line in (("expect.hex", 9), ("runout_after.hex", 130)):
            path = os.path.join(folder, name)
            with open(path) as source:
                lines = source.read().splitlines()
            original = lines[line]
            lines[line] = original[:-1] + format(int(original[-1], 16) ^ 1, "x")
            with open(path, "w") as out:
                out.write("\n".join(lines) + "\n")
            assert raises(gen_cases.CaseError, gen_cases.check_case, folder), name
            lines[line] = original
            with open(path, "w") as out:
                out.write("\n".join(lines) + "\n")
        assert gen_cases.check_case(folder) == (1, 64)


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
