# ---------------------------------------------------------------------------
# test_model.py  Checks of the set functions and the cache model
# ---------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cache import Pipeline, ProtectionError, simulate
from setindex import CANDIDATES, LATTICES, TAG_BITS, by_name
from workload import Mapping, Reduction, band_levels, first_decision, level_size, pixel_levels, pixel_quads

import dve_model


def pixel(*blocks):
    """A pixel whose quad covers the given (set, block) lines."""
    sets = [entry[0] for entry in blocks]
    banks = tuple(sets[index % len(sets)] for index in range(4))
    return tuple(blocks), banks


def line(number, pixels):
    return number, [entry[0] for entry in pixels], [entry[1] for entry in pixels]


class SetFunctions(unittest.TestCase):

    def test_block_recovered_from_set_and_tag(self):
        bu = np.arange(1024).repeat(768)
        bv = np.tile(np.arange(768), 1024)
        for candidate in CANDIDATES:
            with self.subTest(candidate=candidate.name):
                set_index = candidate.set_index(bu, bv)
                tag = candidate.tag(bu, bv)
                self.assertLess(int(set_index.max()), 256)
                self.assertLess(int(tag.max()), 1 << TAG_BITS)
                recovered_u, recovered_v = candidate.block(set_index, tag)
                self.assertTrue((recovered_u == bu).all() and (recovered_v == bv).all())

    def test_invalid_code_never_reached(self):
        for candidate in CANDIDATES:
            with self.subTest(candidate=candidate.name):
                self.assertEqual(candidate.tag_fields()[:2], [("v", 9), ("v", 8)])

    def test_quad_lines_in_distinct_sets(self):
        bu = np.arange(1023).repeat(767)
        bv = np.tile(np.arange(767), 1023)
        for candidate in CANDIDATES:
            with self.subTest(candidate=candidate.name):
                quad = [candidate.set_index(bu + du, bv + dv) for du in (0, 1) for dv in (0, 1)]
                for first in range(4):
                    for second in range(first + 1, 4):
                        self.assertFalse((quad[first] == quad[second]).any())


class LatticeSets(unittest.TestCase):

    # Largest block coordinates of each level under the tag codes
    LIMITS = ((1024, 768), (512, 384), (256, 192), (128, 96))

    def test_block_recovered_at_every_level(self):
        for candidate in LATTICES:
            for level, (width, height) in enumerate(self.LIMITS):
                with self.subTest(candidate=candidate.name, level=level):
                    bu = np.arange(width).repeat(height)
                    bv = np.tile(np.arange(height), width)
                    set_index = candidate.set_index(bu, bv, level)
                    tag = candidate.tag(bu, bv, level)
                    self.assertLess(int(set_index.max()), 256)
                    self.assertLess(int(tag.max()), 1 << (TAG_BITS - 2 * level))
                    recovered_u, recovered_v = candidate.block(set_index, tag, level)
                    self.assertTrue((recovered_u == bu).all() and (recovered_v == bv).all())

    def test_level_codes_leave_invalid_free(self):
        # The field above each level's tag is never all ones, as for x3u5
        for candidate in LATTICES:
            for level, (width, height) in enumerate(self.LIMITS):
                tag = candidate.tag(np.arange(width).repeat(height), np.tile(np.arange(height), width), level)
                width_bits = TAG_BITS - 2 * level
                self.assertFalse(((tag >> (width_bits - 2)) == 3).any())

    def test_quad_lines_in_distinct_sets(self):
        bu = np.arange(1023).repeat(767)
        bv = np.tile(np.arange(767), 1023)
        for candidate in LATTICES:
            with self.subTest(candidate=candidate.name):
                quad = [candidate.set_index(bu + du, bv + dv) for du in (0, 1) for dv in (0, 1)]
                for first in range(4):
                    for second in range(first + 1, 4):
                        self.assertFalse((quad[first] == quad[second]).any())

    def test_walk_of_quarter_slope_spreads(self):
        # x3u5 puts every block of this meridian walk in one set
        bv = 375 - 8 * np.arange(8)
        bu = 34 + 2 * np.arange(8)
        self.assertEqual(len(set(by_name("x3u5").set_index(bu, bv).tolist())), 1)
        self.assertEqual(len(set(by_name("k27").set_index(bu, bv).tolist())), 8)


