from dataclasses import dataclass

from .bits import MASK32
from .codec import EncTransfer
from .frames import KIND_COMMAND, KIND_DATA, KIND_RESIDUAL, OP_OPEN
from .lane import LiTransfer

SLOTS = 256
LANES = 4


@dataclass
class SlotEntry:
    open: bool = False
    expected: int = 0
    arrived: int = 0
    exponent: int = 0
    written: bool = False

    def track_data(self):
        return int(self.open) << 24 | self.exponent << 16 | self.arrived << 8 | self.expected


def steer(slot):
    return slot & 3, slot >> 2


class Top:
    def __init__(self):
        self.tracker = [SlotEntry() for _ in range(SLOTS)]
        self.reset()

    def reset(self):
        for entry in self.tracker:
            entry.open = False
        self.closed_drop = 0
        self.residual_reject = 0
        self.open_abort = 0
        self.completions = 0
        self.load_taken = False

    def counters(self):
        return {"CLOSED_DROP": self.closed_drop & MASK32, "RESIDUAL_REJECT": self.residual_reject & MASK32,
                "OPEN_ABORT": self.open_abort & MASK32, "COMPLETIONS": self.completions & MASK32}

    def _residual_access(self, entry):
        if not entry.open or entry.arrived:
            self.residual_reject += 1
            return False
        return True

    def dispatch(self, dec):
        entry = self.tracker[dec.slot]
        lane, local = steer(dec.slot)

        if dec.kind == KIND_DATA:
            if not entry.open:
                self.closed_drop += 1
                return []
            first = entry.arrived == 0
            last = entry.arrived + 1 == entry.expected
            entry.arrived = 0 if last else entry.arrived + 1
            self.completions += last
            return [(lane, LiTransfer(KIND_DATA, slot=local, scale=dec.scale, exp=entry.exponent,
                                      first=int(first), last=int(last), data=dec.data))]

        if dec.kind == KIND_RESIDUAL:
            # the decision on beat 0 holds for the whole frame, so a rejected load counts once
            if dec.beat == 0:
                self.load_taken = self._residual_access(entry)
            if not self.load_taken:
                return []
            return [(lane, LiTransfer(KIND_RESIDUAL, slot=local, scale=dec.scale, beat=dec.beat,
                                      data=dec.data))]

        if dec.kind == KIND_COMMAND and dec.op == OP_OPEN:
            if entry.open and entry.arrived:
                self.open_abort += 1
            close = dec.beat & 1 == 1
            entry.open = not close
            entry.expected = dec.count
            entry.exponent = dec.scale
            entry.arrived = 0
            entry.written = True
            # a close never reaches the lane, which keeps the residual until the next open
            if close:
                return []
            return [(lane, LiTransfer(KIND_COMMAND, op=OP_OPEN, slot=local))]

        if dec.kind == KIND_COMMAND:
            if not self._residual_access(entry):
                return []
            return [(lane, LiTransfer(KIND_COMMAND, op=dec.op, slot=local))]

        raise ValueError(f"dec transfer of kind {dec.kind} is not defined")

    def collect(self, lane, lo):
        return EncTransfer(lo.kind, lo.slot << 2 | lane, lo.scale, lo.beat, lo.data)
