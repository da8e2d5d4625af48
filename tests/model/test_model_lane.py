import pytest

from model import (KIND_COMMAND, KIND_DATA, KIND_RESIDUAL, OP_OPEN, OP_SAVE, Lane, LiTransfer,
                   Xorshift64, align, block_scale, pack_int4, pack_residuals, requantize,
                   round_value, unpack_int4, unpack_residuals)

MAX32 = (1 << 31) - 1


def block(entries):
    values = [0] * 32
    for index, value in entries.items():
        values[index] = value
    return pack_int4(values)


def peer(slot, scale, exp, entries, first, last):
    return LiTransfer(KIND_DATA, slot=slot, scale=scale, exp=exp, first=first, last=last, data=block(entries))


def saved(lane, slot):
    beats = lane.transfer(LiTransfer(KIND_COMMAND, op=OP_SAVE, slot=slot))
    assert [beat.beat for beat in beats] == [0, 1, 2, 3]
    assert {beat.kind for beat in beats} == {KIND_RESIDUAL}
    values = []
    for beat in beats:
        values.extend(unpack_residuals(beat.data))
    return beats[0].scale, values


@pytest.mark.parametrize("value, shift, expected, clamped", [
    (-3, 3, -24, False),
    (7, 0, 7, False),
    (-3, -2, -1, False),
    (5, -2, 1, False),
    (7, -4, 0, False),
    (-1, -4, -1, False),
    (-8, -254, -1, False),
    (7, 27, 7 << 27, False),
    (-2, 30, -(1 << 31), False),
    (7, 30, MAX32, True),
    (-3, 30, -(1 << 31), True),
    (1, 254, MAX32, True),
    (0, 254, 0, False),
])
def test_align(value, shift, expected, clamped):
    assert align(value, shift) == (expected, clamped)


def test_generator_sequence():
    generator = Xorshift64(0)
    assert [generator.step() for _ in range(4)] == [
        0xC3F6BD0A72000000, 0xAD269164E6E40000, 0x4CB235F08629C800, 0x70E795D0E3779B90]
    generator = Xorshift64(1)
    assert generator.step() == 0xC3F6BD0A32822041


def test_block_bytes_order():
    random_bytes = Xorshift64(1).block_bytes()
    assert random_bytes[:8] == [0x41, 0x20, 0x82, 0x32, 0x0A, 0xBD, 0xF6, 0xC3]
    assert random_bytes[8] == 0x41
    assert random_bytes[31] == 0x85


@pytest.mark.parametrize("sums, exponent, scale, k, saturated", [
    ([0] * 32, 10, 10, 0, False),
    ([7] + [0] * 31, 10, 10, 0, False),
    ([-8] + [0] * 31, 10, 10, 0, False),
    ([8] + [0] * 31, 10, 11, 1, False),
    ([-9] + [0] * 31, 10, 11, 1, False),
    ([117, -115, 5] + [0] * 29, 0, 4, 4, False),
    ([MAX32] + [0] * 31, 0, 28, 28, False),
    ([-(1 << 31)] + [0] * 31, 3, 31, 28, False),
    ([229376] + [0] * 31, 240, 254, 14, True),
    ([100] + [0] * 31, 254, 254, 0, True),
])
def test_block_scale(sums, exponent, scale, k, saturated):
    assert block_scale(sums, exponent) == (scale, k, saturated)


@pytest.mark.parametrize("total, k, random_byte, expected", [
    (117, 4, 114, 7),
    (-115, 4, 10, -8),
    (5, 4, 189, 1),
    (5, 4, 175, 0),
    (5, 4, 176, 1),
    (3, 0, 255, 3),
    (0x3FF, 10, 0, 0),
    (0x3FF, 10, 1, 1),
    (0x200, 10, 127, 0),
    (0x200, 10, 128, 1),
    (119, 4, 255, 7),
    (-1, 3, 0, -1),
    (-1, 3, 32, 0),
])
def test_round_value(total, k, random_byte, expected):
    assert round_value(total, k, random_byte) == expected


def test_residual_exponent_above_15():
    sums = [5 << 20 | 57344] + [0] * 31
    scale, values, residuals, r, saturated = requantize(sums, 0, [241] + [0] * 31)
    assert (scale, values[0], r, residuals[0], saturated) == (20, 5, 5, 1792, False)
    scale, values, residuals, r, saturated = requantize(sums, 0, [242] + [0] * 31)
    assert (values[0], residuals[0]) == (6, -30976)