class CacheModel(unittest.TestCase):

    def test_all_hits_run_at_one_per_clock(self):
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], Pipeline(port_a_reuse=True))
        self.assertEqual(results[1].cycles, 1920)
        self.assertEqual(results[1].fills, 0)

    def test_port_a_reads_starve_epoch_refresh(self):
        # Every pixel reads set 5 on port A, so each epoch refresh waits
        # for a stall to free port B.
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], Pipeline(port_conflict="write_wait"))
        self.assertGreater(results[1].stalls["tag_write_queue"], 0)
        self.assertGreater(results[1].cycles, 1920)

    def test_read_meeting_staged_write_holds_one_cycle(self):
        # Every pixel reads set 5, so each refresh meets a read and holds
        # the pixel in the issue stage for exactly one cycle.
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], Pipeline(port_conflict="read_hold"))
        self.assertEqual(results[1].stalls["tag_write_queue"], 0)
        self.assertEqual(results[1].stalls["read_hold"], results[1].tag_writes)
        self.assertEqual(results[1].cycles, 1920 + results[1].tag_writes)

    def test_write_meets_read_six_pixels_behind(self):
        # The allocation of pixel 100 stands in the port B stage while
        # pixel 106 is in the quad stage.
        for other, holds in ((105, 0), (106, 1), (107, 0)):
            pixels = [BACKGROUND] * 1920
            pixels[100] = pixel((5, 1))
            pixels[other] = pixel((5, 1))
            result = simulate([line(0, pixels)])[0]
            self.assertEqual(result.stalls["read_hold"], holds, other)

    def test_elided_read_meets_no_write(self):
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], Pipeline(port_a_reuse=True))
        self.assertGreater(results[1].tag_writes, 0)
        self.assertEqual(results[1].stalls["read_hold"], 0)
        self.assertEqual(results[1].cycles, 1920)

    def test_stage_keep_outlasts_short_runs_of_one_set(self):
        # Set 5 is read by three pixels in a row at most, so a kept write
        # always reaches the macro before the fourth cycle.
        first = pixel((5, 77))
        second = pixel((9, 88))
        pixels = [first, first, first, second, second, second] * 320
        stream = [line(0, pixels), line(1, pixels)]
        held = simulate(stream, Pipeline(port_conflict="read_hold"))[1]
        kept = simulate(stream, Pipeline(port_conflict="stage_keep"))[1]
        self.assertGreater(held.stalls["read_hold"], 0)
        self.assertEqual(kept.stalls["read_hold"], 0)
        self.assertEqual(kept.cycles, 1920)
        self.assertEqual(kept.tag_writes, held.tag_writes)

    def test_stage_keep_holds_after_limit(self):
        # Every pixel reads set 5, so each kept write holds a read after
        # three cycles in the stage.
        same = [pixel((5, 77))] * 1920
        result = simulate([line(0, same), line(1, same)], Pipeline(port_conflict="stage_keep"))[1]
        self.assertEqual(result.stalls["read_hold"], result.tag_writes)

    def test_background_runs_at_one_per_clock(self):
        results = simulate([line(0, [((), ())] * 1920)])
        self.assertEqual(results[0].cycles, 1920)

    def test_first_miss_replays_once(self):
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same)])
        self.assertEqual(results[0].fills, 1)
        self.assertEqual(results[0].replays, 1)

    def test_three_blocks_of_one_set_in_one_epoch_drain(self):
        # Pixels n, n+1 and n+2 need three blocks of set 9 in one epoch.
        pixels = [((), ())] * 10 + [pixel((9, 1)), pixel((9, 2)), pixel((9, 3))] + [((), ())] * 1907
        results = simulate([line(0, pixels)])
        self.assertEqual(results[0].fills, 3)
        self.assertGreater(results[0].stalls["no_free_way"], 0)

    def test_overflow_line_takes_third_block(self):
        pixels = [((), ())] * 10 + [pixel((9, 1)), pixel((9, 2)), pixel((9, 3))] + [((), ())] * 1907
        results = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, overflow_lines=1))
        self.assertEqual(results[0].fills, 3)
        self.assertEqual(results[0].overflows, 1)
        self.assertEqual(results[0].stalls["no_free_way"], 0)

    def test_overflow_line_protected_while_in_use(self):
        # Blocks 3 and 4 both overflow set 9, so block 4 waits for the
        # pixel of block 3 to retire.
        pixels = ([((), ())] * 10 + [pixel((9, 1)), pixel((9, 2)), pixel((9, 3)), pixel((9, 4))]
                  + [((), ())] * 1906)
        results = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, overflow_lines=1))
        self.assertEqual(results[0].fills, 4)
        self.assertGreater(results[0].stalls["no_free_way"], 0)

    def test_borrowed_codes_limit_a_set_to_two_overflow_lines(self):
        # Blocks 3 and 4 of set 9 take the codes of its two ways, so block 5
        # waits although a third overflow line is free.
        pixels = [BACKGROUND] * 1920
        for index in range(5):
            pixels[10 + index] = pixel((9, index + 1))
        own = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, overflow_lines=3))[0]
        borrowed = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, overflow_lines=3,
                                                        overflow_borrows_code=True))[0]
        self.assertEqual(own.stalls["no_free_way"], 0)
        self.assertGreater(borrowed.stalls["no_free_way"], 0)
        self.assertEqual(borrowed.fills, 5)

    def test_allocation_of_lending_way_frees_overflow_line(self):
        # Block 3 overflows set 9 and borrows the code of way 1 (block 2,
        # used last). Long after, block 4 takes way 0 and block 5 way 1,
        # which frees block 3's line, so block 3 misses again.
        pixels = [BACKGROUND] * 1920
        for index, block in ((10, 1), (11, 2), (12, 3), (600, 4), (601, 3), (1200, 5), (1201, 3)):
            pixels[index] = pixel((9, block))
        pipeline = Pipeline(port_a_reuse=True, protection="exact", overflow_lines=1)
        own = simulate([line(0, pixels)], pipeline)[0]
        borrowed = simulate([line(0, pixels)], Pipeline(**{**pipeline.__dict__, "overflow_borrows_code": True}))[0]
        self.assertEqual(own.fills, 5)
        self.assertEqual(borrowed.fills, 6)

    def test_response_order_moves_only_the_timing(self):
        # One new line per pixel, so responses fall due together
        pixels = [pixel((index % 256, index)) for index in range(1920)]
        results = [simulate([line(0, pixels)], Pipeline(port_a_reuse=True, fill_order=order))[0]
                   for order in ("due", "oldest")]
        self.assertEqual(results[0].fills, results[1].fills)
        self.assertNotEqual(results[0].replays, results[1].replays)

    def test_port_b_limits_four_new_lines_per_pixel(self):
        pixels = []
        for index in range(1920):
            base = 4 * (index % 64)
            pixels.append(pixel(*[(base + k, 1000 * index + k) for k in range(4)]))
        results = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, epoch_bits=20))
        self.assertLess(results[0].rate, 0.26)
        self.assertGreater(results[0].stalls["tag_write_queue"], 0)


