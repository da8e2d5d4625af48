from dataclasses import dataclass

from .bits import check_range, field, pack_fields, to_signed

KIND_PAD = 0
KIND_DATA = 1
KIND_RESIDUAL = 2
KIND_COMMAND = 3

OP_OPEN = 0
OP_SAVE = 1
OP_CLOSE = 2
# release 1.5 read only bit 2, so a save that set bit 3 stays a save
SAVE_OPS = (OP_SAVE, 3)

BEAT_BITS = 256
HEADER_BITS = 32
COORDS = 32
LAST_START = BEAT_BITS - HEADER_BITS
RESIDUAL_FRAME_BITS = HEADER_BITS + COORDS * 16
MAX_WIDTH = 5


def _check_width(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")


def _check_reserved(reserved, mask):
    if reserved & ~mask & 0xFFFFFFFF or reserved >> 32:
        raise ValueError(f"reserved bits {reserved:#x} outside mask {mask:#x}")


@dataclass(frozen=True)
class Pad:
    kind = KIND_PAD


@dataclass(frozen=True)
class DataFrame:
    slot: int
    scale: int
    n: int
    w: int
    deltas: tuple
    values: tuple
    reserved: int = 0

    kind = KIND_DATA
    RESERVED_MASK = 0xF8000000

    def __post_init__(self):
        object.__setattr__(self, "deltas", tuple(self.deltas))
        object.__setattr__(self, "values", tuple(self.values))
        _check_width("slot", self.slot, 8)
        _check_width("scale", self.scale, 8)
        _check_width("n", self.n, 6)
        _check_width("w", self.w, 3)
        if len(self.deltas) != self.n or len(self.values) != self.n:
            raise ValueError(f"data frame with n = {self.n} needs n deltas and n values")
        for delta in self.deltas:
            _check_width("delta", delta, self.w)
        check_range(self.values, -8, 7, "INT4 value")
        _check_reserved(self.reserved, self.RESERVED_MASK)

    @property
    def length(self):
        return HEADER_BITS + self.n * (self.w + 4)

    def header(self):
        return (KIND_DATA | self.n << 2 | self.slot << 8 | self.scale << 16
                | self.w << 24 | self.reserved)

    def encode(self):
        body = pack_fields(self.deltas, self.w) if self.w else 0
        body |= pack_fields(self.values, 4) << (self.n * self.w)
        return self.header() | body << HEADER_BITS

    def indices(self):
        result = []
        index = -1
        for delta in self.deltas:
            index += delta + 1
            result.append(index)
        return result

    def problem(self):
        if self.scale == 255:
            return "scale 255"
        if self.n > COORDS:
            return "n above 32"
        if self.w > MAX_WIDTH:
            return "w above 5"
        if self.n and self.indices()[-1] >= COORDS:
            return "index above 31"
        return None

    def dense(self):
        reason = self.problem()
        if reason:
            raise ValueError(f"malformed data frame: {reason}")
        block = [0] * COORDS
        for index, value in zip(self.indices(), self.values):
            block[index] = value
        return block


@dataclass(frozen=True)
class ResidualFrame:
    slot: int
    r: int
    residuals: tuple
    reserved: int = 0

    kind = KIND_RESIDUAL
    RESERVED_MASK = 0xFFF000FC
    length = RESIDUAL_FRAME_BITS

    def __post_init__(self):
        object.__setattr__(self, "residuals", tuple(self.residuals))
        _check_width("slot", self.slot, 8)
        _check_width("r", self.r, 4)
        if len(self.residuals) != COORDS:
            raise ValueError("a residual frame carries 32 residuals")
        check_range(self.residuals, -(1 << 15), (1 << 15) - 1, "residual")
        _check_reserved(self.reserved, self.RESERVED_MASK)

    def header(self):
        return KIND_RESIDUAL | self.slot << 8 | self.r << 16 | self.reserved

    def encode(self):
        return self.header() | pack_fields(self.residuals, 16) << HEADER_BITS

    def problem(self):
        return None


@dataclass(frozen=True)
class CommandFrame:
    op: int
    slot: int
    expected: int = 0
    exponent: int = 0
    reserved: int = 0

    kind = KIND_COMMAND
    RESERVED_MASK = 0x000000F0
    length = HEADER_BITS

    def __post_init__(self):
        _check_width("op", self.op, 2)
        _check_width("slot", self.slot, 8)
        _check_width("expected", self.expected, 8)
        _check_width("exponent", self.exponent, 8)
        _check_reserved(self.reserved, self.RESERVED_MASK)

    @property
    def is_open(self):
        return self.op == OP_OPEN

    @property
    def is_save(self):
        return self.op in SAVE_OPS

    @property
    def is_close(self):
        return self.op == OP_CLOSE

    def header(self):
        return (KIND_COMMAND | self.op << 2 | self.slot << 8 | self.expected << 16
                | self.exponent << 24 | self.reserved)

    def encode(self):
        return self.header()

    def problem(self):
        if self.is_open and self.expected == 0:
            return "open with no expected peer"
        if self.is_open and self.exponent == 255:
            return "open with bucket exponent 255"
        return None


PAD = Pad()


def minimal_width(deltas):
    largest = max(deltas, default=0)
    return largest.bit_length()


def data_frame(slot, scale, values):
    values = list(values)
    if len(values) != COORDS:
        raise ValueError("a dense block has 32 values")
    check_range(values, -8, 7, "INT4 value")
    indices = [index for index, value in enumerate(values) if value]
    deltas = []
    previous = -1
    for index in indices:
        deltas.append(index - previous - 1)
        previous = index
    return DataFrame(slot, scale, len(indices), minimal_width(deltas), deltas,
                     [values[index] for index in indices])


def raw_data_frame(slot, scale, n, w, deltas=None, values=None, reserved=0):
    if deltas is None:
        deltas = [0] * n
    if values is None:
        values = [0] * n
    return DataFrame(slot, scale, n, w, deltas, values, reserved)


def open_frame(slot, expected, exponent, reserved=0):
    return CommandFrame(OP_OPEN, slot, expected, exponent, reserved)


def _unused_fields(op, slot, reserved):
    # a save or a close ignores bits [31:16], which the frame keeps in its expected and exponent fields
    _check_reserved(reserved, 0xFFFF0000 | CommandFrame.RESERVED_MASK)
    return CommandFrame(op, slot, field(reserved, 16, 8), field(reserved, 24, 8), reserved & CommandFrame.RESERVED_MASK)


def save_frame(slot, reserved=0, op=OP_SAVE):
    if op not in SAVE_OPS:
        raise ValueError(f"op {op} is not a save")
    return _unused_fields(op, slot, reserved)


def close_frame(slot, reserved=0):
    return _unused_fields(OP_CLOSE, slot, reserved)


def residual_frame(slot, r, residuals, reserved=0):
    return ResidualFrame(slot, r, residuals, reserved)


def frame_length(header):
    kind = header & 3
    if kind == KIND_DATA:
        return HEADER_BITS + field(header, 2, 6) * (field(header, 24, 3) + 4)
    if kind == KIND_RESIDUAL:
        return RESIDUAL_FRAME_BITS
    if kind == KIND_COMMAND:
        return HEADER_BITS
    return None


def decode_frame(bits):
    header = bits & 0xFFFFFFFF
    kind = header & 3
    if kind == KIND_PAD:
        return PAD
    if kind == KIND_COMMAND:
        return CommandFrame(field(header, 2, 2), field(header, 8, 8), field(header, 16, 8),
                            field(header, 24, 8), header & CommandFrame.RESERVED_MASK)
    body = bits >> HEADER_BITS
    if kind == KIND_RESIDUAL:
        residuals = [to_signed(body >> (16 * i), 16) for i in range(COORDS)]
        return ResidualFrame(field(header, 8, 8), field(header, 16, 4), residuals,
                             header & ResidualFrame.RESERVED_MASK)
    n = field(header, 2, 6)
    w = field(header, 24, 3)
    deltas = [field(body, j * w, w) for j in range(n)]
    values = [to_signed(body >> (n * w + 4 * j), 4) for j in range(n)]
    return DataFrame(field(header, 8, 8), field(header, 16, 8), n, w, deltas, values,
                     header & DataFrame.RESERVED_MASK)


class StreamParser:
    def __init__(self):
        self.reset()

    def reset(self):
        self.bits = 0
        self.count = 0
        self.phase = 0

    def _skip(self, length):
        self.bits >>= length
        self.count -= length
        self.phase = (self.phase + length) % BEAT_BITS

    def feed(self, beat, pads=False):
        if not 0 <= beat < (1 << BEAT_BITS):
            raise ValueError("a beat has 256 bits")
        self.bits |= beat << self.count
        self.count += BEAT_BITS
        frames = []
        # beats are appended whole, so a skip to the beat end never runs past the buffer
        while self.count:
            if self.phase > LAST_START:
                self._skip(BEAT_BITS - self.phase)
                continue
            header = self.bits & 0xFFFFFFFF
            length = frame_length(header)
            if length is None:
                if pads:
                    frames.append(PAD)
                self._skip(BEAT_BITS - self.phase)
                continue
            if length > self.count:
                break
            frames.append(decode_frame(self.bits & ((1 << length) - 1)))
            self._skip(length)
        return frames

    @property
    def pending(self):
        return self.count


def parse_stream(beats, pads=False):
    parser = StreamParser()
    frames = []
    for beat in beats:
        frames.extend(parser.feed(beat, pads))
    if parser.pending:
        raise ValueError(f"stream ends inside a frame ({parser.pending} bits left)")
    return frames


def pack_stream(frames):
    bits = 0
    position = 0
    for frame in frames:
        phase = position % BEAT_BITS
        if isinstance(frame, Pad):
            position += BEAT_BITS - phase
            continue
        if phase > LAST_START:
            position += BEAT_BITS - phase
        bits |= frame.encode() << position
        position += frame.length
    count = -(-position // BEAT_BITS)
    mask = (1 << BEAT_BITS) - 1
    return [(bits >> (BEAT_BITS * k)) & mask for k in range(count)]
