from .bits import MASK32
from .codec import Codec
from .frames import KIND_DATA, Pad
from .lane import Lane
from .top import LANES, Top

NODES = ["top", "codec", "lane0", "lane1", "lane2", "lane3"]
IDENTITY = {"top": 0x53470100, "codec": 0x53470200, "lane": 0x53470308}

ID = 0x00
STATUS = 0x01
SEED = 0x02
TRACK_SLOT = 0x04
TRACK_DATA = 0x05

COUNTER_ADDRESSES = {
    "top": {0x10: "CLOSED_DROP", 0x11: "RESIDUAL_REJECT", 0x12: "OPEN_ABORT", 0x13: "COMPLETIONS"},
    "codec": {0x10: "MALFORMED", 0x11: "FRAMES_IN", 0x12: "FRAMES_OUT"},
    "lane": {0x10: "ACC_SAT", 0x11: "SCALE_SAT", 0x12: "BLOCKS"},
}


class RingError(Exception):
    pass


def node_type(hop):
    if not 0 <= hop < len(NODES):
        raise RingError(f"no node at hop {hop}")
    return NODES[hop].rstrip("0123456789")


class Block:
    def __init__(self, seeds=(0, 0, 0, 0)):
        if len(seeds) != LANES:
            raise ValueError("the block has four lane seeds")
        self.codec = Codec()
        self.top = Top()
        self.lanes = [Lane(seed) for seed in seeds]
        self.seed_registers = [seed & MASK32 for seed in seeds]
        self.track_slot = 0
        self.track_data = 0
        self.egress = []
        self.egress_sources = []
        self.frames_seen = 0
        self.li_log = [[] for _ in range(LANES)]
        self.lo_log = [[] for _ in range(LANES)]

    def feed_beats(self, beats):
        start = len(self.egress)
        for beat in beats:
            self._accept(self.codec.parser.feed(beat))
        return self.egress[start:]

    def feed_frames(self, frames):
        start = len(self.egress)
        self._accept(frames)
        return self.egress[start:]

    def _accept(self, frames):
        for frame in frames:
            if isinstance(frame, Pad):
                continue
            self.frames_seen += 1
            for dec in self.codec.ingress_frame(frame):
                self._dispatch(dec)

    def _dispatch(self, dec):
        for lane, li in self.top.dispatch(dec):
            self.li_log[lane].append(li)
            for lo in self.lanes[lane].transfer(li):
                self.lo_log[lane].append(lo)
                frame = self.codec.egress(self.top.collect(lane, lo))
                if frame is not None:
                    self.egress.append(frame)
                    self.egress_sources.append(self.frames_seen - 1)

    def egress_by_slot(self):
        frames = {}
        for frame in self.egress:
            frames.setdefault(frame.slot, []).append(frame)
        return frames

    def completed_blocks(self):
        return [frame for frame in self.egress if frame.kind == KIND_DATA]

    def counters(self):
        result = {"top": self.top.counters(), "codec": self.codec.counters()}
        for index, lane in enumerate(self.lanes):
            result[f"lane{index}"] = lane.counters()
        return result

    def read_register(self, hop, address):
        kind = node_type(hop)
        if address == ID:
            return IDENTITY[kind]
        if address == STATUS:
            return 0
        if kind == "lane" and address == SEED:
            return self.seed_registers[hop - 2]
        if kind == "top" and address == TRACK_SLOT:
            return self.track_slot
        if kind == "top" and address == TRACK_DATA:
            return self.track_data
        if address in COUNTER_ADDRESSES[kind]:
            return self.counters()[NODES[hop]][COUNTER_ADDRESSES[kind][address]]
        raise RingError(f"address {address:#04x} is not mapped at hop {hop}")

    def write_register(self, hop, address, value):
        kind = node_type(hop)
        value &= MASK32
        if kind == "lane" and address == SEED:
            self.seed_registers[hop - 2] = value
            self.lanes[hop - 2].push_seed(value)
        elif kind == "top" and address == TRACK_SLOT:
            self.track_slot = value & 0xFF
            self.track_data = self.top.tracker[self.track_slot].track_data()
        else:
            raise RingError(f"address {address:#04x} at hop {hop} cannot be written")

    def ring_read(self, hop, address):
        try:
            return self.read_register(hop, address), False
        except RingError:
            return 0, True

    def ring_write(self, hop, address, value):
        try:
            self.write_register(hop, address, value)
        except RingError:
            return True
        return False

    def core_reset(self):
        self.codec.reset()
        self.top.reset()
        for lane, seed in zip(self.lanes, self.seed_registers):
            lane.reset()
            lane.push_seed(seed)

    def ring_reset(self):
        self.seed_registers = [0] * LANES
        self.track_slot = 0
        self.track_data = 0
        for lane in self.lanes:
            lane.push_seed(0)
