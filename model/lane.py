from dataclasses import dataclass

from .bits import MASK32, MASK64, pack_int4, pack_residuals, saturate, unpack_int4, unpack_residuals
from .frames import COORDS, KIND_COMMAND, KIND_DATA, KIND_RESIDUAL, OP_OPEN, OP_SAVE

LOCAL_SLOTS = 64
WORD_COORDS = 8
WORDS = COORDS // WORD_COORDS
SEED_HIGH = 0x9E3779B9
SCALE_LIMIT = 254


@dataclass(frozen=True)
class LiTransfer:
    kind: int
    op: int = 0
    slot: int = 0
    scale: int = 0
    exp: int = 0
    first: int = 0
    last: int = 0
    beat: int = 0
    data: int = 0


@dataclass(frozen=True)
class LoTransfer:
    kind: int
    slot: int
    scale: int
    beat: int
    data: int


class Xorshift64:
    def __init__(self, seed=0):
        self.load(seed)

    def load(self, seed):
        self.state = SEED_HIGH << 32 | (seed & 0xFFFFFFFF)

    def step(self):
        x = self.state
        x ^= (x << 13) & MASK64
        x ^= x >> 7
        x ^= (x << 17) & MASK64
        self.state = x
        return x

    def block_bytes(self):
        outputs = [self.step() for _ in range(WORDS)]
        return [(outputs[i // 8] >> (8 * (i % 8))) & 0xFF for i in range(COORDS)]


def align(value, shift):
    if shift >= 0:
        return saturate(value << shift, 32)
    return value >> -shift, False


def block_scale(sums, exponent):
    magnitude = 0
    for total in sums:
        magnitude |= (total ^ (total >> 31)) & 0x7FFFFFFF
    k = max(0, magnitude.bit_length() + 1 - 4)
    if exponent + k > SCALE_LIMIT:
        return SCALE_LIMIT, SCALE_LIMIT - exponent, True
    return exponent + k, k, False


def round_value(total, k, random_byte):
    fraction = total & ((1 << k) - 1)
    if k >= 8:
        top = fraction >> (k - 8)
    else:
        top = fraction << (8 - k)
    up = 1 if top + random_byte >= 256 else 0
    return min(7, max(-8, (total >> k) + up))


def requantize(sums, exponent, random_bytes):
    scale, k, saturated = block_scale(sums, exponent)
    values = [round_value(total, k, random_bytes[i]) for i, total in enumerate(sums)]
    r = max(0, k - 15)
    residuals = [saturate((total - value * (1 << k)) >> r, 16)[0]
                 for total, value in zip(sums, values)]
    return scale, values, residuals, r, saturated


class Lane:
    def __init__(self, seed=0):
        self.accumulators = [[0] * COORDS for _ in range(LOCAL_SLOTS)]
        self.residuals = [[0] * COORDS for _ in range(LOCAL_SLOTS)]
        self.residual_exponents = [0] * LOCAL_SLOTS
        self.generator = Xorshift64()
        self.reset()
        self.push_seed(seed)

    def reset(self):
        self.generator.load(0)
        self.seed_copy = 0
        self.acc_sat = 0
        self.scale_sat = 0
        self.blocks = 0

    def push_seed(self, seed):
        if seed != self.seed_copy:
            self.seed_copy = seed
            self.generator.load(seed)

    def counters(self):
        return {"ACC_SAT": self.acc_sat & MASK32, "SCALE_SAT": self.scale_sat & MASK32,
                "BLOCKS": self.blocks & MASK32}

    def transfer(self, li):
        if not 0 <= li.slot < LOCAL_SLOTS:
            raise ValueError(f"local slot {li.slot} out of range")
        if li.kind == KIND_DATA:
            return self._merge(li)
        if li.kind == KIND_RESIDUAL:
            self.residuals[li.slot][8 * li.beat:8 * li.beat + 8] = unpack_residuals(li.data)
            self.residual_exponents[li.slot] = li.scale & 0xF
            return []
        if li.kind == KIND_COMMAND and li.op == OP_OPEN:
            self.residuals[li.slot] = [0] * COORDS
            self.residual_exponents[li.slot] = 0
            return []
        if li.kind == KIND_COMMAND and li.op == OP_SAVE:
            r = self.residual_exponents[li.slot]
            stored = self.residuals[li.slot]
            return [LoTransfer(KIND_RESIDUAL, li.slot, r, beat, pack_residuals(stored[8 * beat:8 * beat + 8]))
                    for beat in range(WORDS)]
        if li.kind == 0:
            return []
        raise ValueError(f"li transfer of kind {li.kind} is not defined")

    def run(self, transfers):
        outputs = []
        for li in transfers:
            outputs.extend(self.transfer(li))
        return outputs

    def _merge(self, li):
        self.blocks += 1
        shift = li.scale - li.exp
        if li.first:
            r = self.residual_exponents[li.slot]
            base = [residual << r for residual in self.residuals[li.slot]]
        else:
            base = self.accumulators[li.slot]

        sums = []
        clamped = False
        for value, previous in zip(unpack_int4(li.data), base):
            contribution, aligned_clamp = align(value, shift)
            total, sum_clamp = saturate(previous + contribution, 32)
            clamped |= aligned_clamp or sum_clamp
            sums.append(total)
        self.acc_sat += clamped

        if not li.last:
            self.accumulators[li.slot] = sums
            return []

        scale, values, residuals, r, saturated = requantize(sums, li.exp, self.generator.block_bytes())
        self.scale_sat += saturated
        self.residuals[li.slot] = residuals
        self.residual_exponents[li.slot] = r
        return [LoTransfer(KIND_DATA, li.slot, scale, 0, pack_int4(values))]
