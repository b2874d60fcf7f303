# Baryte-CNR reference model

import functools
import math

TURN = 65536
BLOCK_SIZE = 1024
OVERLAP = 256
HOP = BLOCK_SIZE - OVERLAP
TABLE_WORDS = 256

HEADER_MARKER = 0xA
DATA_MARKER = 0x5
KIND_REGISTER = 1
KIND_TABLE = 2
DECHIRP_OFFSET = 0x00
ROTATOR_ENABLE = 0x01


# Rounding and saturation

def rnd(x, n):
    if n == 0:
        return x
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat(x):
    return max(-32768, min(32767, x))


# Cosine and sine generator

def _quarter_table():
    table = []
    for i in range(257):
        value = 32767 * math.sin(2 * math.pi * i / 1024)
        table.append(math.floor(value + 0.5))
    return table


QUARTER_TABLE = _quarter_table()


def gen(p):
    k = (p >> 6) & 0x3FF
    quadrant = k >> 8
    i = k & 0xFF
    f = p & 0x3F
    t = QUARTER_TABLE

    if quadrant == 0:
        s0, c0 = t[i], t[256 - i]
    elif quadrant == 1:
        s0, c0 = t[256 - i], -t[i]
    elif quadrant == 2:
        s0, c0 = -t[i], -t[256 - i]
    else:
        s0, c0 = -t[256 - i], t[i]

    # Correct the six fine bits to first order
    d = 201 * f
    c = sat(c0 - rnd(s0 * d, 21))
    s = sat(s0 + rnd(c0 * d, 21))
    return c, s


gen_cached = functools.lru_cache(maxsize=None)(gen)


# Complex arithmetic on (re, im) integer pairs

def mul(a, w, n):
    ar, ai = a
    c, s = w
    re = sat(rnd(ar * c, n) - rnd(ai * s, n))
    im = sat(rnd(ar * s, n) + rnd(ai * c, n))
    return re, im


def coefficient(a, p):
    # The engines apply phase 0 as an identity, so it never loses the LSB
    # that a multiply by 32767 would.
    p %= TURN
    if p == 0:
        return a
    return mul(a, gen_cached(p), 15)


def times_j_power(a, power):
    re, im = a
    power &= 3
    if power == 0:
        return re, im
    if power == 1:
        return -im, re
    if power == 2:
        return -re, -im
    return im, -re


def pack(a):
    re, im = a
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


# Dechirp

def dechirp(tdata, offset):
    i = signed(tdata, 12)
    q = signed(tdata >> 12, 12)
    phi = (tdata >> 24) & 0xFFFF
    p = (-(phi + offset)) % TURN
    return mul((i, q), gen_cached(p), 16)


# 32-point decimation-in-frequency transform

def _butterfly_sum(terms, halve):
    re = sum(term[0] for term in terms)
    im = sum(term[1] for term in terms)
    return sat(rnd(re, halve)), sat(rnd(im, halve))


def dif32(a, inverse, halve, out_phases=None):
    """Return the 32 outputs in natural order k.

    halve is (h1, h2, h3), and out_phases[k] is the coefficient phase of
    output k (None for all zero).
    """
    h1, h2, h3 = halve
    # w is -j forward and +j inverse, as a power of j
    w = 1 if inverse else 3
    sg = 1 if inverse else -1

    # Stage 1, radix 4
    z = [None] * 32
    for m in range(8):
        for q in range(4):
            terms = [times_j_power(a[m + 8 * l], w * l * q) for l in range(4)]
            y = _butterfly_sum(terms, h1)
            z[m + 8 * q] = coefficient(y, sg * 2048 * q * m)

    # Stage 2, radix 4
    u = [None] * 32
    for g in range(4):
        for m in range(2):
            for r in range(4):
                terms = [times_j_power(z[8 * g + m + 2 * l], w * l * r) for l in range(4)]
                y = _butterfly_sum(terms, h2)
                u[8 * g + m + 2 * r] = coefficient(y, sg * 8192 * r * m)

    # Stage 3, radix 2
    v = [None] * 32
    for b in range(16):
        v[2 * b] = _butterfly_sum([u[2 * b], u[2 * b + 1]], h3)
        v[2 * b + 1] = _butterfly_sum([u[2 * b], times_j_power(u[2 * b + 1], 2)], h3)

    # Reorder and apply the output coefficients
    out = [None] * 32
    for q in range(4):
        for r in range(4):
            for s in range(2):
                k = q + 4 * r + 16 * s
                phase = 0 if out_phases is None else out_phases[k]
                out[k] = coefficient(v[8 * q + 2 * r + s], phase)
    return out


