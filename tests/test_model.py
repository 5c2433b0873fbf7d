# Reference model checks

import os
import subprocess
import sys
import unittest

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model")
sys.path.insert(0, MODEL)

import enumerate_closes  # noqa: E402
from macroom_model import (  # noqa: E402
    Cycle, MacroomModel, Slot, Tables, apply_gain, attenuate, decode_cycle, encode_cycle,
    encode_word, find_peaks, keep_strongest, split_group, table_access_completes, window_cycles)


def flat_tables(threshold=1, sum_target=0, sum_tolerance=1023, atten_word=16384 << 16):
    gain = [[0x1000100010001000] * 64 for _ in range(3)]
    atten = [[atten_word] * 512 for _ in range(3)]
    return Tables(gain, atten, [threshold] * 3, sum_target, sum_tolerance)


def strips(values):
    row = [0] * 36
    for strip, value in values.items():
        row[strip] = value
    return row


class Arithmetic(unittest.TestCase):
    def test_gain(self):
        # 1000 x 4915 / 4096 = 1199.95, floored
        self.assertEqual(apply_gain(1000, 4915), 1199)
        # 8191 x 65535 / 4096 = 131055, saturated
        self.assertEqual(apply_gain(8191, 0xFFFF), 65535)

    def test_threshold(self):
        model = MacroomModel(flat_tables(threshold=10), peaks_per_view=4)
        result = model.window([strips({3: 9, 4: 10, 5: 9}), strips({}), strips({})])
        self.assertEqual(result.energies[0][2:7], [0, 0, 10, 0, 0])

    def test_peak_rule(self):
        # minimum goes left, so the valley and its mirror are one peak of 1400
        self.assertEqual([(p.first, p.last, p.s0) for p in find_peaks([0, 800, 300, 300, 0])],
                         [(1, 3, 1400)])
        self.assertEqual([(p.first, p.last, p.s0) for p in find_peaks([0, 300, 300, 800, 0])],
                         [(1, 3, 1400)])
        # rise after a fall splits, zero closes
        burst = [800, 300, 800, 0, 300, 0]
        self.assertEqual([(p.first, p.last) for p in find_peaks(burst)], [(0, 1), (2, 2), (4, 4)])
        self.assertEqual(len(find_peaks([600] * 8)), 1)
        self.assertEqual(len(find_peaks([800, 300] * 18)), 18)

    def test_centroid(self):
        # 800, 300, 300 at strips 5 to 7: 8 x 5 + 4 + floor(8 x 900 / 1400) = 49
        peak = find_peaks(strips({5: 800, 6: 300, 7: 300}))[0]
        self.assertEqual((peak.energy, peak.centroid), (1400, 49))
        # ten strips of 8191: sum 81910 saturates, centroid uses the full sum
        peak = find_peaks(strips({i: 8191 for i in range(26, 36)}))[0]
        self.assertEqual((peak.energy, peak.centroid), (65535, 248))

    def test_top_p_ties(self):
        peaks = find_peaks(strips({i: 500 for i in range(0, 36, 2)}))
        kept, dropped = keep_strongest(peaks, 4)
        self.assertEqual(([p.first for p in kept], dropped), ([0, 2, 4, 6], 14))

    def test_split(self):
        # E 1000 over O 300, 200, 100: 333 and 166, the largest O gets 1000 - 499
        self.assertEqual(split_group(1000, [300, 200, 100]), ([501, 333, 166], 0, 1))
        # E 10 over four equal O: 2 each, the earlier slot takes the remainder 2
        self.assertEqual(split_group(10, [5, 5, 5, 5]), ([4, 2, 2, 2], 0, 2))

    def test_attenuation(self):
        factor_slope = (16384 << 16) | 100
        tables = flat_tables(atten_word=factor_slope)
        # c 100 gives strip 12, p 150 gives bin 7 and frac 3
        # f = 16 x 16384 + 100 x 3 = 262444, (1000 x 262444 + 2^17) >> 18 = 1001
        self.assertEqual(attenuate(tables, 0, 1000, 100, 150), 1001)
        tables.atten[0][14 * 12 + 7] = 0x2000 << 16
        # half factor: 777 / 2 = 388.5 rounds up
        self.assertEqual(attenuate(tables, 0, 777, 100, 150), 389)
        tables.atten[0][14 * 12 + 7] = 0x8000
        self.assertEqual(attenuate(tables, 0, 777, 100, 150), 0)
        tables.atten[0][14 * 12 + 7] = 0xFFFF7FFF
        self.assertEqual(attenuate(tables, 0, 40000, 100, 150), 65535)

    def test_word(self):
        slot = Slot(present=True, centroid=(100, 200, 150), corrected=(10, 20, 30),
                    shared=(1, 0, 1))
        # 450 - 460 = -10 is 0x7F6 in 11 bits
        expected = (1 << 63) | (100 << 54) | (200 << 45) | (150 << 36) | (60 << 18)
        expected |= (0x7F6 << 7) | (0b101 << 4) | 7
        self.assertEqual(encode_word(slot, 460, 23), expected)
        self.assertEqual(encode_word(Slot(present=False), 460, 23), 7)

    def test_stim_round_trip(self):
        cycle = Cycle(1, (1, 0, 1), (0, 1, 0), ((1, 2, 3, 8191), (5, 6, 7, 8), (9, 10, 11, 12)))
        self.assertEqual(decode_cycle(encode_cycle(cycle)), cycle)
        self.assertEqual(encode_cycle(cycle) >> 156, 0b1100110)


