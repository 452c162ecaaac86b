import random
import sys

SLOTS = 32


def beat0(count, camera, bx, by):
    return (count & 31) | (camera << 5) | (bx << 16) | (by << 22)


def corner_beat(seed):
    return (seed * 0x9E3779B97F4A7C15) & (2**64 - 1)


def entry_beat(tx, ty, fetch, uses, beats, tile_id, residency):
    offset = ((tile_id * 64) + (residency % 64)) * 8
    return tx | (ty << 6) | (fetch << 12) | ((uses & 255) << 13) | (beats << 21) | (offset << 32)


def tile_id(tx, ty):
    return ty * 64 + tx


class Plane:
    def __init__(self, out_w, out_h, src_w, src_h, lookahead):
        self.out_w, self.out_h, self.src_w, self.src_h = out_w, out_h, src_w, src_h
        self.lookahead = lookahead
        self.bw = out_w // 32
        self.bh = (out_h + 15) // 16
        self.blocks = []   # (camera, [(tx, ty)])
        self.expect = 0
        self.hold = (4, 40)
        self.late = 0
        self.extra_beats = 0
        self.patch = None

    def entries(self):
        """residencies: a tile is fetched again after a gap in its use"""
        last_use = {}
        residency = {}
        starts = {}
        order = []
        for n, (camera, tiles) in enumerate(self.blocks):
            for t in tiles:
                key = (camera, t)
                if key not in last_use or n - last_use[key] > 1 or self.split.get((n, key)):
                    residency[key] = residency.get(key, -1) + 1
                    starts[(key, residency[key])] = [n]
                else:
                    starts[(key, residency[key])].append(n)
                last_use[key] = n
                order.append((n, key, residency[key]))
        return starts, order

    def build(self):
        starts, order = self.entries()
        records = [[] for _ in self.blocks]
        for n, key, r in order:
            used = starts[(key, r)]
            fetch = 1 if used[0] == n else 0
            uses = len(used) if fetch else 0
            camera, (tx, ty) = key
            records[n].append([tx, ty, fetch, uses, 6 + (tx + ty) % 65, tile_id(tx, ty), r])
        return records, starts

    def live(self, starts):
        live = [0] * len(self.blocks)
        for used in starts.values():
            for n in range(max(used[0] - 1, 0), used[-1] + 1):
                live[n] += 1
        return live

    def write(self, out):
        records, starts = self.build()
        if self.patch:
            self.patch(records)
        beats = []
        for n, (camera, tiles) in enumerate(self.blocks):
            bx, by = n % self.bw, n // self.bw
            rec = records[n]
            count = len(rec)
            if self.count_override and n in self.count_override:
                count = self.count_override[n]
            if self.block_override and n in self.block_override:
                bx = self.block_override[n]
            beats.append(beat0(count, camera, bx, by))
            beats.append(corner_beat(2 * n + 1))
            beats.append(corner_beat(2 * n + 2))
            for e in rec:
                beats.append(entry_beat(*e))
        list_beats = len(beats) + self.extra_beats
        for _ in range(max(self.extra_beats, 0)):
            beats.append(0)
        out.write("plane %d %d %d %d %d %d %d %d %d %d\n" % (
            self.out_w, self.out_h, self.src_w, self.src_h, self.lookahead, list_beats, self.expect,
            self.hold[0], self.hold[1], self.late))
        for b in beats[:max(list_beats, 0)]:
            out.write("%016x\n" % b)

    split = {}
    count_override = None
    block_override = None


def random_plane(rng, bw, bh, lookahead, cameras=1, src=(1024, 256)):
    p = Plane(32 * bw, 16 * bh - rng.choice([0, 8]), src[0], src[1], lookahead)
    p.bh = (p.out_h + 15) // 16
    tiles_x, tiles_y = src[0] // 32, src[1] // 16
    camera = rng.randrange(4)
    for n in range(p.bw * p.bh):
        bx, by = n % p.bw, n // p.bw
        if cameras > 1 and rng.random() < 0.2:
            camera = rng.randrange(4)
        ox = min(bx + rng.choice([0, 0, 1]), tiles_x - 4)
        oy = min(by + rng.choice([0, 0, 1]), tiles_y - 4)
        window = [(ox + i, oy + j) for j in range(4) for i in range(4)]
        count = rng.choice([1, 2, 4, 6, 9, 12, 16, 16])
        tiles = rng.sample(window, count)
        tiles.sort(key=lambda t: (t[1], t[0]))
        p.blocks.append((camera, tiles))
    _, starts = p.build()
    assert max(p.live(starts)) <= SLOTS, p.live(starts)
    return p


