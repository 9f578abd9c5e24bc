# ===========================================================================
# test_model.py  Unit tests of the reference model and generator
# ===========================================================================

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from zuera_model import (
    GEOM_RESET, Config, Model, Record, decode_entry, fail, map_nibble, marker, run)


def thresh(swd, csl, adj):
    return adj << 16 | csl << 8 | swd


def kinds(entries):
    return [decode_entry(entry)["kind"] for entry in entries]


# ---------------------------------------------------------------------------
# Records and mapper
# ---------------------------------------------------------------------------

class RecordTest(unittest.TestCase):

    def test_record_words(self):
        self.assertEqual(fail(1, 1, 1, 1), 0x0001_0004_0001_0011)
        self.assertEqual(marker(0xBEEF), 0xBEEF_0000_0000_0002)

        record = Record(fail(3, 0x2A5C3, 0x1B7, 0x8421))
        self.assertEqual((record.opcode, record.bank, record.row, record.column, record.mask),
                         (1, 3, 0x2A5C3, 0x1B7, 0x8421))
        self.assertEqual(Record(marker(0x1234)).tag, 0x1234)

    def test_out_of_range_fields(self):
        with self.assertRaises(ValueError):
            fail(16, 0, 0, 1)
        with self.assertRaises(ValueError):
            fail(0, 1 << 18, 0, 1)
        with self.assertRaises(ValueError):
            marker(0x10000)

    def test_illegal_opcode(self):
        with self.assertRaises(ValueError):
            run(Config(), [fail(0, 0, 0, 1) & ~0xF | 3])

    def test_reserved_bits_ignored(self):
        records = [fail(2, 0x11111, 0x2A2, 0xF0F0), marker(7)]
        noisy = [records[0] | 0xA5 << 8 | 0xC << 44, records[1] | 0x0000_ABCD_EF01_2340]
        self.assertEqual(run(Config(), records).entries, run(Config(), noisy).entries)


