"""Hand-computed cases for the reference model (python3 model/test_iqc_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqc_model as m  # noqa: E402

UNITY = m.pack16(16384, 0)


class Correction(unittest.TestCase):

    def test_unity_passes_bin(self):
        x = m.pack16(1234, -567)
        self.assertEqual(m.correct(x, m.pack16(999, 999), UNITY, 0), x)

    def test_rounds_half_up(self):
        # A = 0.5 + 0j: 3 * 8192 = 24576, (24576 + 8192) >> 14 = 2
        self.assertEqual(m.correct(m.pack16(3, -3), 0, m.pack16(8192, 0), 0),
                         m.pack16(2, -1))

    def test_image_term(self):
        # B = (0.0625, -0.03125), v = (1000, 2000)
        # P_r = 1024*1000 + (-512)*2000 = 0
        # P_i = (-512)*1000 - 1024*2000 = -2560000, (P_i + 8192) >> 14 = -156
        b = m.pack16(1024, -512)
        self.assertEqual(m.correct(0, m.pack16(1000, 2000), 0, b),
                         m.pack16(0, -156))

    def test_b_uses_low_bits_only(self):
        # bits above W - 1 are ignored: 0x0800 is -2048 at W = 12
        v = m.pack16(16384, 0)
        self.assertEqual(m.correct(0, v, 0, 0x7000_F800, width=12), m.pack16(-2048, 0))

    def test_saturates(self):
        y = m.correct(m.pack16(32767, -32768), 0, m.pack16(32767, 0), 0)
        self.assertEqual(y, m.pack16(32767, -32768))

    def test_spur_subtract_and_blank(self):
        y = m.pack16(100, -100)
        s = (5 & 0x7FFF) | ((-7 & 0x7FFF) << 15)
        self.assertEqual(m.spur_stage(y, s), m.pack16(95, -93))
        self.assertEqual(m.spur_stage(y, s | (1 << 31)), 0)
        self.assertEqual(m.spur_stage(m.pack16(-32768, 0), 1), m.pack16(-32768, 0))

    def test_spur_bit_30_ignored(self):
        y = m.pack16(10, 10)
        self.assertEqual(m.spur_stage(y, 1 << 30), y)


class Distribution(unittest.TestCase):

    def test_beat_zero_images(self):
        self.assertEqual([m.image_slot(lane, 0) for lane in range(4)], [0, 1, 3, 2])
        self.assertEqual([m.image_slot(lane, 5) for lane in range(4)], [1, 0, 3, 2])

    def test_slot_bins(self):
        self.assertEqual(m.slot_bins(0), [0, 1024, 1, 2047])
        self.assertEqual(m.slot_bins(50), [100, 1948, 101, 1947])

    def test_tone_place(self):
        self.assertEqual(m.tone_place(100), (0, 50))
        self.assertEqual(m.tone_place(101), (2, 50))
        self.assertEqual(m.tone_place(1948), (1, 50))
        self.assertEqual(m.tone_place(1947), (3, 50))
        self.assertEqual(m.tone_place(0), (None, 0))
        self.assertEqual(m.tone_place(1024), (None, 0))
        self.assertEqual(m.tone_place(2047), (3, 0))

    def test_sizes(self):
        self.assertEqual((m.beats(2048), m.index_bits(2048), m.bin_bits(2048)), (512, 9, 11))
        self.assertEqual((m.beats(4096), m.index_bits(4096), m.bin_bits(4096)), (1024, 10, 12))

    def test_slot_bins_4k(self):
        self.assertEqual(m.slot_bins(0, 4096), [0, 2048, 1, 4095])
        self.assertEqual(m.slot_bins(50, 4096), [100, 3996, 101, 3995])
        self.assertEqual(m.slot_bins(1023, 4096), [2046, 2050, 2047, 2049])

    def test_tone_place_4k(self):
        # the Nyquist bin moves to 2048, and 1024 becomes an ordinary bin of beat 512
        self.assertEqual(m.tone_place(1024, 4096), (0, 512))
        self.assertEqual(m.tone_place(1025, 4096), (2, 512))
        self.assertEqual(m.tone_place(3996, 4096), (1, 50))
        self.assertEqual(m.tone_place(3995, 4096), (3, 50))
        self.assertEqual(m.tone_place(2050, 4096), (1, 1023))
        self.assertEqual(m.tone_place(2049, 4096), (3, 1023))
        self.assertEqual(m.tone_place(0, 4096), (None, 0))
        self.assertEqual(m.tone_place(2048, 4096), (None, 0))
        self.assertEqual(m.tone_place(4095, 4096), (3, 0))

    def test_every_bin_once_4k(self):
        # each beat and slot carries one bin, and every tone bin maps back to its slot
        seen = {}
        for index in range(1024):
            for lane, k in enumerate(m.slot_bins(index, 4096)):
                if index == 0 and lane == 1:
                    continue
                seen[k] = (lane, index)
        self.assertEqual(sorted(seen), [k for k in range(4096) if k != 2048])
        for k, place in seen.items():
            if k != 0:
                self.assertEqual(m.tone_place(k, 4096), place)


class Update(unittest.TestCase):

    def test_lfsr(self):
        d = m.Dither()
        d.advance()
        self.assertEqual(d.state, 3)
        d.state = 0x8000_0000
        d.advance()
        self.assertEqual(d.state, 1)
        d.state = 0x0020_0000
        d.advance()
        self.assertEqual(d.state, 0x0040_0001)

    def test_dither_values(self):
        d = m.Dither()
        d.state = 0x0001_0003
        # rev = 0xC000_8000, swapped halves 0x0003_0001 and 0x8000_C000
        self.assertEqual(d.values(20), (0x10003, 0x30001, 0x8000, 0xC000))

    def test_a_step(self):
        # e = (100, 0), x = (16384, 0): GA = (1638400, 0), k = 16: 25
        a, b = m.lms_update(UNITY, 0, m.pack16(16384, 0), m.pack16(16284, 0), 0,
                            m.pack16(16384, 0), 0, (0, 0, 0, 0))
        self.assertEqual(a, m.pack16(16409, 0))
        self.assertEqual(b, 0)

    def test_b_step_and_dither(self):
        # u = (30, 0), x = (16384, 0), k = 20: GB_r = 491520, 0.47 of an LSB
        x = m.pack16(16384, 0)
        t = x
        b_word = m.pack16(30, 0)
        _, b = m.lms_update(UNITY, b_word, x, x, m.pack16(30, 0), t, 4, (0, 0, 0, 0))
        self.assertEqual(b, b_word)
        _, b = m.lms_update(UNITY, b_word, x, x, m.pack16(30, 0), t, 4,
                            (0, 0, (1 << 20) - 491520, 0))
        self.assertEqual(b, m.pack16(29, 0))

    def test_b_saturates_at_width(self):
        x = m.pack16(32767, 0)
        _, b = m.lms_update(UNITY, m.pack16(2040, 0), x, x, m.pack16(-32768, 0), x, 0,
                            (0, 0, 0, 0), width=12)
        self.assertEqual(b, m.pack16(2047, 0))


class Registers(unittest.TestCase):

    def test_reset_values(self):
        block = m.Block(width=12)
        self.assertEqual(block.read(m.ADDR_ID), 0x4951020C)
        self.assertEqual(m.Block(width=14).read(m.ADDR_ID), 0x4951020E)
        self.assertEqual(m.Block(width=14, points=4096).read(m.ADDR_ID), 0x4934030E)
        self.assertEqual(block.read(m.ADDR_STATUS), 0)
        self.assertEqual(block.read(m.ADDR_CTRL), 0x41)
        self.assertEqual(block.read(0x7FF), 0)

    def test_window(self):
        block = m.Block()
        block.write(m.ADDR_TBL_SELECT, 6)
        block.write(m.ADDR_TBL_INDEX, 511)
        block.write(m.ADDR_TBL_DATA, 0xDEADBEEF)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 0)
        self.assertEqual(block.tables[1][2][511], 0xDEADBEEF)

    def test_wide_halves(self):
        block = m.Block()
        block.write(m.ADDR_TBL_SELECT, m.SELECT_REFERENCE)
        block.write(m.ADDR_TBL_INDEX, 126)
        block.write(m.ADDR_TBL_DATA, 0x11)
        block.write(m.ADDR_TBL_DATA, 0x22)
        self.assertEqual(block.reference[63], 0x22_0000_0011)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 0)

    def test_wide_index_modulo(self):
        block = m.Block()
        block.write(m.ADDR_TBL_SELECT, 2)
        block.write(m.ADDR_TBL_INDEX, 300)
        block.write(m.ADDR_TBL_SELECT, m.SELECT_CAPTURE0)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 44)
        block.write(m.ADDR_TBL_INDEX, 0x1C3)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 0x43)

    def test_window_4k(self):
        block = m.Block(points=4096)
        block.write(m.ADDR_TBL_SELECT, 6)
        block.write(m.ADDR_TBL_INDEX, 0xFFFF_FBFF)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 1023)
        block.write(m.ADDR_TBL_DATA, 0xDEADBEEF)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 0)
        self.assertEqual(block.tables[1][2][1023], 0xDEADBEEF)
        # bits 9:7 of a 64x64 window's index read as 0
        block.write(m.ADDR_TBL_SELECT, m.SELECT_REFERENCE)
        block.write(m.ADDR_TBL_INDEX, 0x3C3)
        self.assertEqual(block.read(m.ADDR_TBL_INDEX), 0x43)

    def test_tone_count_limit(self):
        block = m.Block()
        block.write(m.ADDR_TONE_COUNT, 100)
        self.assertEqual(block.read(m.ADDR_TONE_COUNT), 64)


class Matching(unittest.TestCase):

    def frame(self, block, beats=512):
        for index in range(beats):
            block.beat(1, index == 0, 0)

    def test_tone_skips_and_order(self):
        block = m.Block()
        block.write(m.ADDR_CTRL, 0x02)
        # bin 0 skipped, bin 8 (beat 4), duplicate of bin 8, bin 6 unsorted, bin 21
        for p, k in enumerate([0, 8, 8, 6, 21]):
            block.reference[p] = k
        block.tone_count = 5
        self.frame(block)
        records = [(c >> 32) & 0x1FFFF for c in block.capture[1][:2]]
        self.assertEqual(records, [4 | (1 << 11), 10 | (2 << 9) | (4 << 11)])
        self.assertEqual(block.cal_count, 2)

    def test_tone_records_4k(self):
        # bin 2048 skipped, bin 1024 in beat 512 of lane 0, bin 2049 in beat 1023 of lane 3
        block = m.Block(points=4096)
        block.write(m.ADDR_CTRL, 0x02)
        for p, k in enumerate([2048, 1024, 2049]):
            block.reference[p] = k | (0xABCDE << 12)
        block.tone_count = 3
        self.frame(block, 1024)
        records = [(c >> 32) & 0x3FFFF for c in block.capture[1][:2]]
        self.assertEqual(records, [512 | (1 << 12), 1023 | (3 << 10) | (2 << 12)])
        self.assertEqual(block.cal_count, 2)

    def test_disabled_frame_not_matched(self):
        block = m.Block()
        block.reference[0] = 8
        block.tone_count = 1
        self.frame(block)
        self.assertEqual(block.cal_count, 0)


class FrameErrors(unittest.TestCase):

    def frame(self, block, beats=512, first=0):
        for index in range(first, first + beats):
            block.beat(1, index == 0, 0)

    def error(self, block):
        return (block.read(m.ADDR_STATUS) >> 4) & 1

    def test_full_frames(self):
        block = m.Block()
        for _ in range(3):
            self.frame(block)
        self.assertEqual(block.read(m.ADDR_STATUS), 0x01)

    def test_beats_before_first_start(self):
        block = m.Block()
        self.frame(block, 600, first=1)
        self.frame(block)
        self.assertEqual(self.error(block), 0)

    def test_short_frame(self):
        block = m.Block()
        self.frame(block, 511)
        self.assertEqual(self.error(block), 0)
        self.frame(block)
        self.assertEqual(block.read(m.ADDR_STATUS), 0x11)

    def test_long_frame(self):
        # flagged at beat 512, before any further frame start
        block = m.Block()
        self.frame(block)
        self.assertEqual(self.error(block), 0)
        block.beat(1, 0, 0)
        self.assertEqual(self.error(block), 1)

    def test_missed_frame_start(self):
        block = m.Block()
        self.frame(block)
        self.frame(block, first=1)
        self.assertEqual(self.error(block), 1)
        block.write(m.ADDR_STATUS, 0x10)
        self.frame(block)
        self.assertEqual(self.error(block), 0)

    def test_start_without_valid(self):
        block = m.Block()
        self.frame(block, 100)
        block.beat(0, 1, 0)
        self.frame(block, 412, first=100)
        self.frame(block)
        self.assertEqual(self.error(block), 0)

    def test_write_one_clears(self):
        block = m.Block()
        self.frame(block, 3)
        self.frame(block)
        block.write(m.ADDR_STATUS, 0xFFFFFFEF)
        self.assertEqual(self.error(block), 1)
        block.write(m.ADDR_STATUS, 0x10)
        self.assertEqual(self.error(block), 0)

    def test_reset_clears(self):
        block = m.Block()
        self.frame(block, 3)
        self.frame(block)
        block.reset()
        self.assertEqual(block.read(m.ADDR_STATUS), 0)
        self.frame(block, 1)
        self.assertEqual(self.error(block), 0)

    def test_frames_4k(self):
        block = m.Block(points=4096)
        for _ in range(2):
            self.frame(block, 1024)
        self.assertEqual(self.error(block), 0)
        self.frame(block, 512)
        self.frame(block, 1024)
        self.assertEqual(self.error(block), 1)

    def test_mbist_keeps_bit_and_unlocks(self):
        block = m.Block()
        self.frame(block, 3)
        self.frame(block)
        block.run_mbist([])
        self.assertEqual(block.read(m.ADDR_STATUS), 0x10)
        block.write(m.ADDR_STATUS, 0x10)
        self.frame(block, 40, first=1)
        self.frame(block)
        self.assertEqual(self.error(block), 0)


if __name__ == '__main__':
    unittest.main()
