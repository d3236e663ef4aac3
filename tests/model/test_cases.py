import os
import unittest

from model import bond, framing, line, make_cases

GOOD_WITH_FEC = {"clean", "one_symbol", "two_symbols", "one_and_two_symbols", "marker_symbol",
                 "marker_and_parity", "three_symbols_miscorrected"}
GOOD_WITHOUT_FEC = {"clean"}


class GeneratedFilesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.files = make_cases.all_files()

    def test_committed_files_are_current(self):
        stale = []
        for name, text in self.files.items():
            path = os.path.join(make_cases.CASES, name)
            if not os.path.isfile(path):
                stale.append(name + " (missing)")
            else:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name)
        self.assertEqual(stale, [], "run python3 model/make_cases.py")

    def test_format(self):
        total = 0
        for name, text in self.files.items():
            total += len(text)
            lines = text.splitlines()
            self.assertEqual(lines[0], make_cases.HEADER_LINE)
            values = [entry for entry in lines[1:] if not entry.startswith("//")]
            self.assertTrue(values, name)
            self.assertEqual(len({len(entry) for entry in values}), 1, name)
            for entry in values:
                int(entry, 16)
        self.assertLess(total, 1 << 20)


class LaneCaseTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in make_cases.lane_case_files()[1]}

    def verdicts(self, case):
        return {e[1]: e[2] for e in case.events if e[0] == "verdict"}

    def test_verdicts_follow_the_patterns(self):
        for case in self.cases.values():
            good_labels = GOOD_WITH_FEC if case.fec_enable else GOOD_WITHOUT_FEC
            verdicts = self.verdicts(case)
            self.assertEqual(sorted(verdicts), list(range(case.first_test_sequence,
                                                          case.last_test_sequence + 1)))
            for sequence, good in verdicts.items():
                self.assertEqual(good, case.labels[sequence] in good_labels,
                                 (case.name, sequence, case.labels[sequence]))

    def test_skew_does_not_change_the_outcome(self):
        reference = self.cases["rx_fec_on_skew0"]
        for name in ("rx_fec_on_lane1_late32", "rx_fec_on_lane0_late32"):
            self.assertEqual(self.cases[name].events, reference.events)
            self.assertEqual(self.cases[name].counters(), reference.counters())
        skews = [(a.end_word, a.lane) for a in self.cases["rx_fec_on_lane1_late32"].result.arrivals]
        self.assertTrue(skews)

    def test_good_pairs_carry_what_was_sent(self):
        for case in self.cases.values():
            verdicts = self.verdicts(case)
            sent = bond.pairs_of(case.sent_blocks)
            for pair in case.result.pairs:
                index = pair.sequence - case.first_test_sequence
                if pair.sequence not in verdicts or not pair.good:
                    continue
                expected = [b for b in sent[index] if b[0] in bond.FORWARDED_KINDS]
                if case.labels[pair.sequence] == "three_symbols_miscorrected":
                    self.assertNotEqual(pair.blocks, expected)
                else:
                    self.assertEqual(pair.blocks, expected, (case.name, pair.sequence))

    def test_block23_tail_marks_next_codeword(self):
        case = self.cases["rx_fec_on_skew0"]
        sequence = next(s for s, label in case.labels.items() if label == "after_block23_tail")
        pair = next(p for p in case.result.pairs if p.sequence == sequence)
        self.assertEqual(pair.lanes[1].blocks[0], (line.KIND_ERROR, 0))
        self.assertNotEqual(pair.lanes[0].blocks[0][0], line.KIND_ERROR)

    def test_fabric_gets_only_sent_packets(self):
        for case in self.cases.values():
            sent = []
            words = []
            for kind, data in case.sent_blocks:
                if kind == line.KIND_START:
                    words = []
                elif kind == line.KIND_DATA:
                    words.append(data)
                elif kind == line.KIND_END:
                    sent.append(words)
            committed = case.fabric.committed
            self.assertGreater(len(committed), 5)
            # The miscorrected codeword reaches at most the two packets that its lane's
            # blocks are interleaved with
            corrupted = [p for p in committed if p not in sent]
            self.assertLessEqual(len(corrupted), 2 if case.fec_enable else 0, case.name)
            for packet in corrupted:
                self.assertTrue(framing.hec_ok(packet[0]))


class TrainingBlockTest(unittest.TestCase):
    def test_fec_request_in_every_training_block(self):
        for code in (line.TS_LOCK, line.TS_LANE, line.TS_FEC):
            for request in (0, 1):
                blocks = make_cases.training_pair(code, request)
                self.assertEqual(len(blocks), bond.PAIR_BLOCKS)
                for index, (kind, data) in enumerate(blocks):
                    self.assertEqual(kind, line.KIND_TRAIN)
                    self.assertEqual(data, line.training_data(code, index % 2, request))
                    self.assertEqual((data >> 24) & 1, request)

    def test_reset_streams_differ_only_by_the_request(self):
        files = make_cases.tx_reset_files()
        fec_on = files["tx_reset_phy.hex"]
        fec_off = files["tx_reset_fec_off_phy.hex"]
        self.assertEqual(len(fec_on), len(fec_off))
        self.assertNotEqual(fec_on, fec_off)
