import unittest

from model import framing, line
from model.prng import Xorshift


def crc8_bytes(data):
    """CRC-8 with polynomial 0x07, zero start, no reflection, byte at a time."""
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    crc = 0
    for byte in data:
        crc = table[crc ^ byte]
    return crc


class HecTest(unittest.TestCase):
    def test_standard_check_value(self):
        self.assertEqual(crc8_bytes(b"123456789"), 0xF4)

    def test_matches_bytewise_crc_of_bits_63_to_8(self):
        generator = Xorshift(30)
        for _ in range(200):
            header = generator.bits(64)
            self.assertEqual(framing.hec(header), crc8_bytes(header.to_bytes(8, "big")[:7]))

    def test_fixed_headers(self):
        # Also computed by header_hec of the RTL package under Icarus and Verilator
        known = {
            0x0000000000000000: 0x00,
            0x1000000000000000: 0xD3,
            0x1020000000FFFF00: 0xCC,
            0x2000000000123400: 0x50,
            0x300003BEEF000100: 0x06,
            0x410020000000AA00: 0xA1,
            0xFFFFFFFFFFFFFF00: 0x0C,
            0x8000000000000000: 0x8A,
            0x0000000000000100: 0x07,
            0x0123456789ABCD00: 0x5E,
        }
        for header, value in known.items():
            self.assertEqual(framing.hec(header), value, hex(header))

    def test_hec_ignores_its_own_field(self):
        self.assertEqual(framing.hec(0x10000000000000FF), 0xD3)

    def test_header_fields(self):
        header = framing.make_header(framing.PKT_CFG_RESPONSE, 7, 0x21, 0xBEEF, 0x1234, error=1)
        self.assertEqual(header >> 8, 0x41072_1BEEF_1234)
        fields = framing.Header.parse(header)
        self.assertEqual((fields.packet_type, fields.error, fields.length, fields.address,
                          fields.data, fields.tag), (4, 1, 7, 0x21, 0xBEEF, 0x1234))
        self.assertTrue(framing.hec_ok(header))
        self.assertFalse(framing.hec_ok(header ^ (1 << 63)))


def blocks_of(words):
    return framing.packet_blocks(words)


