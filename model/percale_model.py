# percale_enc reference model

import random

LDC_N = 248
LDC_K = 216
BIS_N = 62
BIS_K = 30
PARITY = 32
LDC_CODEWORDS = 64
BIS_CODEWORDS = 6
BIS_INFO_BYTES = BIS_CODEWORDS * BIS_K
BIS_BYTES = BIS_CODEWORDS * BIS_N
LDC_BEATS = LDC_CODEWORDS * LDC_K // 4
CLUSTER_BEATS = LDC_BEATS + BIS_INFO_BYTES // 4
FRAMES = 124
FRAME_BYTES = 131

DATA_BITS = FRAME_BYTES * 8
DC_BITS = 24
DATA_UNITS = 536
SYNC_UNITS = 12
FRAME_UNITS = SYNC_UNITS + DATA_UNITS
CLOSING_UNITS = 4
UNIT_BITS = 3
FRAME_CYCLES = FRAME_UNITS // 4
RDS_MAX = 32767
RDS_MIN = -32768

SYNC_BODY = (0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1)
SYMBOL = {0: (0, 0, 1), 1: (0, 1, 0)}


# GF(256) tables, polynomial 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_x = 1
for _i in range(255):
    GF_EXP[_i] = _x
    GF_LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= 0x11D
for _i in range(255, 512):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_pow(exponent):
    return GF_EXP[exponent % 255]


# Build g(x) = (x - a^0) ... (x - a^31), highest coefficient first
def _generator():
    poly = [1]
    for i in range(PARITY):
        root = gf_pow(i)
        product = poly + [0]
        for t in range(len(poly)):
            product[t + 1] ^= gf_mul(poly[t], root)
        poly = product
    return poly


GENERATOR = _generator()


def rs_encode(data, n):
    k = n - PARITY
    if len(data) != k:
        raise ValueError("RS(%d,%d) needs %d data bytes, got %d" % (n, k, k, len(data)))

    # Divide D(x) x^32 by g(x) with an LFSR
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for t in range(PARITY):
                remainder[t] ^= gf_mul(feedback, GENERATOR[t + 1])
    return list(data) + remainder


def syndromes(codeword):
    result = []
    for i in range(PARITY):
        root = gf_pow(i)
        value = 0
        for byte in codeword:
            value = gf_mul(value, root) ^ byte
        result.append(value)
    return result


