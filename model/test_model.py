import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bpm_model
from bpm_model import Chip, pack_pairs


def make_chip(fit_length=8, gain_shift=0, template=(0, 0), weights=((1, 0), (0, 0)), enables=0x7):
    chip = Chip(2)
    chip.enables = enables
    for setup in chip.setups:
        setup.fit_length = fit_length
        setup.gain_shift = gain_shift
        setup.template = [pack_pairs([template])] * 256
        setup.weights = [pack_pairs(weights)] * 256
    chip.flush()
    return chip


def play(chip, values, markers, end_mode=0):
    for number, value in enumerate(values):
        bus_markers = markers.get(number, (0, 0, 0))
        chip.sample([(bus_markers[channel], value) for channel in range(3)])
    chip.finish(end_mode)
    return [(record.number, record.flags, record.amplitudes[0]) for record in chip.records]


def everywhere(*numbers):
    return {number: (1, 1, 1) for number in numbers}


class Arithmetic(unittest.TestCase):

    def test_round_shift(self):
        self.assertEqual([bpm_model.round_shift(v, 1) for v in (-3, -2, -1, 1, 3)], [-1, -1, 0, 1, 2])
        self.assertEqual(bpm_model.round_shift(-5, 0), -5)

    def test_saturate(self):
        self.assertEqual(bpm_model.saturate(1 << 20, 18), 131071)
        self.assertEqual(bpm_model.saturate(-(1 << 20), 18), -131072)
        self.assertEqual(bpm_model.saturate(-40000, 16), -32768)


class Bunches(unittest.TestCase):

    def test_single_bunch_unit_weights(self):
        chip = make_chip(weights=((1, 0), (0, 1)))
        values = [0] + [1000] * 7 + list(range(1, 9))
        records = play(chip, values, everywhere(0))
        self.assertEqual(records, [(0, 0x50, (36, 0))])
        self.assertEqual(chip.records[0].fits[2][:2], [(36, 0), (0, 36)])
        self.assertEqual(chip.records[0].word(), 0x050 << 108 | 36 << 90 | 36 << 54 | 36 << 18)

    def test_phasor_and_tail(self):
        # T = j/2 turns a real amplitude into an imaginary phasor and a negative tail
        chip = make_chip(template=(0, 1024))
        values = [0] * 8 + [100] * 8 + [0] * 16
        records = play(chip, values, everywhere(0, 16))
        self.assertEqual(chip.phasors[0], (0, 400))
        self.assertEqual(records, [(0, 0x40, (800, 0)), (1, 0x10, (1600, 0))])

    def test_rounding_half_up(self):
        chip = make_chip(gain_shift=1, weights=((1, -1), (0, 0)))
        values = [0] * 48
        for start, value in ((0, -3), (16, -1), (32, -5)):
            values[start + 8] = value
        records = play(chip, values, everywhere(0, 16, 32))
        self.assertEqual([amplitude for _, _, amplitude in records], [(-1, 2), (0, 1), (-2, 3)])

    def test_large_gain_shift(self):
        chip = make_chip(fit_length=256, gain_shift=31, weights=((2047, -2047), (0, 0)))
        values = [0] * 8 + [8191] * 256 + [0] * 8 + [-8192] * 256
        records = play(chip, values, everywhere(0, 264))
        self.assertEqual(records, [(0, 0x50, (2, -2)), (1, 0x10, (-2, 2))])

    def test_amplitude_saturation(self):
        chip = make_chip(weights=((2047, -2048), (0, 0)))
        values = [0] * 8 + [8191] * 8 + [0] * 8 + [-8192] * 8
        records = play(chip, values, everywhere(0, 16))
        self.assertEqual([amplitude for _, _, amplitude in records], [(131071, -131072), (-131072, 131071)])

    def test_tail_saturation(self):
        # one-sample windows (S = 9) show the saturated tail in the amplitude
        expected = {8191: [(0, 0x40, (65528, 0)), (1, 0x28, (-24576, 0)), (2, 0x10, (-131072, 0))],
                    -8192: [(0, 0x40, (-65536, 0)), (1, 0x28, (24576, 0)), (2, 0x10, (131071, 0))]}
        for value, records in expected.items():
            chip = make_chip(template=(2047, 0))
            values = [0] * 8 + [value] * 8 + [0] * 8 + [value, 0]
            self.assertEqual(play(chip, values, everywhere(0, 16, 25)), records)

    def test_phasor_saturation(self):
        chip = make_chip(template=(2047, 0), weights=((-2047, 0), (0, 0)))
        values = [0] * 8 + [8191] * 8 + [0] * 8 + [8191] * 8 + [0]
        records = play(chip, values, everywhere(0, 16, 32))
        self.assertEqual([amplitude for _, _, amplitude in records], [(-131072, 0)] * 3)
        self.assertEqual(chip.phasors[0], (-131072, 0))

    def test_clip_and_phasor_reset(self):
        chip = make_chip(template=(1024, 0))
        values = [0] * 8 + [100] * 8 + [0] * 600
        records = play(chip, values, everywhere(0, 263, 527))
        self.assertEqual(records, [(0, 0x40, (800, 0)), (1, 0x10, (-1600, 0)), (2, 0x10, (0, 0))])

    def test_spacing_rules(self):
        chip = make_chip()
        values = list(range(64))
        records = play(chip, values, everywhere(0, 8, 20, 32, 48))
        self.assertEqual(records, [(0, 0x48, (92, 0)), (1, 0x28, (118, 0)),
                                   (2, 0x00, (348, 0)), (3, 0x10, (476, 0))])


