import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import list_tool
import make_cases
import remap_model as model
from remap_model import Memory, Plane
from tile_codec import TileError, decode_tile, encode_tile

BASE = 0x0010_0000


def build(image, plane, corners, coefficients, records=None, lookahead=2, extra=()):
    """Memory and commands for one plane of camera 0, and the model's result; extra words go before the descriptor."""
    memory = Memory()
    directory = {}
    offset = 0
    for ty in range(plane.src_height // 16):
        for tx in range(plane.src_width // 32):
            beats = encode_tile(make_cases.tile_samples(image, tx, ty))
            memory.write(BASE + offset, beats)
            directory[(tx, ty)] = (offset, len(beats))
            offset += 8 * len(beats)
    if records is None:
        records = list_tool.make_list(0, plane, corners, directory)
    beats = [beat for record in records for beat in model.pack_record(record)]
    memory.write(0x1000, beats)
    plane = plane._replace(list_address=0x1000, list_beats=len(beats))
    commands = (model.coefficient_packet(coefficients) + model.bases_packet([BASE, 0, 0, 0])
                + model.lookahead_packet(lookahead) + list(extra) + model.descriptor_packet(plane))
    results, errors = model.run_commands(commands, memory)
    return results[0], records


def direct_sample(image, plane, corners, coefficients, i, j):
    """The filter equations evaluated on the source image, without tiles or slots."""
    x00, y00, x10, y10, x01, y01, x11, y11 = corners
    x = ((32 - i) * (16 - j) * x00 + i * (16 - j) * x10 + (32 - i) * j * x01 + i * j * x11 + 256) >> 9
    y = ((32 - i) * (16 - j) * y00 + i * (16 - j) * y10 + (32 - i) * j * y01 + i * j * y11 + 256) >> 9
    xs = [min(max((x >> 5) - 1 + k, 0), plane.src_width - 1) for k in range(4)]
    ys = [min(max((y >> 5) - 1 + m, 0), plane.src_height - 1) for m in range(4)]
    h = [(sum(coefficients[x & 31][k] * image[ym][xs[k]] for k in range(4)) + 8) // 16 for ym in ys]
    v = sum(coefficients[y & 31][m] * h[m] for m in range(4))
    return min(max((v + 128) // 256, 0), 255)


class TileCodecTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(1)
        for spread in (1, 2, 5, 17, 100, 256):
            samples = [rng.randrange(spread) for _ in range(512)]
            beats = encode_tile(samples)
            self.assertTrue(6 <= len(beats) <= 70)
            self.assertEqual(decode_tile(beats), samples)

    def test_flat_tile_is_six_beats(self):
        self.assertEqual(len(encode_tile([77] * 512)), 6)

    def test_width_9_rejected(self):
        beats = encode_tile([rng_value % 200 for rng_value in range(512)], widths={3: 9})
        with self.assertRaisesRegex(TileError, "width 9"):
            decode_tile(beats)

    def test_beat_count_checked(self):
        beats = encode_tile([(7 * n) % 256 for n in range(512)])
        with self.assertRaisesRegex(TileError, "longer"):
            decode_tile(beats[:-1])
        with self.assertRaisesRegex(TileError, "shorter"):
            decode_tile(beats + [0])


class ArithmeticTest(unittest.TestCase):
    def test_incremental_interpolation(self):
        rng = random.Random(2)
        for _ in range(200):
            corners = [rng.randrange(0x10000) for _ in range(8)]
            i, j = rng.randrange(32), rng.randrange(17)
            x00, _, x10, _, x01, _, x11, _ = corners
            v = (32 - i) * (16 - j) * x00 + i * (16 - j) * x10 + (32 - i) * j * x01 + i * j * x11
            self.assertEqual(model.position(corners, i, j)[0], (v + 256) >> 9)
            self.assertLess(v, 1 << 25)

    def test_flat_plane_gives_128(self):
        plane = Plane(64, 32, 64, 32, 0, 0)
        image = [[128] * 64 for _ in range(32)]
        corners = make_cases.grid_from(lambda u, v: (0.7 * u + 3.3, 0.9 * v + 0.6), plane)
        result, _ = build(image, plane, corners, make_cases.catmull_rom_table())
        self.assertIsNone(result.error)
        self.assertEqual(len(result.beats), 4 * 64)
        self.assertTrue(all(beat.data == 0x8080808080808080 for beat in result.beats))

    def test_tables_sum_to_64(self):
        for table in (make_cases.catmull_rom_table(), make_cases.smooth_table()):
            self.assertTrue(all(sum(taps) == 64 and all(-128 <= t < 128 for t in taps) for taps in table))

    def test_matches_direct_evaluation(self):
        plane = Plane(64, 40, 128, 64, 0, 0)
        image = make_cases.make_image(128, 64, 5)
        corners = make_cases.grid_from(lambda u, v: (1.5 * u + 0.3 * v, 0.2 * u + 1.5 * v + 0.4), plane)
        table = make_cases.catmull_rom_table()
        result, records = build(image, plane, corners, table)
        self.assertIsNone(result.error)
        samples = []
        for record in records:
            for j in range(model.block_rows(plane, record.block_y)):
                samples += [direct_sample(image, plane, record.corners, table, i, j) for i in range(32)]
        packed = [sum(value << (8 * k) for k, value in enumerate(samples[n:n + 8]))
                  for n in range(0, len(samples), 8)]
        self.assertEqual([beat.data for beat in result.beats], packed)
        self.assertEqual(len(result.beats), 4 * 64 + 2 * 32)
        self.assertEqual(sum(beat.last for beat in result.beats), 6)
        self.assertEqual([n for n, beat in enumerate(result.beats) if beat.first], [0])


class ListToolTest(unittest.TestCase):
    def test_block_of_17_tiles_rejected(self):
        corners = list(make_cases.window_corners(0, 0, 4, 4))
        self.assertEqual(len(list_tool.block_tiles(corners, 16, 256, 128)), 16)
        corners[4] += 102
        corners[6] += 102
        with self.assertRaisesRegex(list_tool.ListToolError, "needs 17 tiles"):
            list_tool.block_tiles(corners, 16, 256, 128)

    def test_window_limit(self):
        corners = make_cases.window_corners(0, 0, 1, 1)
        corners = corners[:2] + (corners[2] + 32 * 140,) + corners[3:6] + (corners[6] + 32 * 140,) + corners[7:]
        with self.assertRaisesRegex(list_tool.ListToolError, "4x4 window"):
            list_tool.block_tiles(corners, 2, 256, 128)

    def test_cut_keeps_32_live(self):
        rng = random.Random(3)
        tiles = [sorted({(rng.randrange(12), rng.randrange(6)) for _ in range(16)}) for _ in range(60)]
        residencies = list_tool.cut_residencies(tiles)
        self.assertLessEqual(max(list_tool.live_counts(residencies, 60)), 32)
        uses = sorted((n, tile) for tile, used in residencies for n in used)
        self.assertEqual(uses, sorted((n, tile) for n, block in enumerate(tiles) for tile in block))

    def test_33_live_rejected(self):
        windows = [(0, 0), (4, 0), (1, 5), (0, 0), (4, 0)]
        tiles = [list_tool.block_tiles(make_cases.window_corners(tx, ty, 4 if ty == 0 else 1, 4 if ty == 0 else 1),
                                       16, 256, 128) for tx, ty in windows]
        used = sorted(set(sum(tiles, [])))
        residencies = [(tile, [n for n, block in enumerate(tiles) if tile in block]) for tile in used]
        directory = {tile: (0, 6) for tile in used}
        records = list_tool.build_records(0, [(0,) * 8] * 5, tiles, residencies, directory, 5)
        with self.assertRaisesRegex(list_tool.ListToolError, "33 residencies"):
            list_tool.check_records(records)


class ProtocolTest(unittest.TestCase):
    def setUp(self):
        self.plane = Plane(64, 32, 128, 64, 0, 0)
        self.image = make_cases.make_image(128, 64, 9)
        self.corners = make_cases.grid_from(lambda u, v: (4 + 1.7 * u, 3 + 1.6 * v), self.plane)
        self.table = make_cases.catmull_rom_table()
        self.clean, self.records = build(self.image, self.plane, self.corners, self.table)

    def alter(self, block, test, **fields):
        records = list(self.records)
        entries = [e._replace(**fields) if test(e) else e for e in records[block].entries]
        records[block] = records[block]._replace(entries=entries)
        return build(self.image, self.plane, self.corners, self.table, records)[0]

    def test_use_count_one_too_low(self):
        tile, used = next((t, u) for t, u in list_tool.record_residencies(self.records) if len(u) > 1)
        result = self.alter(used[0], lambda e: (e.tx, e.ty) == tile and e.fetch, uses=len(used) - 1)
        self.assertIn("misses", str(result.error))
        self.assertEqual(result.error.block, used[-1])
        self.assertEqual(result.beats, self.clean.beats[:64 * used[-1]])

    def test_uses_zero(self):
        result = self.alter(1, lambda e: e.fetch, uses=0)
        self.assertIn("uses 0", str(result.error))
        self.assertEqual(result.error.block, 1)

    def test_tile_outside_source(self):
        result = self.alter(2, lambda e: e.fetch, tx=4)
        self.assertIsNotNone(result.error)
        self.assertEqual(result.error.block, 2)


class CommandTest(unittest.TestCase):
    def setUp(self):
        self.plane = Plane(64, 32, 128, 64, 0x1000, 20)

    def run_words(self, words):
        memory = Memory()
        memory.write(0x1000, [0] * 20)
        return model.run_commands(words, memory)

    def test_descriptor_field_rules(self):
        self.assertTrue(model.descriptor_valid(self.plane))
        for fields in ({"out_width": 48}, {"out_width": 2080}, {"out_width": 0}, {"out_height": 36},
                       {"out_height": 1032}, {"src_width": 144}, {"src_width": 2080}, {"src_height": 72},
                       {"src_height": 1040}, {"list_address": 0x1004}, {"list_beats": 3}):
            self.assertFalse(model.descriptor_valid(self.plane._replace(**fields)), fields)

    def test_unknown_header_is_taken_alone(self):
        words = [0x5000_0003] + model.lookahead_packet(5) + [0x0000_0000]
        results, errors = self.run_words(words)
        self.assertEqual(results, [])
        self.assertEqual([n for n, _ in errors], [0, 2])

    def test_bad_packets_change_nothing(self):
        words = (model.bases_packet([0x100, 0x200, 0, 0]) + model.bases_packet([0x300, 0x404, 0, 0])
                 + model.lookahead_packet(0) + model.lookahead_packet(9)
                 + model.descriptor_packet(self.plane._replace(list_beats=3)))
        results, errors = self.run_words(words)
        self.assertEqual([n for n, _ in errors], [5, 10, 11, 12])
        self.assertIn("camera 1", errors[0][1])

        plane = Plane(64, 32, 128, 64, 0, 0)
        image = make_cases.make_image(128, 64, 9)
        corners = make_cases.grid_from(lambda u, v: (4 + 1.7 * u, 3 + 1.6 * v), plane)
        table = make_cases.catmull_rom_table()
        clean, _ = build(image, plane, corners, table)
        bad = model.bases_packet([BASE | 4, 0, 0, 0]) + model.lookahead_packet(0) + [0x0000_0000]
        result, _ = build(image, plane, corners, table, extra=bad)
        self.assertIsNone(result.error)
        self.assertEqual(result.beats, clean.beats)

    def test_workload_blocks(self):
        tiles = list_tool.block_tiles(make_cases.step_corners(5, 8, 2), 16, 512, 288)
        expected = [(5 + c, 8 + r) for r in range(4) for c in range(4) if r < 2 or c < 3]
        self.assertEqual(tiles, expected)
        results = make_cases.run_case(make_cases.workload_case())
        for result in results:
            fetches = [sum(e.fetch for e in record.entries) for record in result.records]
            self.assertLessEqual(max(fetches[1:]), make_cases.DECODE_SAMPLES)
        self.assertEqual(set(fetches[2:]), {make_cases.DECODE_SAMPLES})


if __name__ == "__main__":
    unittest.main()
