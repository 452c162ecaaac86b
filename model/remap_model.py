from collections import deque, namedtuple

from tile_codec import TILE_HEIGHT, TILE_WIDTH, TileError, decode_tile

BLOCK_WIDTH = 32
BLOCK_HEIGHT = 16
SLOTS = 32
MAX_TILES = 16
MEMORY_WORDS = 1 << 20
WORD_MASK = (1 << 64) - 1

PACKET_DESCRIPTOR = 1
PACKET_COEFFICIENTS = 2
PACKET_BASES = 3
PACKET_LOOKAHEAD = 4

Entry = namedtuple("Entry", "tx ty fetch uses beats offset")
Record = namedtuple("Record", "camera block_x block_y corners entries")
Plane = namedtuple("Plane", "out_width out_height src_width src_height list_address list_beats")
Beat = namedtuple("Beat", "first last data")


class ModelError(Exception):
    """A case that the model cannot judge, such as a read of memory that the image does not hold."""


class PlaneError(Exception):
    def __init__(self, unit, reason, block=None, position=0):
        super().__init__("%s: %s" % (unit, reason))
        self.unit = unit
        self.reason = reason
        self.block = block
        self.position = position


class PlaneResult:
    def __init__(self, plane, descriptor_word):
        self.plane = plane
        self.descriptor_word = descriptor_word
        self.records = []
        self.beats = []
        self.error = None


# command packets

def coefficient_packet(table):
    words = [PACKET_COEFFICIENTS << 28]
    for taps in table:
        words.append(sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps)))
    return words


def bases_packet(bases):
    return [PACKET_BASES << 28] + list(bases)


def lookahead_packet(lookahead):
    return [(PACKET_LOOKAHEAD << 28) | lookahead]


def descriptor_packet(plane):
    return [PACKET_DESCRIPTOR << 28,
            plane.out_width | plane.out_height << 16,
            plane.src_width | plane.src_height << 16,
            plane.list_address,
            plane.list_beats]


def descriptor_valid(plane):
    return (plane.out_width % 32 == 0 and 32 <= plane.out_width <= 2048
            and plane.out_height % 8 == 0 and 8 <= plane.out_height <= 1024
            and plane.src_width % 32 == 0 and 32 <= plane.src_width <= 2048
            and plane.src_height % 16 == 0 and 16 <= plane.src_height <= 1024
            and plane.list_address % 8 == 0 and plane.list_beats >= 4)


def signed8(value):
    return value - 256 if value & 0x80 else value


# list records

def pack_record(record):
    beats = [len(record.entries) | record.camera << 5 | record.block_x << 16 | record.block_y << 22]
    corners = record.corners
    beats.append(corners[0] | corners[1] << 16 | corners[2] << 32 | corners[3] << 48)
    beats.append(corners[4] | corners[5] << 16 | corners[6] << 32 | corners[7] << 48)
    for e in record.entries:
        beats.append(e.tx | e.ty << 6 | e.fetch << 12 | e.uses << 13 | e.beats << 21 | e.offset << 32)
    return beats


def unpack_entry(beat):
    return Entry(beat & 0x3F, (beat >> 6) & 0x3F, (beat >> 12) & 1, (beat >> 13) & 0xFF,
                 (beat >> 21) & 0x7F, beat >> 32)


# coordinates and filter

def block_grid(plane):
    return plane.out_width // BLOCK_WIDTH, -(-plane.out_height // BLOCK_HEIGHT)


def block_rows(plane, block_y):
    return min(BLOCK_HEIGHT, plane.out_height - BLOCK_HEIGHT * block_y)


def interpolate(a00, a10, a01, a11, i, j):
    left = (16 - j) * a00 + j * a01
    right = (16 - j) * a10 + j * a11
    return (32 * left + i * (right - left) + 256) >> 9


def position(corners, i, j):
    x00, y00, x10, y10, x01, y01, x11, y11 = corners
    return interpolate(x00, x10, x01, x11, i, j), interpolate(y00, y10, y01, y11, i, j)


def taps(coordinate, size):
    integer = coordinate >> 5
    return [min(max(integer - 1 + k, 0), size - 1) for k in range(4)], coordinate & 31


def filter_sample(sample, xs, ys, px, py, coefficients):
    cx = coefficients[px]
    h = [(sum(cx[k] * sample(xs[k], y) for k in range(4)) + 8) >> 4 for y in ys]
    assert all(abs(value) <= 8160 for value in h)
    v = sum(coefficients[py][m] * h[m] for m in range(4))
    assert abs(v) <= 4177920
    return min(max((v + 128) >> 8, 0), 255)


# slot table

