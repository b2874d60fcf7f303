#!/usr/bin/env python3
# Testbench vector generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import cnr_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

KIND_BEAT = 0
KIND_RESET = 1
KIND_END = 2


class Case:
    def __init__(self, name, verbose, folder=None):
        self.name = name
        self.folder = folder
        self.verbose = verbose
        self.events = []
        self.segment_samples = 0
        self.resets = 0
        self.note(f"{self.label}:", "")

    @property
    def label(self):
        return self.name if self.folder is None else f"{self.folder}/{self.name}"

    def note(self, text, indent="  "):
        if self.verbose:
            print(f"{indent}{text}", flush=True)

    def configure(self, beats, text):
        self.events += [("beat",) + beat for beat in beats]
        count = f"{len(beats)} beat" + ("s" if len(beats) > 1 else "")
        self.note(f"{text} ({count}) after {self.segment_samples} samples")

    def samples(self, beats, text=None, tlast=None):
        first = self.segment_samples
        for index, tdata in enumerate(beats):
            last = 0 if tlast is None else tlast[index]
            self.events.append(("beat", 0, last, tdata))
        self.segment_samples += len(beats)
        if text is not None:
            self.note(f"samples {first} to {self.segment_samples - 1}: {text}")

    def reset(self, placement=None):
        self.events.append(("reset",))
        self.segment_samples = 0
        self.resets += 1
        self.note("reset mark" if placement is None else f"reset mark, placed {placement}")


# Stimulus

def random_phases(generator):
    return [generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]


def random_samples(generator, count):
    return [model.sample_beat(generator.randint(-2048, 2047), generator.randint(-2048, 2047),
                              generator.randrange(1 << 24)) for _ in range(count)]


def tone_samples(bin_index, first, count, amplitude=2047):
    beats = []
    for n in range(first, first + count):
        value = amplitude * np.exp(2j * np.pi * bin_index * n / model.BLOCK_SIZE)
        i = int(np.floor(value.real + 0.5))
        q = int(np.floor(value.imag + 0.5))
        beats.append(model.sample_beat(i, q, 0))
    return beats


def comb_signal(rows):
    """Return one period (1024 samples) of a signal whose energy fills the given rows.

    Each row k1 holds the bins k1 + 32 k2 at one magnitude, from a chirp of
    period 32 on a carrier at bin k1. The sum is scaled to full scale.
    """
    n = np.arange(model.BLOCK_SIZE)
    c = np.arange(32)
    x = np.zeros(model.BLOCK_SIZE, complex)
    for number, row in enumerate(rows):
        chirp = np.exp(-1j * np.pi * (2 * number + 1) * c * c / 32)
        x += np.exp(2j * np.pi * row * n / model.BLOCK_SIZE) * chirp[n % 32]
    x *= 2047 / np.max(np.maximum(np.abs(x.real), np.abs(x.imag)))
    return [(int(np.floor(v.real + 0.5)), int(np.floor(v.imag + 0.5))) for v in x]


def comb_phases(signal, rows, phases):
    """Return phases with the bins of the given rows set to the signal's own phase.

    Those bins then add up in phase at output m1 = 0 of the inverse row transform.
    """
    spectrum = np.fft.fft(np.array([complex(i, q) for i, q in signal]))
    result = list(phases)
    for k in range(model.BLOCK_SIZE):
        if k % 32 in rows:
            result[k] = int(np.round(np.angle(spectrum[k]) / (2 * np.pi) * model.TURN)) % model.TURN
    return result


def rounding_phases(margin=1 << 10):
    """Return the phases whose fine correction lies just below its rounding point.

    The correction product of either output of the generator is then within
    margin of a half LSB, so a change to its rounding shows in the result.
    """
    half = 1 << 20
    phases = []
    for p in range(model.TURN):
        index = (p >> 6) & 0xFF
        step = 201 * (p & 0x3F)
        direct = model.QUARTER_TABLE[index]
        mirror = model.QUARTER_TABLE[256 - index]
        for magnitude in (direct, mirror):
            if 0 < half - (magnitude * step) % (2 * half) <= margin:
                phases.append(p)
                break
    return phases


def register(address, value, tlast=1):
    return [(1, tlast, model.header_beat(model.KIND_REGISTER, address, value))]


def enable_rotator(case, text="ROTATOR_ENABLE = 1"):
    case.configure(register(model.ROTATOR_ENABLE, 1), text)


