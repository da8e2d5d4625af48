import pytest

from model import (KIND_DATA, Block, Lane, RingError, data_frame, open_frame, pack_stream,
                   parse_stream, raw_data_frame, residual_frame, save_frame)

TOP, CODEC = 0, 1


def sparse(entries):
    values = [0] * 32
    for index, value in entries.items():
        values[index] = value
    return values


def test_round_of_two_peers():
    block = Block(seeds=(0, 0, 1, 0))
    frames = [open_frame(6, 2, 10), data_frame(6, 12, sparse({0: 3})),
              data_frame(6, 10, sparse({0: -1, 31: 2}))]
    egress = block.feed_beats(pack_stream(frames))
    assert egress == [data_frame(6, 11, sparse({0: 5, 31: 1}))]
    assert (egress[0].deltas, egress[0].w) == ((0, 30), 5)
    assert block.feed_frames([save_frame(6)]) == [residual_frame(6, 0, sparse({0: 1}))]
    assert block.counters()["lane2"] == {"ACC_SAT": 0, "SCALE_SAT": 0, "BLOCKS": 2}
    assert block.counters()["top"]["COMPLETIONS"] == 1
    assert block.counters()["codec"] == {"MALFORMED": 0, "FRAMES_IN": 4, "FRAMES_OUT": 2}


def test_steering():
    block = Block()
    block.feed_frames([open_frame(45, 1, 0), data_frame(45, 0, [1] * 32)])
    assert block.egress[0].slot == 45
    assert [li.slot for li in block.li_log[1]] == [11, 11]
    assert all(not log for index, log in enumerate(block.li_log) if index != 1)


def test_rounds_restart_without_reopen():
    block = Block()
    block.feed_frames([open_frame(8, 3, 0)] + [data_frame(8, 0, [1] * 32)] * 7)
    assert len(block.egress) == 2
    flags = [(li.first, li.last) for li in block.li_log[0][1:]]
    assert flags == [(1, 0), (0, 0), (0, 1)] * 2 + [(1, 0)]
    assert block.top.tracker[8].arrived == 1
    assert block.counters()["lane0"]["BLOCKS"] == 7
    assert block.counters()["top"]["COMPLETIONS"] == 2


def test_one_peer_slot_completes_every_block():
    block = Block()
    egress = block.feed_frames([open_frame(3, 1, 5)] + [data_frame(3, 5, sparse({2: 4}))] * 3)
    assert egress == [data_frame(3, 5, sparse({2: 4}))] * 3
    assert [(li.first, li.last) for li in block.li_log[3][1:]] == [(1, 1)] * 3


def test_closed_slot_drops():
    block = Block()
    assert block.feed_frames([data_frame(9, 0, [1] * 32)]) == []
    assert block.counters()["top"]["CLOSED_DROP"] == 1
    assert block.counters()["codec"]["FRAMES_IN"] == 1
    assert block.counters()["lane1"]["BLOCKS"] == 0


def test_open_abort():
    block = Block()
    block.feed_frames([open_frame(2, 2, 0), data_frame(2, 0, sparse({0: 7})), open_frame(2, 2, 0)])
    assert block.counters()["top"]["OPEN_ABORT"] == 1
    block.feed_frames([open_frame(2, 2, 0)])
    assert block.counters()["top"]["OPEN_ABORT"] == 1
    egress = block.feed_frames([data_frame(2, 0, sparse({0: 1})), data_frame(2, 0, sparse({0: 1}))])
    assert egress == [data_frame(2, 0, sparse({0: 2}))]


def test_residual_rejection():
    block = Block()
    stored = list(range(-16, 16))
    assert block.feed_frames([save_frame(4), residual_frame(4, 1, stored)]) == []
    assert block.counters()["top"]["RESIDUAL_REJECT"] == 2

    block.feed_frames([open_frame(4, 2, 0), data_frame(4, 0, [1] * 32)])
    assert block.feed_frames([save_frame(4), residual_frame(4, 1, stored)]) == []
    assert block.counters()["top"]["RESIDUAL_REJECT"] == 4

    block.feed_frames([data_frame(4, 0, [1] * 32)])
    block.feed_frames([residual_frame(4, 1, stored)])
    assert block.feed_frames([save_frame(4)]) == [residual_frame(4, 1, stored)]
    assert block.counters()["top"]["RESIDUAL_REJECT"] == 4

    block.feed_frames([open_frame(4, 2, 0)])
    assert block.feed_frames([save_frame(4)]) == [residual_frame(4, 0, [0] * 32)]


def test_loaded_residual_enters_first_peer():
    block = Block()
    block.feed_frames([open_frame(0, 1, 0), residual_frame(0, 2, sparse({0: 1}))])
    egress = block.feed_frames([data_frame(0, 0, sparse({0: 3}))])
    assert egress == [data_frame(0, 0, sparse({0: 7}))]


