"""Unit tests of the RXU reference model and the comparison script."""

import contextlib
import filecmp
import io
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.path.join(ROOT, "build", "model")
sys.path.insert(0, HERE)
sys.path.insert(0, CASES_DIR)

import compare  # noqa: E402
import gen_cases  # noqa: E402
import rxu_model as m  # noqa: E402
from rxu_model import Desc, Disable, Drain, Early, LateCopy, Packet  # noqa: E402

CASE_NAMES = ("workload", "ooo", "conflict", "backpressure", "errors")


def scratch_dir():
    os.makedirs(SCRATCH, exist_ok=True)
    return tempfile.TemporaryDirectory(dir=SCRATCH)


def desc(tag, head=0, threshold=1, base=0, slots_log2=6, pitch_log2=5, stride=1, node=3):
    return Desc(tag=tag, base=base, slots_log2=slots_log2, pitch_log2=pitch_log2, stride=stride,
                node=node, threshold=threshold, head=head)


def run(records):
    for index, record in enumerate(records):
        record.index = index
    return m.run_case(records)


def tag_word(result, tag):
    return result.expectation()[2 + tag]


def error(result, lane, kind):
    return result.errors[lane][kind]


class FlitFormat(unittest.TestCase):
    def test_header_fields(self):
        word = m.header(tag=0xA5, seq=0x1234, length=7)
        self.assertEqual(word & 0xFF, 0xA5)
        self.assertEqual((word >> 8) & 0xFFFF, 0x1234)
        self.assertEqual((word >> 24) & 0x3F, 7)
        self.assertEqual(word >> 30, (0x1234 << 18) | (0xA5 << 10) | 0x2A5)

    def test_payload_words(self):
        data = m.flit_data(tag=0x0C, seq=0xBEEF, length=9, k=3)
        for w in range(8):
            self.assertEqual((data >> (32 * w)) & 0xFFFFFFFF, (0xBEEF << 16) | (0x0C << 8) | (3 << 3) | w)
        head = m.flit_data(tag=0x0C, seq=0xBEEF, length=9, k=0)
        self.assertEqual(head & ((1 << 64) - 1), m.header(0x0C, 0xBEEF, 9))
        self.assertEqual((head >> 64) & 0xFFFFFFFF, (0xBEEF << 16) | (0x0C << 8) | 2)

    def test_address_wraps_the_scratchpad(self):
        fields = desc(0, base=0x3FF0, slots_log2=6, pitch_log2=7, stride=4)
        self.assertEqual(m.word_address(fields, seq=65, k=3), (0x3FF0 + 1 * 128 + 12) % (1 << 14))
        self.assertEqual(m.word_address(fields, seq=1, k=3), m.word_address(fields, seq=65, k=3))

    def test_digest_term(self):
        data = (1 << 192) | (2 << 128) | (4 << 64) | 8
        self.assertEqual(m.fold(data), 15)
        self.assertEqual(m.digest_term(3, data), 15 ^ ((3 * 0x9E3779B97F4A7C15) % (1 << 64)))

    def test_record_round_trip(self):
        records = [desc(200, head=0xFFFE, threshold=64, base=0x3FFF, slots_log2=12, pitch_log2=13,
                        stride=0x3FFF, node=127),
                   Packet(link=3, tag=255, seq=0xFFFF, length=63, gap=0xFFFF, nocredit=1),
                   Drain(), Disable(tag=9)]
        decoded = [m.decode(m.encode(record), index) for index, record in enumerate(records)]
        for index, (record, back) in enumerate(zip(records, decoded)):
            record.index = index
            self.assertEqual(record, back)
        self.assertIsNone(m.decode(0, 4))
        with self.assertRaises(m.CaseError):
            m.encode(Packet(link=4, tag=0, seq=0, length=4))


