# Reference model tests

import os
import random
import sys
import unittest
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cnr_model as model
import make_cases

# Error bounds in LSBs of each component
DECHIRP_BOUND = 1.25
FORWARD_BOUND = 6.0
BLOCK_BOUND = 10.0
TONE_BIN_IDEAL = 32752
TONE_BIN_LOSS = 16


def report(text):
    print(f"  {text}", flush=True)


def to_complex(values):
    return np.array([complex(re, im) for re, im in values])


def max_error(values, reference):
    difference = to_complex(values) - reference
    return float(max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag))))


def random_samples(generator, count, limit=1023):
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit)) for _ in range(count)]


class SaturationCounter:
    def __init__(self):
        self.count = 0
        self.real_sat = model.sat

    def __call__(self, x):
        if x > 32767 or x < -32768:
            self.count += 1
        return self.real_sat(x)


class ArithmeticTest(unittest.TestCase):
    def test_rnd(self):
        cases = [((3, 1), 2), ((-3, 1), -2), ((1, 1), 1), ((-1, 1), -1), ((5, 2), 1),
                 ((6, 2), 2), ((-6, 2), -2), ((-5, 2), -1), ((7, 0), 7), ((-7, 0), -7),
                 ((49152, 15), 2), ((-49152, 15), -2), ((16383, 15), 0), ((-16384, 15), -1)]
        for (x, n), expected in cases:
            self.assertEqual(model.rnd(x, n), expected, f"rnd({x}, {n})")
        report(f"rnd: {len(cases)} hand-computed values, ties away from zero")

    def test_sat(self):
        self.assertEqual(model.sat(40000), 32767)
        self.assertEqual(model.sat(-40000), -32768)
        self.assertEqual(model.sat(32767), 32767)
        self.assertEqual(model.sat(-32768), -32768)
        report("sat: limits at 32767 and -32768")

    def test_mul(self):
        self.assertEqual(model.mul((3, -5), (16384, -16384), 15), (-1, -5))
        self.assertEqual(model.mul((32767, 32767), (32767, 32767), 15), (0, 32767))
        self.assertEqual(model.mul((-32768, -32768), (32767, -32767), 15), (-32768, 0))
        self.assertEqual(model.mul((2047, 0), (32767, 0), 16), (1023, 0))
        report("mul: hand-computed products, rounding and saturation")

    def test_quarter_table(self):
        table = model.QUARTER_TABLE
        self.assertEqual(len(table), 257)
        self.assertEqual((table[0], table[1], table[128], table[255], table[256]),
                         (0, 201, 23170, 32766, 32767))
        report("quarter table: T[0], T[1], T[128], T[255], T[256] as computed by hand")

    def test_gen(self):
        self.assertEqual(model.gen(0), (32767, 0))
        self.assertEqual(model.gen(16384), (0, 32767))
        self.assertEqual(model.gen(32768), (-32767, 0))
        self.assertEqual(model.gen(49152), (0, -32767))
        self.assertEqual(model.gen(8192), (23170, 23170))
        self.assertEqual(model.gen(1), (32767, 3))
        self.assertEqual(model.gen(65535), (32767, -3))

        worst = 0.0
        for p in range(model.TURN):
            c, s = model.gen(p)
            angle = 2 * np.pi * p / model.TURN
            worst = max(worst, abs(c - 32767 * np.cos(angle)), abs(s - 32767 * np.sin(angle)))
        self.assertLess(worst, 1.5)
        report(f"gen: corner values exact, worst error {worst:.3f} LSB over all phases (bound 1.5)")

    def test_coefficient_identity(self):
        sample = (32767, -32768)
        self.assertEqual(model.coefficient(sample, 0), sample)
        self.assertEqual(model.coefficient(sample, model.TURN), sample)
        self.assertNotEqual(model.mul(sample, model.gen(0), 15), sample)
        report("coefficient: phase 0 is an identity, unlike a multiply by gen(0)")


