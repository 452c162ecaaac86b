TILE_WIDTH = 32
TILE_HEIGHT = 16
SUB_BLOCKS = 32
MAX_WIDTH = 8


class TileError(Exception):
    pass


def sub_block_samples(samples, index):
    sx, sy = index % 8, index // 8
    return [samples[(4 * sy + r) * TILE_WIDTH + 4 * sx + c] for r in range(4) for c in range(4)]


def encode_tile(samples, widths=None):
    """Return the 64-bit beats of one 32x16 tile given as 512 samples in raster order.

    widths maps a sub-block index to a forced width, which may exceed what the
    residuals need (a width of 9 makes a tile that the decoder must reject).
    """
    stream = 0
    length = 0

    def put(value, bits):
        nonlocal stream, length
        stream |= (value & ((1 << bits) - 1)) << length
        length += bits

    for index in range(SUB_BLOCKS):
        block = sub_block_samples(samples, index)
        base = min(block)
        width = (max(block) - base).bit_length()
        if widths and index in widths:
            width = widths[index]
        put(base, 8)
        put(width, 4)
        for sample in block:
            put((sample - base) & 0xFF, width)

    beats = (length + 63) // 64
    return [(stream >> (64 * n)) & ((1 << 64) - 1) for n in range(beats)]


def decode_tile(beats):
    """Return the 512 samples of a tile, or raise TileError as the tile decoder would."""
    stream = 0
    for n, beat in enumerate(beats):
        stream |= beat << (64 * n)
    available = 64 * len(beats)
    position = 0

    def take(bits):
        nonlocal position
        if position + bits > available:
            raise TileError("stream longer than its %d beats" % len(beats))
        value = (stream >> position) & ((1 << bits) - 1)
        position += bits
        return value

    samples = [0] * (TILE_WIDTH * TILE_HEIGHT)
    for index in range(SUB_BLOCKS):
        base = take(8)
        width = take(4)
        if width > MAX_WIDTH:
            raise TileError("sub-block %d has width %d" % (index, width))
        sx, sy = index % 8, index // 8
        for k in range(16):
            r, c = divmod(k, 4)
            samples[(4 * sy + r) * TILE_WIDTH + 4 * sx + c] = (base + take(width)) & 0xFF

    if (position + 63) // 64 != len(beats):
        raise TileError("stream of %d bits is shorter than its %d beats" % (position, len(beats)))
    return samples


def tile_widths(beats):
    """Widths of the 32 sub-blocks of an encoded tile, for statistics."""
    stream = 0
    for n, beat in enumerate(beats):
        stream |= beat << (64 * n)
    position = 0
    widths = []
    for _ in range(SUB_BLOCKS):
        width = (stream >> (position + 8)) & 0xF
        widths.append(width)
        position += 12 + 16 * width
    return widths