def word_packet(phases, word, tlast=1):
    """Return a table load of one word, its lanes taken from phases."""
    lanes = [phases[model.table_bin(word, lane)] for lane in range(4)]
    return [(1, 0, model.header_beat(model.KIND_TABLE, word, 0)),
            (1, 0, model.data_beat(lanes[0], lanes[1])),
            (1, tlast, model.data_beat(lanes[2], lanes[3]))]


def data_beats(generator, count, tlast=1):
    beats = [(1, 0, model.data_beat(generator.randrange(model.TURN), generator.randrange(model.TURN)))
             for _ in range(count)]
    beats[-1] = (1, tlast, beats[-1][2])
    return beats


# Cases

def workload(verbose=True):
    generator = random.Random(0x5EED01)
    case = Case("workload", verbose)
    case.configure(model.table_packet(random_phases(generator)), "full table load")
    enable_rotator(case)
    case.configure(register(model.DECHIRP_OFFSET, 0x3A5C), "DECHIRP_OFFSET = 0x3a5c")
    case.samples(random_samples(generator, 8 * model.HOP), "random samples and phase error, 8 blocks")
    return case


def tone(verbose=True):
    case = Case("tone", verbose)
    delay = 3
    phases = [(64 * delay * k + 1000) % model.TURN for k in range(model.BLOCK_SIZE)]
    case.configure(model.table_packet(phases), f"table for a delay of {delay} and a 1000/65536 turn phase")
    enable_rotator(case)

    bin_index = 37
    case.samples(tone_samples(bin_index, 0, 3 * model.HOP),
                 f"tone of amplitude 2047 at bin {bin_index}, 3 blocks")
    case.samples(tone_samples(model.BLOCK_SIZE - bin_index, 3 * model.HOP, 2 * model.HOP),
                 f"tone of amplitude 2047 at bin -{bin_index}, 2 blocks")

    corners = [(2047, 2047), (-2047, 2047), (-2047, -2047), (2047, -2047)]
    beats = [model.sample_beat(*corners[n % 4], 0) for n in range(2 * model.HOP)]
    case.samples(beats, "I = Q corners turning by a quarter turn a sample, 2 blocks, "
                        "clipping at the rotator")

    # Fill rows of both engines and rotate their bins into phase, so that the
    # inverse row transforms saturate where their twiddle is the identity
    groups = ((4, 5), (6, 7))
    signals = [comb_signal(rows) for rows in groups]
    for rows, signal in zip(groups, signals):
        phases = comb_phases(signal, rows, phases)
    case.configure(model.table_packet(phases), "table with the bins of rows 4 to 7 in phase with the combs below")
    for rows, signal in zip(groups, signals):
        first = case.segment_samples
        beats = [model.sample_beat(*signal[n % model.BLOCK_SIZE], 0) for n in range(first, first + 2 * model.HOP)]
        case.samples(beats, f"comb filling rows {rows[0]} and {rows[1]}, 2 blocks")
    return case


def table(verbose=True):
    generator = random.Random(0x5EED02)
    case = Case("table", verbose)
    case.configure(model.table_packet(random_phases(generator)), "table A from word 0")
    enable_rotator(case)
    case.samples(random_samples(generator, 3 * model.HOP), "3 blocks")

    case.configure(model.table_packet(random_phases(generator), 0x9C),
                   "table B from word 0x9c, wrapping, right after a block's last sample")
    case.samples(random_samples(generator, 2 * model.HOP - 1), "2 blocks less one sample")

    case.configure(model.table_packet(random_phases(generator), 0xFF),
                   "table C from word 0xff, one sample before a block's last sample")
    case.samples(random_samples(generator, 2 * model.HOP + 1), "the last sample and 2 blocks")

    case.samples(random_samples(generator, 100), "into the next block")
    case.configure(register(model.ROTATOR_ENABLE, 0), "ROTATOR_ENABLE = 0")
    case.samples(random_samples(generator, model.HOP - 100), "to the end of the block")

    case.samples(random_samples(generator, model.HOP - 1), "one block less one sample")
    case.configure(register(model.ROTATOR_ENABLE, 1), "ROTATOR_ENABLE = 1")
    case.samples(random_samples(generator, 1), "the block's last sample")

    # Rotate and dechirp by phases whose fine correction sits next to its rounding point
    phases = rounding_phases()
    case.samples(random_samples(generator, 200), "into the next block")
    thetas = [(-phases[(7 * k) % len(phases)]) % model.TURN for k in range(model.BLOCK_SIZE)]
    case.configure(model.table_packet(thetas, 0x33),
                   f"table D from word 0x33, {len(phases)} phases next to a rounding point of the fine correction")
    beats = [model.sample_beat(generator.randint(-2048, 2047), generator.randint(-2048, 2047),
                               (generator.randrange(256) << 16) | (-phases[n % len(phases)]) % model.TURN)
             for n in range(3 * model.HOP - 200)]
    case.samples(beats, "the same phases as phase error, to the end of the third block")
    return case


