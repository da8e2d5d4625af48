from model import (Block, Xorshift64, align, data_frame, open_frame, pack_int4, residual_frame,
                   save_frame, unpack_int4)


def sparse(entries):
    values = [0] * 32
    for index, value in entries.items():
        values[index] = value
    return values


def test_data_frame_example():
    frame = data_frame(45, 130, sparse({3: 5, 4: -2, 9: 7, 17: -8}))
    assert (frame.n, frame.w, frame.length) == (4, 3, 60)
    assert frame.deltas == (3, 0, 4, 7)
    assert frame.header() == 0x03822D11
    assert frame.encode() == 0x087E5F0303822D11
    assert pack_int4(frame.dense()) == 0x0000_0000_0000_0080_0000_0070_000E_5000


def test_alignment_examples():
    cases = [(-5, 3, -40), (5, -3, 0), (-5, -3, -1), (7, -1, 3), (-7, -1, -4), (-1, -200, -1),
             (-8, 28, -2147483648), (7, 29, 2147483647), (-8, 29, -2147483648)]
    for value, shift, contribution in cases:
        assert align(value, shift)[0] == contribution


def test_round_and_residual_exponent_examples():
    generator = Xorshift64(0x12345678)
    assert [generator.step() for _ in range(8)] == [
        0xC77294DD2662A0D4, 0x50204348F1B6D095, 0xC7706022A71B3874, 0x73B25B83659D9304,
        0x5E0EDFFB6416E922, 0x24C4C49ED2A0CC70, 0xDCC10D867D6891E8, 0xBFD552B94C1D3ACB]

    block = Block(seeds=(0, 0, 0x12345678, 0))
    block.feed_frames([open_frame(6, 2, 100),
                       data_frame(6, 104, sparse({0: 7, 1: -3, 9: -8, 31: 2})),
                       data_frame(6, 98, sparse({0: -8, 1: 5, 5: 3, 9: -1, 31: 7}))])
    result = block.lo_log[2][-1]
    assert (result.slot, result.scale) == (1, 105)
    assert result.data == 0x1000_0000_0000_0000_0000_00C0_0000_00F4
    frame = block.egress[-1]
    assert frame.deltas == (0, 0, 7, 21)
    assert (frame.w, frame.length, frame.header()) == (5, 68, 0x05690611)
    assert frame.encode() == 0x1CF4A9C0005690611
    assert block.feed_frames([save_frame(6)]) == [
        residual_frame(6, 0, sparse({0: -18, 1: -15, 9: -1, 31: 1}))]

    block.feed_frames([open_frame(46, 1, 10), residual_frame(46, 3, sparse({2: 1000, 3: -20000}))])
    egress = block.feed_frames([data_frame(46, 30, sparse({2: 7, 3: -3, 4: 1}))])
    assert egress == [data_frame(46, 30, sparse({2: 7, 3: -3, 4: 1}))]
    assert unpack_int4(block.lo_log[2][-1].data)[:5] == [0, 0, 7, -3, 1]
    assert block.feed_frames([save_frame(46)]) == [residual_frame(46, 5, sparse({2: 250, 3: -5000}))]


def test_residual_with_first_peer_example():
    block = Block()
    block.feed_frames([open_frame(0, 2, 100),
                       residual_frame(0, 15, sparse({0: 32767})),
                       data_frame(0, 129, sparse({0: 7})),
                       data_frame(0, 128, sparse({0: -8}))])
    completed = block.completed_blocks()
    assert [(frame.scale, frame.values) for frame in completed] == [(100, (-1,))]
    assert block.counters()["lane0"]["ACC_SAT"] == 1
