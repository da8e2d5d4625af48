MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_fields(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (position * width)
    return word


def unpack_fields(word, count, width):
    return [to_signed(word >> (position * width), width) for position in range(count)]


def pack_int4(values):
    check_range(values, -8, 7, "INT4 value")
    return pack_fields(values, 4)


def unpack_int4(word, count=32):
    return unpack_fields(word, count, 4)


def pack_residuals(values):
    check_range(values, -(1 << 15), (1 << 15) - 1, "residual")
    return pack_fields(values, 16)


def unpack_residuals(word, count=8):
    return unpack_fields(word, count, 16)


def check_range(values, low, high, what):
    for value in values:
        if not low <= value <= high:
            raise ValueError(f"{what} {value} outside {low}..{high}")
