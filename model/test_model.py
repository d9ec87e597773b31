import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import make_cases
from kd_model import (MASK16, OP_PARAM_READ, OP_PARAM_WRITE, OP_REG_READ, OP_REG_WRITE, OP_STATS_CLEAR, OP_STATS_READ,
                      OP_STEP, REG_DATA_LEN, REG_ID, REG_STATUS, REG_SYNC_MARK, RESET_KINDS, STATS_FIELDS, Config,
                      Detector, Either, ParamRecord, UnknownContent, acs, align, best_state, detect, first_joint,
                      header, joint_samples, last_group_bit, latest_injection, modulo_less, output_groups, pack_stats,
                      pack_words, pass_slots, pattern_metrics, run_datapath, sat, statistics, sync_capture_slot,
                      taps_to_registers, unpack_stats, unpack_words)

EXAMPLE = ParamRecord(ta0=100, ta1=-100, tb0=50, tb1=-50, tpa=20, tpb=-30, paa=32, pab=-16, pba=8, pbb=64,
                      laa=16, lba=-8, lbb=32, bias0=5, bias1=7)


class Arithmetic(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(sat(511, 10), 511)
        self.assertEqual(sat(512, 10), 511)
        self.assertEqual(sat(-512, 10), -512)
        self.assertEqual(sat(-513, 10), -512)
        self.assertEqual(sat(256, 9), 255)
        self.assertEqual(sat(-257, 9), -256)

    def test_aligner_rounding(self):
        taps = (1, 0, 0, 0, 0, 0)
        samples = [32, 31, -32, -33, 95, 96]
        self.assertEqual(align(samples, taps), [1, 0, 0, -1, 1, 2])

    def test_aligner_history_and_reset_taps(self):
        self.assertEqual(align([5, -7, 3, 9], (0, 0, 64, 0, 0, 0)), [0, 0, 5, -7])
        self.assertEqual(align([10, 0, 0, 0, 0, 0, 0], (0, 0, 0, 0, 0, 64)), [0, 0, 0, 0, 0, 10, 0])

    def test_aligner_saturation(self):
        self.assertEqual(align([511] * 6, (127,) * 6), [511] * 6)
        self.assertEqual(align([511] * 6, (-128,) * 6), [-512] * 6)
        self.assertEqual(align([-512] * 6, (-128,) * 6), [511] * 6)
        # 64*511 + 32 = 32736, and 32736 >> 6 = 511 exactly
        self.assertEqual(align([511], (64, 0, 0, 0, 0, 0)), [511])
        self.assertEqual(align([-512], (64, 0, 0, 0, 0, 0)), [-512])

    def test_first_joint(self):
        self.assertEqual([first_joint(d) for d in range(10)], [0, 4, 4, 4, 4, 8, 8, 8, 8, 12])
        self.assertEqual(first_joint(1022), 1024)
        self.assertEqual(first_joint(1023), 1024)

    def test_joint_pairing(self):
        y0 = list(range(100, 112))
        y1 = list(range(200, 212))
        a, b = joint_samples(y0, y1, 2, 0)
        self.assertEqual((a[0], b[0]), (102, 204))
        self.assertEqual(len(a), 8)
        a, b = joint_samples(y0, y1, 2, 1)
        self.assertEqual((a[0], b[0]), (104, 202))

    def test_pass_slots(self):
        self.assertEqual([pass_slots(n) for n in (1, 3, 4, 5, 7, 8)], [4, 4, 8, 8, 8, 12])
        self.assertEqual(pass_slots(65532), 65536)

    def test_metric_example(self):
        # ea' 40, eb' 20, qa 960, qb 1600, sa 115, sb 15
        # u=0: w (15, -35), y (520, -1120), r (33, -70), (1089 + 4900) >> 6 = 93
        # u=1: w (215, 65), y (2920, 2080), r (183, 130), (33489 + 16900) >> 6 = 787
        self.assertEqual(pattern_metrics(130, 40, 60, -10, EXAMPLE), [93 + 5, 787 + 7])

    def test_metric_saturation(self):
        record = ParamRecord(ta0=-512, ta1=-512, tb0=511, tb1=511, tpa=511, tpb=-512, paa=127, pab=-128,
                             pba=-128, pbb=127, laa=255, lba=-128, lbb=255, bias0=63, bias1=0)
        # sa 4587, sb -4588, w (255, -256), y (97793, -65280), r (255, -256)
        self.assertEqual(pattern_metrics(511, -512, -512, 511, record), [((65025 + 65536) >> 6) + 63, 2040])
        record.lba = 0
        record.laa = 0
        self.assertEqual(pattern_metrics(-512, -512, 511, -512, record)[0], 1024 + 63)

    def test_metric_bound(self):
        record = ParamRecord(ta0=511, tb0=511, tpa=0, tpb=0, laa=255, lbb=255, lba=127, bias0=63)
        self.assertEqual(pattern_metrics(-512, -512, 0, 0, record)[0], 2111)

    def test_modulo_compare(self):
        self.assertFalse(modulo_less(0x0001, 0xFFFF))
        self.assertTrue(modulo_less(0xFFFF, 0x0001))
        self.assertFalse(modulo_less(0x1234, 0x1234))
        self.assertTrue(modulo_less(0x7FFE, 0xFFFD))
        self.assertFalse(modulo_less(0xFFFD, 0x7FFE))
        self.assertTrue(modulo_less(0x0000, 0x8000))
        self.assertTrue(modulo_less(0x8000, 0x0000))

    def test_acs_ties(self):
        self.assertEqual(acs([7, 7, 7, 7]), 0)
        self.assertEqual(acs([5, 5, 3, 3]), 2)
        self.assertEqual(acs([3, 2, 2, 3]), 1)
        self.assertEqual(acs([4, 4, 4, 3]), 3)
        self.assertEqual(acs([0xFFF0, 0x0005, 0x0010, 0x0020]), 0)
        self.assertEqual(acs([0x0005, 0xFFF0, 0x0010, 0x0020]), 1)

    def test_best_state_tree(self):
        metrics = [9] * 16
        metrics[5] = metrics[12] = 1
        self.assertEqual(best_state(metrics), 5)
        metrics = [2] * 16
        metrics[3] = 0xFFFE
        self.assertEqual(best_state(metrics), 3)
        self.assertEqual(best_state([4] * 16), 0)


def sign_records(states=16):
    return [ParamRecord(ta0=-200, ta1=200, tb0=-100, tb1=100, laa=16, lbb=16) for _ in range(states)]


class Trellis(unittest.TestCase):
    def test_noise_free_bits(self):
        rng = random.Random(1)
        bits = [rng.getrandbits(1) for _ in range(64)]
        a = [200 if x else -200 for x in bits]
        b = [100 if x else -100 for x in bits]
        self.assertEqual(detect(a, b, sign_records()), bits)
        self.assertEqual(detect(a, b, sign_records(8)), bits)

    def test_bias_only_decides_ones(self):
        records = [ParamRecord(bias0=63, bias1=40) for _ in range(16)]
        trace = []
        decisions = detect([0] * 40, [0] * 40, records, trace)
        self.assertEqual(decisions, [1] * 40)
        pm, sv = trace[0]
        self.assertEqual(pm[15], 80)
        self.assertEqual(pm[0], 126)
        self.assertEqual(sv[15], 0b11)
        pm, sv = trace[5]
        self.assertEqual(pm[15], 6 * 80)
        self.assertEqual(sv[15], (1 << 12) - 1)

    def test_modulo_matches_unbounded(self):
        setup = make_cases.setup_for(0)
        rng = random.Random(3)
        signal = make_cases.make_signal(rng, setup, 37, 0, 1600)
        config = Config(setup.taps[0], setup.taps[1], 37, 0)
        _, a, b, decisions, _, _ = run_datapath(signal.samples0, signal.samples1, config, setup.records, 0x4F1B, 0)
        self.assertEqual(decisions, unbounded_detect(a, b, setup.records))


def unbounded_detect(a, b, records):
    states = len(records)
    steps = len(a) // 2
    pm = [0] * states
    paths = [[] for _ in range(states)]
    decisions = []

    def sample(j):
        return (a[j], b[j]) if 0 <= j < len(a) else (0, 0)

    for k in range(steps + 9):
        best = {}
        for pred in range(states):
            now = sample(2 * k)
            first = pattern_metrics(now[0], now[1], *sample(2 * k - 1), records[pred])
            for u1 in (0, 1):
                middle = ((pred << 1) | u1) % states
                later = sample(2 * k + 1)
                second = pattern_metrics(later[0], later[1], now[0], now[1], records[middle])
                for u2 in (0, 1):
                    target = ((middle << 1) | u2) % states
                    total = pm[pred] + first[u1] + second[u2]
                    index = pred // (states // 4)
                    best.setdefault(target, []).append((index, total, paths[pred] + [u1, u2]))
        for target, options in best.items():
            options.sort(key=lambda option: option[0])
            low = min(options[0:2], key=lambda option: option[1])
            high = min(options[2:4], key=lambda option: option[1])
            winner = high if high[1] < low[1] else low
            pm[target] = winner[1]
            paths[target] = winner[2][-20:]
        if k >= 9:
            leader = min(range(states), key=lambda s: (pm[s], s))
            decisions.extend(paths[leader][0:2])
    return decisions


class Statistics(unittest.TestCase):
    def test_terms_and_banks(self):
        records = [ParamRecord(ta0=10 * p, ta1=-10 * p, tb0=3 * p, tb1=-3 * p, tpa=p, tpb=-p) for p in range(16)]
        a = [50, -60, 70, 80]
        b = [-5, 6, -7, 8]
        decisions = [1, 0, 1, 1]
        totals = statistics(a, b, decisions, records)
        # j=2: context {0,0,1,0} = 2, u=1, ea = 70+20, eb = -7+6, ea' = -60-2, eb' = 6+2
        ea, eb, pa, pb = 90, -1, -62, 8
        self.assertEqual(totals[(0, 2)], [1, ea, eb, pa, pb, ea * ea, ea * eb, eb * eb, ea * pa, ea * pb, eb * pa,
                                          eb * pb, pa * pa, pa * pb, pb * pb])
        # j=0: context 0, previous samples zero
        self.assertEqual(totals[(0, 0)][:5], [1, 50, -5, 0, 0])
        # j=3: context {0,1,0,1} = 5 in the odd bank
        self.assertEqual(totals[(1, 5)][:5], [1, 80 + 50, 8 + 15, 70 - 5, -7 + 5])
        self.assertEqual(sorted(totals), [(0, 0), (0, 2), (1, 1), (1, 5)])

    def test_record_layout(self):
        fields = [32768, -1, 2 ** 25 - 1, -2 ** 25, 5, -1, 2 ** 35 - 1, -2 ** 35, 7, 8, 9, 10, 11, 12, -13]
        value = pack_stats(fields)
        self.assertEqual(value & 0xFFFF, 32768)
        self.assertEqual((value >> 16) & (2 ** 26 - 1), 2 ** 26 - 1)
        self.assertEqual((value >> 444) & (2 ** 36 - 1), 2 ** 36 - 13)
        self.assertEqual(value >> 480, 0)
        self.assertEqual(unpack_stats(value), fields)
        self.assertEqual(STATS_FIELDS[-1], ("p_bb", 444, 36))
        words = pack_words(value, 17)
        self.assertEqual(unpack_words(words), value)
        self.assertTrue(all(word < 2 ** 31 for word in words))


def mark_bits(mark):
    return [(mark >> (15 - i)) & 1 for i in range(16)]


def group_value(bits):
    return sum(bit << i for i, bit in enumerate(bits))


class Output(unittest.TestCase):
    def test_sync_in_each_slot(self):
        for slot in range(4):
            lead = [0] * (2 + slot)
            data = [1, 0, 0, 1, 1, 1, 0, 1, 0, 1]
            decisions = lead + mark_bits(0x4F1B) + data + [0] * (32 - len(lead) - 16 - len(data))
            sync = len(lead) + 15
            out = output_groups(decisions, 0x4F1B, 7)
            self.assertEqual(out.sync_pos, sync)
            self.assertFalse(out.short)
            natural = sync // 4 + 1
            self.assertEqual(out.groups[natural - 1][1], 1)
            self.assertEqual(out.groups[natural - 1][0], group_value(decisions[4 * (natural - 1):4 * natural]))
            self.assertEqual(out.groups[natural:], [(group_value(data[0:4]), 0), (group_value(data[4:7]), 2)])

    def test_mark_needs_sixteen_bits(self):
        decisions = mark_bits(0x0000)[:15] + [0] * 17
        out = output_groups(decisions, 0x0000, 4)
        self.assertEqual(out.sync_pos, 15)

    def test_miss_and_short(self):
        decisions = [0, 1] * 16
        out = output_groups(decisions, 0x4F1B, 5)
        self.assertIsNone(out.sync_pos)
        self.assertEqual([mark for _, mark in out.groups], [0] * 7 + [2])
        self.assertEqual(out.groups[0][0], 0xA)
        decisions = [0] * 4 + mark_bits(0x4F1B) + [1] * 6 + [0] * 6
        out = output_groups(decisions, 0x4F1B, 0)
        self.assertTrue(out.short)
        self.assertEqual(out.groups[-3:], [(0xF, 0), (0x3, 0), (0x0, 2)])

    def test_exact_end(self):
        decisions = [0] * 4 + mark_bits(0x4F1B) + [1] * 12
        out = output_groups(decisions, 0x4F1B, 12)
        self.assertFalse(out.short)
        self.assertEqual(out.groups[-3:], [(0xF, 0), (0xF, 0), (0xF, 2)])

    def test_last_group_bit(self):
        out = output_groups([0, 1] * 16, 0x4F1B, 5)
        self.assertEqual(last_group_bit(out), 28)
        decisions = [0] * 5 + mark_bits(0x4F1B) + [1] * 11
        out = output_groups(decisions, 0x4F1B, 8)
        self.assertEqual(out.sync_pos, 20)
        self.assertEqual(last_group_bit(out), 25)
        out = output_groups(decisions, 0x4F1B, 9)
        self.assertEqual(last_group_bit(out), 29)
        out = output_groups(decisions, 0x4F1B, 0)
        self.assertTrue(out.short)
        self.assertEqual(last_group_bit(out), 29)
        decisions = [0] * 4 + mark_bits(0x4F1B)
        out = output_groups(decisions, 0x4F1B, 0)
        self.assertEqual(out.groups[-1][1], 3)
        self.assertEqual(last_group_bit(out), 16)


def words_for(*packets):
    words = []
    for packet in packets:
        words.extend(packet)
    return words


class Commands(unittest.TestCase):
    def run_words(self, detector, words):
        responses = []
        for word in words:
            responses.extend(detector.word(word))
        return responses

    def test_reset_values(self):
        detector = Detector()
        expected = {REG_ID: 0x4B440210, REG_STATUS: 0x80004, REG_SYNC_MARK: 0x4F1B, REG_DATA_LEN: 0x8000, 0x04: 0,
                    0x10: 0x400000, 0x11: 0, 0x12: 0x400000, 0x13: 0, 0x14: 0}
        for address, value in expected.items():
            self.assertEqual(detector.word(header(OP_REG_READ, address)), [header(OP_REG_READ, address), value])

    def test_write_masks_and_w1c(self):
        detector = Detector()
        self.run_words(detector, [header(OP_REG_WRITE, REG_DATA_LEN | 0x12300), 0x7FFFFFFF])
        self.assertEqual(detector.read_register(REG_DATA_LEN), 0xFFFF)
        self.run_words(detector, [header(OP_REG_WRITE, 0x14), 0x7FFFFFFF])
        self.assertEqual(detector.read_register(0x14), 0x7FF)
        self.run_words(detector, [header(OP_REG_WRITE, REG_ID), 0])
        self.assertEqual(detector.read_register(REG_ID), 0x4B440210)
        self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x3])
        self.assertEqual(detector.status(), 0x80004)
        self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x4])
        self.assertEqual(detector.status(), 0x80000)
        self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x7FFFFFFF])
        self.assertEqual(detector.status(), 0x80000)

    def test_framing_and_lost(self):
        detector = Detector()
        self.run_words(detector, [0x1234, 0x5678, 0x9])
        self.assertEqual(detector.lost, 1)
        self.run_words(detector, [header(OP_PARAM_WRITE, 3), 1, 2])
        responses = self.run_words(detector, [header(OP_REG_READ, REG_SYNC_MARK)])
        self.assertEqual(responses, [header(OP_REG_READ, REG_SYNC_MARK), 0x4F1B])
        self.assertEqual(detector.lost, 2)
        self.assertIsNone(detector.params[3])
        self.run_words(detector, [header(0, 0), 5, header(8, 1), header(15, 2), 6, 7])
        self.assertEqual(detector.lost, 5)
        self.run_words(detector, [header(OP_REG_WRITE, REG_SYNC_MARK), 0x1111])
        self.assertEqual(detector.sync_mark, 0x1111)
        self.run_words(detector, [header(9, 0)] * 300)
        self.assertEqual(detector.lost, 255)
        self.run_words(detector, [header(OP_REG_WRITE, REG_STATUS), 0x100])
        self.assertEqual(detector.lost, 0)
        detector.reset_div4()
        self.run_words(detector, [7, 8])
        self.assertEqual(detector.lost, 1)

    def test_param_round_trip(self):
        detector = Detector()
        value = (1 << 127) | 0x0123456789ABCDEF
        words = pack_words(value, 5)
        words[4] |= 0x7FFFFF0
        self.run_words(detector, [header(OP_PARAM_WRITE, 0x35 | 0x80)] + words)
        responses = self.run_words(detector, [header(OP_PARAM_READ, 0x35)])
        self.assertEqual(responses[0], header(OP_PARAM_READ, 0x35))
        self.assertEqual(unpack_words(responses[1:]), value)
        self.assertEqual(len(responses), 6)
        self.assertEqual(ParamRecord.unpack(EXAMPLE.pack()), EXAMPLE)

    def test_step_and_stats_commands(self):
        detector = Detector()
        for p in range(16):
            detector.word(header(OP_PARAM_WRITE, (2 << 4) | p))
            for word in pack_words(EXAMPLE.pack(), 5):
                detector.word(word)
        detector.word(header(OP_REG_WRITE, 0x14))
        detector.word(5 | (1 << 10))
        detector.word(header(OP_STEP, 2 | 0x100))
        self.assertEqual(detector.status(), 0x80000 | 0x4 | 0x1 | (2 << 16))
        self.assertEqual(detector.active.delay, 5)
        self.assertEqual(detector.active.lead, 1)
        detector.word(header(OP_STATS_CLEAR, 0x100))
        responses = detector.word(header(OP_STATS_READ, 0x80 | 0x21))
        self.assertEqual(len(responses), 18)
        self.assertEqual(responses[0], header(OP_STATS_READ, 0xA1))
        self.assertEqual(responses[1:], [0] * 17)

    def test_stats_cut(self):
        detector = Detector()
        self.assertEqual(detector.status() & 0x80000, 0x80000)
        detector.word(header(OP_REG_READ, REG_STATUS))
        self.assertEqual(detector.status() & 0x80000, 0x80000)
        detector.word(header(OP_STATS_CLEAR, 0x100))
        self.assertEqual(detector.status() & 0x80000, 0)
        for kind in ("rst_in", "rst_div2", "sync1"):
            detector.inject(kind)
            self.assertEqual(detector.status() & 0x80000, 0, kind)
        for kind, command in (("rst_div4", header(OP_STATS_READ, 0x85)), ("rst_all", header(OP_STATS_CLEAR, 0x05))):
            detector.inject(kind)
            self.assertEqual(detector.status() & 0x80000, 0x80000, kind)
            detector.word(header(OP_REG_WRITE, REG_STATUS))
            detector.word(0x7FFFFFFF)
            detector.word(header(OP_REG_READ, REG_ID))
            self.assertEqual(detector.status() & 0x80000, 0x80000, kind)
            detector.word(command)
            self.assertEqual(detector.status() & 0x80000, 0, kind)

    def test_reset_during_statistics(self):
        detector = Detector()
        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
        row = list(range(1, 16))
        detector.stats[1][0x21] = list(row)
        detector.stats[0][0x05] = list(row)
        read = header(OP_STATS_READ, 0x80 | 0x21)
        full = detector.word(read)
        for kind in ("rst_in", "rst_div2"):
            responses, cut = detector.stats_command_reset(kind, read)
            self.assertEqual((responses, cut), (full, False))
            self.assertEqual(detector.status() & 0x80000, 0)
        responses, cut = detector.stats_command_reset("rst_div4", read)
        self.assertEqual((responses, cut), (full, True))
        self.assertEqual(detector.status(), 0x80004)
        self.assertEqual(detector.stats[1][0x21], row)

        # a cut clear leaves each named row either way, and only those
        responses, cut = detector.stats_command_reset("rst_all", header(OP_STATS_CLEAR, 0x80 | 0x21))
        self.assertEqual((responses, cut), ([], True))
        self.assertIsInstance(detector.stats[1][0x21], Either)
        self.assertEqual(detector.stats[0][0x05], row)
        kept, cleared = detector.read_either(read)
        self.assertEqual(kept, full)
        self.assertEqual(cleared, [read] + [0] * 17)
        self.assertEqual(detector.status() & 0x80000, 0)
        with self.assertRaises(UnknownContent):
            detector.word(read)
        detector.stats_command_reset("rst_div4", header(OP_STATS_CLEAR, 0x100))
        self.assertIsInstance(detector.stats[0][0x05], Either)
        self.assertEqual(detector.stats[0][0x06], [0] * 15)
        detector.stats_command_reset("rst_div2", header(OP_STATS_CLEAR, 0x100))
        self.assertEqual(detector.stats[0][0x05], [0] * 15)
        self.assertEqual(detector.stats[1][0x21], [0] * 15)

    def test_sweep_cycles(self):
        self.assertEqual(make_cases.sweep(24, True), list(range(24)))
        cycles = make_cases.sweep(148, False)
        self.assertEqual(len(cycles), 40)
        self.assertEqual(cycles[:14], list(range(13)) + [20])
        self.assertEqual(cycles[-13:], [132] + list(range(136, 148)))

    def test_sweep_plans(self):
        sampled = make_cases.sweep_plan(False)
        full = make_cases.sweep_plan(True)
        self.assertEqual(full, {"read": list(range(56)), "row": list(range(24)), "every": list(range(148))})
        self.assertEqual((sampled["read"], sampled["row"]), (full["read"], full["row"]))
        self.assertEqual(sampled["every"], make_cases.sweep(148, False))

    def test_cut_command(self):
        detector = Detector()
        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
        row = list(range(1, 16))
        detector.stats[0][0x31] = list(row)
        detector.stats[1][0x31] = list(row)
        detector.stats[1][0x32] = None
        detector.word(header(OP_STATS_CLEAR, 0x7F))
        read = header(OP_STATS_READ, 0x80 | 0x31)
        full = detector.word(read)
        detector.inject("rst_div4")
        self.assertEqual(detector.cut_command(read), full)
        self.assertEqual(detector.status(), 0x80004)
        self.assertEqual(detector.cut_command(header(OP_STATS_CLEAR, 0x31)), [])
        self.assertEqual(detector.stats[0][0x31], Either(row))
        self.assertEqual(detector.stats[1][0x31], row)
        detector.cut_command(header(OP_STATS_CLEAR, 0x100))
        self.assertEqual(detector.stats[1][0x31], Either(row))
        self.assertEqual(detector.stats[0][0x31], Either(row))
        self.assertIsNone(detector.stats[1][0x32])
        self.assertEqual(detector.stats[0][0x33], [0] * 15)
        self.assertEqual(detector.status(), 0x80004)


