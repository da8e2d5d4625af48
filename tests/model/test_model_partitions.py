import pytest

from model import (KIND_COMMAND, KIND_DATA, KIND_RESIDUAL, OP_OPEN, OP_SAVE, Codec, DecTransfer,
                   EncTransfer, LoTransfer, Top, data_frame, dec_transfers, open_frame, pack_int4,
                   pack_residuals, pack_stream, raw_data_frame, residual_frame, save_frame, steer)


def test_dec_transfers():
    residuals = list(range(32))
    beats = dec_transfers(residual_frame(9, 4, residuals))
    fields = [(beat.kind, beat.slot, beat.scale, beat.beat) for beat in beats]
    assert fields == [(KIND_RESIDUAL, 9, 4, k) for k in range(4)]
    assert beats[3].data == pack_residuals(range(24, 32))
    assert dec_transfers(open_frame(3, 8, 120)) == [DecTransfer(KIND_COMMAND, OP_OPEN, 3, 120, 8)]
    assert dec_transfers(save_frame(3)) == [DecTransfer(KIND_COMMAND, OP_SAVE, 3)]
    dense = DecTransfer(KIND_DATA, slot=1, scale=2, data=pack_int4([3] * 32))
    assert dec_transfers(data_frame(1, 2, [3] * 32)) == [dense]


def test_codec_ingress_counts():
    codec = Codec()
    frames = [raw_data_frame(0, 255, 0, 0), open_frame(0, 1, 0), residual_frame(0, 0, [0] * 32)]
    beats = pack_stream(frames)
    transfers = []
    for beat in beats:
        transfers.extend(codec.ingress_beat(beat))
    assert [transfer.kind for transfer in transfers] == [KIND_COMMAND] + [KIND_RESIDUAL] * 4
    assert codec.counters() == {"MALFORMED": 1, "FRAMES_IN": 2, "FRAMES_OUT": 0}


def test_codec_egress_assembles_residual_frame():
    codec = Codec()
    residuals = [-(index + 1) for index in range(32)]
    beats = [EncTransfer(KIND_RESIDUAL, 77, 6, beat, pack_residuals(residuals[8 * beat:8 * beat + 8]))
             for beat in range(4)]
    frames = [codec.egress(beat) for beat in beats]
    assert frames == [None, None, None, residual_frame(77, 6, residuals)]
    requantized = EncTransfer(KIND_DATA, 5, 9, 0, pack_int4([0] * 31 + [1]))
    assert codec.egress(requantized) == data_frame(5, 9, [0] * 31 + [1])
    assert codec.counters()["FRAMES_OUT"] == 2


def test_top_rejects_whole_load():
    top = Top()
    load = dec_transfers(residual_frame(6, 1, [1] * 32))
    assert [top.dispatch(beat) for beat in load] == [[]] * 4
    top.dispatch(DecTransfer(KIND_COMMAND, OP_OPEN, 6, 3, 2))
    routed = [top.dispatch(beat) for beat in load]
    assert [lane for ((lane, _),) in routed] == [2] * 4
    fields = [(li.kind, li.slot, li.scale, li.beat) for ((_, li),) in routed]
    assert fields == [(KIND_RESIDUAL, 1, 1, k) for k in range(4)]
    assert top.counters()["RESIDUAL_REJECT"] == 1


def test_top_tags_and_collects():
    top = Top()
    top.dispatch(DecTransfer(KIND_COMMAND, OP_OPEN, 255, 7, 2))
    ((lane, first),) = top.dispatch(DecTransfer(KIND_DATA, slot=255, scale=9))
    ((_, last),) = top.dispatch(DecTransfer(KIND_DATA, slot=255, scale=9))
    assert (lane, first.slot, first.exp, first.first, first.last) == (3, 63, 7, 1, 0)
    assert (last.first, last.last) == (0, 1)
    assert top.collect(3, LoTransfer(KIND_DATA, 63, 12, 0, 5)) == EncTransfer(KIND_DATA, 255, 12, 0, 5)
    assert steer(0x2D) == (1, 11)


def test_codec_refuses_residual_beats_out_of_order():
    codec = Codec()
    codec.egress(EncTransfer(KIND_RESIDUAL, 1, 0, 0, 0))
    with pytest.raises(ValueError):
        codec.egress(EncTransfer(KIND_RESIDUAL, 2, 0, 1, 0))
