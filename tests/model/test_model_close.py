import pytest

from model import (KIND_COMMAND, KIND_DATA, OP_CLOSE, OP_OPEN, OP_SAVE, Block, CommandFrame, DecTransfer, Top,
                   close_frame, data_frame, dec_transfers, decode_frame, open_frame, pack_stream, parse_stream,
                   raw_data_frame, residual_frame, save_frame)

TOP = 0
TRACK_SLOT, TRACK_DATA = 0x04, 0x05


def ones(value=1):
    return [value] * 32


def track(block, slot):
    block.write_register(TOP, TRACK_SLOT, slot)
    return block.read_register(TOP, TRACK_DATA)


# frame layout

@pytest.mark.parametrize("header, op", [(0x00000003, OP_OPEN), (0x00000007, OP_SAVE), (0x0000000B, OP_CLOSE),
                                        (0x0000000F, 3)])
def test_op_field_is_bits_3_2(header, op):
    frame = decode_frame(header | 0x01642A00)
    assert (frame.op, frame.slot, frame.expected, frame.exponent) == (op, 0x2A, 0x64, 0x01)
    assert frame.encode() == header | 0x01642A00


def test_close_frame_layout():
    assert close_frame(0x2D).encode() == 0x00002D0B
    frame = close_frame(7, reserved=0x64020040)
    assert frame.encode() == 0x6402074B
    assert (frame.expected, frame.exponent, frame.reserved) == (2, 100, 0x40)
    assert frame.is_close and not frame.is_open and not frame.is_save
    with pytest.raises(ValueError):
        close_frame(7, reserved=0x8)


def test_op_3_is_a_save():
    frame = save_frame(5, reserved=0xF0, op=3)
    assert frame.encode() == 0x000005FF
    assert frame.is_save
    with pytest.raises(ValueError):
        save_frame(5, op=OP_CLOSE)


def test_bit_3_no_longer_reserved():
    with pytest.raises(ValueError):
        open_frame(1, 2, 100, reserved=0x8)
    assert CommandFrame.RESERVED_MASK == 0xF0


@pytest.mark.parametrize("frame", [close_frame(1), close_frame(1, reserved=0xFFFF00F0),
                                   CommandFrame(OP_CLOSE, 1, 0, 255), save_frame(1, op=3)])
def test_close_and_op_3_never_malformed(frame):
    assert frame.problem() is None
    assert frame.length == 32


def test_close_is_32_bits_in_a_stream():
    frames = [close_frame(3), data_frame(3, 0, ones()), close_frame(4, reserved=0xFF000000)]
    beats = pack_stream(frames)
    assert beats[0] & 0xFFFFFFFF == 0x0000030B
    assert parse_stream(beats) == frames


# dec bus

def test_dec_close_is_an_open_of_no_peers_with_beat_1():
    assert dec_transfers(close_frame(9, reserved=0x7F050000)) == [DecTransfer(KIND_COMMAND, OP_OPEN, 9, 0x7F, 0, 1)]
    assert dec_transfers(open_frame(9, 5, 0x7F))[0].beat == 0
    assert dec_transfers(save_frame(9, reserved=0x7F050000, op=3)) == [DecTransfer(KIND_COMMAND, OP_SAVE, 9, 0x7F, 5)]


def test_top_takes_beat_1_for_a_close():
    top = Top()
    top.dispatch(DecTransfer(KIND_COMMAND, OP_OPEN, 6, 30, 2))
    top.dispatch(DecTransfer(KIND_DATA, slot=6, scale=30))
    assert top.dispatch(DecTransfer(KIND_COMMAND, OP_OPEN, 6, 17, 0, 1)) == []
    assert top.counters()["OPEN_ABORT"] == 1
    assert top.tracker[6].track_data() == 17 << 16


# effect on the slot

def test_close_of_an_open_slot():
    block = Block()
    block.feed_frames([open_frame(10, 2, 50), close_frame(10)])
    assert not block.top.tracker[10].open
    assert block.counters()["top"] == {"CLOSED_DROP": 0, "RESIDUAL_REJECT": 0, "OPEN_ABORT": 0, "COMPLETIONS": 0}
    assert block.counters()["codec"]["FRAMES_IN"] == 2
    assert [li.op for li in block.li_log[2]] == [OP_OPEN]


def test_close_of_a_closed_slot_counts_nothing():
    block = Block()
    block.feed_frames([close_frame(11), close_frame(11)])
    block.feed_frames([open_frame(11, 1, 5), close_frame(11), close_frame(11)])
    assert block.counters()["top"] == {"CLOSED_DROP": 0, "RESIDUAL_REJECT": 0, "OPEN_ABORT": 0, "COMPLETIONS": 0}
    assert block.counters()["codec"]["FRAMES_IN"] == 5
    assert all(not log for log in block.li_log[:3]) and len(block.li_log[3]) == 1