class Leaving(unittest.TestCase):
    def test_reset_div2_starts(self):
        # rst_ck_div2_n from each ck_in cycle of two ck_div4 cycles, in mid-pass and after the last sample slot,
        # each followed by the status after the drain, which shows the abort and no other pass flag
        case = make_cases.BUILDERS["reset_div2"]()
        lines = case.lines
        leaving = make_cases.signal_length(0, make_cases.LEAVING_DATA, marked=False)
        starts = []
        for index, line in enumerate(lines):
            if not (line.startswith("S ") and "rst_div2" in line and lines[index + 1].startswith("P ")):
                continue
            length = int(lines[index + 1].split()[1])
            if length != leaving:
                continue
            starts.append(int(line.split()[1]) - pass_slots(length))
            self.assertEqual(line.split()[3], "16")
            self.assertEqual(lines[index + 2:index + 5], ["D 64", "C %08x" % header(OP_REG_READ, REG_STATUS),
                                                          "R %08x" % header(OP_REG_READ, REG_STATUS)])
            self.assertEqual(int(lines[index + 5].split()[1], 16) & 0xFC, 0x4)
        self.assertEqual(starts, list(range(-48, -40)) + list(range(12, 20)))
        aborted = [result for result in case.passes if result.aborted and result.length == leaving]
        self.assertEqual(len(aborted), 16)
        for result in aborted:
            self.assertTrue(result.groups)
            self.assertTrue(all(mark & 2 == 0 for _, mark in result.groups))