class Behaviour(unittest.TestCase):
    def test_single_packet(self):
        result = run([desc(4, head=10), Packet(link=1, tag=4, seq=10, length=5)])
        self.assertEqual(result.writes, 5)
        base = desc(4, head=10)
        expected = sum(m.digest_term(m.word_address(base, 10, k), m.flit_data(4, 10, 5, k))
                       for k in range(5)) % (1 << 64)
        self.assertEqual(result.digest, expected)
        self.assertEqual(tag_word(result, 4), (1 << 63) | (11 << 32) | 65)
        self.assertEqual(result.hazards, [])

    def test_digest_ignores_packet_order(self):
        first = run([desc(4), Packet(0, 4, 0, 6), Packet(1, 4, 1, 9)])
        second = run([desc(4), Packet(1, 4, 1, 9), Packet(0, 4, 0, 6)])
        self.assertEqual(first.digest, second.digest)
        self.assertEqual(first.expectation(), second.expectation())

    def test_out_of_order_fills_gap(self):
        records = [desc(4, head=0)]
        records += [Packet(link=seq % 4, tag=4, seq=seq, length=4) for seq in (3, 1, 2, 0, 5)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 4)
        self.assertEqual(result.tags[4].bitmap, 1 << 5)
        self.assertEqual(tag_word(result, 4) & 0xFFFFFFFF, 68)

    def test_sequence_wraps(self):
        records = [desc(4, head=0xFFFE)] + [Packet(0, 4, seq, 4) for seq in (0xFFFE, 0xFFFF, 0, 1)]
        result = run(records)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 2)
        self.assertEqual(result.hazards, [])

    def test_illegal_lengths(self):
        records = [desc(4)] + [Packet(link, 4, 0, length, nocredit=1)
                               for link, length in zip((0, 1, 2, 3, 3), (0, 1, 3, 33, 63))]
        result = run(records)
        self.assertEqual([error(result, lane, m.ERR_LENGTH) for lane in range(4)], [1, 1, 1, 2])
        self.assertEqual(result.writes, 0)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 0)
        self.assertEqual(result.hazards, [])

    def test_disabled_and_never_enabled(self):
        records = [desc(4), Drain(), Disable(4), Packet(2, 4, 0, 4, nocredit=1), Packet(1, 9, 0, 4, nocredit=1)]
        result = run(records)
        self.assertEqual(error(result, 2, m.ERR_DISABLED), 1)
        self.assertEqual(error(result, 1, m.ERR_DISABLED), 1)
        self.assertEqual(tag_word(result, 9), 1 << 63)
        self.assertEqual(result.writes, 0)
        self.assertEqual(result.hazards, [])

    def test_behind_after_drain(self):
        records = [desc(4, head=100), Packet(0, 4, 100, 4), Packet(0, 4, 101, 4), Drain(),
                   Packet(3, 4, 100, 4, nocredit=1), Packet(2, 4, 100 - 40000, 4, nocredit=1)]
        result = run(records)
        self.assertEqual(error(result, 3, m.ERR_BEHIND), 1)
        # 40,000 behind is 25,536 ahead, which waits outside the window
        self.assertEqual(error(result, 2, m.ERR_RETRY), 1)
        self.assertTrue(any("waits outside the window" in text for text in result.hazards))

    def test_duplicate_while_earlier_missing(self):
        records = [desc(4, head=10), Packet(0, 4, 12, 4), Drain(), Packet(1, 4, 12, 4, nocredit=1), Drain(),
                   Packet(2, 4, 10, 4), Packet(2, 4, 11, 4)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 1, m.ERR_DUPLICATE), 1)
        self.assertEqual(result.writes, 16)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 13)

    def test_duplicate_racing_the_head_is_a_hazard(self):
        records = [desc(4, head=10), Packet(0, 4, 12, 4), Drain(), Packet(1, 4, 12, 4, nocredit=1),
                   Packet(2, 4, 10, 4), Packet(2, 4, 11, 4)]
        result = run(records)
        self.assertTrue(any("depends on timing" in text for text in result.hazards))

    def test_same_sequence_twice_is_a_hazard(self):
        result = run([desc(4), Packet(0, 4, 0, 4), Packet(1, 4, 0, 4, nocredit=1)])
        self.assertTrue(any("sent twice" in text for text in result.hazards))

    def test_reenable(self):
        self.assertEqual(run([desc(4)]).tags[4].generation, 1)
        records = [desc(4, head=5), Packet(0, 4, 5, 4), Drain(), Disable(4),
                   desc(4, head=0x9000, base=0x200), Packet(0, 4, 0x9000, 4)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(result.tags[4].generation, 0)
        self.assertEqual(tag_word(result, 4), (1 << 63) | (0x9001 << 32) | (128 + 2))

    def test_enable_of_enabled_tag_is_rejected(self):
        records = [desc(4, head=5), Drain(), desc(4, head=9, base=0x40)]
        result = run(records)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 5)
        self.assertEqual(result.tags[4].base, 0x40)
        self.assertIn(("DESC_CTRL", 4, "REJECT"), result.register_log)
        self.assertTrue(result.hazards)

    def test_field_out_of_range_is_rejected(self):
        result = run([desc(4, slots_log2=5, threshold=65)])
        self.assertIn(("DESC_LOW", 4, "REJECT"), result.register_log)
        self.assertIn(("DESC_HIGH", 4, "REJECT"), result.register_log)
        self.assertEqual(result.tags[4].slots_log2, 6)
        self.assertEqual(len(result.hazards), 2)

    def test_ring_write_without_drain_is_a_hazard(self):
        result = run([desc(4), Packet(0, 4, 0, 4), Disable(4)])
        self.assertTrue(any("without a DRAIN" in text for text in result.hazards))
        result = run([desc(4), Packet(0, 4, 0, 4), desc(5)])
        self.assertTrue(any("without a DRAIN" in text for text in result.hazards))
        self.assertEqual(run([desc(4), Packet(0, 4, 0, 4), Drain(), desc(5)]).hazards, [])

    def test_window_edges(self):
        result = run([desc(4, head=1000), Packet(0, 4, 1063, 4, nocredit=1)])
        self.assertEqual(result.hazards, [])
        self.assertEqual(result.writes, 4)
        result = run([desc(4, head=1000), Packet(0, 4, 1064, 4, nocredit=1)])
        self.assertEqual(error(result, 0, m.ERR_RETRY), 1)
        self.assertTrue(any("waits outside the window" in text for text in result.hazards))
        result = run([desc(4, head=1000), Packet(1, 4, 1000 + 32768, 4, nocredit=1)])
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 1, m.ERR_BEHIND), 1)
        result = run([desc(4, head=1000), Packet(1, 4, 1000 + 32767, 4, nocredit=1)])
        self.assertEqual(error(result, 1, m.ERR_RETRY), 1)

    def test_enable_clears_bitmap(self):
        records = [desc(4, head=10), Packet(0, 4, 12, 4), Drain(), Disable(4), desc(4, head=10),
                   Packet(0, 4, 10, 4), Packet(0, 4, 11, 4)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 12)
        self.assertEqual(result.tags[4].bitmap, 0)

    def test_counter_saturates(self):
        model = m.Model()
        model.result.errors[2][m.ERR_BEHIND] = m.COUNTER_MAX - 1
        model.count(2, m.ERR_BEHIND)
        model.count(2, m.ERR_BEHIND)
        self.assertEqual(model.result.errors[2][m.ERR_BEHIND], m.COUNTER_MAX)