# Cluster data to stream beats and back
def beats_from_data(ldc_data, bis_info):
    beats = []
    for c in range(LDC_CODEWORDS):
        for k in range(LDC_K // 4):
            word = 0
            for i in range(4):
                word |= ldc_data[c][4 * k + i] << (8 * i)
            beats.append((word, 0))
    for j in range(BIS_INFO_BYTES // 4):
        word = 0
        for i in range(4):
            word |= bis_info[4 * j + i] << (8 * i)
        beats.append((word, 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def data_from_beats(beats):
    if len(beats) != CLUSTER_BEATS:
        raise ValueError("a cluster is %d beats, got %d" % (CLUSTER_BEATS, len(beats)))
    for b, (_, last) in enumerate(beats):
        if last != (1 if b == CLUSTER_BEATS - 1 else 0):
            raise ValueError("tlast wrong on beat %d" % b)
    ldc_data = [[0] * LDC_K for _ in range(LDC_CODEWORDS)]
    for b in range(LDC_BEATS):
        c, k = divmod(b, LDC_K // 4)
        for i in range(4):
            ldc_data[c][4 * k + i] = (beats[b][0] >> (8 * i)) & 0xFF
    bis_info = []
    for b in range(LDC_BEATS, CLUSTER_BEATS):
        for i in range(4):
            bis_info.append((beats[b][0] >> (8 * i)) & 0xFF)
    return ldc_data, bis_info


def encode_cluster(beats):
    ldc_data, bis_info = data_from_beats(beats)
    ldc = [rs_encode(ldc_data[c], LDC_N) for c in range(LDC_CODEWORDS)]
    bis = [rs_encode(bis_info[BIS_K * w:BIS_K * (w + 1)], BIS_N) for w in range(BIS_CODEWORDS)]
    return ldc, bis


def bis_byte(bis, s):
    return bis[s % BIS_CODEWORDS][s // BIS_CODEWORDS]


def frames_from_codewords(ldc, bis):
    frames = []
    for f in range(FRAMES):
        frame = []
        for half_row in range(4):
            row = 2 * f + half_row // 2
            first = 32 * (half_row % 2)
            frame.extend(ldc[c][row] for c in range(first, first + 32))
            if half_row < 3:
                frame.append(bis_byte(bis, 3 * f + half_row))
        frames.append(bytes(frame))
    return frames


def cluster_frames(beats):
    ldc, bis = encode_cluster(beats)
    return frames_from_codewords(ldc, bis)


# Transpose buffer bank, four macros of 512 x 64
class TransposeBank:
    MACROS = 4
    WORDS = 512
    BIS_BASE = 496

    def __init__(self):
        self.memory = [[0] * self.WORDS for _ in range(self.MACROS)]
        self.writes = 0
        self.reads = 0

    def write(self, macro, address, data, mask):
        old = self.memory[macro][address]
        self.memory[macro][address] = (old & ~mask) | (data & mask)

    def read(self, macro, address):
        return self.memory[macro][address]

    @staticmethod
    def place(codeword, row):
        half, offset = divmod(codeword, 32)
        group = offset // 8
        return (group + row) % 4, 2 * row + half, codeword % 8

    # Raw phase, one cycle a beat
    def write_beat(self, beat_index, tdata):
        codeword, k = divmod(beat_index, LDC_K // 4)
        requests = {}
        for i in range(4):
            macro, address, lane = self.place(codeword, 4 * k + i)
            if macro in requests:
                raise AssertionError("beat %d hits macro %d twice" % (beat_index, macro))
            byte = (tdata >> (8 * i)) & 0xFF
            requests[macro] = (address, byte << (8 * lane), 0xFF << (8 * lane))
        for macro, (address, data, mask) in requests.items():
            self.write(macro, address, data, mask)
        self.writes += 1

    # Encode phase, one row of P codewords a cycle
    def encode_group(self, first, parallel):
        macro_of_row = []
        columns = [[] for _ in range(parallel)]
        for row in range(LDC_K):
            macro, address, lane = self.place(first, row)
            macro_of_row.append(macro)
            for p in range(parallel):
                if self.place(first + p, row)[:2] != (macro, address):
                    raise AssertionError("group at %d splits over words" % first)
            word = self.read(macro, address)
            self.reads += 1
            for p in range(parallel):
                columns[p].append((word >> (8 * (lane + p))) & 0xFF)
        parity = [rs_encode(columns[p], LDC_N)[LDC_K:] for p in range(parallel)]
        for t in range(PARITY):
            row = LDC_K + t
            macro, address, lane = self.place(first, row)
            data = 0
            mask = 0
            for p in range(parallel):
                data |= parity[p][t] << (8 * (lane + p))
                mask |= 0xFF << (8 * (lane + p))
            self.write(macro, address, data, mask)
            self.writes += 1

    # BIS phase, 30 bytes a word, not rotated
    def write_bis(self, bis):
        for s in range(BIS_BYTES):
            word, p = divmod(s, 30)
            macro, lane = divmod(p, 8)
            self.write(macro, self.BIS_BASE + word, bis_byte(bis, s) << (8 * lane), 0xFF << (8 * lane))
            self.writes += 1

    def read_word(self, address):
        self.reads += 1
        return [self.read(m, address) for m in range(self.MACROS)]

    # Drain, five word reads a frame
    def drain(self):
        frames = []
        for f in range(FRAMES):
            pickets = []
            for address in range(4 * f, 4 * f + 4):
                row = address // 2
                word = self.read_word(address)
                rotation = row % 4
                for q in range(4):
                    lanes = word[(q + rotation) % 4]
                    pickets.extend((lanes >> (8 * lane)) & 0xFF for lane in range(8))
            bis_word = self.read_word(self.BIS_BASE + f // 10)
            base = (3 * f) % 30
            bis_bytes = []
            for p in range(base, base + 3):
                macro, lane = divmod(p, 8)
                bis_bytes.append((bis_word[macro] >> (8 * lane)) & 0xFF)
            frame = (pickets[0:32] + [bis_bytes[0]] + pickets[32:64] + [bis_bytes[1]]
                     + pickets[64:96] + [bis_bytes[2]] + pickets[96:128])
            frames.append(bytes(frame))
        return frames


def fill_bank(beats, parallel):
    if parallel not in (2, 4, 8):
        raise ValueError("P must be 2, 4 or 8")
    ldc_data, bis_info = data_from_beats(beats)
    bank = TransposeBank()
    for b in range(LDC_BEATS):
        bank.write_beat(b, beats[b][0])
    for first in range(0, LDC_CODEWORDS, parallel):
        bank.encode_group(first, parallel)
    bis = [rs_encode(bis_info[BIS_K * w:BIS_K * (w + 1)], BIS_N) for w in range(BIS_CODEWORDS)]
    bank.write_bis(bis)
    return bank


# Frame bytes to 17PP units
def dc_position(n):
    return 13 + 46 * n


def frame_units(frame, dc_bits=None):
    if len(frame) != FRAME_BYTES:
        raise ValueError("a frame is %d bytes" % FRAME_BYTES)
    data = []
    for byte in frame:
        for j in range(8):
            data.append((byte >> (7 - j)) & 1)
    if dc_bits is None:
        dc_bits = [0] * DC_BITS
    stream = data[0:13] + [dc_bits[0]]
    for n in range(1, DC_BITS):
        stream += data[13 + 45 * (n - 1):13 + 45 * n] + [dc_bits[n]]
    return [(stream[2 * i] << 1) | stream[2 * i + 1] for i in range(DATA_UNITS)]


def frame_bytes_from_units(units):
    stream = []
    for unit in units:
        stream += [unit >> 1, unit & 1]
    dc_bits = [stream[dc_position(n)] for n in range(DC_BITS)]
    data = [bit for t, bit in enumerate(stream) if not (t >= 13 and (t - 13) % 46 == 0)]
    frame = bytes(sum(data[8 * m + j] << (7 - j) for j in range(8)) for m in range(FRAME_BYTES))
    return frame, dc_bits


def dc_unit(n):
    return 6 + 23 * n


# 17PP words in NRZ form, a unit being (earlier bit << 1) | later bit
TWO_UNIT = {3: (0, 1, 0, 1, 0, 0), 2: (0, 1, 0, 0, 0, 0), 1: (0, 0, 0, 1, 0, 0)}
THREE_UNIT = {3: (0, 0, 0, 1, 0, 0, 1, 0, 0), 2: (0, 0, 0, 1, 0, 0, 0, 0, 0),
              1: (0, 1, 0, 1, 0, 0, 1, 0, 0), 0: (0, 1, 0, 1, 0, 0, 0, 0, 0)}
FOUR_UNIT = {2: (0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0), 0: (0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0)}
SUBSTITUTE = (0, 0, 1, 0, 0, 0, 0, 0, 0)
END_ONE = (0, 0, 0)
END_TWO = (0, 1, 0, 1, 0, 0)


def _starts_01(units, v, end):
    if v >= end:
        return False
    a = units[v]
    if a != 0:
        return a == 1
    if v + 1 >= end:
        return False
    b = units[v + 1]
    if b != 0:
        return b != 1
    if v + 2 >= end:
        return True
    return units[v + 2] in (0, 1)


def word_at(units, u, prev, end=DATA_UNITS):
    """Return (unit count, channel bits, termination) of the word at unit u."""
    a = units[u]
    if a == 3:
        if (prev == 0 and u + 2 < end and units[u + 1] == 1 and units[u + 2] == 3
                and _starts_01(units, u + 3, end)):
            return 3, SUBSTITUTE, False
        return 1, ((1, 0, 1) if prev == 0 else (0, 0, 0)), False
    if a == 2:
        return 1, (0, 0, 1), False
    if a == 1:
        return 1, (0, 1, 0), False
    if u + 1 >= end:
        return 1, END_ONE, True
    b = units[u + 1]
    if b != 0:
        return 2, TWO_UNIT[b], False
    if u + 2 >= end:
        return 2, END_TWO, True
    c = units[u + 2]
    if c in (0, 2) and u + 3 < end and units[u + 3] == 0:
        return 4, FOUR_UNIT[c], False
    return 3, THREE_UNIT[c], False


def encode_units(units, prev, end=None):
    """Encode one frame's units, returning (NRZ bits, ended with a termination word)."""
    if end is None:
        end = len(units)
    bits = []
    u = 0
    terminated = False
    while u < end:
        length, word, terminated = word_at(units, u, prev, end)
        bits.extend(word)
        prev = word[-1]
        u += length
    return bits, terminated


def sync_bits(frame_number, flag):
    bits = [1 if flag else 0] + list(SYNC_BODY)
    for j in range(8):
        bits += SYMBOL[(frame_number >> (7 - j)) & 1]
    return bits


def closing_bits(flag):
    return [1 if flag else 0] + list(SYNC_BODY)


# Recording layout in units from the first sync bit
def dc_slot(j):
    k, n = divmod(j, DC_BITS)
    return FRAME_UNITS * k + SYNC_UNITS + dc_unit(n)


def segment_starts(frame_count):
    dc_count = DC_BITS * frame_count
    total = FRAME_UNITS * frame_count + CLOSING_UNITS
    return [dc_slot(j) - 5 for j in range(dc_count)] + [total]


def saturate(value):
    return max(RDS_MIN, min(RDS_MAX, value))


def encode_recording(frames, dc_bits):
    """Return the NRZ bits of a recording for the given DC bits."""
    nrz = []
    flag = False
    for k, (number, frame) in enumerate(frames):
        nrz += sync_bits(number, flag)
        units = frame_units(frame, dc_bits[DC_BITS * k:DC_BITS * (k + 1)])
        bits, flag = encode_units(units, nrz[-1])
        nrz += bits
    nrz += closing_bits(flag)
    return nrz


def nrzi(nrz):
    levels = []
    level = 0
    for bit in nrz:
        level ^= bit
        levels.append(level)
    return levels


def rds_trace(levels):
    rds = 0
    trace = []
    for level in levels:
        rds = saturate(rds + (1 if level else -1))
        trace.append(rds)
    return trace


# DC decision, literal form: re-encode the whole path for every candidate pair
def decide_literal(frames):
    dc_count = DC_BITS * len(frames)
    starts = segment_starts(len(frames))
    decided = []
    for j in range(dc_count):
        end_unit = starts[min(j + 2, dc_count)]
        best = None
        # Fill the later bits with 0. The five-unit lookahead keeps them out of segment j + 1.
        for y, z in ((0, 0), (0, 1), (1, 0), (1, 1)):
            trial = (decided + [y, z] + [0] * dc_count)[:dc_count]
            levels = nrzi(encode_recording(frames, trial))
            rds = rds_trace(levels[:UNIT_BITS * end_unit])[-1]
            if best is None or abs(rds) < best[0]:
                best = (abs(rds), y)
        decided.append(best[1])
    return decided


# DC decision, incremental form with candidate encoder states
class Stream:
    """Unit-serial 17PP encoder over a whole recording, with copyable state."""

    def __init__(self, frames):
        self.frames = frames
        self.numbers = [number for number, _ in frames]
        self.units = [frame_units(frame) for _, frame in frames]
        self.base = [[unit & 2 for unit in units] for units in self.units]

    def set_dc(self, j, value):
        k, n = divmod(j, DC_BITS)
        e = dc_unit(n)
        self.units[k][e] = self.base[k][e] | value

    @staticmethod
    def initial():
        # pending bits, previous bit, level, RDS, termination flag
        return [(), 0, 0, 0, False]

    def run(self, state, first, last):
        pending, prev, level, rds, flag = state
        frame_count = len(self.frames)
        for position in range(first, last):
            if not pending:
                k, offset = divmod(position, FRAME_UNITS)
                if k == frame_count:
                    pending = tuple(closing_bits(flag))
                elif offset == 0:
                    pending = tuple(sync_bits(self.numbers[k], flag))
                else:
                    length, pending, term = word_at(self.units[k], offset - SYNC_UNITS, prev)
                    if offset - SYNC_UNITS + length == DATA_UNITS:
                        flag = term
            for bit in pending[:3]:
                level ^= bit
                rds += 1 if level else -1
                if rds > RDS_MAX:
                    rds = RDS_MAX
                elif rds < RDS_MIN:
                    rds = RDS_MIN
            prev = pending[2]
            pending = pending[3:]
        return [pending, prev, level, rds, flag]


def decide_incremental(frames):
    stream = Stream(frames)
    dc_count = DC_BITS * len(frames)
    starts = segment_starts(len(frames))
    decided = []

    # Run up to the first segment, which no DC bit reaches
    state = stream.run(Stream.initial(), 0, starts[0])

    # Segment 0 has one undecided bit
    base = {}
    for z in (0, 1):
        stream.set_dc(0, z)
        base[z] = stream.run(list(state), starts[0], starts[1])

    # Decide d[j-1] at the end of segment j. Only the slot of d[j] is in reach of
    # segment j, so each path sets that slot alone.
    for j in range(1, dc_count):
        candidates = {}
        for y in (0, 1):
            for z in (0, 1):
                stream.set_dc(j, z)
                candidates[(y, z)] = stream.run(list(base[y]), starts[j], starts[j + 1])
        decided.append(_first_minimum(candidates))
        stream.set_dc(j - 1, decided[-1])
        base = {z: candidates[(decided[-1], z)] for z in (0, 1)}

    # Last bit sees only the end of the recording
    decided.append(0 if abs(base[0][3]) <= abs(base[1][3]) else 1)
    return decided


def _first_minimum(candidates):
    best = None
    for pair in ((0, 0), (0, 1), (1, 0), (1, 1)):
        magnitude = abs(candidates[pair][3])
        if best is None or magnitude < best[0]:
            best = (magnitude, pair[0])
    return best[1]


# Modulator output
class Recording:
    def __init__(self, frames, decision="incremental"):
        frames = [(number, bytes(frame)) for number, frame in frames]
        if not frames:
            raise ValueError("a recording has at least one frame")
        if decision == "incremental":
            self.dc_bits = decide_incremental(frames)
        elif decision == "literal":
            self.dc_bits = decide_literal(frames)
        else:
            raise ValueError("unknown decision %r" % decision)
        self.frames = frames
        self.nrz = encode_recording(frames, self.dc_bits)
        self.levels = nrzi(self.nrz)
        self.rds = rds_trace(self.levels)
        self.peak_rds = max(abs(value) for value in self.rds)

    def cycles(self):
        result = []
        for c in range(len(self.levels) // 12):
            word = 0
            for t in range(12):
                word = (word << 1) | self.levels[12 * c + t]
            result.append((word, 1 if c % FRAME_CYCLES == 0 and c < FRAME_CYCLES * len(self.frames) else 0))
        return result


def modulate(frames, decision="incremental"):
    """List of (chan_bits, chan_frame) for every output cycle of one recording."""
    return Recording(frames, decision).cycles()


def recording_frames(clusters):
    frames = []
    for frame_list in clusters:
        frames += list(enumerate(frame_list))
    return frames


# 17PP decoder and channel checks
class DecodeError(Exception):
    pass


def _decode_words(channel, prev, terminated):
    """Parse one frame's NRZ data bits into units, by search over the code table."""
    end = DATA_UNITS
    if len(channel) != UNIT_BITS * end:
        raise DecodeError("frame data is %d bits" % len(channel))
    words = []

    # Remember dead ends, since a wrong branch can be retried from many parents
    failed = set()

    def candidates(u, p, no_zero):
        options = []
        if u == end - 1 and terminated and not no_zero:
            options.append(((0,), END_ONE, True))
        if u == end - 2 and terminated and not no_zero:
            options.append(((0, 0), END_TWO, True))
        options.append(((3,), (1, 0, 1) if p == 0 else (0, 0, 0), False))
        options.append(((2,), (0, 0, 1), False))
        options.append(((1,), (0, 1, 0), False))
        if p == 0:
            options.append(((3, 1, 3), SUBSTITUTE, False))
        if not no_zero:
            for b, word in TWO_UNIT.items():
                options.append(((0, b), word, False))
            for c, word in THREE_UNIT.items():
                options.append(((0, 0, c), word, False))
            for c, word in FOUR_UNIT.items():
                options.append(((0, 0, c, 0), word, False))
        return options

    def search(u, p, no_zero):
        if u == end:
            return bool(words) and words[-1][2] == terminated
        key = (u, p, no_zero)
        if key in failed:
            return False
        for data, word, term in candidates(u, p, no_zero):
            stop = u + len(data)
            if stop > end or (term and stop != end):
                continue
            if tuple(channel[UNIT_BITS * u:UNIT_BITS * stop]) != word:
                continue
            if data == (3, 1, 3) and (stop >= end or channel[3 * stop:3 * stop + 2] != [0, 1]):
                continue
            follow_no_zero = len(data) == 3 and data[0] == 0 and data[2] in (0, 2)
            words.append((data, word, term))
            if search(stop, word[-1], follow_no_zero):
                return True
            words.pop()
        failed.add(key)
        return False

    if not search(0, prev, False):
        raise DecodeError("no parse of the frame's channel bits")
    units = [unit for data, _, _ in words for unit in data]
    check, flag = encode_units(units, prev)
    if check != list(channel) or flag != terminated:
        raise DecodeError("parse does not re-encode to the channel bits")
    return units, words


def check_runs(nrz, data_spans):
    """Return (d ok, longest zero run outside syncs, longest minimum-run train in data)."""
    sync_runs = set()
    frame_bits = UNIT_BITS * FRAME_UNITS
    for start in range(0, len(nrz), frame_bits):
        sync_runs.add(start + 2)
    ones = [t for t, bit in enumerate(nrz) if bit]
    d_ok = all(b - a >= 2 for a, b in zip(ones, ones[1:]))
    longest = 0
    for a, b in zip(ones, ones[1:]):
        if a in sync_runs and b - a == 9:
            continue
        longest = max(longest, b - a - 1)
    if ones:
        longest = max(longest, ones[0])
    train = 0
    for first, last in data_spans:
        inner = [t for t in ones if first <= t < last]
        count = 0
        for a, b in zip(inner, inner[1:]):
            count = count + 1 if b - a == 2 else 0
            train = max(train, count)
    return d_ok, longest, train


def demodulate(levels):
    """Decode one recording's levels to ([(frame number, bytes, DC bits)], run figures)."""
    frame_bits = UNIT_BITS * FRAME_UNITS
    closing = UNIT_BITS * CLOSING_UNITS
    if len(levels) < frame_bits + closing or (len(levels) - closing) % frame_bits:
        raise DecodeError("recording length %d is not whole frames and a closing cycle" % len(levels))
    frame_count = (len(levels) - closing) // frame_bits
    nrz = []
    previous = 0
    for level in levels:
        nrz.append(level ^ previous)
        previous = level

    # Syncs and the closing cycle
    flags = []
    numbers = []
    for k in range(frame_count + 1):
        start = frame_bits * k
        if tuple(nrz[start + 1:start + 12]) != SYNC_BODY:
            raise DecodeError("sync %d body wrong" % k)
        flags.append(nrz[start] == 1)
        if k < frame_count:
            number = 0
            for j in range(8):
                symbol = tuple(nrz[start + 12 + 3 * j:start + 15 + 3 * j])
                if symbol not in (SYMBOL[0], SYMBOL[1]):
                    raise DecodeError("frame %d number symbol %d is %r" % (k, j, symbol))
                number = (number << 1) | (1 if symbol == SYMBOL[1] else 0)
            numbers.append(number)
    if flags[0]:
        raise DecodeError("first sync flag set")

    # Frame data, with the flag of the following sync
    result = []
    spans = []
    for k in range(frame_count):
        start = frame_bits * k + 36
        spans.append((start, start + 1608))
        units, words = _decode_words(nrz[start:start + 1608], nrz[start - 1], flags[k + 1])
        for data, word, term in words:
            if sum(data_bits(data)) % 2 != sum(word) % 2:
                raise DecodeError("frame %d word %r breaks parity" % (k, data))
        frame, dc_bits = frame_bytes_from_units(units)
        result.append((numbers[k], frame, dc_bits))

    d_ok, longest, train = check_runs(nrz, spans)
    return result, {"d_ok": d_ok, "max_zero_run": longest, "max_min_runs": train}


def data_bits(units):
    bits = []
    for unit in units:
        bits += [unit >> 1, unit & 1]
    return bits


# Test data
def random_cluster(seed):
    rng = random.Random(seed)
    ldc_data = [[rng.randrange(256) for _ in range(LDC_K)] for _ in range(LDC_CODEWORDS)]
    bis_info = [rng.randrange(256) for _ in range(BIS_INFO_BYTES)]
    return beats_from_data(ldc_data, bis_info)


def distinct_cluster():
    ldc_data = [[(64 * r + c) % 256 for r in range(LDC_K)] for c in range(LDC_CODEWORDS)]
    bis_info = [(7 * t + 3) % 256 for t in range(BIS_INFO_BYTES)]
    return beats_from_data(ldc_data, bis_info)


def rows_cluster():
    ldc_data = [[r for r in range(LDC_K)] for c in range(LDC_CODEWORDS)]
    bis_info = [(255 - 5 * t) % 256 for t in range(BIS_INFO_BYTES)]
    return beats_from_data(ldc_data, bis_info)


def pattern_cluster(pattern):
    ldc_data = [[pattern[(LDC_K * c + r) % len(pattern)] for r in range(LDC_K)]
                for c in range(LDC_CODEWORDS)]
    bis_info = [pattern[t % len(pattern)] for t in range(BIS_INFO_BYTES)]
    return beats_from_data(ldc_data, bis_info)