class Slot:
    def __init__(self):
        self.tag = None
        self.uses = 0
        self.queued = 0
        self.samples = None

    def free(self):
        return self.uses == 0 and self.queued == 0


class Memory:
    def __init__(self):
        self.words = {}

    def write(self, byte_address, beats):
        assert byte_address % 8 == 0
        for n, beat in enumerate(beats):
            self.words[byte_address // 8 + n] = beat & WORD_MASK

    def read(self, word):
        if not 0 <= word < MEMORY_WORDS:
            raise ModelError("read of word %#x outside the 8 MiB image" % word)
        if word not in self.words:
            raise ModelError("read of word %#x, which the image does not hold" % word)
        return self.words[word]


# one plane

class PlaneRun:
    def __init__(self, plane, settings, memory, error_word):
        self.plane = plane
        self.coefficients, self.bases, self.lookahead = settings
        self.memory = memory
        self.error_word = error_word
        self.slots = [Slot() for _ in range(SLOTS)]
        self.pending = deque()
        self.list_read = 0

    def read(self, word, what):
        value = self.memory.read(word)
        if word == self.error_word:
            raise PlaneError("axi reader", "SLVERR on %s word %#x" % (what, word))
        return value

    def list_beat(self):
        if self.list_read == self.plane.list_beats:
            raise PlaneError("prefetcher", "list ends inside a record")
        self.list_read += 1
        return self.read(self.plane.list_address // 8 + self.list_read - 1, "list")

    def release_oldest(self):
        for s in self.pending.popleft():
            self.slots[s].queued -= 1

    def lookup(self, tag):
        for s, slot in enumerate(self.slots):
            if slot.uses > 0 and slot.tag == tag:
                return s
        return None

    def allocate(self):
        # a fetch waits for a release while earlier blocks are queued or filtered
        while True:
            for s, slot in enumerate(self.slots):
                if slot.free():
                    return s
            if not self.pending:
                raise PlaneError("prefetcher", "no free slot with an empty block queue")
            self.release_oldest()

    def fetch(self, camera, entry):
        address = (self.bases[camera] + (entry.offset & ~7)) & 0xFFFFFFFF
        beats = [self.read(address // 8 + n, "tile") for n in range(entry.beats)]
        try:
            return decode_tile(beats)
        except TileError as error:
            raise PlaneError("tile decoder", "tile (%d, %d): %s" % (entry.tx, entry.ty, error))

    def parse(self, block_x, block_y):
        head = self.list_beat()
        count = head & 0x1F
        camera = (head >> 5) & 3
        if not 1 <= count <= MAX_TILES:
            raise PlaneError("prefetcher", "tile_count %d" % count)
        named = ((head >> 16) & 0x3F, (head >> 22) & 0x3F)
        if named != (block_x, block_y):
            raise PlaneError("prefetcher", "record for block (%d, %d)" % named)
        corner_beats = (self.list_beat(), self.list_beat())
        corners = tuple((beat >> (16 * k)) & 0xFFFF for beat in corner_beats for k in range(4))
        entries = [unpack_entry(self.list_beat()) for _ in range(count)]

        tiles_x = self.plane.src_width // TILE_WIDTH
        tiles_y = self.plane.src_height // TILE_HEIGHT
        origin = (min(e.tx for e in entries), min(e.ty for e in entries))
        listed = set()
        for e in entries:
            if e.tx >= tiles_x or e.ty >= tiles_y:
                raise PlaneError("prefetcher", "tile (%d, %d) outside the source plane" % (e.tx, e.ty))
            if e.tx - origin[0] > 3 or e.ty - origin[1] > 3:
                raise PlaneError("prefetcher", "tile (%d, %d) outside the 4x4 window" % (e.tx, e.ty))
            if (e.tx, e.ty) in listed:
                raise PlaneError("prefetcher", "tile (%d, %d) listed twice" % (e.tx, e.ty))
            listed.add((e.tx, e.ty))

        mask = []
        tiles = {}
        for e in entries:
            tag = (camera, e.tx, e.ty)
            hit = self.lookup(tag)
            if e.fetch:
                if e.uses == 0:
                    raise PlaneError("prefetcher", "tile (%d, %d) fetched with uses 0" % (e.tx, e.ty))
                if hit is not None:
                    raise PlaneError("prefetcher", "fetch of tile (%d, %d) hits slot %d" % (e.tx, e.ty, hit))
                s = self.allocate()
                slot = self.slots[s]
                slot.tag, slot.uses, slot.queued = tag, e.uses - 1, 1
                slot.samples = self.fetch(camera, e)
            else:
                if hit is None:
                    raise PlaneError("prefetcher", "use of tile (%d, %d) misses" % (e.tx, e.ty))
                s = hit
                self.slots[s].uses -= 1
                self.slots[s].queued += 1
            mask.append(s)
            tiles[(e.tx, e.ty)] = self.slots[s].samples
        self.pending.append(mask)
        return Record(camera, block_x, block_y, corners, entries), tiles

    def filter_block(self, record, tiles, rows, out):
        width, height = self.plane.src_width, self.plane.src_height

        def sample(xk, ym):
            tile = tiles[(xk // TILE_WIDTH, ym // TILE_HEIGHT)]
            return tile[(ym % TILE_HEIGHT) * TILE_WIDTH + xk % TILE_WIDTH]

        samples = []
        for j in range(rows):
            for i in range(BLOCK_WIDTH):
                x, y = position(record.corners, i, j)
                xs, px = taps(x, width)
                ys, py = taps(y, height)
                for tile in {(xk // TILE_WIDTH, ym // TILE_HEIGHT) for xk in xs for ym in ys}:
                    if tile not in tiles:
                        raise PlaneError("bank address generator", "tap in unlisted tile (%d, %d)" % tile,
                                         position=32 * j + i)
                samples.append(filter_sample(sample, xs, ys, px, py, self.coefficients))
                if len(samples) % 8 == 0:
                    data = sum(value << (8 * k) for k, value in enumerate(samples[-8:]))
                    out.append(Beat(False, len(samples) == 32 * rows, data))

    def run(self, result):
        blocks_x, blocks_y = block_grid(self.plane)
        parsed = []
        error = None
        for n in range(blocks_x * blocks_y):
            while len(self.pending) >= self.lookahead:
                self.release_oldest()
            try:
                parsed.append(self.parse(n % blocks_x, n // blocks_x))
            except PlaneError as caught:
                error = caught
                error.block = n
                break
        if error is None:
            last = blocks_x * blocks_y - 1
            if self.list_read != self.plane.list_beats:
                error = PlaneError("prefetcher", "list of %d beats holds %d beats of records"
                                   % (self.plane.list_beats, self.list_read), last)
            elif any(slot.uses for slot in self.slots):
                error = PlaneError("prefetcher", "uses left at the end of the plane", last)

        # blocks before the first error may all complete; any prefix of their beats is valid
        result.records = [record for record, _ in parsed]
        for n, (record, tiles) in enumerate(parsed):
            if error is not None and n >= error.block:
                break
            block_beats = []
            try:
                self.filter_block(record, tiles, block_rows(self.plane, record.block_y), block_beats)
            except PlaneError as caught:
                error = caught
                error.block = n
                result.beats.extend(block_beats)
                break
            result.beats.extend(block_beats)
        if result.beats:
            result.beats[0] = result.beats[0]._replace(first=True)
        result.error = error


# command stream

def run_commands(words, memory, error_word=None):
    """Run a command stream from reset. Returns the PlaneResult of every plane and the command errors."""
    coefficients = [[0] * 4 for _ in range(32)]
    bases = [0] * 4
    lookahead = 2
    results = []
    command_errors = []
    n = 0
    while n < len(words):
        header = words[n]
        kind = header >> 28
        length = {PACKET_DESCRIPTOR: 4, PACKET_COEFFICIENTS: 32, PACKET_BASES: 4, PACKET_LOOKAHEAD: 0}.get(kind, 0)
        if n + length >= len(words):
            raise ModelError("packet at word %d is cut short" % n)
        payload = words[n + 1:n + 1 + length]

        if kind == PACKET_COEFFICIENTS:
            coefficients = [[signed8((word >> (8 * k)) & 0xFF) for k in range(4)] for word in payload]
        elif kind == PACKET_BASES:
            for camera, base in enumerate(payload):
                if base & 7:
                    command_errors.append((n, "camera %d base %#x not 8-byte aligned" % (camera, base)))
                else:
                    bases[camera] = base
        elif kind == PACKET_LOOKAHEAD:
            if 1 <= header & 0xF <= 8:
                lookahead = header & 0xF
            else:
                command_errors.append((n, "lookahead %d" % (header & 0xF)))
        elif kind == PACKET_DESCRIPTOR:
            plane = Plane(payload[0] & 0xFFFF, payload[0] >> 16, payload[1] & 0xFFFF, payload[1] >> 16,
                          payload[2], payload[3] & 0xFFFFFF)
            if descriptor_valid(plane):
                result = PlaneResult(plane, n)
                settings = ([list(taps) for taps in coefficients], list(bases), lookahead)
                PlaneRun(plane, settings, memory, error_word).run(result)
                results.append(result)
            else:
                command_errors.append((n, "invalid frame descriptor"))
        else:
            command_errors.append((n, "packet type %d" % kind))
        n += 1 + length
    return results, command_errors