def test_malformed_frames_then_good_frames():
    block = Block()
    good = data_frame(1, 0, sparse({0: 1}))
    malformed = [
        raw_data_frame(1, 255, 3, 2, [1, 2, 3], [7, 7, 7]),
        raw_data_frame(1, 0, 33, 0),
        raw_data_frame(1, 0, 63, 7),
        raw_data_frame(1, 0, 5, 6, [0] * 5, [1] * 5),
        raw_data_frame(1, 0, 2, 5, [31, 0], [3, 3]),
        open_frame(1, 0, 0),
        open_frame(1, 1, 255),
    ]
    frames = [open_frame(1, len(malformed), 0)]
    for frame in malformed:
        frames += [frame, good]
    egress = block.feed_beats(pack_stream(frames))
    assert egress == [data_frame(1, 0, sparse({0: 7}))]
    assert block.counters()["codec"]["MALFORMED"] == len(malformed)
    assert block.counters()["codec"]["FRAMES_IN"] == 1 + len(malformed)
    assert block.top.tracker[1].expected == len(malformed)


def test_malformed_frame_crossing_beats():
    block = Block()
    frames = [open_frame(0, 1, 0)] * 5 + [raw_data_frame(0, 0, 33, 0), data_frame(0, 0, sparse({5: -2}))]
    beats = pack_stream(frames)
    assert len(beats) == 2
    assert block.feed_beats(beats[:1]) == []
    assert block.feed_beats(beats[1:]) == [data_frame(0, 0, sparse({5: -2}))]
    assert block.counters()["codec"]["MALFORMED"] == 1


def test_registers():
    block = Block(seeds=(1, 2, 3, 4))
    assert block.read_register(TOP, 0x00) == 0x53470100
    assert block.read_register(CODEC, 0x00) == 0x53470200
    assert [block.read_register(hop, 0x00) for hop in range(2, 6)] == [0x53470308] * 4
    assert [block.read_register(hop, 0x02) for hop in range(2, 6)] == [1, 2, 3, 4]
    assert block.read_register(TOP, 0x01) == 0

    block.feed_frames([open_frame(17, 3, 9), data_frame(17, 9, [1] * 32), data_frame(18, 0, [1] * 32)])
    assert block.read_register(TOP, 0x10) == 1
    assert block.read_register(CODEC, 0x11) == 3
    assert block.read_register(3, 0x12) == 1
    block.write_register(TOP, 0x04, 17)
    assert block.read_register(TOP, 0x04) == 17
    assert block.read_register(TOP, 0x05) == 1 << 24 | 9 << 16 | 1 << 8 | 3

    with pytest.raises(RingError):
        block.read_register(CODEC, 0x02)
    with pytest.raises(RingError):
        block.write_register(TOP, 0x10, 0)
    with pytest.raises(RingError):
        block.read_register(6, 0x00)


def test_seed_write_reloads_generator():
    block = Block()
    block.write_register(4, 0x02, 0xDEADBEEF)
    assert block.lanes[2].generator.state == 0x9E3779B9_DEADBEEF
    block.lanes[2].generator.step()
    stepped = block.lanes[2].generator.state
    block.write_register(4, 0x02, 0xDEADBEEF)
    assert block.lanes[2].generator.state == stepped


def test_core_reset():
    block = Block(seeds=(0, 7, 0, 0))
    block.feed_frames([open_frame(1, 2, 0), data_frame(1, 0, [1] * 32)])
    block.lanes[1].generator.step()
    block.core_reset()
    assert all(value == 0 for node in block.counters().values() for value in node.values())
    assert block.lanes[1].generator.state == 0x9E3779B9_00000007
    assert block.feed_frames([data_frame(1, 0, [1] * 32)]) == []
    assert block.counters()["top"]["CLOSED_DROP"] == 1


def test_core_reset_restarts_parser():
    block = Block()
    beats = pack_stream([open_frame(0, 1, 0)] * 7 + [residual_frame(0, 0, [0] * 32)])
    block.feed_beats(beats[:1])
    block.core_reset()
    block.feed_beats(pack_stream([open_frame(0, 1, 0), data_frame(0, 0, [2] * 32)]))
    assert block.egress[-1] == data_frame(0, 0, [2] * 32)


def test_ring_reset():
    block = Block(seeds=(0, 7, 0, 0))
    block.feed_frames([open_frame(1, 2, 0), data_frame(1, 0, [1] * 32)])
    block.ring_reset()
    assert block.read_register(3, 0x02) == 0
    assert block.lanes[1].generator.state == 0x9E3779B9_00000000
    assert block.read_register(3, 0x12) == 1


