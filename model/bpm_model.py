#!/usr/bin/env python3
import sys
from collections import Counter
from pathlib import Path

CHANNELS = ("x", "y", "ref")
TABLE_SIZE = 256
CLIP_INDEX = 255
DROPPED_SAMPLES = 8
MIN_SPACING = 16
LAST_FIT_BASES = 3

ADDRESS_CONTROL = 0x0001
ADDRESS_CHANNEL_ENABLE = 0x0002
ADDRESS_BASIS_SELECT = 0x0005
ADDRESS_GAIN_SHIFT = 0x0010
ADDRESS_FIT_LENGTH = 0x0014
ADDRESS_COEFFICIENTS = 0x4000

FLAG_ABANDONED = 7
FLAG_TAIL_UNKNOWN = 6
FLAG_SHORT_WINDOW = 5
FLAG_CLIPPED = 4
FLAG_SPACING_ERROR = 3
FLAG_MARKER_DISAGREE = 2
FLAG_FIFO_OVERFLOW = 1
FLAG_CHANNEL_DISABLED = 0

FLAG_NAMES = {
    FLAG_ABANDONED: "abandoned",
    FLAG_TAIL_UNKNOWN: "tail unknown",
    FLAG_SHORT_WINDOW: "short window",
    FLAG_CLIPPED: "clipped",
    FLAG_SPACING_ERROR: "spacing error",
    FLAG_MARKER_DISAGREE: "marker disagree",
    FLAG_FIFO_OVERFLOW: "FIFO overflow",
    FLAG_CHANNEL_DISABLED: "channel disabled",
}


class CoefficientError(Exception):
    pass


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width, events=None, name=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if events is not None:
        if value > high:
            events[name + " high"] += 1
        elif value < low:
            events[name + " low"] += 1
    return max(low, min(high, value))


def count_tie(events, value, shift):
    if shift and value < 0 and value & ((1 << shift) - 1) == 1 << (shift - 1):
        events["negative tie"] += 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_field(value, width):
    return value & ((1 << width) - 1)


class ChannelSetup:
    def __init__(self, basis_count):
        self.gain_shift = 0
        self.fit_length = 0x100
        self.template = [None] * TABLE_SIZE
        self.weights = [None] * TABLE_SIZE
        self.basis_count = basis_count

    def template_at(self, index):
        word = self.template[index]
        if word is None:
            raise CoefficientError("template word %d not loaded" % index)
        return signed(word, 12), signed(word >> 12, 12)

    def weights_at(self, index):
        word = self.weights[index]
        if word is None:
            raise CoefficientError("weight word %d not loaded" % index)
        pairs = [(signed(word >> (24 * m), 12), signed(word >> (24 * m + 12), 12)) for m in range(2)]

        # a third basis pair lives in the upper half of the template word
        if self.basis_count == 3:
            upper = self.template[index]
            if upper is None:
                raise CoefficientError("template word %d not loaded" % index)
            pairs.append((signed(upper >> 24, 12), signed(upper >> 36, 12)))
        return pairs[:self.basis_count]


def pack_pairs(pairs):
    word = 0
    for position, (real, imag) in enumerate(pairs):
        word |= (to_field(real, 12) | to_field(imag, 12) << 12) << (24 * position)
    return word


class Record:
    def __init__(self, number):
        self.number = number
        self.flags = 0
        self.fits = [[(0, 0)] * LAST_FIT_BASES for _ in CHANNELS]
        self.amplitudes = [(0, 0) for _ in CHANNELS]

    def set_flag(self, bit):
        self.flags |= 1 << bit

    def word(self):
        value = (self.number & 0xFFF) << 116 | (self.flags & 0xFF) << 108
        for channel, (real, imag) in enumerate(self.amplitudes):
            shift = 90 - 36 * channel
            value |= to_field(real, 18) << shift | to_field(imag, 18) << (shift - 18)
        return value

    def last_bunch_words(self):
        words = [self.number & 0xFFF, self.flags & 0xFF]
        for channel in range(len(CHANNELS)):
            for real, imag in self.fits[channel]:
                words += [real & 0xFFFF, signed(real >> 16, 2) & 0xFFFF,
                          imag & 0xFFFF, signed(imag >> 16, 2) & 0xFFFF]
        return words


class Bunch:
    def __init__(self, number, start):
        self.record = Record(number)
        self.start = start