class AroundAnEnable(unittest.TestCase):
    """Allocation around an enable, with the previous enable's head 1000 ahead of the new one."""

    def reenable(self):
        return [desc(4, head=20000), Packet(0, 4, 20000, 4), Drain(), Disable(4),
                desc(4, head=19000, base=0x400)]

    def test_boundary(self):
        lead = m.ENABLE_GRANT_LEAD
        result = run(self.reenable() + [Early(1, 4, 19000, 4, lead=-lead - 1)])
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 1, m.ERR_DISABLED), 1)
        self.assertEqual(result.writes, 4)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 19000)
        result = run(self.reenable() + [Early(1, 4, 19000, 4, lead=-lead)])
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 1, m.ERR_DISABLED), 0)
        self.assertEqual(result.writes, 8)
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 19001)

    def test_never_the_previous_head(self):
        # 1000 behind the previous head, so a check against it would count under BEHIND
        result = run(self.reenable() + [Early(2, 4, 19000 + i, 4, lead=n) for i, n in enumerate(range(-6, 40))])
        self.assertEqual(result.hazards, [])
        self.assertEqual([error(result, lane, m.ERR_BEHIND) for lane in range(4)], [0, 0, 0, 0])
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 19046)

    def test_written_to_the_new_buffer(self):
        result = run(self.reenable() + [Early(3, 4, 19000, 5, lead=0)])
        old = desc(4, head=20000)
        new = desc(4, head=19000, base=0x400)
        first = sum(m.digest_term(m.word_address(old, 20000, k), m.flit_data(4, 20000, 4, k)) for k in range(4))
        second = sum(m.digest_term(m.word_address(new, 19000, k), m.flit_data(4, 19000, 5, k)) for k in range(5))
        self.assertEqual(result.digest, (first + second) % (1 << 64))

    def test_sweep_is_monotone(self):
        leads = list(range(-40, 20))
        records = self.reenable() + [Early(n % 4, 4, 19000 + i, 4, lead=n) for i, n in enumerate(leads)]
        result = run(records)
        kinds = [o.kind for o in result.outcomes if isinstance(o.packet, Early)]
        dropped = [n for n, kind in zip(leads, kinds) if kind == "DISABLED"]
        self.assertEqual(dropped, list(range(-40, -m.ENABLE_GRANT_LEAD)))
        self.assertEqual(sum(error(result, lane, m.ERR_DISABLED) for lane in range(4)), len(dropped))
        # the dropped packets leave a gap at the head, the granted ones wait in the bitmap
        self.assertEqual((tag_word(result, 4) >> 32) & 0xFFFF, 19000)
        self.assertEqual(bin(result.tags[4].bitmap).count("1"), len(leads) - len(dropped))

    def test_without_the_enable_is_a_hazard(self):
        result = run([desc(4), Drain(), Disable(4), Early(0, 4, 0, 4, lead=10)])
        self.assertEqual(error(result, 0, m.ERR_DISABLED), 1)
        self.assertTrue(any("did not run" in text for text in result.hazards))

    def test_not_a_case_record(self):
        with self.assertRaises(m.CaseError):
            m.encode(Early(0, 4, 0, 4, lead=0))
        with self.assertRaises(m.CaseError):
            m.encode(LateCopy(0, 4, 0, 4))