def config(verbose=True):
    generator = random.Random(0x5EED03)
    case = Case("config", verbose)

    def samples(count, text):
        tlast = [int(generator.random() < 0.05) for _ in range(count)]
        case.samples(random_samples(generator, count), text, tlast)

    case.configure(model.table_packet(random_phases(generator)), "first packet after reset, full table load")
    enable_rotator(case)
    samples(100, "random, some with tlast set, which samples ignore")

    case.configure(data_beats(generator, 3), "headless data beats, tlast on the third")
    case.configure(register(model.DECHIRP_OFFSET, 0x1357), "DECHIRP_OFFSET = 0x1357")
    samples(200, "random")

    case.configure([(1, 0, model.header_beat(3, 0, 0x1111))] + register(model.DECHIRP_OFFSET, 0x7777),
                   "unknown kind 3, then a discarded DECHIRP_OFFSET write with tlast")
    samples(100, "random")

    case.configure(register(0x02, 0x2222), "register write to unknown address 0x02, with tlast")
    case.configure(register(model.DECHIRP_OFFSET, 0x2468), "DECHIRP_OFFSET = 0x2468")
    samples(100, "random")

    case.configure([(1, 0, (0x6 << 44) | 0x0123)], "bad marker 0x6 without tlast")
    case.samples(random_samples(generator, 1), "one sample with tlast set, inside the discard", [1])
    table_beats = [(1, 0, model.header_beat(model.KIND_TABLE, 0x20, 0))] + data_beats(generator, 4)
    case.configure(table_beats, "discarded table packet, word 0x20, tlast on its last beat")
    samples(99, "random")

    case.configure([(1, 1, (0xF << 44) | 0x0456)], "one-beat bad packet, marker 0xf, with tlast")
    case.configure(register(model.DECHIRP_OFFSET, 0x3579), "DECHIRP_OFFSET = 0x3579 directly after it")
    samples(167, "random, up to one sample before block 0's last")

    table_beats = [(1, 0, model.header_beat(model.KIND_TABLE, 0x40, 0))] + data_beats(generator, 5)
    case.configure(table_beats, "truncated table packet from word 0x40, 5 data beats")
    samples(134, "random")

    case.configure(register(model.DECHIRP_OFFSET, 0x0F0F, tlast=0) + data_beats(generator, 2),
                   "DECHIRP_OFFSET = 0x0f0f without tlast, then 2 data beats up to tlast")
    samples(200, "random")

    table_beats = [(1, 0, model.header_beat(model.KIND_TABLE, 0x80, 0))] + data_beats(generator, 3, 0)
    case.configure(table_beats, "table packet from word 0x80, 3 data beats")
    samples(1, "a sample inside the table packet")
    rest = data_beats(generator, 1, 0) + register(model.DECHIRP_OFFSET, 0x6666, 0) + data_beats(generator, 1)
    case.configure(rest, "rest of the packet with a register header, discarded up to tlast")
    samples(500, "random")

    case.configure(register(model.DECHIRP_OFFSET, 0x0A0A, tlast=0), "DECHIRP_OFFSET = 0x0a0a without tlast")
    samples(1, "a sample inside the register packet")
    case.configure(register(model.DECHIRP_OFFSET, 0x0B0B), "DECHIRP_OFFSET = 0x0b0b, discarded with the rest of the packet")
    samples(50, "random")

    for offset in (0x0000, 0x8000, 0x4001, 0xFFFF, 0x1234):
        case.configure(register(model.DECHIRP_OFFSET, offset), f"DECHIRP_OFFSET = 0x{offset:04x}")
        samples(generator.randint(1, 60), "random")

    samples(3 * model.HOP - case.segment_samples, "random, to the end of block 2")
    return case