class RxFramerTest(unittest.TestCase):
    def run_pairs(self, pairs):
        framer = framing.RxFramer()
        for blocks, good in pairs:
            for kind, data in blocks:
                framer.block(kind, data)
            if good is not None:
                framer.verdict(good)
        return framer

    def test_commit_waits_for_verdict(self):
        packet = framing.link_packet(2, 1)
        framer = self.run_pairs([(blocks_of(packet), None)])
        self.assertEqual(framer.committed, [])
        framer.verdict(True)
        self.assertEqual(framer.committed, [packet])

    def test_packet_across_pairs(self):
        packet = framing.link_packet(10, 2)
        blocks = blocks_of(packet)
        framer = self.run_pairs([(blocks[:5], True), (blocks[5:], True)])
        self.assertEqual(framer.committed, [packet])

    def test_bad_verdict_of_any_touched_pair(self):
        packet = framing.link_packet(10, 3)
        blocks = blocks_of(packet)
        for verdicts in ((False, True), (True, False)):
            framer = self.run_pairs([(blocks[:5], verdicts[0]), (blocks[5:], verdicts[1])])
            self.assertEqual(framer.committed, [])
            self.assertEqual(framer.counters.dropped, 1)

    def test_bad_verdict_does_not_reach_next_packet(self):
        first = framing.link_packet(1, 4)
        second = framing.link_packet(1, 5)
        framer = self.run_pairs([(blocks_of(first), False), (blocks_of(second), True)])
        self.assertEqual(framer.committed, [second])

    def test_hec_error(self):
        packet = framing.link_packet(2, 6)
        blocks = blocks_of(packet)
        blocks[1] = (line.KIND_DATA, blocks[1][1] ^ 0x100)
        framer = self.run_pairs([(blocks, True)])
        self.assertEqual(framer.committed, [])
        self.assertEqual((framer.counters.hec_errors, framer.counters.framing_errors), (1, 0))

    def test_length_mismatch(self):
        packet = framing.link_packet(3, 7)
        short = blocks_of(packet)[:-2] + [(line.KIND_END, 0)]
        long = blocks_of(packet)[:-1] + [(line.KIND_DATA, 0), (line.KIND_END, 0)]
        for blocks in (short, long):
            framer = self.run_pairs([(blocks, True)])
            self.assertEqual(framer.committed, [])
            self.assertEqual(framer.counters.framing_errors, 1)

    def test_errored_block_and_start_inside(self):
        packet = framing.link_packet(3, 8)
        errored = blocks_of(packet)
        errored[2] = (line.KIND_ERROR, 0)
        framer = self.run_pairs([(errored, False)])
        self.assertEqual((framer.counters.framing_errors, framer.counters.dropped), (1, 0))

        good = framing.link_packet(1, 9)
        framer = self.run_pairs([(blocks_of(packet)[:3] + blocks_of(good), True)])
        self.assertEqual(framer.committed, [good])
        self.assertEqual(framer.counters.framing_errors, 1)

    def test_stray_blocks_counted_once_per_run(self):
        stray = [(line.KIND_DATA, 1), (line.KIND_DATA, 2), (line.KIND_END, 0), (line.KIND_END, 0)]
        framer = self.run_pairs([(stray, True)])
        self.assertEqual(framer.counters.framing_errors, 2)
        framer = self.run_pairs([([(line.KIND_ERROR, 0)] + blocks_of(framing.link_packet(2, 1))[1:], True)])
        self.assertEqual(framer.counters.framing_errors, 0)

    def test_length_over_32(self):
        header = framing.make_header(framing.PKT_LINK, length=33)
        framer = self.run_pairs([([(line.KIND_START, 0), (line.KIND_DATA, header)]
                                  + [(line.KIND_DATA, 0)] * 33 + [(line.KIND_END, 0)], True)])
        self.assertEqual(framer.committed, [])
        self.assertEqual(framer.counters.framing_errors, 1)

    def test_maximum_and_empty_packets(self):
        packets = [framing.link_packet(32, 10), framing.link_packet(0, 11)]
        framer = self.run_pairs([(blocks_of(packets[0]) + blocks_of(packets[1]), True)])
        self.assertEqual(framer.committed, packets)

    def test_link_down_drops_uncommitted(self):
        framer = framing.RxFramer()
        packet = blocks_of(framing.link_packet(4, 12))
        for kind, data in packet + packet[:3]:
            framer.block(kind, data)
        framer.link_down()
        framer.verdict(True)
        self.assertEqual(framer.committed, [])
        self.assertEqual(framer.counters.dropped, 2)


