import random

import pytest

from model import (PAD, CommandFrame, DataFrame, ResidualFrame, StreamParser, data_frame,
                   open_frame, pack_stream, parse_stream, raw_data_frame, residual_frame, save_frame)


def sparse(entries):
    values = [0] * 32
    for index, value in entries.items():
        values[index] = value
    return values


@pytest.mark.parametrize("entries, deltas, width", [
    ({}, [], 0),
    ({0: 1}, [0], 0),
    ({31: -8}, [31], 5),
    ({0: 1, 2: 1}, [0, 1], 1),
    ({3: 1, 4: 2, 12: -1}, [3, 0, 7], 3),
    ({15: 1, 16: 1}, [15, 0], 4),
    ({16: 1}, [16], 5),
])
def test_minimal_width(entries, deltas, width):
    frame = data_frame(7, 100, sparse(entries))
    assert list(frame.deltas) == deltas
    assert frame.w == width
    assert frame.length == 32 + len(deltas) * (width + 4)
    assert frame.dense() == sparse(entries)


def test_dense_frame_is_160_bits():
    frame = data_frame(1, 2, [1] * 32)
    assert (frame.n, frame.w, frame.length) == (32, 0, 160)


def test_data_frame_bit_layout():
    frame = data_frame(0x5A, 0x81, sparse({3: -1, 4: 2, 12: 7}))
    bits = frame.encode()
    assert bits & 0xFFFFFFFF == 0x03815A0D
    assert (bits >> 32) & 0x1FF == 3 | 0 << 3 | 7 << 6
    assert (bits >> 41) & 0xFFF == 0xF | 2 << 4 | 7 << 8
    assert bits >> 53 == 0


def test_command_and_residual_layout():
    assert open_frame(0x12, 8, 0x7F).encode() == 0x7F081203
    assert save_frame(0x34).encode() == 0x00003407
    residuals = [0] * 32
    residuals[0] = -1
    residuals[31] = 0x1234
    bits = residual_frame(0x56, 13, residuals).encode()
    assert bits & 0xFFFFFFFF == 0x000D5602
    assert (bits >> 32) & 0xFFFF == 0xFFFF
    assert bits >> (32 + 31 * 16) == 0x1234


def test_largest_requantized_frame_is_228_bits():
    values = [0] * 32
    for index in list(range(0, 27)) + [31]:
        values[index] = 1
    frame = data_frame(0, 0, values)
    assert (frame.n, frame.w, frame.length) == (28, 3, 228)


@pytest.mark.parametrize("frame, reason", [
    (raw_data_frame(1, 255, 1, 0), "scale 255"),
    (raw_data_frame(1, 10, 33, 0), "n above 32"),
    (raw_data_frame(1, 10, 1, 6), "w above 5"),
    (raw_data_frame(1, 10, 2, 5, deltas=[31, 0]), "index above 31"),
    (raw_data_frame(1, 10, 32, 1, deltas=[0] * 31 + [1]), "index above 31"),
    (open_frame(1, 0, 10), "open with no expected peer"),
    (open_frame(1, 5, 255), "open with bucket exponent 255"),
])
def test_malformed(frame, reason):
    assert frame.problem() == reason


def test_well_formed_edges():
    assert raw_data_frame(1, 254, 0, 5).problem() is None
    assert raw_data_frame(1, 0, 2, 5, deltas=[30, 0]).problem() is None
    assert save_frame(1).problem() is None
    assert CommandFrame(1, 1, 0, 255).problem() is None


def test_malformed_skip_length():
    longest = raw_data_frame(0, 255, 63, 7)
    assert longest.length == 725


def test_back_to_back_packing():
    frames = [open_frame(0, 1, 0), data_frame(0, 0, [1] * 32), save_frame(0)]
    beats = pack_stream(frames)
    assert len(beats) == 1
    assert beats[0] & 0xFFFFFFFF == frames[0].encode()
    assert (beats[0] >> 32) & ((1 << 160) - 1) == frames[1].encode()
    assert (beats[0] >> 192) & 0xFFFFFFFF == frames[2].encode()
    assert parse_stream(beats) == frames