def waiting_case(kind, behind, command):
    case = make_cases.Case("waiting")
    case.prologue()
    case.clear_status()
    case.write_offset(make_cases.setup_for(6))
    make_cases.waiting_statistics(case, kind, 6, 1, (behind,), (command,))
    return case


class Waiting(unittest.TestCase):
    def command_lines(self, case):
        index = next(i for i, line in enumerate(case.lines) if line.startswith("W"))
        slot, word = case.lines[index].split()[1:]
        injections = []
        at = index - 1
        while case.lines[at].startswith("S"):
            _, start, kind, length = case.lines[at].split()
            injections.insert(0, (int(start), kind, int(length)))
            at -= 1
        responses = []
        at = index + 1
        while case.lines[at][0] in "RQ":
            responses.append(case.lines[at])
            at += 1
        self.assertTrue(case.lines[at].startswith("P"))
        return int(slot), int(word, 16), injections, responses, case.lines[at + 1:]

    def test_read_behind_pass(self):
        for kind in ("rst_in", "rst_div2", "rst_all"):
            case = waiting_case(kind, "pass", "read")
            slot, word, injections, responses, after = self.command_lines(case)
            self.assertEqual(word >> 27, 0x10 | OP_STATS_READ)
            self.assertEqual(len(injections), 1)
            start, injected, length = injections[0]
            self.assertEqual((injected, length, start - slot), (kind, 16, 12))
            self.assertEqual(len(responses), 18)
            self.assertEqual({line[0] for line in responses}, {"Q"} if kind == "rst_all" else {"R"})
            # the status read right after the reset shows the aborted pass, then the same read completes
            self.assertEqual(after[0:2], ["C %08x" % header(OP_REG_READ, REG_STATUS),
                                          "R %08x" % header(OP_REG_READ, REG_STATUS)])
            status = int(after[2].split()[1], 16)
            if kind == "rst_all":
                self.assertEqual(status, 0x80004)
            else:
                self.assertEqual(status & 0xF0007, 0x60004)
            self.assertEqual(after[3], "C %08x" % word)
            self.assertEqual([line[2:] for line in after[4:22]], [line[2:] for line in responses])
            # rows of the aborted pass stay unknown, until the clear that follows a ck_div4 reset
            self.assertEqual(case.detector.stats[0][(6 << 4) | 5] is None, kind != "rst_all")

    def test_clear_behind_pass(self):
        case = waiting_case("rst_div2", "pass", "row")
        slot, word, injections, responses, after = self.command_lines(case)
        self.assertEqual(responses, [])
        self.assertEqual(injections[0][0] - slot, 64)
        target = word & 0xFF
        self.assertEqual(target & 0x70, 6 << 4)
        read = "C %08x" % header(OP_STATS_READ, target)
        at = after.index(read)
        self.assertEqual(after[at + 1:at + 19], ["R %08x" % header(OP_STATS_READ, target)] + ["R 00000000"] * 17)
        self.assertIsNone(case.detector.stats[1 - (target >> 7)][target & 0x7F])

        case = waiting_case("rst_all", "pass", "every")
        slot, word, injections, responses, after = self.command_lines(case)
        self.assertEqual(injections[0][0] - slot, 256)
        self.assertTrue(any(line.startswith("U") for line in after))
        self.assertFalse(any(line.startswith("C %08x" % header(OP_STATS_READ, 6 << 4)) for line in after))

    def test_behind_abort(self):
        for kind, held in (("rst_in", "rst_div2"), ("rst_div2", "rst_in"), ("rst_all", "rst_div2")):
            case = waiting_case(kind, "abort", "row")
            slot, word, injections, responses, after = self.command_lines(case)
            self.assertEqual(injections, [(0, held, 32), (24, kind, 16)])
            self.assertEqual(slot, 12)
            pass_line = case.lines[case.lines.index("W %d %08x" % (slot, word)) + 1]
            self.assertEqual(pass_line.split()[1], "40")
            self.assertFalse(case.passes[-1].started)
            read = header(OP_STATS_READ, word & 0xFF)
            at = after.index("C %08x" % read)
            status = int(after[2].split()[1], 16)
            if kind == "rst_all":
                # the cut clear leaves its row either way
                self.assertTrue(all(line.startswith("U") for line in after[at + 1:at + 19]))
                self.assertEqual(status, 0x80004)
            else:
                # no pass was in flight, so the resets set no flag, and the clear has run
                self.assertEqual(after[at + 1:at + 19], ["R %08x" % read] + ["R 00000000"] * 17)
                self.assertEqual(status & 0xF0007, 0x10000)