VECTORS = Pipeline(port_a_reuse=True, protection="vectors", store_limit=254)
BACKGROUND = ((), ())


def late_eviction(pipeline, fill_latency=700):
    """Pixel 255, the last of vector period 0, uses block 1 of set 5, and
    pixel 511 uses block 2. Pixel 512 needs block 3 of set 5 while every
    fill is still outstanding, so pixel 255 is in the window when vector 0
    has been cleared."""
    pixels = [BACKGROUND] * 1920
    pixels[255] = pixel((5, 1))
    pixels[511] = pixel((5, 2))
    pixels[512] = pixel((5, 3))
    slow = Pipeline(**{**pipeline.__dict__, "fill_latency_min": fill_latency,
                       "fill_latency_max": fill_latency})
    stats = {}
    results = simulate([line(0, pixels)], slow, stats=stats)
    return results[0], stats


class VictimVectors(unittest.TestCase):

    def test_all_hits_run_at_one_per_clock_without_tag_writes(self):
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], VECTORS)
        self.assertEqual(results[1].cycles, 1920)
        self.assertEqual(results[0].tag_writes + results[1].tag_writes, 1)

    def test_store_limit_keeps_window_at_256(self):
        result, stats = late_eviction(VECTORS)
        self.assertLessEqual(stats["largest_window"], 256)
        self.assertGreater(result.stalls["store_full"], 0)
        self.assertEqual(result.fills, 3)

    def test_wide_window_evicts_line_in_use(self):
        # With a looser store limit the window passes 256 pixels and the
        # cleared vector no longer covers pixel 255.
        for protection in ("vectors", "epoch-vectors"):
            for limit in (255, 256, 300):
                with self.subTest(protection=protection, store_limit=limit):
                    loose = Pipeline(**{**VECTORS.__dict__, "protection": protection, "store_limit": limit})
                    with self.assertRaisesRegex(ProtectionError, "pixel 512 evicts set 5"):
                        late_eviction(loose)

    def test_epoch_vectors_store_limit_keeps_window_at_256(self):
        result, stats = late_eviction(Pipeline(**{**VECTORS.__dict__, "protection": "epoch-vectors"}))
        self.assertLessEqual(stats["largest_window"], 256)
        self.assertEqual(result.fills, 3)

    def test_recent_way_protected_until_window_empties(self):
        # Blocks 1 and 2 take both ways of set 9; block 3 must wait until
        # every earlier pixel has retired.
        pixels = [BACKGROUND] * 10 + [pixel((9, 1)), pixel((9, 2)), pixel((9, 3))] + [BACKGROUND] * 1907
        results = simulate([line(0, pixels)], VECTORS)
        self.assertEqual(results[0].fills, 3)
        self.assertGreater(results[0].stalls["no_free_way"], 32)

    def test_gated_vectors_free_way_of_retired_period(self):
        # Pixel 10 uses block 1 of set 9 and pixel 300 block 2. Pixel 301
        # needs block 3 while pixel 300 waits for its fill. Two vectors of
        # 256 still protect block 1, but the window no longer holds a pixel
        # of period 0 of the 128-pixel vectors.
        pixels = [BACKGROUND] * 1920
        pixels[10] = pixel((9, 1))
        pixels[300] = pixel((9, 2))
        pixels[301] = pixel((9, 3))
        two = simulate([line(0, pixels)], VECTORS)[0]
        four = simulate([line(0, pixels)], Pipeline(**{**VECTORS.__dict__, "vector_count": 4,
                                                       "vector_period": 128, "vector_gating": True}))[0]
        self.assertGreater(two.stalls["no_free_way"], 0)
        self.assertEqual(four.stalls["no_free_way"], 0)