class Chip:
    def __init__(self, basis_count=2):
        if not 1 <= basis_count <= LAST_FIT_BASES:
            raise ValueError("M must be 1 to 3")
        self.basis_count = basis_count
        self.enables = 0x7
        self.basis_select = 0
        self.setups = [ChannelSetup(basis_count) for _ in CHANNELS]
        self.staging = [0, 0, 0]
        self.template_reads = [set() for _ in CHANNELS]
        self.weight_reads = [set() for _ in CHANNELS]
        self.last_record = None
        self.records = []
        self.events = Counter()
        self.flush()

    # register writes while idle

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDRESS_CHANNEL_ENABLE:
            self.enables = data & 0x7
        elif address == ADDRESS_BASIS_SELECT:
            self.basis_select = data & 0x3F
        elif ADDRESS_GAIN_SHIFT <= address < ADDRESS_GAIN_SHIFT + 3:
            self.setups[address - ADDRESS_GAIN_SHIFT].gain_shift = data & 0x1F
        elif ADDRESS_FIT_LENGTH <= address < ADDRESS_FIT_LENGTH + 3:
            self.setups[address - ADDRESS_FIT_LENGTH].fit_length = data & 0x1FF
        elif ADDRESS_COEFFICIENTS <= address < 0x5800:
            self.write_coefficient(address - ADDRESS_COEFFICIENTS, data)

    def write_coefficient(self, offset, data):
        channel = offset >> 11
        table = offset >> 10 & 1
        index = offset >> 2 & 0xFF
        part = offset & 3
        if part < 3:
            self.staging[part] = data
            return

        word = self.staging[0] | self.staging[1] << 16 | self.staging[2] << 32 | data << 48
        if table == 0:
            self.setups[channel].template[index] = word
        else:
            self.setups[channel].weights[index] = word

    def enabled(self, channel):
        return bool(self.enables >> channel & 1)

    def selected_basis(self, channel):
        return self.basis_select >> (2 * channel) & 3

    # flush and bunch control

    def flush(self):
        self.phasors = [(0, 0) for _ in CHANNELS]
        self.accumulators = [None for _ in CHANNELS]
        self.bunch = None
        self.count = 0
        self.after_flush = True
        self.after_clip = False
        self.sample_number = 0

    def abandon(self):
        if self.bunch is None:
            return
        record = Record(self.bunch.record.number)
        record.set_flag(FLAG_ABANDONED)
        if self.enables != 0x7:
            record.set_flag(FLAG_CHANNEL_DISABLED)
        self.bunch = None
        self.records.append(record)

    def capture_reset(self):
        self.abandon()
        self.flush()

    def open_bunch(self):
        self.bunch = Bunch(self.count & 0xFFF, self.sample_number)
        self.count += 1
        if self.after_flush:
            self.bunch.record.set_flag(FLAG_TAIL_UNKNOWN)
        if self.after_clip:
            self.phasors = [(0, 0) for _ in CHANNELS]
        self.after_flush = False
        self.after_clip = False
        for channel, setup in enumerate(self.setups):
            offset = 1 << (setup.gain_shift - 1) if setup.gain_shift else 0
            self.accumulators[channel] = [[offset, offset] for _ in range(self.basis_count)]

    def close_bunch(self, window_length, marker_index):
        record = self.bunch.record
        if marker_index is None:
            record.set_flag(FLAG_CLIPPED)
        elif marker_index + DROPPED_SAMPLES < MIN_SPACING:
            record.set_flag(FLAG_SPACING_ERROR)
        if self.enables != 0x7:
            record.set_flag(FLAG_CHANNEL_DISABLED)

        for channel, setup in enumerate(self.setups):
            if not self.enabled(channel):
                continue
            if window_length < setup.fit_length:
                record.set_flag(FLAG_SHORT_WINDOW)

            amplitudes = []
            for parts in self.accumulators[channel]:
                offset = 1 << (setup.gain_shift - 1) if setup.gain_shift else 0
                for part in parts:
                    count_tie(self.events, part - offset, setup.gain_shift)
                amplitudes.append(tuple(saturate(part >> setup.gain_shift, 18, self.events, "amplitude")
                                        for part in parts))
            record.fits[channel] = amplitudes + [(0, 0)] * (LAST_FIT_BASES - self.basis_count)
            basis = self.selected_basis(channel)
            if basis >= self.basis_count:
                basis = 0
            record.amplitudes[channel] = amplitudes[basis]

            # phasor update at the closing marker
            if marker_index is not None:
                self.template_reads[channel].add(marker_index)
                t_re, t_im = setup.template_at(marker_index)
                p_re = self.phasors[channel][0] + amplitudes[0][0]
                p_im = self.phasors[channel][1] + amplitudes[0][1]
                products = (p_re * t_re - p_im * t_im, p_re * t_im + p_im * t_re)
                for product in products:
                    count_tie(self.events, product, 11)
                self.phasors[channel] = tuple(saturate(round_shift(product, 11), 18, self.events, "phasor")
                                              for product in products)

        self.bunch = None
        self.after_clip = marker_index is None
        self.emit(record)

    def emit(self, record):
        # a record is complete when every enabled channel has closed its window, so with every
        # channel disabled none is emitted
        if self.enables == 0:
            return
        self.records.append(record)
        self.last_record = record

    # window sample

    def fit_sample(self, index, values):
        for channel, setup in enumerate(self.setups):
            if not self.enabled(channel) or index >= setup.fit_length:
                continue
            self.template_reads[channel].add(index)
            self.weight_reads[channel].add(index)
            t_re, t_im = setup.template_at(index)
            p_re, p_im = self.phasors[channel]
            product = p_re * t_re - p_im * t_im
            count_tie(self.events, product, 11)
            tail = saturate(round_shift(product, 11), 16, self.events, "tail")
            fitted = values[channel] - tail
            for accumulator, (w_re, w_im) in zip(self.accumulators[channel], setup.weights_at(index)):
                accumulator[0] += fitted * w_re
                accumulator[1] += fitted * w_im

    # one sample_clk cycle of the three buses

    def sample(self, lanes):
        markers = [marker for marker, _ in lanes]
        values = [value for _, value in lanes]
        vote = int(sum(markers) >= 2)

        accepted = vote
        if vote and self.bunch is not None:
            spacing = self.sample_number - self.bunch.start
            if spacing <= DROPPED_SAMPLES:
                self.bunch.record.set_flag(FLAG_SPACING_ERROR)
                accepted = 0
            else:
                self.close_bunch(spacing - DROPPED_SAMPLES, spacing - DROPPED_SAMPLES)
        if accepted:
            self.open_bunch()

        if self.bunch is not None:
            for channel, marker in enumerate(markers):
                if marker != vote and self.enabled(channel):
                    self.bunch.record.set_flag(FLAG_MARKER_DISAGREE)

            spacing = self.sample_number - self.bunch.start
            if spacing >= DROPPED_SAMPLES:
                index = spacing - DROPPED_SAMPLES
                self.fit_sample(index, values)
                if index == CLIP_INDEX:
                    self.close_bunch(CLIP_INDEX + 1, None)

        self.sample_number += 1

    def finish(self, end_mode):
        if end_mode == 1:
            self.capture_reset()
            return
        while self.bunch is not None:
            self.sample([(0, 0)] * len(CHANNELS))

    def last_bunch_words(self):
        if self.last_record is None:
            return [0] * (2 + 4 * LAST_FIT_BASES * len(CHANNELS))
        return self.last_record.last_bunch_words()