class MapperTest(unittest.TestCase):

    def test_reset_geometry(self):
        place = map_nibble(Config(), 3, 0x2A5C3, 0x1B7, 0xB)
        self.assertEqual(place, (234, 109, 30, 1, 3, True))

    def test_odd_column_of_last_mat_wraps(self):
        place = map_nibble(Config(), 2, 0x3FFFF, 0x001, 0x1)
        self.assertEqual(place.stripe, 16)
        self.assertEqual(place.side, 1)

    def test_unmapped_bounds(self):
        swd_wide = Config(geom=gen_cases.geom(12, 7, 15, 3, 5, 5))
        self.assertFalse(map_nibble(swd_wide, 8, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(swd_wide, 7, 0x3FFFF, 0, 1).mapped)

        csl_wide = Config(geom=gen_cases.geom(12, 6, 15, 3, 5, 6))
        self.assertFalse(map_nibble(csl_wide, 12, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(csl_wide, 11, 0, 0x3FF, 1).mapped)

        stripe_wide = Config(geom=gen_cases.geom(12, 6, 15, 4, 5, 5))
        self.assertFalse(map_nibble(stripe_wide, 8, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(stripe_wide, 7, 0x3FFFF, 1, 1).mapped)

        four_lane_reset = Config(lanes=2, geom=GEOM_RESET[4])
        self.assertFalse(map_nibble(four_lane_reset, 8, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(four_lane_reset, 7, 0x3FFFF, 0x3FF, 1).mapped)
        self.assertTrue(map_nibble(Config(lanes=4), 8, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(Config(lanes=2), 8, 0, 0, 1).mapped)
        self.assertTrue(map_nibble(Config(lanes=2), 15, 0x3FFFF, 0x3FF, 1).mapped)

    def test_unmapped_bits_are_residual(self):
        cfg = Config(thresh=thresh(0, 0, 0), geom=gen_cases.geom(12, 7, 15, 3, 5, 5))
        result = run(cfg, [fail(8, 0x00100, 0x010, 0x00F1)])
        self.assertEqual(result.entries, [0x8000_0000_0000_0000 | 8 << 58 | 0x100 << 40 | 0x10 << 30 | 0x00F1])
        self.assertEqual(result.counters["UNMAPPED"], 2)
        self.assertEqual(result.counters["UNIT_ENTRIES"], 0)


# ---------------------------------------------------------------------------
# Fold decision
# ---------------------------------------------------------------------------

class FoldTest(unittest.TestCase):

    def test_swd_fold(self):
        model = Model(Config(thresh=thresh(3, 100, 100)))
        for record in (fail(1, 0x01000, 0, 0x0001),
                       fail(1, 0x01000, 64, 0x0002),
                       fail(1, 0x01000, 128, 0x0001),
                       fail(1, 0x01FFF, 192, 0x000F)):
            model.take(record)
        result = model.result()
        self.assertEqual(result.entries, [
            0x4220_8482_0400_0000,
            0x8410_0000_0000_0001,
            0x8410_0010_0000_0002,
        ])

        lane = model.lane_for(0)
        self.assertEqual(lane.swd_count(0, 65), 255)
        self.assertEqual([lane.csl_count(0, csl) for csl in (32, 34, 36, 38)], [1, 1, 1, 0])
        self.assertEqual(lane.side_counts(0, 8), (3, 0))

    def test_csl_fold(self):
        model = Model(Config(thresh=thresh(100, 4, 100)))
        for record in (fail(0, 0x00000, 0x0A0, 0x0003),
                       fail(0, 0x05000, 0x0A2, 0x0006),
                       fail(0, 0x09000, 0x0BE, 0x0001)):
            model.take(record)
        result = model.result()
        self.assertEqual(kinds(result.entries), ["unit", "cell"])
        self.assertEqual(result.entries[0], 0x4402_80A0_0000_0000)
        self.assertEqual(model.lane_for(0).swd_count(0, 9), 0)

    def test_stripe_fold(self):
        model = Model(Config(thresh=thresh(100, 100, 2)))
        for record in (fail(0, 0x18000, 0x010, 0x0003),
                       fail(0, 0x10000, 0x031, 0x0001),
                       fail(0, 0x10001, 0x033, 0x0001),
                       fail(0, 0x18001, 0x012, 0x0001),
                       fail(0, 0x20000, 0x001, 0x0001)):
            model.take(record)
        result = model.result()
        self.assertEqual(kinds(result.entries), ["unit", "cell", "cell", "cell"])
        self.assertEqual(result.entries[0], 0x4808_0020_C000_0000)
        self.assertEqual(decode_entry(result.entries[3])["row"], 0x20000)
        self.assertEqual(model.lane_for(0).side_counts(0, 3), (255, 255))

    def test_swd_and_csl_fold_together(self):
        result = run(Config(thresh=thresh(2, 2, 100)), [fail(4, 0x3F000, 0x3FE, 0x0030)])
        self.assertEqual(result.entries, [0x569F_93E9_D000_0000])

    def test_unit_room_low(self):
        model = Model(Config(thresh=thresh(3, 100, 2)))
        model.take(fail(1, 0x01000, 0, 0x0001))
        model.take(fail(1, 0x01000, 64, 0x0001))
        model.take(fail(1, 0x01000, 128, 0x0001), room=False)
        lane = model.lane_for(0)
        self.assertEqual(lane.swd_count(0, 65), 2)
        self.assertEqual(model.result().counters["UNIT_ENTRIES"], 0)

        model.take(fail(1, 0x01000, 192, 0x0001))
        self.assertEqual(lane.swd_count(0, 65), 255)
        self.assertEqual(kinds(model.result().entries), ["unit", "cell", "cell", "cell"])

        # Stripe 9 side 1 reaches T_adj with room low and is written T_adj - 1
        model.take(fail(1, 0x08000, 0x000, 0x0003))
        model.take(fail(1, 0x00000, 0x001, 0x0003), room=False)
        self.assertEqual(lane.side_counts(0, 9), (2, 1))

    def test_room_callable_per_record(self):
        records = [fail(1, 0x01000, 64 * index, 0x0001) for index in range(4)]
        result = run(Config(thresh=thresh(3, 100, 100)), records, unit_room=lambda index, nibble: index != 2)
        self.assertEqual(kinds(result.entries), ["unit", "cell", "cell", "cell"])

    def test_threshold_zero_acts_as_one(self):
        result = run(Config(thresh=thresh(0, 0, 0)), [fail(0, 0, 0, 0x0001), fail(0, 0x08000, 0x021, 0x0001)])
        first = decode_entry(result.entries[0])
        self.assertEqual((first["swd_folded"], first["csl_folded"], first["stripe_folded"]), (1, 1, 0))
        self.assertEqual(result.counters["UNIT_ENTRIES"], 2)
        self.assertEqual(result.counters["CELL_ENTRIES"], 0)

    def test_threshold_255_acts_as_254(self):
        model = Model(Config(thresh=thresh(255, 255, 255)))
        for index in range(63):
            model.take(fail(0, index, (index % 32) << 5, 0x000F))
        self.assertEqual(model.lane_for(0).swd_count(0, 0), 252)
        self.assertEqual(model.result().counters["UNIT_ENTRIES"], 0)

        model.take(fail(0, 63, 0, 0x0003))
        result = model.result()
        self.assertEqual(result.counters["UNIT_ENTRIES"], 1)
        self.assertEqual(decode_entry(result.entries[0])["swd_folded"], 1)
        self.assertEqual(model.lane_for(0).side_counts(0, 0), (254, 0))

    def test_stripe_side_saturates_at_254(self):
        model = Model(Config(thresh=thresh(64, 64, 16)))
        for index in range(300):
            row = (index % 8) << 12 | index
            column = ((index * 5) % 32) << 5 | (2 * (index // 8)) % 32
            model.take(fail(0, row, column, 1 << (index % 4)))
        lane = model.lane_for(0)
        self.assertEqual(lane.side_counts(0, 0), (254, 0))
        self.assertEqual(model.result().counters["CELL_ENTRIES"], 300)
        self.assertEqual(model.result().counters["UNIT_ENTRIES"], 0)

        # Side 1 of stripe 0 is fed by odd columns of the last mat
        for index in range(16):
            model.take(fail(0, 0x38000 | (index % 8) << 12 | index, (index << 5) | 1, 0x0001))
        result = model.result()
        self.assertEqual(result.counters["CELL_ENTRIES"], 315)
        self.assertEqual(result.counters["UNIT_ENTRIES"], 1)
        self.assertEqual(decode_entry(result.entries[0])["stripe_folded"], 1)
        self.assertEqual(decode_entry(result.entries[0])["stripe"], 0)

        model.take(fail(0, 0x00123, 0x040, 0x0001))
        self.assertEqual(model.result().counters["CELL_ENTRIES"], 315)

    def test_inactive_lanes_ignored(self):
        high = thresh(100, 100, 100)
        result = run(Config(lane_en=0x5, thresh=high), [fail(0, 0, 0, 0xFFFF), fail(0, 0, 2, 0x00F0)])
        self.assertEqual([decode_entry(entry)["mask"] for entry in result.entries], [0x0F0F])
        self.assertEqual(result.counters["RECORDS"], 2)
        self.assertEqual(result.counters["CELL_ENTRIES"], 1)

        result = run(Config(lanes=2, lane_en=0x1, thresh=high), [fail(0, 0, 0, 0xFFFF)])
        self.assertEqual(decode_entry(result.entries[0])["mask"], 0x00FF)

    def test_lanes_count_apart_and_fold_in_nibble_order(self):
        model = Model(Config(thresh=thresh(2, 100, 100)))
        model.take(fail(0, 0, 0, 0x1000))
        model.take(fail(0, 0, 2, 0x0001))
        self.assertEqual(model.result().counters["UNIT_ENTRIES"], 0)

        model.take(fail(0, 0, 4, 0x1001))
        units = [decode_entry(entry) for entry in model.result().entries if entry >> 62 == 1]
        self.assertEqual([unit["nibble"] for unit in units], [0, 3])


# ---------------------------------------------------------------------------
# Steps and counters
# ---------------------------------------------------------------------------

class StepTest(unittest.TestCase):

    def test_marker_entry_and_step_order(self):
        records = [
            fail(0, 0x00000, 0, 0x0001),
            fail(0, 0x00001, 2, 0x0001),
            marker(0x1234),
            fail(5, 0x00000, 0, 0x0100),
        ]
        result = run(Config(thresh=thresh(2, 100, 100)), records)
        self.assertEqual(len(result.steps), 2)
        self.assertEqual(kinds(result.steps[0]), ["unit", "cell", "marker"])
        self.assertEqual(result.steps[0][2], 0xC000_0000_0000_1234)
        self.assertEqual(kinds(result.steps[1]), ["cell"])
        self.assertEqual(result.entries, result.steps[0] + result.steps[1])
        self.assertEqual(result.counters["MARKERS"], 1)
        self.assertEqual(result.counters["SKIPPED_MARKERS"], 0)

    def test_counters_wrap_or_saturate(self):
        model = Model(Config())
        model.counters.update(RECORDS=0xFFFF_FFFF, CELL_ENTRIES=0xFFFF, UNMAPPED=0xFFFF, LOST_CELLS=0xFFFE)
        model.bump("RECORDS")
        model.bump("CELL_ENTRIES")
        model.bump("UNMAPPED")
        model.bump("LOST_CELLS", 4)
        self.assertEqual(model.counters["RECORDS"], 0)
        self.assertEqual(model.counters["CELL_ENTRIES"], 0)
        self.assertEqual(model.counters["UNMAPPED"], 0xFFFF)
        self.assertEqual(model.counters["LOST_CELLS"], 0xFFFF)


# ---------------------------------------------------------------------------
# Two lanes
# ---------------------------------------------------------------------------

class LanesTwoTest(unittest.TestCase):

    def stream(self, seed):
        rng = random.Random(seed)
        rows = [rng.randrange(1 << 18) for _ in range(16)]
        columns = [rng.randrange(1024) for _ in range(24)]
        records = []
        for index in range(1500):
            if index % 300 == 299:
                records.append(marker(index))
            records.append(fail(rng.randrange(8), rng.choice(rows), rng.choice(columns), rng.getrandbits(16) | 1))
        return records

    def test_split_memories_give_the_same_output(self):
        records = self.stream(2)
        for four_lanes, two_lanes in ((0xF, 0x3), (0x3, 0x1), (0xC, 0x2)):
            wide = run(Config(lanes=4, lane_en=four_lanes, thresh=thresh(40, 24, 6)), records)
            split = run(Config(lanes=2, lane_en=two_lanes, thresh=thresh(40, 24, 6), geom=GEOM_RESET[4]), records)
            self.assertEqual(wide.entries, split.entries)
            self.assertEqual(wide.counters, split.counters)
            self.assertGreater(wide.counters["UNIT_ENTRIES"], 20)
            self.assertEqual(wide.counters["UNMAPPED"], 0)

    def test_split_memory_layout(self):
        model = Model(Config(lanes=2, thresh=thresh(1, 100, 100)))
        model.take(fail(0, 0x0A000, 0, 0x0010))
        lane = model.lanes[0]
        self.assertEqual(lane.memory[0][4 * (128 + 1) + 1], 255)
        self.assertEqual(lane.memory[0][4 * 1 + 1], 0)
        self.assertEqual(lane.memory[1][4 * 128], 1)
        self.assertEqual(lane.memory[1][4 * (128 + 96) + 2], 1)

    def test_reset_geometry_maps_sixteen_banks(self):
        cfg = Config(lanes=2)
        self.assertEqual(cfg.geom, 0x462F5D)
        self.assertEqual(map_nibble(cfg, 15, 0x3FFFF, 0x3FE, 1), (511, 255, 63, 0, 1, True))
        self.assertEqual(map_nibble(cfg, 8, 0, 0, 1), (256, 128, 32, 0, 1, True))
        for bank in range(16):
            swds = {map_nibble(cfg, bank, row << 13, 0, 1).swd for row in range(32)}
            csls = {map_nibble(cfg, bank, 0, column << 6, 1).csl for column in range(16)}
            stripes = {map_nibble(cfg, bank, mat << 15, 0, 1).stripe for mat in range(8)}
            self.assertEqual(swds, set(range(32 * bank, 32 * bank + 32)))
            self.assertEqual(csls, set(range(16 * bank, 16 * bank + 16)))
            self.assertEqual(stripes, set(range(4 * bank, 4 * bank + 4)))

        # Four stripes per bank: mats 4 apart share a stripe, and side 1 of
        # mat 3 wraps to stripe 0 of the bank
        self.assertEqual(map_nibble(cfg, 5, 1 << 15, 0, 1).stripe, map_nibble(cfg, 5, 5 << 15, 0, 1).stripe)
        self.assertEqual(map_nibble(cfg, 5, 3 << 15, 1, 1).stripe, 20)

    def test_full_load_across_bank_eight(self):
        case = gen_cases.case_bank_boundary()
        gen_cases.check_queue(case)
        self.assertEqual(case.cfg.geom, GEOM_RESET[2])
        self.assertEqual((case.result.counters["UNMAPPED"], case.queue.lost_cells), (0, 0))

        old = gen_cases.Case("old", Config(lanes=2, geom=GEOM_RESET[4]), case.stream, exact=False)
        gen_cases.run_case_model(old)
        gen_cases.check_queue(old)
        self.assertGreater(old.queue.lost_cells, 500)


    def test_limits_of_one_half(self):
        cfg = Config(lanes=2, geom=gen_cases.geom(0, 10, 10, 7, 0, 10))
        self.assertTrue(map_nibble(cfg, 0, 63 << 10 | 511, 382, 1).mapped)
        self.assertTrue(map_nibble(cfg, 0, 62 << 10 | 511, 383, 1).mapped)
        self.assertFalse(map_nibble(cfg, 0, 512, 0, 1).mapped)
        self.assertFalse(map_nibble(cfg, 0, 0, 384, 1).mapped)
        self.assertFalse(map_nibble(cfg, 0, 63 << 10, 1, 1).mapped)
        self.assertTrue(map_nibble(Config(lanes=4, geom=cfg.geom), 0, 63 << 10 | 512, 384, 1).mapped)

    def test_nibble_fold_leaves_the_other_nibble(self):
        cfg = Config(lanes=2, thresh=thresh(6, 100, 100))
        result = run(cfg, [fail(0, 0, 0, 0x000F), fail(0, 1, 2, 0x0033), fail(0, 2, 4, 0x0011)])
        self.assertEqual(result.outcomes["filtered"], 1)
        self.assertEqual(kinds(result.entries), ["unit", "cell", "cell", "cell"])
        self.assertEqual(decode_entry(result.entries[0])["nibble"], 0)
        self.assertEqual([decode_entry(entry)["mask"] for entry in result.entries[1:]], [0x000F, 0x0030, 0x0010])


class TwoLaneCaseTest(unittest.TestCase):

    def test_lane_variants_change_the_pair_cases(self):
        for build in (gen_cases.case_forward, gen_cases.case_nibble_fold):
            case = build(2)
            words = case.stream.words()
            entries = run(case.cfg, words).entries
            self.assertEqual(gen_cases.variant_entries(case.cfg, words, gen_cases.Lane), entries)
            for lane_class in (gen_cases.SharedLane, gen_cases.CrossForwardLane):
                self.assertNotEqual(gen_cases.variant_entries(case.cfg, words, lane_class), entries)

    def test_two_lane_files(self):
        with tempfile.TemporaryDirectory() as directory:
            for build in gen_cases.TWO_LANE_CASES:
                case = build(2)
                if case.result is None:
                    gen_cases.run_case_model(case)
                gen_cases.check_queue(case)
                gen_cases.write_case(case, directory)
                self.assertEqual(case.cfg.lanes, 2)
                with open(os.path.join(directory, case.name + ".cfg.hex")) as handle:
                    lines = handle.read().splitlines()
                self.assertEqual(lines[0], gen_cases.HEADER_TWO_LANES)
                self.assertEqual(int(lines[1], 16) & 0x3, 0x3 if case.name != "x4" else 0x1)
            self.assertEqual(len(os.listdir(directory)), 4 * len(gen_cases.TWO_LANE_CASES))


# ---------------------------------------------------------------------------
# Generator
# ---------------------------------------------------------------------------

class GeneratorTest(unittest.TestCase):

    def write_all(self, directory):
        for build in gen_cases.CASES:
            case = build()
            if case.result is None:
                gen_cases.run_case_model(case)
            gen_cases.check_queue(case)
            gen_cases.write_case(case, directory)

    def test_files_are_deterministic_and_consistent(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            self.write_all(first)
            self.write_all(second)
            names = sorted(os.listdir(first))
            self.assertEqual(names, sorted(os.listdir(second)))
            self.assertEqual(len(names), 4 * len(gen_cases.CASES))
            for name in names:
                with open(os.path.join(first, name)) as one, open(os.path.join(second, name)) as two:
                    self.assertEqual(one.read(), two.read(), name)

            for build in gen_cases.CASES:
                base = os.path.join(first, build().name)
                words = {}
                for kind in ("cfg", "rec", "exp", "cnt"):
                    with open("%s.%s.hex" % (base, kind)) as handle:
                        lines = handle.read().splitlines()
                    self.assertEqual(lines[0], gen_cases.HEADER)
                    words[kind] = [int(line, 16) for line in lines[1:]]
                self.assertEqual(len(words["cfg"]), 8)
                self.assertEqual(len(words["cnt"]), 8)
                self.assertEqual(len(words["rec"]), words["cfg"][3])
                self.assertEqual(len(words["exp"]), words["cfg"][4])
                self.assertLessEqual(len(words["rec"]), 6000)

    def test_queue_check_fails_when_the_cell_list_overflows(self):
        case = gen_cases.case_overflow()
        case.exact = True
        with self.assertRaises(AssertionError):
            gen_cases.check_queue(case)

    def test_stale_lane_without_delay_matches_model(self):
        case = gen_cases.case_forward()
        words = case.stream.words()
        self.assertEqual(gen_cases.stale_entries(case.cfg, words, 0), run(case.cfg, words).entries)
        self.assertNotEqual(gen_cases.stale_entries(case.cfg, words, 1), run(case.cfg, words).entries)


if __name__ == "__main__":
    unittest.main()