class EpochVectors(unittest.TestCase):

    def test_stale_epoch_no_longer_aliases(self):
        # Blocks 1 and 2 of set 9 are last used in epoch 0. Pixel 530, in
        # epoch 8, needs block 3 while pixel 529 waits for its fill, so the
        # window holds epoch 8, which the 3-bit field reads as 0.
        pixels = [BACKGROUND] * 1920
        pixels[10] = pixel((9, 1))
        pixels[11] = pixel((9, 2))
        pixels[529] = pixel((20, 4))
        pixels[530] = pixel((9, 3))
        plan = simulate([line(0, pixels)], Pipeline(port_a_reuse=True))[0]
        epoch_vectors = simulate([line(0, pixels)], Pipeline(port_a_reuse=True, protection="epoch-vectors",
                                                             store_limit=254))[0]
        self.assertGreater(plan.stalls["no_free_way"], 0)
        self.assertEqual(epoch_vectors.stalls["no_free_way"], 0)
        self.assertEqual(epoch_vectors.fills, 4)


FLOP_EPOCHS = Pipeline(port_a_reuse=True, protection="epoch-vectors", store_limit=254, epoch_in_flops=True,
                       epoch_shift=4, epoch_bits=5)
PRESENT = Pipeline(port_a_reuse=True, protection="epoch-vectors", store_limit=254, epoch_in_flops=True)