class SenderRuleBreach(unittest.TestCase):
    """A copy in flight on link 3 while the first copy completes and the next lap is written."""

    def records(self):
        return [desc(4, head=300, stride=4), Packet(0, 4, 300, 4), Drain(), Packet(1, 4, 364, 4), Drain()]

    def test_counted_under_lapped_and_nothing_else(self):
        before = run(self.records())
        after = run(self.records() + [LateCopy(3, 4, 300, 4)])
        self.assertEqual(after.hazards, [])
        self.assertEqual(error(after, 3, m.ERR_LAPPED), 1)
        self.assertEqual(error(after, 3, m.ERR_WINDOW), 0)
        for lane in range(4):
            for kind in range(m.COUNTERS_PER_LANE):
                if (lane, kind) != (3, m.ERR_LAPPED):
                    self.assertEqual(error(after, lane, kind), error(before, lane, kind))
        self.assertEqual(tag_word(after, 4), tag_word(before, 4))
        self.assertEqual(after.tags[4].bitmap, before.tags[4].bitmap)
        self.assertEqual(after.tags[4].bitmap, 1 << (364 % 64))
        self.assertEqual(after.writes, before.writes + 4)
        self.assertEqual(len(after.breaches), 1)
        self.assertEqual(before.breaches, [])

    def test_copies_words_land_in_its_slot(self):
        after = run(self.records() + [LateCopy(3, 4, 300, 4)])
        fields = desc(4, head=300, stride=4)
        words = {m.word_address(fields, seq, k) for seq in (300, 364) for k in range(4)}
        self.assertEqual(len(words), 4)
        late = sum(m.digest_term(m.word_address(fields, 300, k), m.flit_data(4, 300, 4, k)) for k in range(4))
        self.assertEqual(after.digest, (run(self.records()).digest + late) % (1 << 64))

    def test_copy_before_the_head_passes_is_a_hazard(self):
        result = run([desc(4, head=300), LateCopy(3, 4, 300, 4)])
        self.assertTrue(any("has not passed it" in text for text in result.hazards))