def reset(verbose=True):
    generator = random.Random(0x5EED04)
    case = Case("reset", verbose)
    case.configure(model.table_packet(random_phases(generator)), "segment 1: full table load")
    enable_rotator(case)
    case.configure(register(model.DECHIRP_OFFSET, 0x1234), "DECHIRP_OFFSET = 0x1234")
    case.samples(random_samples(generator, 2 * model.HOP), "2 blocks")
    case.configure(register(model.ROTATOR_ENABLE, 0), "ROTATOR_ENABLE = 0")
    case.samples(random_samples(generator, model.HOP // 2), "half a block")
    case.reset()

    enable_rotator(case, "segment 2: ROTATOR_ENABLE = 1 without a table load")
    case.samples(random_samples(generator, model.HOP + model.HOP // 2),
                 "1.5 blocks, rotated by 0 because no load followed the reset")
    case.configure([(1, 0, (0x3 << 44))], "bad marker without tlast, left open")
    case.reset()

    case.configure(register(model.DECHIRP_OFFSET, 0x4321), "segment 3: DECHIRP_OFFSET = 0x4321")
    case.configure(model.table_packet(random_phases(generator), 0x10), "full table load from word 0x10")
    enable_rotator(case)
    case.samples(random_samples(generator, 2 * model.HOP), "2 blocks")
    return case


def sweep(verbose=True):
    generator = random.Random(0x5EED05)
    case = Case("sweep", verbose)
    phases = random_phases(generator)
    case.configure(model.table_packet(phases), "stream 0: full table load")
    enable_rotator(case)
    case.configure(register(model.DECHIRP_OFFSET, 0x5A5A), "DECHIRP_OFFSET = 0x5a5a")
    case.samples(random_samples(generator, model.HOP), "1 block")
    case.reset()

    # Reload one word only, so that the sweep's offsets into stream 1 move
    # by no more than the packet's three beats
    enable_rotator(case, "stream 1: ROTATOR_ENABLE = 1")
    case.configure(word_packet(phases, 0), "word 0 reloaded with the phases the table holds")
    case.samples(random_samples(generator, 2 * model.HOP),
                 "2 blocks, rotated by the kept table, cut by each reset of the sweep")
    return case


def power_up(verbose=True):
    generator = random.Random(0x5EED06)
    case = Case("power_up", verbose)
    case.samples(random_samples(generator, 2 * model.HOP), "stream 0: 2 blocks, no configuration, rotated by 0")
    case.reset()

    case.configure(model.table_packet(random_phases(generator)), "stream 1: full table load")
    enable_rotator(case)
    case.samples(random_samples(generator, model.HOP), "1 block")
    case.reset()

    case.samples(random_samples(generator, 2 * model.HOP),
                 "stream 2: 2 blocks, no configuration, rotated by 0 although the table is kept")
    return case


# Table state streams, run together by the reset run

def enable_before_load(case, generator, text, enable_at, load_at, blocks):
    """Enable the rotator before any load, then load the whole table while a block waits for pass 2."""
    if enable_at:
        case.samples(random_samples(generator, enable_at), f"{text}: samples before any configuration")
        enable_rotator(case, "ROTATOR_ENABLE = 1 before any load")
    else:
        enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1 before any load")
    case.samples(random_samples(generator, load_at - enable_at), "up to the load, block 0 rotated by 0")
    phases = random_phases(generator)
    case.configure(model.table_packet(phases), "full table load, held until block 0 has finished pass 2")
    case.samples(random_samples(generator, blocks * model.HOP - load_at), f"to the end of block {blocks - 1}, rotated")
    return phases


def one_word_after_reset(case, generator, text, phases, word, lanes):
    """Enable the rotator with the table kept from before the reset, then load one word."""
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1 without a table load")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated by 0 although the table is kept")
    for lane in lanes:
        phases[model.table_bin(word, lane)] = generator.randrange(model.TURN)
    case.configure(word_packet(phases, word),
                   f"one word at 0x{word:02x}, lanes {' and '.join(str(lane) for lane in lanes)} new")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated by the kept table and the new word")


def fresh_table(case, generator, text):
    # Leave the table state set for the reset after the last beat, so that the
    # next stream, which loads no whole word, shows that the reset cleared it
    case.configure(model.table_packet(random_phases(generator)), f"{text}: full table load as the first packet")
    enable_rotator(case)
    case.samples(random_samples(generator, model.HOP), "1 block, rotated")


def held_header_cut(case, generator, text):
    # The beat behind the held header rewrites what the table holds, because
    # the model cannot tell that the reset discards it
    phases = random_phases(generator)
    case.configure(model.table_packet(phases, 0x80), f"{text}: full table load from word 0x80 as the first packet")
    enable_rotator(case)
    case.samples(random_samples(generator, model.HOP), "1 block")
    lanes = [phases[model.table_bin(0x10, lane)] for lane in range(2)]
    beats = [(1, 0, model.header_beat(model.KIND_TABLE, 0x10, 0)), (1, 0, model.data_beat(*lanes))]
    case.configure(beats, "table header at word 0x10 and one data beat, held, cut by the reset")


def enable_then_reload(case, generator, text):
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated by 0")
    case.configure(model.table_packet(random_phases(generator), 0xE0), "full table load from word 0xe0, held")
    case.samples(random_samples(generator, 2 * model.HOP), "2 blocks, rotated")


def reload_after_reset(case, generator, text):
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1")
    case.configure(model.table_packet(random_phases(generator), 0x33), "full table load from word 0x33")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated")


def open_load_cut(case, generator, text):
    # The reset can leave the last words of this load unwritten while the
    # model writes them, so the next rotated block must follow a whole load
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1")
    case.samples(random_samples(generator, model.HOP), "1 block")
    beats = [(1, 0, model.header_beat(model.KIND_TABLE, 0x00, 0))] + data_beats(generator, 100, 0)
    case.configure(beats, "table load from word 0, held, cut by the reset after 100 data beats")


def counted(number, noun):
    return f"{number} {noun}" + ("s" if number != 1 else "")


def table_header(word, tlast=0):
    return [(1, tlast, model.header_beat(model.KIND_TABLE, word, 0))]


def cut_by_sample(case, generator, text, word, beats, blocks):
    rotation = "rotated" if beats >= 2 else "rotated by 0"
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1")
    case.configure(table_header(word) + data_beats(generator, beats, 0),
                   f"load of word 0x{word:02x} without tlast, {counted(beats, 'data beat')}")
    case.samples(random_samples(generator, blocks * model.HOP),
                 f"{counted(blocks, 'block')}, the first sample right behind the last data beat, {rotation}")


def cut_by_header(case, generator, text, word, beats, blocks):
    rotation = "rotated" if beats >= 2 else "rotated by 0"
    case.configure(table_header(word) + data_beats(generator, beats, 0),
                   f"{text}: load of word 0x{word:02x} as the first packet, {counted(beats, 'data beat')}")
    enable_rotator(case, "ROTATOR_ENABLE = 1, cutting the load")
    case.samples(random_samples(generator, blocks * model.HOP), f"{counted(blocks, 'block')}, {rotation}")


def short_load(case, generator, text, beats, blocks):
    if beats:
        case.configure(table_header(0x50) + data_beats(generator, beats),
                       f"{text}: load of word 0x50 as the first packet, {beats} data beat with tlast")
    else:
        case.configure(table_header(0x40, 1), f"{text}: table header with tlast as the first packet")
    enable_rotator(case)
    case.samples(random_samples(generator, blocks * model.HOP), f"{counted(blocks, 'block')}, rotated by 0")


def held_word_load(case, generator, text):
    enable_rotator(case, f"{text}: ROTATOR_ENABLE = 1")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated by 0")
    case.configure(table_header(0x60) + data_beats(generator, 2), "load of word 0x60 with tlast, held")
    case.samples(random_samples(generator, model.HOP), "1 block, rotated")


def table_state(verbose=True):
    generator = random.Random(0x5EED11)
    case = Case("reset", verbose, "table_state")

    # The reset run places its resets during the output, after the drain and
    # after the last beat in turn. A reset during the output checks only half
    # of the stream's last block and one after the last beat checks none of
    # it, so those streams carry an extra block or need none of their output.
    placements = ("during the output", "after the drain", "after the last beat")

    def reset(placement):
        expected = placements[case.resets % len(placements)]
        if placement != expected:
            raise ValueError(f"stream {case.resets} is reset {expected}, not {placement}")
        if placement == "during the output" and case.segment_samples < 2 * model.HOP:
            raise ValueError(f"stream {case.resets} is cut during the output with fewer than 2 blocks")
        case.reset(placement)

    # Power-up and reset without a reload
    phases = enable_before_load(case, generator, "stream 0, from a random start", 200, model.HOP, 3)
    reset("during the output")
    one_word_after_reset(case, generator, "stream 1", phases, 0xC7, (1,))
    reset("after the drain")

    # Resets across loads
    held_header_cut(case, generator, "stream 2")
    reset("after the last beat")
    enable_then_reload(case, generator, "stream 3")
    reset("during the output")
    reload_after_reset(case, generator, "stream 4")
    reset("after the drain")
    open_load_cut(case, generator, "stream 5")
    reset("after the last beat")

    # Rotator enabled before a whole load
    phases = enable_before_load(case, generator, "stream 6", 0, model.HOP + 300, 3)
    reset("during the output")
    one_word_after_reset(case, generator, "stream 7", phases, 0x21, (0, 3))
    reset("after the drain")

    # Loads cut short
    fresh_table(case, generator, "stream 8")
    reset("after the last beat")
    cut_by_sample(case, generator, "stream 9", 0x11, 1, 2)
    reset("during the output")
    cut_by_sample(case, generator, "stream 10", 0x5A, 2, 1)
    reset("after the drain")
    fresh_table(case, generator, "stream 11")
    reset("after the last beat")
    cut_by_header(case, generator, "stream 12", 0x30, 1, 2)
    reset("during the output")
    cut_by_header(case, generator, "stream 13", 0xFF, 3, 1)
    reset("after the drain")

    # Loads that write no whole word
    fresh_table(case, generator, "stream 14")
    reset("after the last beat")
    short_load(case, generator, "stream 15", 0, 2)
    reset("during the output")
    short_load(case, generator, "stream 16", 1, 1)
    reset("after the drain")
    held_word_load(case, generator, "stream 17")
    return case


# Vector files

CASES = (workload, tone, table, config, reset, sweep, power_up, table_state)


def case_files(case):
    """Return the text of the input and output vector files and the outputs."""
    outputs = model.run_stream(case.events)

    input_lines = []
    for event in case.events:
        if event[0] == "reset":
            input_lines.append(KIND_RESET << 52)
        else:
            _, tuser, tlast, tdata = event
            input_lines.append((KIND_BEAT << 52) | (tuser << 49) | (tlast << 48) | tdata)
    input_lines.append(KIND_END << 52)

    output_lines = []
    for entry in outputs:
        if entry[0] == "reset":
            output_lines.append(KIND_RESET << 36)
        else:
            _, tlast, tdata = entry
            output_lines.append((tlast << 32) | tdata)
    output_lines.append(KIND_END << 36)

    header = f"// Generated by model/make_cases.py (case {case.label}), do not edit\n"
    input_text = header + "".join(f"{value:014x}\n" for value in input_lines)
    output_text = header + "".join(f"{value:010x}\n" for value in output_lines)
    return input_text, output_text, outputs


def case_paths(name, folder=None):
    directory = CASES_DIR if folder is None else os.path.join(CASES_DIR, folder)
    return (os.path.join(directory, f"{name}.in.hex"), os.path.join(directory, f"{name}.out.hex"))


def write_case(case):
    input_text, output_text, outputs = case_files(case)
    input_path, output_path = case_paths(case.name, case.folder)
    os.makedirs(os.path.dirname(input_path), exist_ok=True)
    with open(input_path, "w") as handle:
        handle.write(input_text)
    with open(output_path, "w") as handle:
        handle.write(output_text)

    # Summarize the case
    beats = [event for event in case.events if event[0] == "beat"]
    sample_count = sum(1 for event in beats if event[1] == 0)
    segments = []
    count = 0
    for entry in outputs:
        if entry[0] == "reset":
            segments.append(count)
            count = 0
        else:
            count += 1
    segments.append(count)
    print(f"  {len(beats)} beats ({sample_count} samples, {len(beats) - sample_count} configuration), "
          f"{len(segments) - 1} reset marks", flush=True)
    print(f"  outputs by segment: {', '.join(str(value) for value in segments)} "
          f"({sum(segments) // model.HOP} blocks)", flush=True)
    print(f"  wrote {os.path.relpath(input_path)} ({len(input_text.splitlines()) - 1} entries) and "
          f"{os.path.relpath(output_path)} ({len(output_text.splitlines()) - 1} entries)", flush=True)
    return len(beats), sum(segments)


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    total_beats = 0
    total_outputs = 0
    for build in CASES:
        beats, outputs = write_case(build())
        total_beats += beats
        total_outputs += outputs
    print(f"all cases: {total_beats} input beats, {total_outputs} output samples", flush=True)


if __name__ == "__main__":
    main()