class ConfigurationTest(unittest.TestCase):
    def request(self, path, packet_type, address, data=0, tag=0):
        path.packet([framing.make_header(packet_type, 0, address, data, tag)], link_active=False)
        return path.responses[-1] if path.responses else None

    def test_reads(self):
        path = framing.TxPath()
        cases = [(0x00, 0x7B05, 0), (0x01, 0x0003, 0), (0x03, 0x0040, 0), (0x0B, 0, 0),
                 (0x15, 0, 0), (0x1F, 0, 0), (0x20, 0, 1), (0xFF, 0, 1)]
        for tag, (address, data, error) in enumerate(cases):
            response = self.request(path, framing.PKT_CFG_READ, address, tag=tag)
            fields = framing.Header.parse(response)
            self.assertTrue(framing.hec_ok(response))
            self.assertEqual((fields.packet_type, fields.length, fields.address, fields.data,
                              fields.tag, fields.error), (4, 0, address, data, tag, error))

    def test_writes(self):
        path = framing.TxPath()
        self.request(path, framing.PKT_CFG_WRITE, 0x03, 0x1234)
        self.request(path, framing.PKT_CFG_WRITE, 0x00, 0x5555)
        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0007)
        self.request(path, framing.PKT_CFG_WRITE, 0x12, 0x0009)
        self.request(path, framing.PKT_CFG_WRITE, 0x20, 0x0009)
        self.assertEqual(path.responses, [])
        reads = [framing.Header.parse(self.request(path, framing.PKT_CFG_READ, a)).data
                 for a in (0x03, 0x00, 0x01, 0x12, 0x20)]
        self.assertEqual(reads, [0x1234, 0x7B05, 0x0003, 0x0009, 0])

    def test_counters_hold(self):
        registers = framing.Registers()
        path = framing.TxPath(registers)

        def read(address):
            return framing.Header.parse(self.request(path, framing.PKT_CFG_READ, address)).data

        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x000B)
        self.assertEqual(read(0x01), 0x000B)
        for name in list(framing.PORT_COUNTERS.values()) + list(framing.TOP_COUNTERS.values()):
            registers.count(name, 2)
        self.assertEqual([read(a) for a in framing.PORT_COUNTERS], [0] * 7)
        self.assertEqual([read(a) for a in framing.TOP_COUNTERS], [2] * 5)

        # a write still sets a held counter, and the hold survives a change of the enables
        self.request(path, framing.PKT_CFG_WRITE, 0x05, 0x0100)
        registers.count("cw_uncorrectable")
        self.assertEqual(read(0x05), 0x0100)
        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0008)
        self.assertEqual(read(0x01), 0x0008)
        registers.count("cw_uncorrectable")
        self.assertEqual(read(0x05), 0x0100)

        # cleared, counting resumes and still stops at 0xFFFF
        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0003)
        registers.count("cw_uncorrectable")
        self.assertEqual(read(0x05), 0x0101)
        self.request(path, framing.PKT_CFG_WRITE, 0x09, 0xFFFE)
        registers.count("error_blocks", 3)
        self.assertEqual(read(0x09), 0xFFFF)

    def test_lock_lost(self):
        registers = framing.Registers()
        path = framing.TxPath(registers)

        def read(address):
            return framing.Header.parse(self.request(path, framing.PKT_CFG_READ, address)).data

        registers.status = 0x079F
        self.assertEqual([read(0x02), read(0x02)], [0x079F, 0x079F])
        registers.count("lock_loss")
        self.assertEqual(read(0x08), 1)
        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])

        # a loss after a read is reported by the next one, two at once count two
        read(0x02)
        registers.count("lock_loss", 2)
        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])
        self.assertEqual(read(0x08), 3)

        # writes of STATUS neither clear nor set it
        registers.count("lock_loss")
        self.request(path, framing.PKT_CFG_WRITE, 0x02, 0x0000)
        self.request(path, framing.PKT_CFG_WRITE, 0x02, 0xFFFF)
        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])

        # held: set, not counted
        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x000B)
        registers.count("lock_loss")
        self.assertEqual(read(0x08), 4)
        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])

        # other counters and a write of LOCK_LOSS leave it clear
        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0003)
        registers.count("cw_uncorrectable")
        registers.count("lock_loss", 0)
        self.request(path, framing.PKT_CFG_WRITE, 0x08, 0x0010)
        self.assertEqual(read(0x02), 0x079F)
        self.assertFalse(framing.Registers().lock_lost)

    def test_link_packets_discarded_while_inactive(self):
        path = framing.TxPath()
        path.packet(framing.link_packet(3, 1), link_active=False)
        path.packet(framing.link_packet(0, 2), link_active=True)
        self.assertEqual(path.discarded, 1)
        self.assertEqual(len(path.line_blocks), 3)
        response = self.request(path, framing.PKT_CFG_READ, 0x13)
        self.assertEqual(framing.Header.parse(response).data, 1)

    def test_configuration_payload_and_hec_ignored(self):
        path = framing.TxPath()
        header = framing.make_header(framing.PKT_CFG_READ, 2, 0x00, 0, 0x77) ^ 0x01
        path.packet([header, 1, 2], link_active=True)
        self.assertEqual(path.line_blocks, [])
        self.assertEqual(framing.Header.parse(path.responses[0]).data, 0x7B05)