def stepped_detector(offset, delay=0):
    setup = make_cases.setup_for(offset)
    detector = Detector()
    for p, record in enumerate(setup.records):
        detector.params[(offset << 4) | p] = record.pack()
    detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
    detector.write_register(REG_STATUS, 0xFC)
    detector.stats_cut = False
    detector.align = list(taps_to_registers(setup.taps[0]) + taps_to_registers(setup.taps[1]))
    detector.delay_reg = delay
    detector.step(offset)
    return detector


def leaving_signal(offset, label):
    setup = make_cases.setup_for(offset)
    return make_cases.make_signal(random.Random(label), setup, 0, 0, 96, sync=None)


class Passes(unittest.TestCase):
    def test_abort_and_disarm(self):
        setup = make_cases.setup_for(1)
        detector = Detector()
        for p, record in enumerate(setup.records):
            detector.params[(1 << 4) | p] = record.pack()
        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
        detector.data_len = 150
        detector.align = list(taps_to_registers(setup.taps[0]) + taps_to_registers(setup.taps[1]))
        detector.step(1)
        signal = make_cases.make_signal(random.Random(4), setup, 0, 0, 200)
        result = detector.run_pass(signal.samples0, signal.samples1, (100, "rst_div2"))
        self.assertTrue(result.aborted)
        self.assertFalse(detector.armed)
        self.assertEqual(detector.status() & 0xFF, 0x4)
        self.assertIsNone(detector.stats[0][0x10])
        self.assertFalse(detector.run_pass(signal.samples0, signal.samples1).started)
        detector.step(1)
        result = detector.run_pass(signal.samples0, signal.samples1, (100, "sync0"))
        self.assertFalse(result.aborted)
        self.assertEqual(detector.status() & 0xFC, 0x4 | 0x80 | 0x10)

    def test_statistics_commands_disarm(self):
        setup = make_cases.setup_for(1)
        detector = Detector()
        for p, record in enumerate(setup.records):
            detector.params[(1 << 4) | p] = record.pack()
        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
        detector.data_len = 150
        detector.align = list(taps_to_registers(setup.taps[0]) + taps_to_registers(setup.taps[1]))
        signal = make_cases.make_signal(random.Random(6), setup, 0, 0, 200)
        for command in (header(OP_STATS_READ, 0x93), header(OP_STATS_CLEAR, 0x13)):
            detector.word(header(OP_STEP, 1))
            self.assertEqual(detector.status() & 1, 1)
            detector.word(command)
            self.assertEqual(detector.status() & 1, 0)
            self.assertFalse(detector.run_pass(signal.samples0, signal.samples1).started)
            self.assertEqual(detector.stats[1][0x13], [0] * 15)
        detector.word(header(OP_STEP, 1))
        self.assertTrue(detector.run_pass(signal.samples0, signal.samples1).started)
        responses = detector.word(header(OP_STATS_READ, 0x80 | 0x13))
        self.assertNotEqual(responses[1:], [0] * 17)

    def test_sync_capture_slot(self):
        self.assertEqual([sync_capture_slot(0, kind) for kind in ("sync0", "sync1", "sync2", "sync3")], [2, 3, 0, 1])
        self.assertEqual([sync_capture_slot(slot, "sync0") for slot in range(7)], [2, 2, 2, 6, 6, 6, 6])
        self.assertEqual(sync_capture_slot(400, "sync1"), 403)
        self.assertEqual(sync_capture_slot(-3, "sync3"), -3)

    def test_early_phase_move(self):
        setup = make_cases.setup_for(2)
        detector = Detector()
        for p, record in enumerate(setup.records):
            detector.params[(2 << 4) | p] = record.pack()
        detector.stats = [[[0] * 15 for _ in range(128)] for _ in range(2)]
        detector.write_register(REG_STATUS, 0xFC)
        detector.stats_cut = False
        detector.data_len = 150
        detector.align = list(taps_to_registers(setup.taps[0]) + taps_to_registers(setup.taps[1]))
        detector.step(2)
        signal = make_cases.make_signal(random.Random(5), setup, 0, 0, 200)
        result = detector.run_pass(signal.samples0, signal.samples1, (0, "sync2"))
        self.assertTrue(result.aborted)
        self.assertEqual(detector.status(), 0x2000C)
        self.assertEqual(detector.stats[1][(2 << 4) | 7], [0] * 15)
        detector.step(2)
        result = detector.run_pass(signal.samples0, signal.samples1, (0, "sync0"))
        self.assertFalse(result.aborted)
        self.assertEqual(detector.status() & 0xFF, 0xC | 0x80 | 0x10)
        detector.step(2)
        result = detector.run_pass(signal.samples0, signal.samples1, (16, "sync2"))
        self.assertEqual(result.abort_slot, 16)
        self.assertIsNone(detector.stats[1][(2 << 4) | 7])

    def test_pass_without_decisions(self):
        # passes that end by their J0 send no group, change no row and set pass_done and sync_miss
        rng = random.Random(8)
        for delay, length in ((200, 100), (64, 63), (1023, 1020)):
            detector = stepped_detector(1, delay)
            detector.sync_pos = 77
            samples = [[rng.randint(-200, 199) for _ in range(length)] for _ in range(2)]
            result = detector.run_pass(*samples)
            self.assertTrue(result.started)
            self.assertLessEqual(result.slots, first_joint(delay))
            self.assertEqual((result.groups, result.decisions, result.updates), ([], [], {}))
            self.assertEqual(detector.status(), 0x80 | 0x20 | (1 << 16))
            self.assertEqual(detector.sync_pos, 77)
            self.assertEqual(detector.stats[0][(1 << 4) | 3], [0] * 15)
            self.assertFalse(detector.armed)

        # 1 to 15 joint samples are refused
        detector = stepped_detector(1, 64)
        with self.assertRaisesRegex(AssertionError, "leaves 4 joint samples"):
            detector.run_pass([0] * 64, [0] * 64)

    def test_abort_while_groups_leave(self):
        # an injection from 12 to 19 slots after the last sample slot of a sync miss ends the pass before its last
        # group, so the groups that may leave carry no dec_mark[1]
        signal = leaving_signal(6, "leaving")
        slots = pass_slots(len(signal.samples0))
        for kind in RESET_KINDS + ("sync1", "sync2", "sync3"):
            for slot in range(slots + 12, slots + 20):
                if kind.startswith("sync") and sync_capture_slot(slot, kind) > slots + 19:
                    continue
                detector = stepped_detector(6)
                result = detector.run_pass(signal.samples0, signal.samples1, (slot, kind))
                self.assertTrue(result.aborted, (kind, slot))
                self.assertEqual(result.groups, result.output.groups[:-1])
                self.assertEqual(len(result.output.groups), slots // 4)
                self.assertEqual(result.output.groups[-1][1], 2)
                self.assertTrue(all(mark == 0 for _, mark in result.groups), (kind, slot))
                flags = 0x4 | (0x8 if kind.startswith("sync") else 0)
                self.assertEqual(detector.status() & 0xFC, flags, (kind, slot))
                self.assertFalse(detector.armed)
                self.assertIsNone(detector.stats[1][(6 << 4) | 9])
        detector = stepped_detector(6)
        result = detector.run_pass(signal.samples0, signal.samples1, (slots + 12, "sync0"))
        self.assertFalse(result.aborted)
        self.assertEqual(result.groups[-1][1], 2)
        self.assertEqual(detector.status() & 0xFC, 0x80 | 0x20)

    def test_late_injection_bound(self):
        # the last group of a sync miss leaves from slot S + 51, so the latest injection is S + 19
        signal = leaving_signal(6, "leaving")
        slots = pass_slots(len(signal.samples0))
        detector = stepped_detector(6)
        result = detector.run_pass(signal.samples0, signal.samples1, (slots + 19, "rst_div2"))
        self.assertEqual(latest_injection(result), slots + 19)
        for kind in ("rst_in", "sync0"):
            detector = stepped_detector(6)
            with self.assertRaisesRegex(AssertionError, "after the last group has left"):
                detector.run_pass(signal.samples0, signal.samples1, (slots + 20, kind))

        # with the sync mark found, the bound follows the group of the last data bit
        detector = stepped_detector(1, 12)
        detector.data_len = 150
        setup = make_cases.setup_for(1)
        signal = make_cases.make_signal(random.Random(4), setup, 12, 0, 200)
        result = detector.run_pass(signal.samples0, signal.samples1)
        sync = result.output.sync_pos
        self.assertEqual(sync, signal.expected_sync)
        last = sync + 1 + 4 * ((150 - 1) // 4)
        self.assertEqual(latest_injection(result), 12 + last + 23)
        detector.step(1)
        with self.assertRaises(AssertionError):
            detector.run_pass(signal.samples0, signal.samples1, (12 + last + 24, "rst_div4"))

    def test_decisions_at_case_snr(self):
        errors = 0
        bits = 0
        for offset in range(8):
            setup = make_cases.setup_for(offset)
            rng = random.Random("snr/%d" % offset)
            delay = (600, 612, 37, 300, 5, 900, 128, 1023)[offset]
            signal = make_cases.make_signal(rng, setup, delay, offset & 1, 2560, sync_slot=offset % 4)
            config = Config(setup.taps[0], setup.taps[1], delay, offset & 1)
            _, _, _, decisions, out, _ = run_datapath(signal.samples0, signal.samples1, config, setup.records,
                                                      0x4F1B, 2560)
            self.assertEqual(out.sync_pos, signal.expected_sync)
            for j in range(signal.data_start, signal.data_start + signal.data_count):
                bits += 1
                errors += decisions[j] != signal.track.bit(channel.decided_position(j, delay))
        self.assertGreater(errors, 0)
        self.assertLess(errors / bits, 2e-3)

    def test_longest_fills_statistics(self):
        case = make_cases.Case("longest")
        case.prologue()
        make_cases.longest_pass(case)
        rows = case.detector.stats
        for bank in range(2):
            fields = dict(zip([name for name, _, _ in STATS_FIELDS], rows[bank][(3 << 4) | 15]))
            self.assertGreater(fields["count"], 32760)
            self.assertLess(fields["count"], 2 ** 16)
            for name, low, width in STATS_FIELDS[1:]:
                limit = 2 ** (width - 1)
                self.assertLess(abs(fields[name]), limit, name)
                self.assertGreater(abs(fields[name]), 0.99 * limit, name)
            self.assertLess(fields["sum_b"], 0)
            self.assertLess(fields["m_ab"], 0)


def idle_event(detector, injections):
    # the injections of one P event in their order, with the block disarmed
    first, *more = injections
    detector.run_pass([0] * 40, [0] * 40, first)
    for slot, kind, length in more:
        detector.inject(kind, slot=slot, length=length)
    return detector.status()


def reset_and_rise(reset, kind, start, capture):
    held = (start, reset, 16)
    rise = (capture, kind, 2)
    return [held, rise] if start < capture else [rise, held]


class PhaseMoves(unittest.TestCase):
    def test_in_and_div2_resets_keep_the_move(self):
        for reset in ("rst_in", "rst_div2"):
            for kind in ("sync1", "sync2", "sync3"):
                capture = sync_capture_slot(16, kind)
                for offset in range(-16, 4):
                    detector = stepped_detector(2)
                    detector.armed = False
                    status = idle_event(detector, reset_and_rise(reset, kind, capture + offset, capture))
                    self.assertEqual(status & 0xFC, 0x8, (reset, kind, offset))

    def test_div4_reset_against_a_move(self):
        # distance from the edge that first samples the pin high again to the edge that captures the rise
        for reset in ("rst_div4", "rst_all"):
            for kind in ("sync1", "sync2", "sync3"):
                capture = sync_capture_slot(40, kind)
                for distance in list(range(-24, 4)) + list(range(6, 12)):
                    detector = stepped_detector(2)
                    detector.armed = False
                    injections = reset_and_rise(reset, kind, capture - distance - 16, capture)
                    moved = 0x8 if distance >= 6 else 0
                    self.assertEqual(idle_event(detector, injections), 0x80004 | moved, (reset, kind, distance))
                for distance in (4, 5):
                    detector = stepped_detector(2)
                    detector.armed = False
                    injections = reset_and_rise(reset, kind, capture - distance - 16, capture)
                    with self.assertRaisesRegex(AssertionError, "may or may not be reported"):
                        idle_event(detector, injections)

    def test_div4_reset_of_another_event(self):
        # a reset of an earlier P event, or one injected by itself, does not hide a move
        detector = Detector()
        idle_event(detector, [(0, "rst_div4", 16)])
        self.assertEqual(idle_event(detector, [(16, "sync2", 2)]), 0x8000C)
        detector = Detector()
        detector.inject("rst_all")
        detector.inject("sync3")
        self.assertEqual(detector.status(), 0x8000C)

    def test_builder_refuses_open_distances(self):
        case = make_cases.Case("moves")
        capture = sync_capture_slot(25, "sync1")
        for distance in (-8, 0, 3, 6, 9):
            make_cases.phase_move_event(case, "rst_div4", "sync1", capture, capture - distance - 16)
        for distance in (4, 5):
            with self.assertRaisesRegex(AssertionError, "may or may not be reported"):
                make_cases.phase_move_event(case, "rst_all", "sync1", capture, capture - distance - 16)

    def test_div_sync_cases(self):
        # each ck_div4 case: the reset's slot, the rise's capture slot, and STATUS after the event
        case = make_cases.BUILDERS["div_sync"]()
        lines = case.lines
        seen = []
        for index, line in enumerate(lines):
            if not (line.startswith("S ") and line.split()[2] in ("rst_div4", "rst_all")):
                continue
            _, start, reset, length = line.split()
            _, capture, kind, _ = lines[index + 1].split()
            distance = int(capture) - int(start) - int(length)
            self.assertEqual(lines[index + 3:index + 6], ["D 10", "C %08x" % header(OP_REG_READ, REG_STATUS),
                                                          "R %08x" % header(OP_REG_READ, REG_STATUS)])
            status = int(lines[index + 6].split()[1], 16)
            self.assertEqual(status, 0x8000C if distance >= 6 else 0x80004, (reset, kind, distance))
            seen.append((reset, kind, distance))
        expected = [(reset, kind, distance) for reset in ("rst_div4", "rst_all")
                    for kind in ("sync1", "sync2", "sync3") for distance in (-8, 0, 3, 6, 9)]
        self.assertEqual(seen, expected)


if __name__ == "__main__":
    unittest.main()
