import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pwo_model as pwo


class HashTest(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(pwo.home_slice(0), 0)
        self.assertEqual(pwo.home_slice(0x3F), 0)
        self.assertEqual(pwo.home_slice(1 << 6), 1)
        self.assertEqual(pwo.home_slice(1 << 9), 1)
        self.assertEqual(pwo.home_slice((1 << 6) | (1 << 9)), 0)
        self.assertEqual(pwo.home_slice(1 << 44), 4)
        self.assertEqual(pwo.home_slice(1 << 45), 1)
        self.assertEqual(pwo.home_slice((1 << 45) | (1 << 6)), 0)


class CheckBitsTest(unittest.TestCase):

    def test_columns(self):
        self.assertEqual(len(set(pwo.H)), 64)
        self.assertEqual(pwo.H[0], 0x07)
        self.assertEqual(pwo.H[55], 0xE0)
        self.assertEqual(pwo.H[56:], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])

    def test_clean_word(self):
        word = 0x0123456789ABCDEF
        self.assertEqual(pwo.correct_word(word, pwo.check_bits(word)), (word, 0))

    def test_single_data_error(self):
        word = 0x0123456789ABCDEF
        check = pwo.check_bits(word)
        for bit in (0, 17, 63):
            self.assertEqual(pwo.correct_word(word ^ (1 << bit), check), (word, 1))

    def test_single_check_error(self):
        word = 0xFEDCBA9876543210
        check = pwo.check_bits(word) ^ 0x20
        self.assertEqual(pwo.correct_word(word, check), (word, 1))

    def test_double_error(self):
        word = 0xFEDCBA9876543210
        check = pwo.check_bits(word)
        bad = word ^ (1 << 3) ^ (1 << 40)
        self.assertEqual(pwo.correct_word(bad, check), (bad, 2))

    def test_correction_off(self):
        word = 0x5555AAAA5555AAAA
        check = pwo.check_bits(word)
        self.assertEqual(pwo.correct_word(word ^ 1, check, correct=False), (word ^ 1, 1))

    def test_line_poison(self):
        data = int.from_bytes(bytes(range(64)), "little")
        ecc = pwo.encode_line(data)
        bad = data ^ (1 << 130) ^ (3 << 320)
        fixed, poison, corrected = pwo.correct_line(bad, ecc)
        self.assertEqual(poison, 1 << 5)
        self.assertEqual(corrected, 1)
        word = 2**64 - 1
        self.assertEqual((fixed >> 128) & word, (data >> 128) & word)
        self.assertEqual((fixed >> 320) & word, (bad >> 320) & word)


class ExpectedWritesTest(unittest.TestCase):

    def write(self, cycle, port, addr, mask, byte):
        data = int.from_bytes(bytes([byte]) * 64, "little")
        return pwo.Write(cycle, port, addr, 0, mask, data, pwo.encode_line(data))

    def test_same_cycle_rp0_first(self):
        line = 0x1000
        writes = [self.write(5, 1, line, 0xFF, 0x11), self.write(5, 0, line, 0xF0, 0x22)]
        bank = pwo.home_slice(line)
        result = pwo.expected_llc_writes(writes)[bank]
        self.assertEqual([w.tag for w in result], [0, 1])
        self.assertEqual([w.mask for w in result], [0xF0, 0xFF])
        final = pwo.final_lines(pwo.expected_llc_writes(writes))[line >> 6]
        self.assertEqual(final & 0xFFFFFFFFFFFFFFFF, 0x1111111111111111)

    def test_masks_merge_in_arrival_order(self):
        line = 0x2040
        writes = [self.write(1, 0, line, 0x0F, 0xAA), self.write(2, 1, line, 0x03, 0xBB)]
        final = pwo.final_lines(pwo.expected_llc_writes(writes))[line >> 6]
        self.assertEqual(final & 0xFFFFFFFF, 0xAAAABBBB)

    def test_read_writes(self):
        text = "# cycle port addr attr mask data ecc\n3 1 40 0 1 ff 0\n3 0 80 0 1 ff 0\n"
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
            handle.write(text)
        try:
            writes = pwo.read_writes(handle.name)
        finally:
            os.unlink(handle.name)
        self.assertEqual([w.addr for w in pwo.arrival_order(writes)], [0x80, 0x40])


class CycleModelTest(unittest.TestCase):

    def check_order(self, unit):
        done = [s for _, _, s in unit.written_back]
        self.assertEqual(len(done), len(set(done)))
        per_slice = {}
        for _, k, s in unit.written_back:
            self.assertEqual(unit.home[s], k)
            self.assertGreater(s, per_slice.get(k, -1))
            per_slice[k] = s

    def test_sustained_rate(self):
        rate, unit = pwo.throughput(5, 112, 5000, seed=3)
        self.assertGreaterEqual(rate, 1990)
        self.check_order(unit)

    def test_window_limits_rate(self):
        rate, _ = pwo.throughput(5, 140, 5000, seed=3)
        self.assertLess(rate, 1990)

    def test_held_bank_drains(self):
        unit = pwo.Unit(5, 112, seed=4, hold_bank=3, hold_from=1000, hold_cycles=200)
        unit.run(2000)
        self.assertGreater(unit.stalls["held_index"], 0)
        self.assertGreater(unit.stalls["tag_wait"], 0)
        self.assertEqual(unit.stalls["tag_reuse"], 0)
        self.check_order(unit)

        # Stop offering writes and let everything drain
        unit.offering = False
        unit.run(600)
        self.assertEqual(sorted(s for _, _, s in unit.written_back), list(range(unit.next_seq)))

    def test_tag_reuse_without_wait(self):
        unit = pwo.Unit(5, 112, seed=4, tag_wait=False,
                        hold_bank=3, hold_from=1000, hold_cycles=200)
        unit.run(2000)
        self.assertGreater(unit.stalls["tag_reuse"], 0)
        self.assertGreater(unit.stalls["early_grant"], 0)


if __name__ == "__main__":
    unittest.main()