class LappedCompletions(unittest.TestCase):
    """Completions behind the head: LAPPED once the slot's next lap could have been granted, WINDOW before."""

    def state(self, head, slots_log2, bitmap=0, generation=1):
        return m.TagState(slots_log2=slots_log2, enabled=True, generation=generation, head=head, bitmap=bitmap)

    def kind(self, head, seq, slots_log2, **fields):
        return m.completion_error(self.state(head, slots_log2, **fields), seq, 1)

    def test_bound_at_64_slots(self):
        # every completion behind the head is LAPPED, and WINDOW is never counted
        self.assertEqual(self.kind(1000, 999, 6), m.ERR_LAPPED)
        self.assertIsNone(self.kind(1000, 1000, 6))
        self.assertIsNone(self.kind(1000, 1063, 6))
        self.assertEqual(self.kind(1000, 1064, 6), m.ERR_LAPPED)
        kinds = {self.kind(1000, (1000 + rel) % m.SEQ_MOD, 6) for rel in range(64, m.SEQ_MOD)}
        self.assertEqual(kinds, {m.ERR_LAPPED})

    def test_bound_at_256_slots(self):
        self.assertEqual(self.kind(1000, 1000 - 1, 8), m.ERR_WINDOW)
        self.assertEqual(self.kind(1000, 1000 - 192, 8), m.ERR_WINDOW)
        self.assertEqual(self.kind(1000, 1000 - 193, 8), m.ERR_LAPPED)
        self.assertEqual(self.kind(1000, 1000 - 194, 8), m.ERR_LAPPED)

    def test_bound_at_4096_slots(self):
        self.assertEqual(self.kind(5000, 5000 - 4032, 12), m.ERR_WINDOW)
        self.assertEqual(self.kind(5000, 5000 - 4033, 12), m.ERR_LAPPED)
        # ahead of the window is a large lag as well
        self.assertEqual(self.kind(5000, 5064, 12), m.ERR_LAPPED)
        self.assertEqual(self.kind(5000, 5000 + 32768, 12), m.ERR_LAPPED)

    def test_every_slot_count_at_its_bound(self):
        for slots_log2 in range(6, 13):
            bound = (1 << slots_log2) - 63
            if bound > 1:
                self.assertEqual(self.kind(30000, 30000 - (bound - 1), slots_log2), m.ERR_WINDOW, slots_log2)
            self.assertEqual(self.kind(30000, 30000 - bound, slots_log2), m.ERR_LAPPED, slots_log2)

    def test_sequence_wraps(self):
        # head just past 0, seq just below 65536
        self.assertEqual(m.lag(65535, 5), 6)
        self.assertEqual(self.kind(5, 65535, 6), m.ERR_LAPPED)
        self.assertEqual(self.kind(5, 65535, 8), m.ERR_WINDOW)
        self.assertEqual(self.kind(100, 65536 + 100 - 192, 8), m.ERR_WINDOW)
        self.assertEqual(self.kind(100, 65536 + 100 - 193, 8), m.ERR_LAPPED)
        self.assertEqual(self.kind(0, 65535 - 4031, 12), m.ERR_WINDOW)
        self.assertEqual(self.kind(0, 65535 - 4032, 12), m.ERR_LAPPED)

    def test_priority(self):
        # STALE before LAPPED and WINDOW
        state = self.state(1000, 8, generation=0)
        self.assertEqual(m.completion_error(state, 1000 - 193, 1), m.ERR_STALE)
        self.assertEqual(m.completion_error(state, 1000 - 1, 1), m.ERR_STALE)
        self.assertEqual(m.completion_error(state, 1000 + 3, 1), m.ERR_STALE)
        # LAPPED and WINDOW before DUPLICATE: the next lap's bit is the copy's bit
        for seq, slots_log2, expected in ((936, 6, m.ERR_LAPPED), (807, 8, m.ERR_LAPPED), (936, 8, m.ERR_WINDOW)):
            state = self.state(1000, slots_log2, bitmap=1 << (seq % 64))
            self.assertEqual(m.completion_error(state, seq, 1), expected)
        state = self.state(1000, 8, bitmap=1 << (1003 % 64))
        self.assertEqual(m.completion_error(state, 1003, 1), m.ERR_DUPLICATE)

    def test_late_copy_at_256_slots_is_window(self):
        records = [desc(4, head=300, slots_log2=8, stride=4), Packet(0, 4, 300, 4), Drain()]
        result = run(records + [LateCopy(2, 4, 300, 4)])
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 2, m.ERR_WINDOW), 1)
        self.assertEqual(error(result, 2, m.ERR_LAPPED), 0)
        self.assertEqual([o.kind for o in result.outcomes if isinstance(o.packet, LateCopy)], ["WINDOW"])
        self.assertIn("could be granted", result.breaches[0])

    def test_late_copy_follows_the_descriptor_rewrite(self):
        # the same lag is WINDOW at 256 slots and LAPPED at 64 slots after a new DESC_LOW
        def records(slots_log2):
            return [desc(4, head=300, slots_log2=8), Drain(), Disable(4), desc(4, head=300, slots_log2=slots_log2),
                    Packet(0, 4, 300, 4), Drain(), LateCopy(1, 4, 300, 4)]

        result = run(records(6))
        self.assertEqual(result.hazards, [])
        self.assertEqual(error(result, 1, m.ERR_LAPPED), 1)
        self.assertEqual(error(result, 1, m.ERR_WINDOW), 0)
        # a rejected DESC_LOW keeps the slot count of the last one written
        result = run(records(13))
        self.assertEqual(result.tags[4].slots_log2, 8)
        self.assertEqual(error(result, 1, m.ERR_WINDOW), 1)
        self.assertEqual(error(result, 1, m.ERR_LAPPED), 0)

    def test_register_read_and_clear(self):
        model = m.Model()
        model.run([desc(4, head=300), Packet(0, 4, 300, 4), Drain(), LateCopy(3, 4, 300, 4),
                   LateCopy(3, 4, 300, 4)])
        address = 0x0400 + 8 * 3 + 7
        self.assertEqual(model.read_error(address), 2)
        model.clear_error(address)
        self.assertEqual(model.read_error(address), 0)
        self.assertEqual(model.result.expectation()[258 + 8 * 3 + 7], 0)
        with self.assertRaises(m.CaseError):
            model.read_error(0x0420)

    def test_clear_touches_one_counter(self):
        model = m.Model()
        for lane in range(4):
            for kind in range(8):
                model.result.errors[lane][kind] = 10 + 8 * lane + kind
        model.clear_error(0x0400 + 8 * 2 + 7)
        for lane in range(4):
            for kind in range(8):
                expected = 0 if (lane, kind) == (2, 7) else 10 + 8 * lane + kind
                self.assertEqual(model.read_error(0x0400 + 8 * lane + kind), expected)

    def test_saturates(self):
        model = m.Model()
        model.result.errors[1][m.ERR_LAPPED] = m.COUNTER_MAX - 1
        model.count(1, m.ERR_LAPPED)
        self.assertEqual(model.read_error(0x0400 + 8 + 7), m.COUNTER_MAX)
        model.count(1, m.ERR_LAPPED)
        self.assertEqual(model.read_error(0x0400 + 8 + 7), m.COUNTER_MAX)
        self.assertEqual(model.result.errors[1][m.ERR_WINDOW], 0)


