"""Bit-exact reference model of Maribo-IQC.

We model the block per beat and without timing: a calibration update is
applied as soon as its tone beat has been corrected, which is what the
hardware guarantees before the word is read again in the next frame.
"""

import os
import re


def package_width(default=12):
    """IMAGE_COEF_WIDTH as set in the RTL's shared package."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'iqc_pkg.sv')
    try:
        with open(path) as source:
            found = re.search(r'IMAGE_COEF_WIDTH\s*=\s*(\d+)', source.read())
    except OSError:
        return default
    return int(found.group(1)) if found else default


IMAGE_COEF_WIDTH = package_width()
LANES = 4
TONES = 64

# FFT sizes of the two products, with the identification of each
POINTS = 2048
POINTS_4K = 4096
ID_CODES = {POINTS: (0x4951, 0x02), POINTS_4K: (0x4934, 0x03)}

CTRL_RESET = 0x41
CTRL_MASK = 0xF3

ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_TONE_COUNT = 0x003
ADDR_CAL_COUNT = 0x004
ADDR_MBIST_CTRL = 0x005
ADDR_MBIST_STATUS = 0x006
ADDR_TBL_SELECT = 0x008
ADDR_TBL_INDEX = 0x009
ADDR_TBL_DATA = 0x00A

SELECT_REFERENCE = 3
SELECT_CAPTURE0 = 7
SELECT_CAPTURE1 = 11
SELECT_NONE = 15

TABLE_A = 0
TABLE_B = 1
TABLE_SPUR = 2


# Fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unpack16(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack16(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_b(word, width=IMAGE_COEF_WIDTH):
    return signed(word, width), signed(word >> 16, width)


def unpack_spur(word):
    return signed(word, 15), signed(word >> 15, 15), (word >> 31) & 1


def reverse32(value):
    return int('{:032b}'.format(value & 0xFFFFFFFF)[::-1], 2)


def swap_halves(value):
    return ((value & 0xFFFF) << 16) | ((value >> 16) & 0xFFFF)


# Correction

def correct(x_word, v_word, a_word, b_word, width=IMAGE_COEF_WIDTH):
    """Result y before the spur stage, as a packed word."""
    x_r, x_i = unpack16(x_word)
    v_r, v_i = unpack16(v_word)
    a_r, a_i = unpack16(a_word)
    b_r, b_i = unpack_b(b_word, width)
    p_r = a_r * x_r - a_i * x_i + b_r * v_r + b_i * v_i
    p_i = a_r * x_i + a_i * x_r + b_i * v_r - b_r * v_i
    y_r = saturate((p_r + (1 << 13)) >> 14, 16)
    y_i = saturate((p_i + (1 << 13)) >> 14, 16)
    return pack16(y_r, y_i)


def spur_stage(y_word, s_word):
    s_r, s_i, blank = unpack_spur(s_word)
    if blank:
        return 0
    y_r, y_i = unpack16(y_word)
    return pack16(saturate(y_r - s_r, 16), saturate(y_i - s_i, 16))


# Sizes that follow from the FFT size

def beats(points=POINTS):
    return points // 4


def index_bits(points=POINTS):
    return (beats(points) - 1).bit_length()


def bin_bits(points=POINTS):
    return (points - 1).bit_length()


# Beat distribution

def image_slot(lane, index):
    if index == 0 and lane < 2:
        return lane
    return lane ^ 1


def slot_bins(index, points=POINTS):
    """FFT bin numbers carried by slots 0 to 3 of beat j."""
    return [2 * index, points - 2 * index if index else points // 2,
            2 * index + 1, points - 1 - 2 * index]


def spectrum_to_beat(spectrum, index, points=POINTS):
    words = [spectrum[k] for k in slot_bins(index, points)]
    return join_beat(words)


def split_beat(beat):
    return [(beat >> (32 * slot)) & 0xFFFFFFFF for slot in range(LANES)]


def join_beat(words):
    beat = 0
    for slot, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 * slot)
    return beat


def tone_place(k, points=POINTS):
    """Tone lane and beat index of bin k; lane None for bin 0 and the Nyquist bin."""
    nyquist = points // 2
    k &= points - 1
    if k in (0, nyquist):
        return None, 0
    if k < nyquist:
        return (0, k // 2) if k % 2 == 0 else (2, (k - 1) // 2)
    return (1, (points - k) // 2) if k % 2 == 0 else (3, (points - 1 - k) // 2)


# Calibration update

class Dither:
    """32-bit LFSR, x^32 + x^22 + x^2 + x + 1, set to 1 by reset."""

    def __init__(self):
        self.state = 1

    def values(self, shift):
        r = self.state
        mask = (1 << shift) - 1
        rev = reverse32(r)
        return (r & mask, swap_halves(r) & mask, rev & mask,
                swap_halves(rev) & mask)

    def advance(self):
        r = self.state
        feedback = ((r >> 31) ^ (r >> 21) ^ (r >> 1) ^ r) & 1
        self.state = ((r << 1) & 0xFFFFFFFF) | feedback


def lms_update(a_word, b_word, x_word, y_word, u_word, t_word, mu_shift,
               dither, width=IMAGE_COEF_WIDTH):
    """New A and B words of one tone; dither is a tuple d0 to d3."""
    x_r, x_i = unpack16(x_word)
    y_r, y_i = unpack16(y_word)
    u_r, u_i = unpack16(u_word)
    t_r, t_i = unpack16(t_word)
    a_r, a_i = unpack16(a_word)
    b_r, b_i = unpack_b(b_word, width)
    e_r = t_r - y_r
    e_i = t_i - y_i
    ga_r = e_r * x_r + e_i * x_i
    ga_i = e_i * x_r - e_r * x_i
    gb_r = u_r * x_r - u_i * x_i
    gb_i = u_r * x_i + u_i * x_r
    shift = 16 + mu_shift
    d0, d1, d2, d3 = dither
    new_a_r = saturate(a_r + ((ga_r + d0) >> shift), 16)
    new_a_i = saturate(a_i + ((ga_i + d1) >> shift), 16)
    new_b_r = saturate(b_r - ((gb_r + d2) >> shift), width)
    new_b_i = saturate(b_i - ((gb_i + d3) >> shift), width)
    return pack16(new_a_r, new_a_i), pack16(new_b_r, new_b_i)


# Memory self-test

MACRO_COUNT = 15


def mbist_fail_bits(stuck_macros):
    """Fail bits of a run; every stuck cell is found by March C-."""
    fail = 0
    for macro in stuck_macros:
        fail |= 1 << macro
    return fail


def mbist_status(stuck_macros):
    return (1 << 16) | mbist_fail_bits(stuck_macros)


# Block

class Block:
    """Registers, tables, matcher, capture and engine, beat by beat."""

    def __init__(self, width=IMAGE_COEF_WIDTH, points=POINTS):
        self.width = width
        self.points = points
        self.beats = beats(points)
        self.index_bits = index_bits(points)
        self.tables = [[[0] * self.beats for _ in range(3)] for _ in range(LANES)]
        self.reference = [0] * TONES
        self.capture = [[0] * TONES, [0] * TONES]
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.tone_count = 0
        self.cal_count = 0
        self.overflow = 0
        self.frame_error = 0
        self.locked = False
        self.beat_index = 0
        self.matched = False
        self.frame_count = 0
        self.pointer = 0
        self.slot = 0
        self.dither = Dither()
        self.select = 0
        self.index = 0
        self.low_half = 0
        self.mbist_done = 0
        self.mbist_fail = 0

    # Registers

    @property
    def bypass(self):
        return self.ctrl & 1

    @property
    def cal_enable(self):
        return (self.ctrl >> 1) & 1

    @property
    def mu_shift(self):
        return (self.ctrl >> 4) & 0xF

    def table_size(self):
        return 128 if self.select in (SELECT_REFERENCE, SELECT_CAPTURE0,
                                      SELECT_CAPTURE1) else self.beats

    def wide_table(self):
        if self.select == SELECT_REFERENCE:
            return self.reference
        if self.select == SELECT_CAPTURE0:
            return self.capture[0]
        if self.select == SELECT_CAPTURE1:
            return self.capture[1]
        return None

    def read_table(self):
        wide = self.wide_table()
        if wide is not None:
            return (wide[self.index >> 1] >> (32 * (self.index & 1))) & 0xFFFFFFFF
        if self.select == SELECT_NONE:
            return 0
        return self.tables[self.select >> 2][self.select & 3][self.index]

    def write_table(self, data):
        wide = self.wide_table()
        if wide is not None:
            if self.index & 1:
                wide[self.index >> 1] = (data << 32) | self.low_half
            else:
                self.low_half = data
        elif self.select != SELECT_NONE:
            self.tables[self.select >> 2][self.select & 3][self.index] = data

    def advance_index(self):
        self.index = (self.index + 1) % self.table_size()

    def status(self):
        return (int(self.locked) | (int(self.matched) << 1)
                | (self.overflow << 2) | (self.frame_error << 4))

    def read(self, address):
        if address == ADDR_ID:
            code, version = ID_CODES[self.points]
            return (code << 16) | (version << 8) | self.width
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_TONE_COUNT:
            return self.tone_count
        if address == ADDR_CAL_COUNT:
            return self.cal_count
        if address == ADDR_MBIST_STATUS:
            return (self.mbist_done << 16) | self.mbist_fail
        if address == ADDR_TBL_SELECT:
            return self.select
        if address == ADDR_TBL_INDEX:
            return self.index
        if address == ADDR_TBL_DATA:
            data = self.read_table()
            self.advance_index()
            return data
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == ADDR_STATUS:
            if data & 4:
                self.overflow = 0
            if data & 0x10:
                self.frame_error = 0
        elif address == ADDR_TONE_COUNT:
            self.tone_count = min(data & 0x7F, TONES)
        elif address == ADDR_MBIST_CTRL:
            if data & 1:
                self.run_mbist([])
        elif address == ADDR_TBL_SELECT:
            self.select = data & 0xF
            self.index %= self.table_size()
        elif address == ADDR_TBL_INDEX:
            self.index = (data & ((1 << self.index_bits) - 1)) % self.table_size()
        elif address == ADDR_TBL_DATA:
            self.write_table(data)
            self.advance_index()

    def run_mbist(self, stuck_macros):
        self.mbist_done = 1
        self.mbist_fail = mbist_fail_bits(stuck_macros)
        self.locked = False
        self.matched = False
        self.slot = 0

    # Beats

    def beat(self, valid, frame_start, data):
        """Returns the output beat (frame start, data), or None if dropped."""
        if not valid:
            return None
        wrap = self.beat_index == self.beats - 1
        if self.locked and bool(frame_start) != wrap:
            self.frame_error = 1
        if frame_start:
            self.locked = True
            self.beat_index = 0
        elif not self.locked:
            return None
        else:
            self.beat_index = (self.beat_index + 1) % self.beats
        index = self.beat_index

        if index == 0:
            self.matched = bool(self.cal_enable)
            self.frame_count = self.tone_count
            self.pointer = 0
        tone = None
        if self.matched and self.pointer < self.frame_count:
            entry = self.reference[self.pointer]
            lane, entry_index = tone_place(entry, self.points)
            if entry_index <= index:
                if entry_index == index and lane is not None:
                    tone = (lane, self.pointer)
                self.pointer += 1

        words = split_beat(data)
        results = []
        outputs = []
        for lane in range(LANES):
            x = words[lane]
            v = words[image_slot(lane, index)]
            a, b, s = (self.tables[lane][t][index] for t in range(3))
            y = correct(x, v, a, b, self.width)
            results.append(y)
            outputs.append(x if self.bypass else spur_stage(y, s))

        if tone is not None:
            self.update(tone[0], tone[1], index, words, results)
        return bool(frame_start), join_beat(outputs)

    def update(self, lane, pointer, index, words, results):
        image = lane ^ 1
        x, y, u = words[lane], results[lane], results[image]
        self.capture[0][self.slot] = (y << 32) | x
        tag = index | (lane << self.index_bits) | (pointer << (self.index_bits + 2))
        self.capture[1][self.slot] = (tag << 32) | u
        self.slot = (self.slot + 1) % TONES

        t = self.reference[pointer] >> 32
        shift = 16 + self.mu_shift
        a_word = self.tables[lane][TABLE_A][index]
        b_word = self.tables[image][TABLE_B][index]
        new_a, new_b = lms_update(a_word, b_word, x, y, u, t, self.mu_shift,
                                  self.dither.values(shift), self.width)
        self.tables[lane][TABLE_A][index] = new_a
        self.tables[image][TABLE_B][index] = new_b
        self.dither.advance()
        self.cal_count = (self.cal_count + 1) & 0xFFFF
