#!/usr/bin/env python3
# Table reset test vectors

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cnr_model as model

# Input entries are 64 bits: the kind in 63:60, then for a beat a table
# write in 59 (upper lanes in 58, word in 57:50), tuser, tlast and tdata in
# 49:0. A lost beat is taken by the port and discarded by the next reset, so
# the model never sees it, and its write fields name the write that it would
# have made. A reset holds its placement in 47:40, its length in 39:24 and a
# pause in 23:0. An in-flight reset stands before the beat to be taken at the
# edge where rst_n is first low. A drain holds the stream's output count.
KIND_BEAT = 0
KIND_LOST = 1
KIND_RESET = 2
KIND_DRAIN = 3
KIND_END = 4

# Expected entry kinds
EXPECTED_SAMPLE = 0
EXPECTED_RESET = 1
EXPECTED_END = 2

# Reset placements
AT_REST = 0
IN_FLIGHT = 1

SEED = 0x7AB1E5


class Stimulus:
    def __init__(self, generator):
        self.generator = generator
        self.entries = []
        self.stream = -1

    def note(self, text):
        self.entries.append(("note", text))

    def beat(self, tuser, tlast, tdata, lost=False, write=None):
        self.entries.append(("lost", tuser, tlast, tdata, write) if lost else ("beat", tuser, tlast, tdata))

    def reset(self, placement, length, pause, text):
        self.stream += 1
        self.entries.append(("reset", placement, length, pause))
        self.note(f"stream {self.stream}: {text}")

    def drain(self):
        self.entries.append(("drain",))

    def register(self, address, value, text):
        self.beat(1, 1, model.header_beat(model.KIND_REGISTER, address, value))
        self.note(text)

    def samples(self, count, text):
        self.note(f"{count} samples: {text}")
        for _ in range(count):
            self.beat(0, 0, model.sample_beat(self.generator.randint(-2048, 2047),
                                              self.generator.randint(-2048, 2047),
                                              self.generator.randrange(1 << 24)))

    def phases(self):
        return [self.generator.randrange(model.TURN) for _ in range(model.BLOCK_SIZE)]

    def full_table(self, word, text):
        self.note(f"full table load from word 0x{word:02x}: {text}")
        for tuser, tlast, tdata in model.table_packet(self.phases(), word):
            self.beat(tuser, tlast, tdata)

    def cut_load(self, word, taken, data_beats, length, text, tlast=False):
        """Cut a load from word with a reset, and start the next stream.

        The beat taken at edge e is data beat taken - 1, or the header when
        taken is 0. Data beats taken and taken + 1 follow at edges e + 1 and
        e + 2, and the reset discards them.
        """
        def lanes(index):
            return f"word 0x{(word + index // 2) % model.TABLE_WORDS:02x} lanes {'2 and 3' if index % 2 else '0 and 1'}"

        at_e = "the header" if taken == 0 else f"data beat {taken - 1} ({lanes(taken - 1)})"
        self.note(f"load from word 0x{word:02x}, cut by a reset of {length} cycle{'s' if length > 1 else ''} with {at_e} taken at edge e, "
                  f"data beats {taken} ({lanes(taken)}) and {taken + 1} ({lanes(taken + 1)}) at e + 1 and e + 2")
        beats = [model.data_beat(self.generator.randrange(model.TURN), self.generator.randrange(model.TURN))
                 for _ in range(data_beats)]
        if taken == 0:
            self.entries.append(("flight", length))
        self.beat(1, 0, model.header_beat(model.KIND_TABLE, word, 0))
        for index in range(taken):
            if index == taken - 1:
                self.entries.append(("flight", length))
            self.beat(1, 0, beats[index])
        for index in (taken, taken + 1):
            last = int(tlast and index == data_beats - 1)
            self.beat(1, last, beats[index], lost=True, write=((word + index // 2) % model.TABLE_WORDS, index % 2))
        self.reset(IN_FLIGHT, length, 0, text)


def build(generator):
    stimulus = Stimulus(generator)
    by_zero = "rotated by 0, no load has completed a word since the reset"

    stimulus.reset(AT_REST, 4, 0, "power-up reset of 4 cycles, then ROTATOR_ENABLE = 1 as the first beat")
    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1")
    stimulus.samples(model.HOP, f"block 0, {by_zero}")
    stimulus.full_table(0x00, "held until block 0 has finished pass 2")
    stimulus.samples(model.HOP, "block 1, rotated by the table")
    stimulus.drain()
    stimulus.cut_load(0x40, 40, 60, 1, "a sample as the first beat")

    stimulus.samples(300, "block 0")
    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1 inside block 0")
    stimulus.samples(model.HOP - 300, f"rest of block 0, {by_zero}")
    stimulus.full_table(0x80, "held until block 0 has finished pass 2")
    stimulus.samples(model.HOP, "block 1, rotated by the table")
    stimulus.drain()
    stimulus.cut_load(0xC0, 21, 40, 3, "a DECHIRP_OFFSET write as the first beat")

    stimulus.register(model.DECHIRP_OFFSET, 0x2D41, "DECHIRP_OFFSET = 0x2d41")
    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1")
    stimulus.samples(model.HOP, f"block 0, {by_zero}")
    stimulus.full_table(0x10, "held until block 0 has finished pass 2")
    stimulus.samples(model.HOP, "block 1, rotated by the table")
    stimulus.drain()
    stimulus.samples(model.HOP, "block 2, cut by the reset before its output")
    stimulus.note("table header at word 0x20 held behind block 2, with its first data beat in the port behind it, "
                  "cut by a reset of 2 cycles, 200 cycles after that beat")
    stimulus.beat(1, 0, model.header_beat(model.KIND_TABLE, 0x20, 0), lost=True)
    stimulus.beat(1, 0, model.data_beat(generator.randrange(model.TURN), generator.randrange(model.TURN)),
                  lost=True, write=(0x20, 0))
    stimulus.reset(AT_REST, 2, 200, "a table header as the first beat, offered through the hold")

    stimulus.full_table(0xF0, "the first packet after the reset")
    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1")
    stimulus.samples(model.HOP, "block 0, rotated by the table")
    stimulus.drain()
    stimulus.cut_load(0xFE, 1, 10, 1, "ROTATOR_ENABLE = 1 as the first beat")

    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1")
    stimulus.samples(model.HOP, f"block 0, {by_zero}, although a whole table was loaded before it")
    stimulus.full_table(0x33, "held until block 0 has finished pass 2")
    stimulus.samples(model.HOP, "block 1, rotated by the table")
    stimulus.drain()
    stimulus.cut_load(0x99, 0, 2, 8, "a sample as the first beat", tlast=True)

    stimulus.samples(100, "block 0")
    stimulus.register(model.ROTATOR_ENABLE, 1, "ROTATOR_ENABLE = 1 inside block 0")
    stimulus.samples(model.HOP - 100, f"rest of block 0, {by_zero}")
    stimulus.drain()
    return stimulus


def resolve(stimulus):
    """Put each in-flight reset mark in place and run the model.

    Return the input lines, the expected lines and the notes.
    """
    processor = model.StreamProcessor()
    input_lines = []
    expected_lines = []
    notes = []
    stream_outputs = 0
    streams = 0
    pending = None

    for entry in stimulus.entries:
        kind = entry[0]
        if kind == "note":
            notes.append(entry[1])
            continue

        if kind == "flight":
            pending = entry[1]
            input_lines.append((KIND_RESET << 60) | (IN_FLIGHT << 40) | (entry[1] << 24))
            continue

        if kind == "reset":
            placement, length, pause = entry[1:]
            if placement == IN_FLIGHT:
                if pending != length:
                    raise ValueError("an in-flight reset has no mark in the load")
                pending = None
            else:
                input_lines.append((KIND_RESET << 60) | (AT_REST << 40) | (length << 24) | pause)
            processor.reset()
            if streams:
                expected_lines.append(EXPECTED_RESET << 36)
            streams += 1
            stream_outputs = 0
            continue

        if kind == "drain":
            input_lines.append((KIND_DRAIN << 60) | stream_outputs)
            continue

        if kind == "lost":
            _, tuser, tlast, tdata, write = entry
            would = 0 if write is None else (1 << 59) | (write[1] << 58) | (write[0] << 50)
            input_lines.append((KIND_LOST << 60) | would | (tuser << 49) | (tlast << 48) | tdata)
            continue

        _, tuser, tlast, tdata = entry

        # Note the table write that the beat makes
        write = 0
        marker = (tdata >> 44) & 0xF
        if tuser and marker == model.DATA_MARKER and processor.state == model.TABLE_DATA:
            write = (1 << 59) | (processor.table_half << 58) | (processor.table_word << 50)
        input_lines.append((KIND_BEAT << 60) | write | (tuser << 49) | (tlast << 48) | tdata)

        blocks = len(processor.blocks)
        words = processor.beat(tuser, tlast, tdata)
        if not words:
            continue
        thetas = processor.blocks[-1]
        rotated = thetas is not None
        enabled = processor.rotator_enable
        for tlast_out, word in words:
            expected_lines.append((enabled << 34) | (int(rotated) << 33) | (tlast_out << 32) | word)
        stream_outputs += len(words)

        # Show that a block held at rotation 0 differs from the kept table's rotation
        if enabled and not rotated:
            if None in processor.table:
                notes.append(f"  block {blocks}: the table holds phases never loaded, so it has no rotated form")
            else:
                y = model.block_transform(processor.block_input(blocks), list(processor.table))
                other = [model.pack(value) for value in y[model.OVERLAP:]]
                differ = sum(1 for (_, a), b in zip(words, other) if a != b)
                if differ == 0:
                    raise ValueError(f"block {blocks} is the same rotated by 0 and by the kept table")
                notes.append(f"  block {blocks}: rotation by the kept table would change {differ} of {len(words)} outputs")

    input_lines.append(KIND_END << 60)
    expected_lines.append(EXPECTED_END << 36)
    return input_lines, expected_lines, notes


def main():
    stimulus = build(random.Random(SEED))
    input_lines, expected_lines, notes = resolve(stimulus)
    for text in notes:
        print(text if text.startswith("  ") or text.startswith("stream") else f"  {text}", flush=True)

    header = "// Generated by tests/table_reset/make_table_reset.py, do not edit\n"
    paths = [os.path.join(ROOT, "tests", "cases", "table_reset", "table_reset.in.hex"),
             os.path.join(ROOT, "tests", "cases", "table_reset", "table_reset.out.hex")]
    with open(paths[0], "w") as handle:
        handle.write(header + "".join(f"{value:016x}\n" for value in input_lines))
    with open(paths[1], "w") as handle:
        handle.write(header + "".join(f"{value:010x}\n" for value in expected_lines))
    for path, lines in zip(paths, (input_lines, expected_lines)):
        print(f"wrote {os.path.relpath(path, ROOT)} ({len(lines)} entries)", flush=True)


if __name__ == "__main__":
    main()