class DechirpTest(unittest.TestCase):
    def test_against_float(self):
        generator = random.Random(11)
        worst = 0.0
        for _ in range(20000):
            i = generator.randint(-2048, 2047)
            q = generator.randint(-2048, 2047)
            phase_error = generator.randrange(1 << 24)
            offset = generator.randrange(model.TURN)
            re, im = model.dechirp(model.sample_beat(i, q, phase_error), offset)
            angle = 2 * np.pi * ((phase_error & 0xFFFF) + offset) / model.TURN
            ideal = complex(i, q) * np.exp(-1j * angle) / 2
            worst = max(worst, abs(re - ideal.real), abs(im - ideal.imag))
        self.assertLessEqual(worst, DECHIRP_BOUND)
        report(f"dechirp: worst error {worst:.3f} LSB over 20000 samples (bound {DECHIRP_BOUND})")

    def test_integer_turns_ignored(self):
        beat = model.sample_beat(-1234, 567, 0x003210)
        other = model.sample_beat(-1234, 567, 0xA53210)
        self.assertEqual(model.dechirp(beat, 77), model.dechirp(other, 77))
        report("dechirp: phase error bits 47:40 are ignored")


class TransformTest(unittest.TestCase):
    def forward_without_saturation(self, x):
        counter = SaturationCounter()
        with mock.patch.object(model, "sat", counter):
            bins = model.forward_transform(x)
        return bins, counter.count

    def check_full_scale_tone(self, bin_index):
        beats = make_cases.tone_samples(bin_index, 0, model.BLOCK_SIZE)
        x = [model.dechirp(beat, 0) for beat in beats]
        bins, saturations = self.forward_without_saturation(x)
        self.assertEqual(saturations, 0, f"bin {bin_index} saturates")

        error = max_error(bins, np.fft.fft(to_complex(x)) / 32)
        self.assertLessEqual(error, FORWARD_BOUND)

        peak = abs(complex(*bins[bin_index]))
        self.assertLessEqual(peak, TONE_BIN_IDEAL)
        self.assertGreaterEqual(peak, TONE_BIN_IDEAL - TONE_BIN_LOSS)
        leakage = max(abs(complex(*value)) for k, value in enumerate(bins) if k != bin_index)
        self.assertLessEqual(leakage, FORWARD_BOUND * 1.5)
        report(f"tone 2047 at bin {bin_index}: peak {peak:.0f} (ideal {TONE_BIN_IDEAL}), "
               f"largest other bin {leakage:.1f}, error {error:.2f} LSB, no saturation")

    def test_full_scale_tones(self):
        for bin_index in (37, model.BLOCK_SIZE - 37, 1, model.BLOCK_SIZE - 1, 300, 700, 512):
            self.check_full_scale_tone(bin_index)

    def test_corners(self):
        corners = [(2047, 2047), (-2047, 2047), (-2047, -2047), (2047, -2047)]
        sequences = {f"constant {corner}": [corner] * model.BLOCK_SIZE for corner in corners}
        sequences["corners turning +90 degrees"] = [corners[n % 4] for n in range(model.BLOCK_SIZE)]
        sequences["corners turning -90 degrees"] = [corners[-n % 4] for n in range(model.BLOCK_SIZE)]
        sequences["corners alternating"] = [corners[2 * (n % 2)] for n in range(model.BLOCK_SIZE)]

        for name, values in sequences.items():
            x = [model.dechirp(model.sample_beat(i, q, 0), 0) for i, q in values]
            bins, saturations = self.forward_without_saturation(x)
            self.assertEqual(saturations, 0, name)
            error = max_error(bins, np.fft.fft(to_complex(x)) / 32)
            self.assertLessEqual(error, FORWARD_BOUND)
            peak = max(max(abs(re), abs(im)) for re, im in bins)
            self.assertGreaterEqual(peak, TONE_BIN_IDEAL - TONE_BIN_LOSS)

            y = model.block_transform(x, [0] * model.BLOCK_SIZE)
            back = max_error(y, to_complex(x))
            self.assertLessEqual(back, BLOCK_BOUND)
            report(f"{name}: largest component {peak}, forward error {error:.2f}, "
                   f"round trip error {back:.1f} LSB, no saturation")

    def test_forward_random(self):
        generator = random.Random(21)
        worst = 0.0
        for _ in range(8):
            x = random_samples(generator, model.BLOCK_SIZE)
            worst = max(worst, max_error(model.forward_transform(x), np.fft.fft(to_complex(x)) / 32))
        self.assertLessEqual(worst, FORWARD_BOUND)
        report(f"forward, 8 random blocks: worst error {worst:.2f} LSB (bound {FORWARD_BOUND})")

    def test_round_trip_zero_table(self):
        generator = random.Random(22)
        worst = 0.0
        for _ in range(6):
            x = random_samples(generator, model.BLOCK_SIZE)
            y = model.block_transform(x, [0] * model.BLOCK_SIZE)
            self.assertEqual(y, model.block_transform(x, None))
            worst = max(worst, max_error(y, to_complex(x)))
        self.assertLessEqual(worst, BLOCK_BOUND)
        report(f"round trip, zero table and rotator off agree: worst error {worst:.1f} LSB "
               f"(bound {BLOCK_BOUND})")

    def test_linear_phase_delay(self):
        generator = random.Random(23)
        x = random_samples(generator, model.BLOCK_SIZE)
        reference = to_complex(x)
        for delay in (1, 5, 100, -3):
            thetas = [(64 * k * delay) % model.TURN for k in range(model.BLOCK_SIZE)]
            y = model.block_transform(x, thetas)
            kept = range(max(model.OVERLAP, delay), min(model.BLOCK_SIZE, model.BLOCK_SIZE + delay))
            error = max_error([y[m] for m in kept], reference[[m - delay for m in kept]])
            self.assertLessEqual(error, BLOCK_BOUND)
            shift = f"m - {delay}" if delay > 0 else f"m + {-delay}"
            report(f"linear phase for a delay of {delay}: y[m] = x[{shift}] within {error:.1f} LSB")

    def test_random_table(self):
        generator = random.Random(24)
        worst = 0.0
        for _ in range(4):
            x = random_samples(generator, model.BLOCK_SIZE)
            thetas = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
            angles = 2 * np.pi * np.array(thetas) / model.TURN
            reference = np.fft.ifft(np.fft.fft(to_complex(x)) * np.exp(-1j * angles))
            worst = max(worst, max_error(model.block_transform(x, thetas), reference))
        self.assertLessEqual(worst, BLOCK_BOUND)
        report(f"random tables: worst error {worst:.1f} LSB against the float filter "
               f"(bound {BLOCK_BOUND})")

    def test_passes_match_block_transform(self):
        generator = random.Random(25)
        x = random_samples(generator, model.BLOCK_SIZE)
        thetas = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        forward = model.forward_transform(x)
        rotated = [model.coefficient(value, -theta) for value, theta in zip(forward, thetas)]
        self.assertEqual(model.inverse_transform(rotated), model.block_transform(x, thetas))
        report("passes: forward, rotation as an output coefficient and inverse agree bit for bit")