# Passes of a block, one job each

def pass1(column, j):
    """column[e] is ring sample 32 e + j. Output k is stored at (k, j)."""
    phases = [-64 * j * k for k in range(32)]
    return dif32(column, False, (1, 1, 0), phases)


def pass2_forward(row, j, thetas=None):
    """row[e] is element (j, e). Output k is Z[j + 32 k], kept in the engine."""
    phases = None if thetas is None else [-theta for theta in thetas]
    return dif32(row, False, (1, 1, 1), phases)


def pass2_inverse(bins, j):
    """bins[k] is Z[j + 32 k]. Output k is stored at (j, k)."""
    phases = [64 * j * k for k in range(32)]
    return dif32(bins, True, (1, 1, 0), phases)


def pass2(row, j, thetas=None):
    """thetas[k] is theta of bin j + 32 k, or None with the rotator off."""
    return pass2_inverse(pass2_forward(row, j, thetas), j)


def pass3(column, j):
    """column[e] is element (e, j). Output k is stored at (k, j)."""
    return dif32(column, True, (1, 1, 1), None)


def row_phases(table, j):
    return [table[j + 32 * k] for k in range(32)]


# Block transform

def _run_pass1(x):
    half = [[None] * 32 for _ in range(32)]
    for j in range(32):
        stored = pass1([x[32 * e + j] for e in range(32)], j)
        for k in range(32):
            half[k][j] = stored[k]
    return half


def forward_transform(x):
    """Return X[k] for k = 0 .. 1023, scaled by 1/32, as pass 2 sees it."""
    half = _run_pass1(x)
    bins = [None] * BLOCK_SIZE
    for j in range(32):
        out = pass2_forward(half[j], j)
        for k in range(32):
            bins[j + 32 * k] = out[k]
    return bins


def inverse_transform(bins):
    """Return y[m] for m = 0 .. 1023 from the bins Z[k]."""
    half = [pass2_inverse([bins[j + 32 * k] for k in range(32)], j) for j in range(32)]
    return _run_pass3(half)


def _run_pass3(half):
    y = [None] * BLOCK_SIZE
    for j in range(32):
        stored = pass3([half[e][j] for e in range(32)], j)
        for k in range(32):
            y[j + 32 * k] = stored[k]
    return y


def block_transform(x, thetas=None):
    """x holds 1024 dechirped samples, thetas 1024 bin phases or None."""
    half = _run_pass1(x)
    for j in range(32):
        phases = None if thetas is None else row_phases(thetas, j)
        half[j] = pass2(half[j], j, phases)
    return _run_pass3(half)


# Phase table layout

def table_bin(word, lane):
    k1 = word >> 3
    w = word & 7
    return k1 + 32 * (4 * w + lane)


def table_words(table):
    words = []
    for word in range(TABLE_WORDS):
        value = 0
        for lane in range(4):
            value |= (table[table_bin(word, lane)] & 0xFFFF) << (16 * lane)
        words.append(value)
    return words


# Configuration beats

def header_beat(kind, address, value):
    return (HEADER_MARKER << 44) | (kind << 40) | (address << 32) | (value & 0xFFFF)


def data_beat(first, second):
    return (DATA_MARKER << 44) | ((second & 0xFFFF) << 16) | (first & 0xFFFF)


def sample_beat(i, q, phase_error):
    return ((phase_error & 0xFFFFFF) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)


def register_packet(address, value):
    return [(1, 1, header_beat(KIND_REGISTER, address, value))]


def table_packet(phases, first_word=0):
    """Return the beats that load phases[bin] for all 1024 bins."""
    beats = [(1, 0, header_beat(KIND_TABLE, first_word, 0))]
    for step in range(TABLE_WORDS):
        word = (first_word + step) % TABLE_WORDS
        lanes = [phases[table_bin(word, lane)] for lane in range(4)]
        beats.append((1, 0, data_beat(lanes[0], lanes[1])))
        beats.append((1, 0, data_beat(lanes[2], lanes[3])))
    beats[-1] = (1, 1, beats[-1][2])
    return beats


# Stream processor

WAIT_HEADER = "wait header"
TABLE_DATA = "table data"
DISCARD = "discard"
REGISTER_OPEN = "register open"