def test_rounding_with_generator():
    lane = Lane(seed=0)
    assert lane.transfer(peer(5, 4, 0, {3: 7, 4: -7}, 1, 0)) == []
    outputs = lane.transfer(peer(5, 0, 0, {3: 5, 4: -3, 5: 5}, 0, 1))
    assert len(outputs) == 1
    result = outputs[0]
    assert (result.kind, result.slot, result.scale, result.beat) == (KIND_DATA, 5, 4, 0)
    assert unpack_int4(result.data) == [0, 0, 0, 7, -8, 1] + [0] * 26
    assert saved(lane, 5) == (0, [0, 0, 0, 5, 13, -11] + [0] * 26)
    assert lane.generator.state == 0x70E795D0E3779B90


def test_first_peer_takes_residual():
    lane = Lane(seed=0)
    residuals = [0] * 32
    residuals[0] = -5
    residuals[9] = 32767
    for beat in range(4):
        lane.transfer(LiTransfer(KIND_RESIDUAL, slot=7, scale=3, beat=beat,
                                 data=pack_residuals(residuals[8 * beat:8 * beat + 8])))
    assert saved(lane, 7) == (3, residuals)
    lane.transfer(peer(7, 2, 0, {0: 1, 9: 1}, 1, 0))
    assert lane.accumulators[7][0] == -40 + 4
    assert lane.accumulators[7][9] == (32767 << 3) + 4
    lane.transfer(peer(7, 2, 0, {0: 1}, 0, 0))
    assert lane.accumulators[7][0] == -32


def test_accumulator_saturation():
    lane = Lane(seed=0)
    lane.transfer(peer(1, 28, 0, {0: 7, 1: -8}, 1, 0))
    assert lane.acc_sat == 0
    assert lane.accumulators[1][:2] == [7 << 28, -(1 << 31)]
    outputs = lane.transfer(peer(1, 28, 0, {0: 7}, 0, 1))
    assert lane.acc_sat == 1
    assert outputs[0].scale == 28
    assert unpack_int4(outputs[0].data)[:2] == [7, -8]
    r, residuals = saved(lane, 1)
    assert (r, residuals[:2]) == (13, [32767, 0])


def test_alignment_clamp_counts():
    lane = Lane(seed=0)
    lane.transfer(peer(2, 40, 0, {0: 1}, 1, 0))
    lane.transfer(peer(2, 40, 0, {}, 0, 0))
    assert lane.acc_sat == 1
    assert lane.accumulators[2][0] == MAX32


def test_scale_saturation():
    lane = Lane(seed=0)
    lane.transfer(peer(3, 254, 240, {0: 7}, 1, 0))
    outputs = lane.transfer(peer(3, 254, 240, {0: 7}, 0, 1))
    assert lane.scale_sat == 1
    assert outputs[0].scale == 254
    assert unpack_int4(outputs[0].data)[0] == 7
    assert saved(lane, 3)[1][0] == 32767


def test_one_peer_rounds_carry_residual():
    lane = Lane(seed=0)
    lane.transfer(LiTransfer(KIND_RESIDUAL, slot=0, scale=0, beat=0, data=pack_residuals([4] + [0] * 7)))
    first = lane.transfer(peer(0, 0, 0, {0: 7}, 1, 1))[0]
    assert (first.scale, unpack_int4(first.data)[0]) == (1, 5)
    assert saved(lane, 0) == (0, [1] + [0] * 31)
    second = lane.transfer(peer(0, 0, 0, {}, 1, 1))[0]
    assert (second.scale, unpack_int4(second.data)[0]) == (0, 1)
    assert saved(lane, 0) == (0, [0] * 32)
    assert lane.blocks == 2


def test_open_clears_residual():
    lane = Lane(seed=0)
    lane.transfer(LiTransfer(KIND_RESIDUAL, slot=4, scale=9, beat=2, data=pack_residuals([1] * 8)))
    assert saved(lane, 4) == (9, [0] * 16 + [1] * 8 + [0] * 8)
    lane.transfer(LiTransfer(KIND_COMMAND, op=OP_OPEN, slot=4))
    assert saved(lane, 4) == (0, [0] * 32)


def test_seed_push():
    lane = Lane(seed=5)
    assert lane.generator.state == 0x9E3779B9_00000005
    lane.generator.step()
    stepped = lane.generator.state
    lane.push_seed(5)
    assert lane.generator.state == stepped
    lane.push_seed(6)
    assert lane.generator.state == 0x9E3779B9_00000006
    lane.reset()
    assert (lane.generator.state, lane.seed_copy) == (0x9E3779B9_00000000, 0)
    lane.push_seed(0)
    assert lane.generator.state == 0x9E3779B9_00000000


def test_kind_zero_has_no_effect():
    lane = Lane()
    lane.transfer(peer(0, 0, 0, {0: 1}, 1, 0))
    assert lane.transfer(LiTransfer(0, slot=0, data=block({0: 7}))) == []
    assert lane.accumulators[0][0] == 1
    assert lane.blocks == 1
    with pytest.raises(ValueError):
        lane.transfer(LiTransfer(4))
