from dataclasses import dataclass

from .bits import MASK32, pack_int4, pack_residuals, unpack_int4, unpack_residuals
from .frames import (KIND_COMMAND, KIND_DATA, KIND_RESIDUAL, Pad, ResidualFrame, StreamParser,
                     data_frame)


@dataclass(frozen=True)
class DecTransfer:
    kind: int
    op: int = 0
    slot: int = 0
    scale: int = 0
    count: int = 0
    beat: int = 0
    data: int = 0


@dataclass(frozen=True)
class EncTransfer:
    kind: int
    slot: int
    scale: int
    beat: int
    data: int


def dec_transfers(frame):
    if frame.kind == KIND_DATA:
        return [DecTransfer(KIND_DATA, slot=frame.slot, scale=frame.scale, data=pack_int4(frame.dense()))]
    if frame.kind == KIND_RESIDUAL:
        return [DecTransfer(KIND_RESIDUAL, slot=frame.slot, scale=frame.r, beat=beat,
                            data=pack_residuals(frame.residuals[8 * beat:8 * beat + 8]))
                for beat in range(4)]
    # dec carries header bit 2 as its op, and a close as an open of no peers with beat 1, which no open has
    if frame.kind == KIND_COMMAND:
        return [DecTransfer(KIND_COMMAND, op=frame.op & 1, slot=frame.slot, scale=frame.exponent,
                            count=0 if frame.is_close else frame.expected, beat=int(frame.is_close))]
    raise ValueError(f"frame kind {frame.kind} has no dec transfer")


class Codec:
    def __init__(self):
        self.parser = StreamParser()
        self.reset()

    def reset(self):
        self.parser.reset()
        self.malformed = 0
        self.frames_in = 0
        self.frames_out = 0
        self.residual_beats = []

    def counters(self):
        return {"MALFORMED": self.malformed & MASK32, "FRAMES_IN": self.frames_in & MASK32,
                "FRAMES_OUT": self.frames_out & MASK32}

    def ingress_beat(self, beat):
        transfers = []
        for frame in self.parser.feed(beat):
            transfers.extend(self.ingress_frame(frame))
        return transfers

    def ingress_frame(self, frame):
        if isinstance(frame, Pad):
            return []
        if frame.problem():
            self.malformed += 1
            return []
        self.frames_in += 1
        return dec_transfers(frame)

    def egress(self, enc):
        if enc.kind == KIND_DATA:
            self.frames_out += 1
            return data_frame(enc.slot, enc.scale, unpack_int4(enc.data))
        if enc.kind != KIND_RESIDUAL:
            raise ValueError(f"enc transfer of kind {enc.kind} is not defined")
        expected_slot = self.residual_beats[0].slot if self.residual_beats else enc.slot
        if enc.beat != len(self.residual_beats) or enc.slot != expected_slot:
            raise ValueError(f"residual beat {enc.beat} of slot {enc.slot} out of order")
        self.residual_beats.append(enc)
        if enc.beat < 3:
            return None
        residuals = []
        for beat in self.residual_beats:
            residuals.extend(unpack_residuals(beat.data))
        self.residual_beats = []
        self.frames_out += 1
        return ResidualFrame(enc.slot, enc.scale & 0xF, residuals)