class StreamProcessor:
    def __init__(self):
        # None marks a phase never loaded since power-up
        self.table = [None] * BLOCK_SIZE
        self.reset()

    def reset(self):
        self.dechirp_offset = 0
        self.rotator_enable = 0
        self.table_loaded = False
        self.state = WAIT_HEADER
        self.table_word = 0
        self.table_half = 0
        self.samples = []
        self.blocks = []

    def beat(self, tuser, tlast, tdata):
        """Take one input beat and return the output words it completes."""
        if tuser:
            self._configure(tlast, tdata)
            return []
        return self._sample(tdata)

    def _configure(self, tlast, tdata):
        if self.state == DISCARD:
            if tlast:
                self.state = WAIT_HEADER
            return

        marker = (tdata >> 44) & 0xF
        if marker == HEADER_MARKER:
            placed = self._header(tlast, tdata)
        elif marker == DATA_MARKER and self.state == TABLE_DATA:
            placed = self._table_data(tlast, tdata)
        else:
            placed = False

        if not placed:
            self.state = WAIT_HEADER if tlast else DISCARD

    def _header(self, tlast, tdata):
        kind = (tdata >> 40) & 0xF
        address = (tdata >> 32) & 0xFF
        value = tdata & 0xFFFF

        if kind == KIND_REGISTER and address == DECHIRP_OFFSET:
            self.dechirp_offset = value
            self.state = WAIT_HEADER if tlast else REGISTER_OPEN
            return True
        if kind == KIND_REGISTER and address == ROTATOR_ENABLE:
            self.rotator_enable = value & 1
            self.state = WAIT_HEADER if tlast else REGISTER_OPEN
            return True
        if kind == KIND_TABLE:
            self.table_word = address
            self.table_half = 0
            self.state = WAIT_HEADER if tlast else TABLE_DATA
            return True
        return False

    def _table_data(self, tlast, tdata):
        for index in range(2):
            lane = 2 * self.table_half + index
            self.table[table_bin(self.table_word, lane)] = (tdata >> (16 * index)) & 0xFFFF

        # The second beat completes the word
        if self.table_half:
            self.table_loaded = True
            self.table_word = (self.table_word + 1) % TABLE_WORDS
        self.table_half ^= 1
        self.state = WAIT_HEADER if tlast else TABLE_DATA
        return True

    def _sample(self, tdata):
        # A sample ends an open table packet, and the rest of it is discarded
        if self.state in (TABLE_DATA, REGISTER_OPEN):
            self.state = DISCARD

        self.samples.append(dechirp(tdata, self.dechirp_offset))
        if len(self.samples) % HOP:
            return []

        # Take the table and enable in force at the block's last sample
        # A table is in force only once a load since the last reset has
        # completed a word. The words it did not write keep their old phases.
        block = len(self.samples) // HOP - 1
        thetas = None
        if self.rotator_enable and self.table_loaded:
            if None in self.table:
                raise ValueError(f"block {block} reads a phase that was never loaded")
            thetas = list(self.table)
        self.blocks.append(thetas)
        return self._transform(block, thetas)

    def block_input(self, block):
        start = HOP * block - OVERLAP
        return [self.samples[n] if n >= 0 else (0, 0) for n in range(start, start + BLOCK_SIZE)]

    def _transform(self, block, thetas):
        y = block_transform(self.block_input(block), thetas)
        words = [pack(value) for value in y[OVERLAP:]]
        return [(int(index == HOP - 1), word) for index, word in enumerate(words)]


def run_stream(events, processor=None):
    """events holds ("beat", tuser, tlast, tdata) and ("reset",) entries.

    Return ("sample", tlast, tdata) and ("reset",) entries.
    """
    if processor is None:
        processor = StreamProcessor()
    outputs = []
    for event in events:
        if event[0] == "reset":
            processor.reset()
            outputs.append(("reset",))
            continue
        _, tuser, tlast, tdata = event
        for tlast_out, word in processor.beat(tuser, tlast, tdata):
            outputs.append(("sample", tlast_out, word))
    return outputs


# Output port between beats

def idle_tlast(outputs):
    """Return the level of m_axis_tlast while m_axis_tvalid is low.

    Entry 0 is the level after reset and entry i + 1 the level after outputs[i].
    The port keeps the tlast of the last beat that it presented, and a reset
    clears it to 0.
    """
    levels = [0]
    for entry in outputs:
        levels.append(0 if entry[0] == "reset" else entry[1])
    return levels