def test_frame_may_start_at_224():
    filler = raw_data_frame(0, 0, 32, 2)
    assert filler.length == 224
    frames = [filler, save_frame(9)]
    beats = pack_stream(frames)
    assert len(beats) == 1
    assert beats[0] >> 224 == save_frame(9).encode()
    assert parse_stream(beats) == frames


BODIES = {n * (w + 4): (n, w) for n in range(33) for w in range(6)}


@pytest.mark.parametrize("gap", range(1, 32))
def test_last_31_bits(gap):
    total = 256 - gap - 64
    first = next(length for length in BODIES if total - length in BODIES)
    frames = [raw_data_frame(1, 1, *BODIES[first]), raw_data_frame(2, 2, *BODIES[total - first]),
              save_frame(200)]
    beats = pack_stream(frames)
    assert len(beats) == 2
    assert frames[0].length + frames[1].length == 256 - gap
    assert beats[0] >> (256 - gap) == 0
    assert beats[1] & 0xFFFFFFFF == save_frame(200).encode()
    assert parse_stream(beats) == frames


def test_parser_ignores_last_31_bits():
    filler = raw_data_frame(0, 0, 18, 5)
    assert filler.length == 194
    beat = open_frame(4, 2, 9).encode() | filler.encode() << 32 | ((1 << 30) - 1) << 226
    frames = parse_stream([beat, save_frame(77).encode()])
    assert frames == [open_frame(4, 2, 9), filler, save_frame(77)]


def test_pad_ends_beat():
    frames = [save_frame(1), PAD, save_frame(2), PAD, PAD, save_frame(3)]
    beats = pack_stream(frames)
    assert len(beats) == 4
    assert beats[2] == 0
    assert parse_stream(beats) == [save_frame(1), save_frame(2), save_frame(3)]
    assert parse_stream(beats, pads=True) == frames + [PAD]


def test_pad_header_hides_rest_of_beat():
    beat = save_frame(1).encode() | save_frame(2).encode() << 96
    assert parse_stream([beat]) == [save_frame(1)]


def test_frames_cross_beats():
    frames = [residual_frame(3, 2, list(range(-16, 16))), data_frame(9, 9, [-8] * 32)] * 3
    beats = pack_stream(frames)
    parser = StreamParser()
    parsed = []
    for beat in beats:
        parsed.extend(parser.feed(beat))
    assert parsed == frames
    assert parser.pending == 0


def test_truncated_stream_is_an_error():
    beats = pack_stream([residual_frame(3, 2, [0] * 32)])
    with pytest.raises(ValueError):
        parse_stream(beats[:1])


def test_reserved_bits_are_kept_apart():
    frame = DataFrame(1, 2, 0, 0, [], [], reserved=0x80000000)
    assert frame.encode() == 0x80020101
    assert parse_stream(pack_stream([frame])) == [frame]
    with pytest.raises(ValueError):
        DataFrame(1, 2, 0, 0, [], [], reserved=0x100)
    with pytest.raises(ValueError):
        ResidualFrame(1, 2, [0] * 32, reserved=0x10000)


def random_frame(generator):
    choice = generator.randrange(5)
    slot = generator.randrange(256)
    if choice == 0:
        return data_frame(slot, generator.randrange(255),
                          [generator.choice([0, 0, generator.randrange(-8, 8)]) for _ in range(32)])
    if choice == 1:
        n = generator.randrange(64)
        w = generator.randrange(8)
        return raw_data_frame(slot, generator.randrange(256), n, w,
                              [generator.randrange(1 << w) for _ in range(n)],
                              [generator.randrange(-8, 8) for _ in range(n)])
    if choice == 2:
        return residual_frame(slot, generator.randrange(16),
                              [generator.randrange(-32768, 32768) for _ in range(32)])
    if choice == 3:
        return open_frame(slot, generator.randrange(256), generator.randrange(256))
    return save_frame(slot)


def test_random_streams_round_trip():
    generator = random.Random(11)
    for _ in range(50):
        frames = [random_frame(generator) for _ in range(generator.randrange(1, 30))]
        assert parse_stream(pack_stream(frames)) == frames