class Markers(unittest.TestCase):

    def test_vote(self):
        chip = make_chip()
        markers = {0: (1, 1, 1), 20: (0, 1, 1), 30: (1, 0, 0), 40: (1, 1, 0), 45: (0, 0, 1)}
        records = play(chip, [0] * 64, markers)
        self.assertEqual([(number, flags) for number, flags, _ in records], [(0, 0x40), (1, 0x04), (2, 0x14)])

    def test_disabled_bus_still_votes(self):
        chip = make_chip(enables=0x5)
        markers = {0: (1, 1, 1), 20: (1, 0, 1), 30: (0, 1, 0), 40: (1, 1, 0)}
        records = play(chip, [0] * 64, markers)
        self.assertEqual([(number, flags) for number, flags, _ in records], [(0, 0x41), (1, 0x01), (2, 0x15)])
        self.assertEqual(chip.records[0].amplitudes[1], (0, 0))


class Records(unittest.TestCase):

    def test_abandoned(self):
        chip = make_chip(enables=0x3)
        values = [0] * 8 + [7] * 40
        records = play(chip, values, everywhere(0, 16), end_mode=1)
        self.assertEqual(records, [(0, 0x41, (56, 0)), (1, 0x81, (0, 0))])
        self.assertEqual(chip.last_bunch_words()[:3], [0, 0x41, 56])
        self.assertEqual(chip.count, 0)

    def test_basis_select(self):
        chip = make_chip(weights=((1, 0), (0, -1)))
        chip.basis_select = 0b110001
        play(chip, [0] * 8 + [5] * 8, everywhere(0))
        self.assertEqual(chip.records[0].amplitudes, [(0, -40), (40, 0), (40, 0)])

    def test_last_bunch_words(self):
        record = bpm_model.Record(4095)
        record.flags = 0x51
        record.fits[0] = [(-1, 65536), (-131072, 131071), (0, 0)]
        words = record.last_bunch_words()
        self.assertEqual(words[:2], [4095, 0x51])
        self.assertEqual(words[2:10], [0xFFFF, 0xFFFF, 0x0000, 0x0001, 0x0000, 0xFFFE, 0xFFFF, 0x0001])
        self.assertEqual(len(words), 38)

    def test_bunch_number_wraps(self):
        chip = make_chip()
        chip.count = 4095
        chip.after_flush = False
        play(chip, [0] * 40, everywhere(0, 16))
        self.assertEqual([record.number for record in chip.records], [4095, 0])


class Registers(unittest.TestCase):

    def test_coefficient_staging(self):
        chip = Chip(2)
        address = 0x4000 + 0x800 * 1 + 0x400 * 0 + 4 * 17
        for part, data in enumerate((0x0FFF, 0x00, 0x1234, 0xABCD)):
            chip.write(address + part, data)
        self.assertEqual(chip.setups[1].template_at(17), (-1, 0))

        address = 0x4000 + 0x800 * 2 + 0x400 * 1 + 4 * 3
        for part, data in enumerate((0xF001, 0x45FF, 0x8013, 0x0000)):
            chip.write(address + part, data)
        self.assertEqual(chip.setups[2].weights_at(3), [(1, -1), (0x345, -2047)])

    def test_idle_registers(self):
        chip = Chip(2)
        for address, data in ((0x0002, 0xFFFA), (0x0011, 0x3F), (0x0016, 0xFFFF), (0x0005, 0xFFFF)):
            chip.write(address, data)
        self.assertEqual(chip.enables, 0x2)
        self.assertEqual(chip.setups[1].gain_shift, 31)
        self.assertEqual(chip.setups[2].fit_length, 511)
        self.assertEqual(chip.basis_select, 0x3F)

    def test_unloaded_coefficient(self):
        chip = Chip(2)
        chip.flush()
        with self.assertRaises(bpm_model.CoefficientError):
            for number in range(20):
                chip.sample([(int(number == 0), 0)] * 3)


if __name__ == "__main__":
    unittest.main()