def run(writes, samples, end_mode, basis_count=2):
    chip = Chip(basis_count)
    for address, data in writes:
        chip.write(address, data)
    chip.flush()
    for lanes in samples:
        chip.sample(lanes)
    chip.finish(end_mode)
    return chip


# case files

def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def decode_sample(word):
    lanes = []
    for shift in (32, 16, 0):
        lane = word >> shift & 0xFFFF
        lanes.append((lane >> 14 & 1, signed(lane, 14)))
    return lanes


def encode_sample(lanes):
    word = 0
    for shift, (marker, value) in zip((32, 16, 0), lanes):
        word |= ((marker & 1) << 14 | to_field(value, 14)) << shift
    return word


def check_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    writes = [(word >> 16 & 0x7FFF, word & 0xFFFF) for word in read_hex(folder / "config.hex")]
    samples = [decode_sample(word) for word in read_hex(folder / "samples.hex")]
    records = read_hex(folder / "records.hex")
    last_bunch = read_hex(folder / "lastfit.hex")
    if [len(samples), len(records), len(writes), meta[5]] != [meta[0], meta[1], meta[2], len(last_bunch)]:
        return "meta.hex does not match the file lengths"
    chip = run(writes, samples, meta[3], meta[4])
    if [record.word() for record in chip.records] != records:
        return "records differ"
    if chip.last_bunch_words() != last_bunch:
        return "last-bunch set differs"
    return None


def main(arguments):
    failed = 0
    for folder in arguments:
        problem = check_case(folder)
        print("%-40s %s" % (folder, problem or "ok"))
        failed += problem is not None
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