class FlopEpochs(unittest.TestCase):

    def test_alternating_hits_run_at_one_per_clock(self):
        # Two quads of four lines each, in eight sets, alternate at every
        # pixel, so every pixel reads its four sets on port A.
        first = pixel(*[(8 + k, 100 + k) for k in range(4)])
        second = pixel(*[(40 + k, 200 + k) for k in range(4)])
        warm = [first, second] + [BACKGROUND] * 1918
        hits = [first, second] * 960
        results = simulate([line(0, warm), line(1, hits)], PRESENT)
        self.assertEqual(results[1].fills, 0)
        self.assertEqual(results[1].tag_writes, 0)
        self.assertEqual(results[1].cycles, 1920)

    def test_hits_write_no_tag(self):
        same = [pixel((5, 77))] * 1920
        results = simulate([line(0, same), line(1, same)], FLOP_EPOCHS)
        self.assertEqual(results[1].cycles, 1920)
        self.assertEqual(results[0].tag_writes + results[1].tag_writes, 1)

    def test_store_limit_keeps_window_at_256(self):
        result, stats = late_eviction(FLOP_EPOCHS)
        self.assertLessEqual(stats["largest_window"], 256)
        self.assertEqual(result.fills, 3)
        loose = Pipeline(**{**FLOP_EPOCHS.__dict__, "store_limit": 300})
        with self.assertRaisesRegex(ProtectionError, "pixel 512 evicts set 5"):
            late_eviction(loose)

    def test_finer_epoch_frees_way_sooner(self):
        # Pixels 10 and 11 take both ways of set 9 and have retired when
        # pixel 60 needs a third block, while pixel 59 waits for its fill.
        # An epoch of 64 pixels still protects both ways, one of 16 does not.
        pixels = [BACKGROUND] * 1920
        pixels[10] = pixel((9, 1))
        pixels[11] = pixel((9, 2))
        pixels[59] = pixel((20, 4))
        pixels[60] = pixel((9, 3))
        fixed = {"fill_latency_min": 32, "fill_latency_max": 32}
        coarse = Pipeline(**{**FLOP_EPOCHS.__dict__, **fixed, "epoch_shift": 6, "epoch_bits": 3})
        fine = Pipeline(**{**FLOP_EPOCHS.__dict__, **fixed})
        self.assertGreater(simulate([line(0, pixels)], coarse)[0].stalls["no_free_way"], 0)
        self.assertEqual(simulate([line(0, pixels)], fine)[0].stalls["no_free_way"], 0)


class MergedTagWrites(unittest.TestCase):

    def test_writes_to_a_queued_set_share_its_entry(self):
        # Port A reads set 5 at every pixel, so no refresh of set 5 leaves
        # the queue; merged refreshes never fill it.
        same = [pixel((5, 77))] * 1920
        merged = simulate([line(0, same), line(1, same)], Pipeline(merge_tag_writes=True, port_conflict="write_wait"))
        self.assertEqual(merged[1].stalls["tag_write_queue"], 0)
        self.assertEqual(merged[1].cycles, 1920)


def ramp(steps, span=64):
    """u coordinates, in sixteenths, that advance by each step in turn for
    span pixels."""
    values = [0]
    for step in steps:
        for _ in range(span):
            values.append(values[-1] + int(round(16 * step)))
    return np.array(values[1:], dtype=np.int64)