class Credits(unittest.TestCase):
    def test_long_single_link_run(self):
        records = [desc(4, head=0xFF00, threshold=1)] + [Packet(1, 4, 0xFF00 + n, 4) for n in range(300)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(tag_word(result, 4), (1 << 63) | (((0xFF00 + 300) % 65536) << 32) | 364)

    def test_spread_run_beyond_credits_is_a_hazard(self):
        records = [desc(4)] + [Packet(n % 4, 4, n, 4) for n in range(65)]
        result = run(records)
        self.assertTrue(any("need credits" in text for text in result.hazards))

    def test_spread_run_within_credits(self):
        records = [desc(4)] + [Packet(n % 4, 4, 63 - n, 4) for n in range(64)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(tag_word(result, 4) & 0xFFFFFFFF, 128)

    def test_threshold_without_flush_is_a_hazard(self):
        records = [desc(4, threshold=16)] + [Packet(0, 4, n, 4) for n in range(20)]
        result = run(records)
        self.assertEqual(result.hazards, ["record 21: tag 4: credit total is between 69 and 84 depending on timing"])

    def test_reenable_loses_unposted_credits(self):
        records = [desc(4, threshold=16)] + [Packet(0, 4, n, 4) for n in range(20)]
        records += [Drain(), Disable(4), desc(4, head=20, threshold=1), Packet(0, 4, 20, 4)]
        result = run(records)
        self.assertEqual(len(result.hazards), 1)
        self.assertIn("credit total is between 134 and 149", result.hazards[0])

    def test_threshold_with_flush(self):
        records = [desc(4, threshold=16)] + [Packet(0, 4, n, 4) for n in range(20)]
        records += [Drain(), Packet(0, 4, 20, 4)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(tag_word(result, 4) & 0xFFFFFFFF, 64 + 21)

    def test_flush_needs_a_lone_packet(self):
        records = [desc(4, threshold=16), desc(5)] + [Packet(0, 4, n, 4) for n in range(20)]
        records += [Drain(), Packet(0, 4, 20, 4), Packet(1, 5, 0, 4)]
        result = run(records)
        self.assertTrue(any("tag 4: credit total" in text for text in result.hazards))

    def test_threshold_needs_enough_tokens(self):
        records = [desc(4, threshold=64)] + [Packet(0, 4, n, 4) for n in range(70)]
        records += [Drain(), Packet(0, 4, 70, 4)]
        result = run(records)
        self.assertEqual(result.hazards, [])
        self.assertEqual(tag_word(result, 4) & 0xFFFFFFFF, 64 + 71)

        # a credit spent on a dropped packet leaves 63 tokens against threshold 64
        records = [desc(4, head=100, threshold=64), Packet(0, 4, 50, 4), Drain()]
        records += [Packet(0, 4, 100 + n, 4) for n in range(70)]
        result = run(records)
        self.assertEqual(error(result, 0, m.ERR_BEHIND), 1)
        self.assertTrue(any("need credits" in text for text in result.hazards))


class LinkCreditsAfterADrop(unittest.TestCase):
    """A drop that reaches the lane's output before its packet has all arrived, with a router that has no stock."""

    def check_bound(self, lane):
        for step in lane.steps:
            self.assertLessEqual(step.outstanding, step.free_slots, step)
            self.assertLessEqual(step.outstanding, 4 * step.free_contexts + step.due, step)

    def test_wrapped_form(self):
        for demand in range(m.STAGE_SLOTS + 1):
            self.assertFalse(m.staging_wrapped(demand), demand)
        for short in range(1, m.MAX_LEN):
            for outstanding in range(4 * 64 + 63):
                self.assertTrue(m.staging_wrapped(m.POINTER_MOD - short + outstanding), (short, outstanding))

    def test_wrapped_count_takes_room(self):
        lane = m.LinkLane(48, [(32, True), (8, False), (31, True), (4, False)]).run(400)
        self.assertEqual(lane.unsent(), 0)
        self.assertEqual(lane.steps[9].occupancy, 999)
        self.assertTrue(all(step.credit for step in lane.steps[:20]))
        self.check_bound(lane)
        self.assertEqual((lane.occupancy(), lane.used, lane.outstanding), (0, 0, 192))

    def test_release_1_4_rule_stops_the_link(self):
        lane = m.LinkLane(48, [(32, True), (8, False)], wrap_is_room=False).run(400)
        self.assertEqual(lane.unsent(), 8 + 23)
        self.assertFalse(any(step.credit for step in lane.steps[9:]))
        self.assertEqual((lane.occupancy(), lane.outstanding), (1001, 0))

    def test_every_length_and_size(self):
        for in_flight in (16, 48):
            for length in (4, 5, 31, 32):
                packets = [(length, True), (4, False), (length, True), (32, False)] * 3
                lane = m.LinkLane(in_flight, packets).run(1000)
                self.assertEqual(lane.unsent(), 0, (in_flight, length))
                self.check_bound(lane)
                self.assertEqual((lane.occupancy(), lane.used), (0, 0))
                wrapped = max(step.occupancy for step in lane.steps) >= m.POINTER_MOD - m.MAX_LEN
                self.assertEqual(wrapped, length > 8, (in_flight, length))


class Comparison(unittest.TestCase):
    def setUp(self):
        records = [desc(4, head=10), Packet(0, 4, 10, 4), Packet(1, 4, 11, 7),
                   Packet(2, 7, 0, 4, nocredit=1), Packet(3, 4, 0, 0, nocredit=1)]
        self.words = run(records).expectation()
        self.lines = self.log()

    def log(self, measured=None):
        return [line + "\n" for line in compare.bench_lines(self.words, measured)]

    def check(self, lines, words=None, case="errors"):
        return compare.compare(self.words if words is None else words, lines, case)

    def test_matching_log_passes(self):
        log = ["test errors, IN_FLIGHT 32, credit limit 128\n"] + self.lines + ["BENCH PASS\n"]
        self.assertEqual(self.check(log), [])

    def test_bench_difference_is_caught(self):
        self.assertEqual(self.check(self.log({"tag 4 credits": 67})), ["tag 4 credits: bench 0x43 expected 0x42"])
        self.assertEqual(self.check(self.log({"digest": 5})),
                         [f"digest: bench 0x5 expected {self.words[1]:#x}"])
        self.assertEqual(len(self.check(self.log({"lane 3 error 7": 1}))), 1)

    def test_wrong_expectation_is_caught(self):
        wrong = list(self.words)
        wrong[2 + 4] += 1
        problems = self.check(self.lines, wrong)
        self.assertEqual(problems, ["tag 4 credits: the bench expected 0x42, the expectation file says 0x43",
                                    "tag 4 credits: bench 0x42 expected 0x43"])

    def test_wrong_expectation_fails_the_script(self):
        wrong = list(self.words)
        wrong[258 + 8 * 3 + m.ERR_LENGTH] = 0
        with scratch_dir() as folder:
            expect = os.path.join(folder, "errors.expect.hex")
            log = os.path.join(folder, "bench.log")
            m.write_hex_words(expect, wrong, 64, "unit test")
            with open(log, "w") as handle:
                handle.writelines(self.lines)
            with contextlib.redirect_stdout(io.StringIO()) as output:
                status = compare.main(["errors", log, "--expect", expect])
            self.assertEqual(status, 1)
            self.assertIn("lane 3 error 2", output.getvalue())
            m.write_hex_words(expect, self.words, 64, "unit test")
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(compare.main(["errors", log, "--expect", expect]), 0)

    def test_missing_line_fails(self):
        lines = [line for line in self.lines if "lane 2 counter 5:" not in line]
        self.assertEqual(self.check(lines), ["lane 2 error 5: missing from the log"])
        lines = [line for line in self.lines if not line.startswith("BENCH writes")]
        self.assertEqual(self.check(lines), ["writes: missing from the log", "digest: missing from the log"])

    def test_lapped_counter_is_required(self):
        lines = [line for line in self.lines if "lane 1 counter 7:" not in line]
        self.assertEqual(self.check(lines), ["lane 1 error 7: missing from the log"])
        self.assertEqual(self.check(self.log({"lane 2 error 7": 3})), ["lane 2 error 7: bench 0x3 expected 0x0"])

    def test_unparsable_line_fails(self):
        problems = self.check(self.lines + ["MODEL writes twelve digest 0\n"])
        self.assertEqual(len(problems), 1)
        self.assertIn("unparsable", problems[0])
        problems = self.check([line.replace(", read head", " read head") for line in self.lines])
        self.assertTrue(problems)

    def test_repeated_line_fails(self):
        self.assertTrue(any("printed twice" in text for text in self.check(self.lines + self.lines[2:3])))

    def test_unchecked_tag_fails(self):
        extra = "MODEL tag 100 head 0 credits 0, read head 0, credits sent 0\n"
        self.assertEqual(self.check(self.lines + [extra]), ["tag 100 credits: not an item of the expectation",
                                                            "tag 100 head: not an item of the expectation"])

    def test_log_of_another_test_fails(self):
        self.assertTrue(self.check(["test workload, IN_FLIGHT 32, credit limit 128\n"] + self.lines))

    def test_empty_log_fails(self):
        self.assertTrue(self.check([]))


class CommittedCases(unittest.TestCase):
    def test_cases_are_current(self):
        with scratch_dir() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(gen_cases.main(["--out", folder]), 0)
            for name in CASE_NAMES:
                for suffix in (".hex", ".expect.hex"):
                    committed = os.path.join(CASES_DIR, name + suffix)
                    self.assertTrue(os.path.exists(committed), committed)
                    self.assertTrue(filecmp.cmp(committed, os.path.join(folder, name + suffix), shallow=False),
                                    f"{committed} differs from the generator's output")

    def test_model_command_line(self):
        with scratch_dir() as folder:
            output = os.path.join(folder, "errors.expect.hex")
            with contextlib.redirect_stdout(io.StringIO()):
                status = m.main([os.path.join(CASES_DIR, "errors.hex"), "-o", output])
            self.assertEqual(status, 0)
            self.assertEqual(m.read_expectation(output), m.read_expectation(os.path.join(CASES_DIR, "errors.expect.hex")))

    def test_files_start_with_a_comment(self):
        for name in CASE_NAMES:
            for suffix in (".hex", ".expect.hex"):
                with open(os.path.join(CASES_DIR, name + suffix)) as handle:
                    self.assertTrue(handle.readline().startswith("// Generated by"))

    def test_case_sizes(self):
        records = m.read_case(os.path.join(CASES_DIR, "workload.hex"))
        packets = [r for r in records if isinstance(r, Packet)]
        self.assertGreaterEqual(sum(p.length for p in packets), 20000)
        self.assertEqual({p.gap for p in packets}, {0})
        result = m.run_case(records)
        for link in range(4):
            tags = {p.tag for p in packets if p.link == link}
            self.assertGreaterEqual(len(tags), 2)
            for tag in tags:
                fields = result.tags[tag]
                self.assertEqual((fields.base % 4, fields.stride % 4, (1 << fields.pitch_log2) % 4), (link, 0, 0))
                self.assertGreaterEqual(1 << fields.pitch_log2, 4 * 32)
        errors = m.run_case(m.read_case(os.path.join(CASES_DIR, "errors.hex")))
        kinds = {o.kind for o in errors.outcomes}
        self.assertTrue({"LENGTH", "DISABLED", "BEHIND", "DUPLICATE"} <= kinds)
        lengths = {o.packet.length for o in errors.outcomes if o.kind == "LENGTH"}
        self.assertEqual(lengths, {0, 1, 3, 33, 63})

    def test_bad_case_files_fail(self):
        with scratch_dir() as folder:
            path = os.path.join(folder, "bad.hex")
            for body in ("// no end\n" + "02" + "0" * 30 + "\n", "zz\n", "05" + "0" * 30 + "\n"):
                with open(path, "w") as handle:
                    handle.write(body)
                with self.assertRaises(m.CaseError):
                    m.read_case(path)
                with contextlib.redirect_stderr(io.StringIO()):
                    self.assertEqual(m.main([path, "-o", os.path.join(folder, "bad.expect.hex")]), 1)


if __name__ == "__main__":
    unittest.main()