def slot_limit_plane(broken, hold):
    """32 residencies live at block 2, whose fetches wait for the release of block 1"""
    p = Plane(160, 16, 512, 64, 2)
    a = [(tx, ty) for ty in range(4) for tx in range(4)]
    b = [(tx, ty) for ty in range(4) for tx in range(8, 12)]
    c = [(4, ty) for ty in range(4)]
    p.blocks = [
        (0, a),
        (0, b),
        (0, sorted([t for t in a if t[0] >= 1] + c, key=lambda t: (t[1], t[0]))),
        (0, [t for t in a if t[0] == 0]),
        (0, [t for t in b if broken or t[0] <= 10]),
    ]
    p.split = {}
    if not broken:
        p.blocks.append((0, [(13, 0)]))
        p.out_w = 192
        p.bw = 6
    # every tile keeps one residency across its gap
    p.entries = lambda: one_residency(p)
    p.expect = 1 if broken else 0
    p.hold = (hold, hold)
    return p


def one_residency(p):
    starts = {}
    order = []
    for n, (camera, tiles) in enumerate(p.blocks):
        for t in tiles:
            key = (camera, t)
            if (key, 0) not in starts:
                starts[(key, 0)] = [n]
            else:
                starts[(key, 0)].append(n)
            order.append((n, key, 0))
    return starts, order


def refetch_plane():
    """a tile fetched again while its first residency is still queued"""
    p = Plane(128, 16, 256, 64, 4)
    p.blocks = [(1, [(0, 0), (1, 0)]), (1, [(0, 0), (2, 0)]), (1, [(1, 0)]), (1, [(0, 0), (1, 0)])]
    p.entries = lambda: fresh_each_block(p)
    return p


def fresh_each_block(p):
    starts = {}
    order = []
    residency = {}
    for n, (camera, tiles) in enumerate(p.blocks):
        for t in tiles:
            key = (camera, t)
            residency[key] = residency.get(key, -1) + 1
            starts[(key, residency[key])] = [n]
            order.append((n, key, residency[key]))
    return starts, order


def malformed(rng, kind):
    p = random_plane(rng, 4, 2, rng.choice([1, 2, 3, 8]))
    p.expect = 1
    records, starts = p.build()
    n_blocks = len(p.blocks)

    if kind == "uses_low":
        def patch(records):
            for rec in records:
                for e in rec:
                    if e[2] and e[3] >= 2:
                        e[3] -= 1
                        return
            raise ValueError
    elif kind == "uses_high":
        def patch(records):
            records[0][0][3] += 1
    elif kind == "fetch_hit":
        def patch(records):
            for rec in records:
                for e in rec:
                    if not e[2]:
                        e[2] = 1
                        e[3] = 1
                        return
            raise ValueError
    elif kind == "uses_zero":
        def patch(records):
            records[n_blocks // 2][0][2] = 1
            records[n_blocks // 2][0][3] = 0
    elif kind == "outside_plane":
        def patch(records):
            records[1][0][0] = 40
    elif kind == "window":
        def patch(records):
            rec = records[2]
            rec.append([rec[0][0] + 4, rec[0][1], 1, 1, 6, tile_id(rec[0][0] + 4, rec[0][1]), 63])
    elif kind == "twice":
        def patch(records):
            rec = records[3]
            rec.append(list(rec[0]))
    elif kind in ("count_zero", "count_high"):
        p.count_override = {2: 0 if kind == "count_zero" else 17}
        patch = None
    elif kind == "block_x":
        p.block_override = {3: 7}
        patch = None
    elif kind == "list_long":
        p.extra_beats = 5
        patch = None
    elif kind == "list_short":
        p.extra_beats = -4
        patch = None
    p.patch = patch
    return p


def main():
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    which = sys.argv[1]
    out = sys.stdout
    if which == "random":
        for k in range(6):
            random_plane(rng, rng.choice([2, 4, 5]), rng.choice([1, 2, 3]), rng.choice([1, 2, 3, 4, 8]),
                         cameras=2).write(out)
    elif which == "slot_limit":
        for hold in range(30, 34):
            slot_limit_plane(False, hold).write(out)
        slot_limit_plane(True, 30).write(out)
        slot_limit_plane(False, 31).write(out)
    elif which == "refetch":
        refetch_plane().write(out)
        p = refetch_plane()
        p.lookahead = 1
        p.write(out)
    elif which == "malformed":
        for kind in ["uses_low", "uses_high", "fetch_hit", "uses_zero", "outside_plane", "window", "twice",
                     "count_zero", "count_high", "block_x", "list_long", "list_short"]:
            malformed(rng, kind).write(out)
            random_plane(rng, 2, 2, 2).write(out)
    elif which == "meet":
        for hold in range(0, 24):
            p = Plane(256, 16, 256, 64, 1 + hold % 3)
            p.blocks = [(2, [(0, 0), (1, 0), (2, 1)])] * 8
            p.hold = (hold, hold)
            p.write(out)
    elif which == "late_done":
        p = malformed(rng, "uses_low")
        p.late = 1
        p.write(out)
        random_plane(rng, 3, 2, 3).write(out)
    out.write("end\n")


main()