class ReducedSources(unittest.TestCase):

    LEVELS = Reduction("pixel", limit=1.0, levels=3, span=8, mode="blocked", hysteresis=0.8)

    def test_levels_follow_span_step(self):
        ub = ramp((0.5, 1.5, 3.0, 12.0))
        inside = np.ones(len(ub), dtype=bool)
        levels = pixel_levels(inside, ub, np.zeros_like(ub), 2048, self.LEVELS)
        self.assertEqual(levels[:64].tolist(), [0] * 64)
        self.assertEqual(levels[80:128].tolist(), [1] * 48)
        self.assertEqual(levels[144:192].tolist(), [2] * 48)
        self.assertEqual(levels[208:256].tolist(), [3] * 48)

    def test_hysteresis_holds_level(self):
        ub = ramp((1.5, 0.9, 1.1, 0.9, 1.1), span=16)
        inside = np.ones(len(ub), dtype=bool)
        held = pixel_levels(inside, ub, np.zeros_like(ub), 2048, self.LEVELS)
        plain = pixel_levels(inside, ub, np.zeros_like(ub), 2048, Reduction(**{**self.LEVELS.__dict__,
                                                                             "hysteresis": 1.0}))
        self.assertEqual(set(held[24:].tolist()), {1})
        self.assertEqual(set(plain[24:].tolist()), {0, 1})

    def test_line_starts_at_carried_level(self):
        # A step of 2.5 texels takes level 2 at the first decision, pixel 16
        ub = ramp((2.5,), span=128)
        inside = np.ones(len(ub), dtype=bool)
        inside[:4] = False
        cold = pixel_levels(inside, ub, np.zeros_like(ub), 2048, self.LEVELS)
        carried = pixel_levels(inside, ub, np.zeros_like(ub), 2048, self.LEVELS, start=2)
        self.assertEqual(first_decision(inside, self.LEVELS), 16)
        self.assertEqual(set(cold[:16].tolist()), {0})
        self.assertEqual(set(carried[:16].tolist()), {2})
        self.assertEqual(cold[16:].tolist(), carried[16:].tolist())

    def test_background_restarts_nothing(self):
        ub = ramp((3.0,), span=48)
        inside = np.ones(len(ub), dtype=bool)
        inside[:8] = False
        levels = pixel_levels(inside, ub, np.zeros_like(ub), 2048, self.LEVELS)
        self.assertEqual(levels[:24].tolist(), [0] * 24)
        self.assertEqual(levels[24], 2)

    def test_band_levels_rise_toward_poles(self):
        mapping = Mapping(2048, 1024, 0.3, 1024.0)
        levels = band_levels(mapping, Reduction("latitude", limit=1.0, levels=3))
        self.assertEqual(len(levels), 512)
        self.assertEqual(levels[255], 0)
        self.assertEqual(levels[0], 3)
        self.assertEqual(levels[511], 3)
        self.assertTrue((np.diff(levels[:256]) <= 0).all())
        self.assertTrue((np.diff(levels[256:]) >= 0).all())
        self.assertEqual(levels.tolist(), levels[::-1].tolist())

    def test_quad_lines_in_distinct_sets(self):
        rng = np.random.default_rng(5)
        count = 4000
        ub = rng.integers(0, 16 * 2048, count)
        vb = rng.integers(0, 16 * 1023, count)
        inside = rng.random(count) < 0.9
        mapping = Mapping(2048, 1024, 0.3, 1024.0)
        reductions = (Reduction(), self.LEVELS, Reduction("latitude", limit=0.5, levels=3))
        for reduction in reductions:
            with self.subTest(kind=reduction.kind):
                bands = band_levels(mapping, reduction) if reduction.kind == "latitude" else None
                pixels, reads = pixel_quads(inside, ub, vb, mapping, by_name("x3u5"), reduction, "bank", bands)
                for index in range(count):
                    if not inside[index]:
                        self.assertEqual((pixels[index], reads[index]), ((), ()))
                        continue
                    sets = [set_index for set_index, _ in pixels[index]]
                    self.assertEqual(len(sets), len(set(sets)))
                    self.assertEqual(set(sets), set(reads[index]))

    def test_level_sizes_are_multiples_of_four(self):
        self.assertEqual([level_size(1080, level) for level in range(4)], [1080, 540, 272, 136])
        self.assertEqual([level_size(2048, level) for level in range(4)], [2048, 1024, 512, 256])

    def test_level_quads_match_reference(self):
        # Columns from 0 cross the wrap of the biased column at every level
        # above 0, and the last rows meet the clamp of each level.
        config = SimpleNamespace(width=1920, height=1080, width4=480, height4=270)
        mapping = Mapping(1920, 1080, 0.3, 1080.0)
        ub = ramp((0.25, 0.75, 1.5, 3.0, 6.0, 3.0, 1.5, 0.75))
        for row in (0, 5, 301, 1078, 1079):
            vb = np.full(len(ub), 16 * row + 7, dtype=np.int64)
            inside = np.ones(len(ub), dtype=bool)
            levels = pixel_levels(inside, ub, vb, 1920, self.LEVELS)
            pixels, _ = pixel_quads(inside, ub, vb, mapping, by_name("x3u5"), self.LEVELS, "bank")
            self.assertEqual(set(levels.tolist()), {0, 1, 2, 3})
            for index, pixel_lines in enumerate(pixels):
                quad = dve_model.level_quad(config, int(ub[index]), int(vb[index]), int(levels[index]))
                expected = {(levels[index] << 20) | ((v >> 1) << 10) | (u >> 1)
                            for u in (quad["u0"], quad["u1"]) for v in (quad["v0"], quad["v1"])}
                self.assertEqual({line_id for _, line_id in pixel_lines}, expected)

    def test_line_carries_its_level(self):
        # A level-1 block and the level-0 block of the same coordinates are
        # different lines.
        mapping = Mapping(2048, 1024, 0.3, 1024.0)
        ub = ramp((0.5, 1.5))
        vb = np.full(len(ub), 16 * 300, dtype=np.int64)
        inside = np.ones(len(ub), dtype=bool)
        levels = pixel_levels(inside, ub, vb, 2048, self.LEVELS)
        pixels, _ = pixel_quads(inside, ub, vb, mapping, by_name("x3u5"), self.LEVELS, "bank")
        for index, pixel_lines in enumerate(pixels):
            for _, line_id in pixel_lines:
                self.assertEqual(line_id >> 20, levels[index])
                v0 = (16 * 300 - 8 * ((1 << levels[index]) - 1)) >> levels[index] >> 4
                self.assertIn((line_id >> 10) & 0x3FF, {v0 >> 1, (v0 + 1) >> 1})
        self.assertEqual(set(levels.tolist()), {0, 1})

    def test_latitude_rows_read_decimated_columns(self):
        # Row 2 lies next to the south pole and row 512 on the equator.
        mapping = Mapping(2048, 1024, 0.3, 1024.0)
        reduction = Reduction("latitude", limit=1.0, levels=3)
        bands = band_levels(mapping, reduction)
        ub = np.array([16 * 1601, 16 * 1601], dtype=np.int64)
        vb = np.array([16 * 2, 16 * 512], dtype=np.int64)
        inside = np.ones(2, dtype=bool)
        pixels, _ = pixel_quads(inside, ub, vb, mapping, by_name("x3u5"), reduction, "bank", bands)
        polar = {line_id & 0x3FF for _, line_id in pixels[0]}
        equator = {line_id & 0x3FF for _, line_id in pixels[1]}
        # Level 3 takes 56 sixteenths off ub, so u0 is 199 and u1 200
        self.assertEqual(polar, {99, 100})
        self.assertEqual(equator, {800, 801})

if __name__ == "__main__":
    unittest.main()