def stream_events(beats):
    return [("beat",) + beat for beat in beats]


def sample_tuples(values, phase_errors=None):
    if phase_errors is None:
        phase_errors = [0] * len(values)
    return [(0, 0, model.sample_beat(i, q, p)) for (i, q), p in zip(values, phase_errors)]


class StreamTest(unittest.TestCase):
    def test_overlap_save(self):
        generator = random.Random(31)
        values = random_samples(generator, 3 * model.HOP, 2047)
        processor = model.StreamProcessor()
        outputs = model.run_stream(stream_events(model.table_packet([0] * 1024) + sample_tuples(values)),
                                   processor)
        self.assertEqual(len(outputs), 3 * model.HOP)
        self.assertEqual([index for index, entry in enumerate(outputs) if entry[1]],
                         [model.HOP - 1, 2 * model.HOP - 1, 3 * model.HOP - 1])

        dechirped = to_complex(processor.samples)
        error = max_error([model.unpack(entry[2]) for entry in outputs], dechirped)
        self.assertLessEqual(error, BLOCK_BOUND)
        report(f"overlap-save: 3 blocks give 2304 outputs, tlast every 768, "
               f"continuous within {error:.1f} LSB")

    def test_first_block_sees_zero_history(self):
        generator = random.Random(32)
        values = random_samples(generator, model.HOP)
        thetas = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        beats = model.table_packet(thetas) + model.register_packet(model.ROTATOR_ENABLE, 1) + sample_tuples(values)
        outputs = model.run_stream(stream_events(beats))
        x = [(0, 0)] * model.OVERLAP + [model.dechirp(model.sample_beat(i, q, 0), 0) for i, q in values]
        expected = [model.pack(value) for value in model.block_transform(x, thetas)[model.OVERLAP:]]
        self.assertEqual([entry[2] for entry in outputs], expected)
        report("block 0: processed as if preceded by 256 zero samples")

    def test_table_at_last_sample(self):
        generator = random.Random(33)
        values = random_samples(generator, 2 * model.HOP)
        table_a = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        table_b = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        samples = sample_tuples(values)
        enable = model.register_packet(model.ROTATOR_ENABLE, 1)

        for position, expected in ((model.HOP - 1, [table_b, table_b]),
                                   (model.HOP, [table_a, table_b]),
                                   (model.HOP + 1, [table_a, table_b])):
            processor = model.StreamProcessor()
            beats = model.table_packet(table_a) + enable + samples[:position] + model.table_packet(table_b)
            model.run_stream(stream_events(beats + samples[position:]), processor)
            self.assertEqual(processor.blocks, expected, f"table B after {position} samples")

        processor = model.StreamProcessor()
        beats = (model.table_packet(table_a) + enable + samples[:model.HOP - 1]
                 + model.register_packet(model.ROTATOR_ENABLE, 0) + samples[model.HOP - 1:])
        model.run_stream(stream_events(beats), processor)
        self.assertEqual(processor.blocks, [None, None])
        report("holds: a block uses the table and ROTATOR_ENABLE in force at its last sample")

    def test_dechirp_offset_from_next_sample(self):
        processor = model.StreamProcessor()
        first = model.sample_beat(1000, -300, 0x001234)
        second = model.sample_beat(1000, -300, 0x001234)
        processor.beat(0, 0, first)
        processor.beat(1, 1, model.header_beat(model.KIND_REGISTER, model.DECHIRP_OFFSET, 0x4000))
        processor.beat(0, 0, second)
        self.assertEqual(processor.samples[0], model.dechirp(first, 0))
        self.assertEqual(processor.samples[1], model.dechirp(second, 0x4000))
        report("DECHIRP_OFFSET: applies from the next sample on")

    def test_tlast_between_beats(self):
        generator = random.Random(34)
        values = random_samples(generator, 2 * model.HOP + 10)
        beats = model.register_packet(model.ROTATOR_ENABLE, 0) + sample_tuples(values)
        outputs = model.run_stream(stream_events(beats) + [("reset",)] + stream_events(sample_tuples(values[:10])))
        levels = model.idle_tlast(outputs)
        self.assertEqual(len(levels), 2 * model.HOP + 2)
        self.assertEqual(levels[0], 0)
        self.assertEqual(levels[model.HOP - 1:model.HOP + 2], [0, 1, 0])
        self.assertEqual(levels[2 * model.HOP], 1)
        self.assertEqual(levels[-1], 0)
        report("m_axis_tlast between beats: 0 after reset, high from a block's last beat to the next beat")


