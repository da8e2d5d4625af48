from .bits import pack_int4, pack_residuals, saturate, to_signed, unpack_int4, unpack_residuals
from .block import NODES, Block, RingError
from .codec import Codec, DecTransfer, EncTransfer, dec_transfers
from .frames import (KIND_COMMAND, KIND_DATA, KIND_PAD, KIND_RESIDUAL, OP_CLOSE, OP_OPEN, OP_SAVE, PAD,
                     SAVE_OPS, CommandFrame, DataFrame, Pad, ResidualFrame, StreamParser, close_frame,
                     data_frame, decode_frame, open_frame, pack_stream, parse_stream, raw_data_frame,
                     residual_frame, save_frame)
from .lane import Lane, LiTransfer, LoTransfer, Xorshift64, align, block_scale, requantize, round_value
from .top import SlotEntry, Top, steer