def test_close_mid_round_aborts_once():
    block = Block()
    block.feed_frames([open_frame(12, 3, 0), data_frame(12, 0, ones()), data_frame(12, 0, ones())])
    block.feed_frames([close_frame(12), close_frame(12)])
    assert block.counters()["top"]["OPEN_ABORT"] == 1
    assert block.top.tracker[12].arrived == 0


def test_frames_after_a_close():
    block = Block()
    block.feed_frames([open_frame(13, 1, 0), close_frame(13)])
    egress = block.feed_frames([data_frame(13, 0, ones()), residual_frame(13, 2, ones(9)), save_frame(13),
                                save_frame(13, op=3)])
    assert egress == []
    assert block.counters()["top"]["CLOSED_DROP"] == 1
    assert block.counters()["top"]["RESIDUAL_REJECT"] == 3
    assert [li.kind for li in block.li_log[1]] == [KIND_COMMAND]


def test_open_after_close_starts_a_round():
    block = Block()
    block.feed_frames([open_frame(14, 2, 0), close_frame(14), open_frame(14, 1, 3)])
    assert block.feed_frames([data_frame(14, 3, ones(2))]) == [data_frame(14, 3, ones(2))]
    assert block.counters()["top"]["COMPLETIONS"] == 1


def test_last_peer_before_close_still_leaves():
    block = Block()
    egress = block.feed_frames([open_frame(15, 2, 0), data_frame(15, 0, ones()), data_frame(15, 0, ones()),
                                close_frame(15)])
    assert egress == [data_frame(15, 0, ones(2))]
    assert block.counters()["top"]["OPEN_ABORT"] == 0


def test_save_before_close_still_leaves():
    block = Block()
    block.feed_frames([open_frame(16, 1, 0), residual_frame(16, 3, list(range(32)))])
    egress = block.feed_frames([save_frame(16), close_frame(16), save_frame(16)])
    assert egress == [residual_frame(16, 3, list(range(32)))]
    assert block.counters()["top"]["RESIDUAL_REJECT"] == 1


def test_close_keeps_the_residual_and_open_clears_it():
    # the first peer after a close and an open adds no residual, because the open cleared it
    block = Block()
    block.feed_frames([open_frame(17, 1, 0), residual_frame(17, 0, ones(3)), close_frame(17)])
    assert block.lanes[1].residuals[4] == [3] * 32
    egress = block.feed_frames([open_frame(17, 1, 0), data_frame(17, 0, ones())])
    assert egress == [data_frame(17, 0, ones())]


def test_close_behind_a_malformed_frame():
    block = Block()
    frames = [open_frame(18, 1, 0), raw_data_frame(18, 255, 40, 1), close_frame(18), data_frame(18, 0, ones())]
    assert block.feed_beats(pack_stream(frames)) == []
    assert block.counters()["codec"] == {"MALFORMED": 1, "FRAMES_IN": 3, "FRAMES_OUT": 0}
    assert block.counters()["top"]["CLOSED_DROP"] == 1


def test_close_of_a_closed_slot_after_a_core_reset():
    block = Block()
    block.feed_frames([open_frame(19, 2, 0), data_frame(19, 0, ones())])
    block.core_reset()
    block.feed_frames([close_frame(19)])
    assert block.counters()["top"]["OPEN_ABORT"] == 0


def test_close_on_slots_of_every_lane():
    block = Block()
    for slot in range(40, 44):
        block.feed_frames([open_frame(slot, 1, 0), close_frame(slot), data_frame(slot, 0, ones())])
    assert block.counters()["top"]["CLOSED_DROP"] == 4
    assert [len(log) for log in block.li_log] == [1, 1, 1, 1]


# debug read-back

def test_track_data_after_a_close():
    block = Block()
    block.feed_frames([open_frame(20, 3, 77), data_frame(20, 77, ones())])
    assert track(block, 20) == 1 << 24 | 77 << 16 | 1 << 8 | 3
    block.feed_frames([close_frame(20)])
    assert track(block, 20) == 0
    block.feed_frames([close_frame(20, reserved=0xA5C3_0000)])
    assert track(block, 20) == 0xA5 << 16
    assert block.top.tracker[20].written


def test_open_with_bit_3_is_a_close():
    block = Block()
    header = open_frame(21, 2, 100).encode() | 0x48
    block.feed_frames([open_frame(21, 1, 100)])
    block.feed_beats(pack_stream([decode_frame(header), data_frame(21, 100, ones())]))
    assert block.counters()["top"]["CLOSED_DROP"] == 1
    assert track(block, 21) == 100 << 16