class ParserTest(unittest.TestCase):
    def setUp(self):
        self.processor = model.StreamProcessor()

    def feed(self, beats):
        for tuser, tlast, tdata in beats:
            self.processor.beat(tuser, tlast, tdata)

    def register_write(self, value, tlast=1, address=model.DECHIRP_OFFSET):
        return (1, tlast, model.header_beat(model.KIND_REGISTER, address, value))

    def test_first_packet_after_reset(self):
        self.feed([self.register_write(0x1111)])
        self.assertEqual(self.processor.dechirp_offset, 0x1111)
        self.processor.reset()
        self.feed([(1, 0, model.header_beat(model.KIND_TABLE, 3, 0)), (1, 1, model.data_beat(7, 8))])
        self.assertEqual(self.processor.dechirp_offset, 0)
        self.assertEqual(self.processor.table[model.table_bin(3, 0)], 7)
        self.assertEqual(self.processor.table[model.table_bin(3, 1)], 8)
        report("parser: the first packet after reset is taken, and reset clears the registers")

    def test_table_load_and_wrap(self):
        generator = random.Random(41)
        thetas = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        beats = model.table_packet(thetas, 200)
        self.assertEqual(len(beats), 513)
        self.feed(beats)
        self.assertEqual(self.processor.table, thetas)
        self.assertEqual(self.processor.state, model.WAIT_HEADER)
        words = model.table_words(thetas)
        self.assertEqual(words[8] & 0xFFFF, thetas[1])
        self.assertEqual(words[8] >> 48, thetas[1 + 32 * 3])
        self.assertEqual(words[9] >> 48, thetas[1 + 32 * 7])
        report("parser: a full load from word 200 wraps through 255 to 0, two beats a word")

    def test_table_kept_across_reset(self):
        self.feed(model.table_packet(list(range(model.BLOCK_SIZE))))
        self.feed([self.register_write(1, address=model.ROTATOR_ENABLE)])
        self.processor.reset()
        self.assertEqual(self.processor.table, list(range(model.BLOCK_SIZE)))
        self.assertEqual(self.processor.rotator_enable, 0)
        report("parser: the table is kept across reset, and ROTATOR_ENABLE returns to 0")

    def test_headless_data_beats(self):
        self.feed([(1, 0, model.data_beat(1, 2)), (1, 0, model.data_beat(3, 4)),
                   self.register_write(0x2222), (1, 1, model.data_beat(5, 6))])
        self.assertEqual(self.processor.dechirp_offset, 0)
        self.assertEqual(self.processor.table, [None] * model.BLOCK_SIZE)
        self.feed([self.register_write(0x3333)])
        self.assertEqual(self.processor.dechirp_offset, 0x3333)
        report("parser: headless data beats are discarded with the rest up to tlast")

    def test_bad_beat_with_tlast(self):
        bad = (1, 1, (0x3 << 44) | 0x1234)
        self.feed([bad, self.register_write(0x4444)])
        self.assertEqual(self.processor.dechirp_offset, 0x4444)
        report("parser: a one-beat bad packet with tlast ends its own discard")

    def test_unknown_kind_and_address(self):
        self.feed([(1, 0, model.header_beat(7, 0, 0x5555)), self.register_write(0x5555)])
        self.assertEqual(self.processor.dechirp_offset, 0)
        self.feed([self.register_write(0x6666, address=0x05), self.register_write(0x7777)])
        self.assertEqual(self.processor.dechirp_offset, 0x7777)
        self.feed([(1, 0, model.header_beat(0, 0, 0)), self.register_write(0x8888)])
        self.assertEqual(self.processor.dechirp_offset, 0x7777)
        report("parser: unknown kinds and register addresses are discarded")

    def test_truncated_table_packet(self):
        self.feed([(1, 0, model.header_beat(model.KIND_TABLE, 255, 0)),
                   (1, 0, model.data_beat(10, 11)), (1, 0, model.data_beat(12, 13)),
                   (1, 1, model.data_beat(14, 15))])
        table = self.processor.table
        written = {model.table_bin(255, lane): 10 + lane for lane in range(4)}
        written.update({model.table_bin(0, 0): 14, model.table_bin(0, 1): 15})
        for index, value in enumerate(table):
            self.assertEqual(value, written.get(index), f"bin {index}")
        self.feed([self.register_write(0x0101)])
        self.assertEqual(self.processor.dechirp_offset, 0x0101)
        report("parser: a truncated load keeps every phase it carried, half words included")

    def test_register_without_tlast(self):
        self.feed([self.register_write(0x0202, tlast=0), (1, 0, model.data_beat(1, 2)),
                   self.register_write(0x0303), (1, 1, model.data_beat(3, 4))])
        self.assertEqual(self.processor.dechirp_offset, 0x0202)
        self.assertEqual(self.processor.table, [None] * model.BLOCK_SIZE)
        report("parser: a register header without tlast writes, its data beats are discarded")

    def test_sample_inside_table_packet(self):
        outputs = []
        self.feed([(1, 0, model.header_beat(model.KIND_TABLE, 4, 0)), (1, 0, model.data_beat(1, 2))])
        outputs += self.processor.beat(0, 0, model.sample_beat(5, 6, 0))
        self.feed([(1, 0, model.data_beat(3, 4)), self.register_write(0x0404),
                   (1, 1, model.data_beat(5, 6))])
        self.assertEqual(len(self.processor.samples), 1)
        self.assertEqual(self.processor.table[model.table_bin(4, 0)], 1)
        self.assertEqual(self.processor.table[model.table_bin(4, 1)], 2)
        self.assertIsNone(self.processor.table[model.table_bin(4, 2)])
        self.assertEqual(self.processor.dechirp_offset, 0)
        self.feed([self.register_write(0x0505)])
        self.assertEqual(self.processor.dechirp_offset, 0x0505)
        report("parser: a sample ends a table packet, the rest is discarded up to tlast")

    def test_sample_inside_register_packet(self):
        self.feed([self.register_write(0x0808, tlast=0)])
        self.processor.beat(0, 0, model.sample_beat(1, 1, 0))
        self.feed([self.register_write(0x0909)])
        self.assertEqual(self.processor.dechirp_offset, 0x0808, "header after the sample was not discarded")
        self.feed([self.register_write(0x0a0a)])
        self.assertEqual(self.processor.dechirp_offset, 0x0a0a)
        report("parser: a sample ends a register packet left open, the rest is discarded up to tlast")

    def test_discard_survives_samples(self):
        self.processor.beat(1, 0, (0x7 << 44))
        self.processor.beat(0, 0, model.sample_beat(1, 1, 0))
        self.feed([self.register_write(0x0606), self.register_write(0x0707)])
        self.assertEqual(self.processor.dechirp_offset, 0x0707)
        report("parser: samples do not end a discard")

    def test_unloaded_table_is_an_error(self):
        beats = sample_tuples([(0, 0)] * model.HOP)
        word = [(1, 0, model.header_beat(model.KIND_TABLE, 0, 0)), (1, 0, model.data_beat(1, 2)),
                (1, 1, model.data_beat(3, 4))]
        with self.assertRaises(ValueError) as caught:
            model.run_stream(stream_events(model.register_packet(model.ROTATOR_ENABLE, 1) + word + beats))
        self.assertIn("never loaded", str(caught.exception))
        outputs = model.run_stream(stream_events(beats))
        self.assertEqual(len(outputs), model.HOP)
        report("stream: a block rotated after a one-word load from power-up reads never-loaded phases "
               "and is refused")

    def test_rotator_off_after_reset(self):
        generator = random.Random(35)
        values = random_samples(generator, 2 * model.HOP, 2047)
        thetas = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        processor = model.StreamProcessor()
        self.assertEqual(processor.rotator_enable, 0)

        # Samples straight after power-up pass unrotated
        outputs = model.run_stream(stream_events(sample_tuples(values[:model.HOP])), processor)
        x = [(0, 0)] * model.OVERLAP + processor.samples
        expected = [model.pack(value) for value in model.block_transform(x, None)[model.OVERLAP:]]
        self.assertEqual([entry[2] for entry in outputs], expected)
        self.assertEqual(processor.blocks, [None])

        # A reset turns an enabled rotator off and keeps the table
        beats = model.table_packet(thetas) + model.register_packet(model.ROTATOR_ENABLE, 1) + sample_tuples(values)
        model.run_stream(stream_events(beats) + [("reset",)] + stream_events(sample_tuples(values)), processor)
        self.assertEqual(processor.rotator_enable, 0)
        self.assertEqual(processor.table, thetas)
        self.assertEqual(processor.blocks, [None, None])
        report("ROTATOR_ENABLE: 0 after reset, so blocks without a register write rotate by 0")