def test_lane_model_replays_block_traffic():
    block = Block(seeds=(11, 12, 13, 14))
    frames = []
    for slot in range(16):
        frames.append(open_frame(slot, 1 + slot % 3, 100 + slot))
    for round_index in range(3):
        for slot in range(16):
            values = [((slot * 7 + index * 3 + round_index) % 16) - 8 for index in range(32)]
            frames.append(data_frame(slot, 95 + (slot + 5 * round_index) % 12, values))
    frames += [save_frame(slot) for slot in range(16)]
    block.feed_beats(pack_stream(frames))
    for lane_index in range(4):
        lane = Lane(seed=11 + lane_index)
        assert lane.run(block.li_log[lane_index]) == block.lo_log[lane_index]
    assert len(block.completed_blocks()) == sum(3 // (1 + slot % 3) for slot in range(16))
    assert all(len(frames) > 0 for frames in block.egress_by_slot().values())


def test_bucket_completes_every_slot():
    block = Block(seeds=(1, 2, 3, 4))
    frames = [open_frame(slot, 8, 120) for slot in range(256)]
    for run in range(16):
        for peer in range(8):
            for slot in range(16 * run, 16 * run + 16):
                frames.append(data_frame(slot, 116 + peer, [(slot + peer) % 15 - 7] * 32))
    block.feed_beats(pack_stream(frames))
    assert len(block.egress) == 256
    assert all(frame.kind == KIND_DATA for frame in block.egress)
    assert block.counters()["top"]["COMPLETIONS"] == 256
    assert sum(block.counters()[f"lane{lane}"]["BLOCKS"] for lane in range(4)) == 2048


def test_malformed_frame_mid_beat_keeps_framing():
    block = Block()
    opens = [open_frame(0, 2, 0)] * 5
    malformed = raw_data_frame(0, 255, 8, 3, [1] * 8, [7] * 8)
    good = data_frame(0, 0, sparse({0: 1, 1: 2}))
    beats = pack_stream(opens + [malformed, good, good])
    assert malformed.length == 88
    egress = block.feed_beats(beats)
    assert egress == [data_frame(0, 0, sparse({0: 2, 1: 4}))]
    assert block.counters()["codec"]["MALFORMED"] == 1


def test_extreme_exponents():
    block = Block()
    frames = [open_frame(0, 1, 0), data_frame(0, 254, sparse({0: 1, 1: -1})),
              open_frame(4, 2, 254), data_frame(4, 0, sparse({0: 7})), data_frame(4, 254, sparse({1: 7})),
              open_frame(8, 2, 250), data_frame(8, 254, [7] * 32), data_frame(8, 254, [7] * 32)]
    egress = block.feed_frames(frames)
    assert egress[0] == data_frame(0, 28, sparse({0: 7, 1: -8}))
    assert egress[1] == data_frame(4, 254, sparse({1: 7}))
    assert egress[2] == data_frame(8, 254, [7] * 32)
    assert block.counters()["lane0"] == {"ACC_SAT": 1, "SCALE_SAT": 1, "BLOCKS": 5}
    assert block.feed_frames([save_frame(8)]) == [residual_frame(8, 0, [112] * 32)]


def test_save_and_open_behind_completion():
    block = Block()
    block.feed_frames([open_frame(5, 1, 0), data_frame(5, 2, sparse({3: 5})), save_frame(5),
                       open_frame(5, 1, 0), save_frame(5)])
    assert block.egress_by_slot()[5] == [data_frame(5, 2, sparse({3: 5})), residual_frame(5, 0, [0] * 32),
                                         residual_frame(5, 0, [0] * 32)]


def test_tracker_data_through_rounds():
    block = Block()
    block.feed_frames([open_frame(200, 3, 77), data_frame(200, 77, [0] * 32)])
    block.write_register(TOP, 0x04, 200)
    assert block.read_register(TOP, 0x05) == 0x01_4D_01_03
    block.feed_frames([data_frame(200, 77, [0] * 32)] * 2)
    assert block.read_register(TOP, 0x05) == 0x01_4D_01_03
    block.write_register(TOP, 0x04, 200)
    assert block.read_register(TOP, 0x05) == 0x01_4D_00_03
    block.core_reset()
    block.write_register(TOP, 0x04, 200)
    assert block.read_register(TOP, 0x05) == 0x00_4D_00_03


def test_counters_wrap():
    block = Block()
    block.lanes[0].blocks = (1 << 32) - 1
    block.feed_frames([open_frame(0, 2, 0), data_frame(0, 0, [0] * 32)])
    assert block.read_register(2, 0x12) == 0


def test_ring_error_flags():
    block = Block()
    assert block.ring_read(CODEC, 0x13) == (0, True)
    assert block.ring_read(CODEC, 0x00) == (0x53470200, False)
    assert block.ring_write(2, 0x12, 5) is True
    assert block.ring_write(2, 0x02, 5) is False
    assert block.ring_read(2, 0x02) == (5, False)


def test_egress_sources_and_round_trip():
    block = Block()
    frames = [open_frame(0, 1, 0), open_frame(1, 2, 0), data_frame(1, 0, [1] * 32),
              raw_data_frame(0, 255, 1, 0), data_frame(0, 0, [2] * 32), save_frame(0),
              data_frame(1, 0, [1] * 32)]
    block.feed_beats(pack_stream(frames))
    assert [frame.slot for frame in block.egress] == [0, 0, 1]
    assert block.egress_sources == [4, 5, 6]
    assert parse_stream(pack_stream(block.egress)) == block.egress
