from collections import defaultdict

from remap_model import BLOCK_WIDTH, MAX_TILES, SLOTS, Entry, Record, block_grid, block_rows, position, taps
from tile_codec import TILE_HEIGHT, TILE_WIDTH

MAX_USES = 255


class ListToolError(Exception):
    pass


def grid_corners(grid, blocks_x, blocks_y):
    """Corners of every block in raster order from grid[gy][gx] = (x, y), Q11.5, at the block grid points."""
    corners = []
    for by in range(blocks_y):
        for bx in range(blocks_x):
            (x00, y00), (x10, y10) = grid[by][bx], grid[by][bx + 1]
            (x01, y01), (x11, y11) = grid[by + 1][bx], grid[by + 1][bx + 1]
            corners.append((x00, y00, x10, y10, x01, y01, x11, y11))
    return corners


def block_tiles(corners, rows, src_width, src_height):
    """Every tile that a tap of any position of the block reads, sorted by row, then column."""
    tiles = set()
    for j in range(rows):
        for i in range(BLOCK_WIDTH):
            x, y = position(corners, i, j)
            xs, _ = taps(x, src_width)
            ys, _ = taps(y, src_height)
            for ty in range(ys[0] // TILE_HEIGHT, ys[3] // TILE_HEIGHT + 1):
                for tx in range(xs[0] // TILE_WIDTH, xs[3] // TILE_WIDTH + 1):
                    tiles.add((tx, ty))

    if len(tiles) > MAX_TILES:
        raise ListToolError("block needs %d tiles" % len(tiles))
    tx0 = min(tx for tx, _ in tiles)
    ty0 = min(ty for _, ty in tiles)
    if any(tx - tx0 > 3 or ty - ty0 > 3 for tx, ty in tiles):
        raise ListToolError("block's tiles do not fit a 4x4 window")
    return sorted(tiles, key=lambda tile: (tile[1], tile[0]))


def live_counts(residencies, blocks):
    """live[N]: residencies first used at or before block N+1 and last used at or after block N."""
    live = [0] * blocks
    for _, used in residencies:
        for n in range(max(used[0] - 1, 0), used[-1] + 1):
            live[n] += 1
    return live


def cut_residencies(tiles_per_block):
    """Cut the uses of every tile into residencies (tile, blocks) that keep live counts at SLOTS or below."""
    blocks = len(tiles_per_block)
    uses = defaultdict(list)
    for n, tiles in enumerate(tiles_per_block):
        for tile in tiles:
            uses[tile].append(n)

    # runs of consecutive blocks never exceed the limit, because two blocks list 32 tiles at most
    runs = {}
    for tile in sorted(uses):
        tile_runs = []
        for n in uses[tile]:
            if tile_runs and n == tile_runs[-1][-1] + 1 and len(tile_runs[-1]) < MAX_USES:
                tile_runs[-1].append(n)
            else:
                tile_runs.append([n])
        runs[tile] = tile_runs
    live = live_counts([(tile, run) for tile in runs for run in runs[tile]], blocks)

    # join runs across gaps, shortest gap first; a join adds one live residency inside the gap
    joined = {tile: [False] * (len(tile_runs) - 1) for tile, tile_runs in runs.items()}
    gaps = sorted((tile_runs[k + 1][0] - tile_runs[k][-1], tile_runs[k][-1], tile, k)
                  for tile, tile_runs in runs.items() for k in range(len(tile_runs) - 1))
    for _, last, tile, k in gaps:
        inside = range(last + 1, runs[tile][k + 1][0] - 1)
        if any(live[n] >= SLOTS for n in inside):
            continue
        low, high = k, k + 1
        while low > 0 and joined[tile][low - 1]:
            low -= 1
        while high < len(joined[tile]) and joined[tile][high]:
            high += 1
        if sum(len(run) for run in runs[tile][low:high + 1]) > MAX_USES:
            continue
        joined[tile][k] = True
        for n in inside:
            live[n] += 1

    residencies = []
    for tile, tile_runs in runs.items():
        used = list(tile_runs[0])
        for k in range(1, len(tile_runs)):
            if joined[tile][k - 1]:
                used.extend(tile_runs[k])
            else:
                residencies.append((tile, used))
                used = list(tile_runs[k])
        residencies.append((tile, used))
    return residencies


def build_records(camera, corners, tiles_per_block, residencies, directory, blocks_x):
    """Records of a plane; directory[(tx, ty)] = (offset, beats) of the camera's compressed tiles."""
    starts = {(used[0], tile): len(used) for tile, used in residencies}
    records = []
    for n, tiles in enumerate(tiles_per_block):
        entries = []
        for tile in tiles:
            offset, beats = directory[tile]
            uses = starts.get((n, tile), 0)
            entries.append(Entry(tile[0], tile[1], 1 if uses else 0, uses, beats if uses else 0, offset))
        records.append(Record(camera, n % blocks_x, n // blocks_x, corners[n], entries))
    return records


def record_residencies(records):
    """Residencies (tile, blocks) as the fetch and uses fields of the records give them."""
    open_residencies = {}
    residencies = []
    for n, record in enumerate(records):
        for e in record.entries:
            tile = (e.tx, e.ty)
            if e.fetch:
                open_residencies[tile] = [e.uses, [n]]
                residencies.append((tile, open_residencies[tile][1]))
            elif tile in open_residencies:
                open_residencies[tile][1].append(n)
    return residencies


def check_records(records):
    live = live_counts(record_residencies(records), len(records))
    worst = max(live) if live else 0
    if worst > SLOTS:
        raise ListToolError("%d residencies live across block %d and the next" % (worst, live.index(worst)))
    return worst


def make_list(camera, plane, corners, directory):
    """Records of a plane from the corners of its blocks, checked against the tile and residency limits."""
    blocks_x, blocks_y = block_grid(plane)
    tiles_per_block = [block_tiles(corners[n], block_rows(plane, n // blocks_x), plane.src_width, plane.src_height)
                       for n in range(blocks_x * blocks_y)]
    residencies = cut_residencies(tiles_per_block)
    records = build_records(camera, corners, tiles_per_block, residencies, directory, blocks_x)
    check_records(records)
    return records