class TableStateTest(unittest.TestCase):
    def setUp(self):
        generator = random.Random(51)
        self.values = random_samples(generator, 4 * model.HOP)
        self.table = [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]
        self.processor = model.StreamProcessor()
        self.enable = model.register_packet(model.ROTATOR_ENABLE, 1)

    def play(self, *parts):
        events = []
        for part in parts:
            events += [("reset",)] if part == "reset" else stream_events(part)
        return model.run_stream(events, self.processor)

    def block(self, index):
        return sample_tuples(self.values[index * model.HOP:(index + 1) * model.HOP])

    def loaded_then_reset(self):
        self.play(model.table_packet(self.table), "reset")
        self.assertFalse(self.processor.table_loaded)

    def with_word(self, word, lanes, values):
        table = list(self.table)
        for lane, value in zip(lanes, values):
            table[model.table_bin(word, lane)] = value
        return table

    def test_enable_before_load(self):
        self.play(self.enable, self.block(0), model.table_packet(self.table), self.block(1))
        self.assertEqual(self.processor.blocks, [None, self.table])
        report("table state: ROTATOR_ENABLE = 1 before any load rotates by 0 until the load")

    def test_reset_without_load(self):
        self.play(model.table_packet(self.table), self.enable, self.block(0), "reset",
                  self.enable, self.block(1))
        self.assertEqual(self.processor.blocks, [None])
        self.assertEqual(self.processor.table, self.table)
        report("table state: after a reset the kept table is not used until a load completes a word")

    def test_one_beat_load(self):
        self.loaded_then_reset()
        beats = [(1, 0, model.header_beat(model.KIND_TABLE, 7, 0)), (1, 1, model.data_beat(11, 12))]
        self.play(beats, self.enable, self.block(0))
        self.assertEqual(self.processor.blocks, [None])
        self.assertEqual(self.processor.table, self.with_word(7, (0, 1), (11, 12)))
        report("table state: a one-beat load writes lanes 0 and 1 and leaves the state clear")

    def test_load_cut_after_first_word(self):
        header = (1, 0, model.header_beat(model.KIND_TABLE, 255, 0))
        beats = [model.data_beat(21, 22), model.data_beat(23, 24), model.data_beat(25, 26)]
        expected = self.with_word(255, range(4), (21, 22, 23, 24))
        expected[model.table_bin(0, 0)] = 25
        expected[model.table_bin(0, 1)] = 26

        # cut by a sample, which also discards the configuration beats behind it
        self.loaded_then_reset()
        self.play(self.enable, [header] + [(1, 0, beat) for beat in beats], self.block(0))
        self.assertEqual(self.processor.blocks, [expected])

        # cut by a header
        self.loaded_then_reset()
        self.play([header] + [(1, 0, beat) for beat in beats], self.enable, self.block(1))
        self.assertEqual(self.processor.blocks, [expected])

        # cut after one beat, by a sample and by a header
        cut_load = [header, (1, 0, model.data_beat(31, 32))]
        self.loaded_then_reset()
        self.play(self.enable, cut_load, self.block(2))
        self.assertEqual(self.processor.blocks, [None], "cut by a sample after one beat")
        self.loaded_then_reset()
        self.play(cut_load, self.enable, self.block(3))
        self.assertEqual(self.processor.blocks, [None], "cut by a header after one beat")
        report("table state: a load cut after a complete word sets it, one cut after its first beat does not")

    def test_table_header_with_tlast(self):
        self.loaded_then_reset()
        self.play([(1, 1, model.header_beat(model.KIND_TABLE, 3, 0))], self.enable, self.block(0))
        self.assertEqual(self.processor.blocks, [None])
        self.assertEqual(self.processor.table, self.table)
        report("table state: a table header with tlast writes nothing and leaves the state clear")

    def test_reload_after_reset(self):
        self.play(model.table_packet(self.table), self.enable, self.block(0), "reset",
                  self.enable, self.block(1), model.table_packet(self.table, 0x40), self.block(2))
        self.assertEqual(self.processor.blocks, [None, self.table])
        report("table state: a reload after reset rotates the blocks whose last sample follows it")


class CaseFileTest(unittest.TestCase):
    def test_case_files_current(self):
        for build in make_cases.CASES:
            case = build(verbose=False)
            input_text, output_text, _ = make_cases.case_files(case)
            for path, expected in zip(make_cases.case_paths(case.name, case.folder), (input_text, output_text)):
                self.assertTrue(os.path.exists(path), f"{path} is missing")
                with open(path) as handle:
                    lines = handle.read().splitlines()
                expected_lines = expected.splitlines()
                mismatch = next((number for number, (line, wanted)
                                 in enumerate(zip(lines, expected_lines), 1) if line != wanted), None)
                self.assertIsNone(mismatch, f"{path} differs from the model at line {mismatch}")
                self.assertEqual(len(lines), len(expected_lines), f"{path} has the wrong length")
            report(f"case {case.label}: vector files match the model")


if __name__ == "__main__":
    unittest.main()