class Selection(unittest.TestCase):
    def test_triplet_tolerance_and_ties(self):
        # U peaks at strips 10 and 26 (c 84, 212), V 20 and 12 (164, 100), W 24 and 16 (196, 132)
        tables = flat_tables(sum_target=444, sum_tolerance=0)
        raw = [strips({10: 600, 26: 600}), strips({20: 700, 12: 500}), strips({24: 500, 16: 700})]
        result = MacroomModel(tables, peaks_per_view=4).window(raw)
        # both clusters sum 1800: t 1 (0, 0, 1) before t 20 (1, 1, 0)
        self.assertEqual([s.triplet for s in result.slots if s.present], [1, 20])
        tables.sum_target = 445
        self.assertEqual(MacroomModel(tables, peaks_per_view=4).window(raw).valid_triplets, [])
        tables.sum_tolerance = 1
        self.assertEqual(len(MacroomModel(tables, peaks_per_view=4).window(raw).valid_triplets), 2)

    def test_shared_peak(self):
        # U strip 18 shared by (V 6, W 30) and (V 16, W 20), O = 900 and 300, E = 1001
        tables = flat_tables(sum_target=444, sum_tolerance=0)
        raw = [strips({18: 1001}), strips({6: 500, 16: 200}), strips({30: 400, 20: 100})]
        result = MacroomModel(tables, peaks_per_view=4).window(raw)
        # 1001 x 300 / 1200 = 250.25, so slot 1 gets 250 and slot 0 gets 751
        self.assertEqual([s.share[0] for s in result.slots[:2]], [751, 250])
        self.assertEqual([s.shared for s in result.slots[:2]], [(1, 0, 0), (1, 0, 0)])


class Windows(unittest.TestCase):
    def setUp(self):
        tables = flat_tables(sum_target=444, sum_tolerance=12)
        self.model = MacroomModel(tables, peaks_per_view=4, atten_read_offsets=(14, 16))
        self.raw = [strips({18: 900}), strips({20: 800}), strips({16: 700})]

    def test_rules(self):
        good = window_cycles(self.raw)
        cycles = list(good)
        cycles += good[:5] + good
        cycles += good[1:3]
        broken = list(good)
        broken[4] = Cycle(0, (1, 0, 1), (0, 0, 0), good[4].energy)
        cycles += broken
        cycles += good[:4] + [Cycle()] + good
        result = self.model.run(cycles)
        reasons = [(w.sequence, w.discard) for w in result.windows]
        # premature start, mismatch in beat 4, gap in beat 4
        self.assertEqual(reasons, [(0, ""), (1, "start"), (2, ""), (3, "mismatch"),
                                   (4, "gap"), (5, "")])
        # two stray beats, the mismatch cycle and the four beats after it
        self.assertEqual(result.ignored_beats, 7)
        self.assertEqual(result.discarded_windows, 3)
        self.assertEqual(len(result.words), 12)
        self.assertEqual([w & 0xF for w in result.words[8:]], [5] * 4)

    def test_bist_and_enable(self):
        good = window_cycles(self.raw)
        cycles = good + [Cycle()] * 20 + good + [Cycle()] * 20 + good
        # pulses two cycles before the first attenuation read (kept), one
        # cycle before it (discarded), then at the start cycle
        first = min(self.model.atten_read_offsets)
        cycles[8 + first - 2] = Cycle(bist_en=1)
        cycles[37 + first - 1] = Cycle(bist_en=1)
        cycles[58] = Cycle(1, (1, 1, 1), (1, 1, 1), good[0].energy)
        result = self.model.run(cycles)
        self.assertEqual([w.discard for w in result.windows], ["", "bist", "bist"])
        disabled = self.model.run(good + good, enable=[0] * 9 + [1])
        self.assertEqual((len(disabled.words), disabled.ignored_beats), (4, 9))


class TableAccess(unittest.TestCase):
    def test_edges(self):
        # E - 2 to E + 3: a rise completes up to E, where the select waits a
        # cycle, and a fall refuses up to E + 2
        edges = range(-2, 4)
        self.assertEqual([table_access_completes(True, k) for k in edges],
                         [True, True, True, False, False, False])
        self.assertEqual([table_access_completes(False, k) for k in edges],
                         [False, False, False, False, False, True])

    def test_far_edges(self):
        self.assertTrue(table_access_completes(True, -40))
        self.assertFalse(table_access_completes(True, 40))
        self.assertFalse(table_access_completes(False, -40))
        self.assertTrue(table_access_completes(False, 40))


class Enumeration(unittest.TestCase):
    def test_closes(self):
        graph = enumerate_closes.build_graph(4, aborts=True)
        spans = [max(enumerate_closes.max_over_beats(graph, n).values()) for n in (1, 2, 3)]
        self.assertEqual(spans, [3, 5, 7])
        self.assertEqual(enumerate_closes.worst_backlog(graph, 2), 1)
        self.assertEqual(enumerate_closes.worst_backlog(graph, 3), 0)

    def test_limit(self):
        script = os.path.join(MODEL, "enumerate_closes.py")
        run = subprocess.run([sys.executable, script, "2"], capture_output=True, text=True)
        self.assertEqual(run.returncode, 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
