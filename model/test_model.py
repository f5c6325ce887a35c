#!/usr/bin/env python3
# Reference model self-checks

import itertools
import os
import random
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(10000)
import percale_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

TESTS = []
TRAIN = re.compile("1(?:01)+")
FIGURES = {}


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise AssertionError("%s did not raise %s" % (function.__name__, error.__name__))


def random_frame(rng):
    return bytes(rng.randrange(256) for _ in range(model.FRAME_BYTES))


def frame_from_bits(bits):
    return bytes(sum(bits[8 * m + j] << (7 - j) for j in range(8)) for m in range(model.FRAME_BYTES))


def unit_frame(rng, alphabet, weights=None):
    bits = []
    while len(bits) < model.DATA_BITS:
        bits += rng.choices(alphabet, weights)[0]
    return frame_from_bits(bits[:model.DATA_BITS])


def adversarial_frames():
    rng = random.Random(11)
    frames = []

    # Constant and repeated bytes
    for byte in (0x00, 0xFF, 0xAA, 0x55, 0xDD, 0xBB, 0x77, 0xCC, 0x33, 0x0A, 0x88):
        frames.append(bytes([byte]) * model.FRAME_BYTES)
    for pattern in ([0xDD, 0xB7], [0x6D, 0xB6, 0xDB], [0x00, 0x08], [0x80, 0x00]):
        frames.append(bytes(pattern[m % len(pattern)] for m in range(model.FRAME_BYTES)))

    # Unit sequences that stress the substitution and the long words
    alphabets = [
        ([(1, 1), (0, 1)], None),
        ([(1, 1), (0, 1), (0, 0)], [4, 4, 1]),
        ([(0, 0), (1, 0)], [3, 1]),
        ([(0, 0), (0, 1), (1, 1)], [2, 1, 1]),
        ([(0, 0)] * 1 + [(1, 0), (0, 1), (1, 1)], [6, 1, 1, 1]),
        ([(1, 1, 0, 1, 1, 1, 0, 1)], None),
        ([(1, 1, 0, 1, 1, 1), (0, 1), (0, 0, 1, 1), (0, 0, 0, 0, 0, 1)], None),
    ]
    for alphabet, weights in alphabets:
        for _ in range(6):
            frames.append(unit_frame(rng, alphabet, weights))

    # Every value of the last byte, which sets the frame's last units
    for last in range(256):
        frames.append(random_frame(rng)[:-1] + bytes([last]))
    for last in range(256):
        frames.append(bytes(model.FRAME_BYTES - 1) + bytes([last]))
    return [(k % model.FRAMES, frame) for k, frame in enumerate(frames)]


def check_recording(frames, label):
    recording = model.Recording(frames)
    decoded, runs = model.demodulate(recording.levels)
    expect(len(decoded) == len(frames), "%s: %d frames decoded" % (label, len(decoded)))
    for k, ((number, frame), (got_number, got_frame, got_dc)) in enumerate(zip(frames, decoded)):
        expect(got_number == number, "%s frame %d: number %d" % (label, k, got_number))
        expect(got_frame == frame, "%s frame %d: data differs" % (label, k))
        expect(got_dc == recording.dc_bits[24 * k:24 * k + 24], "%s frame %d: DC bits differ" % (label, k))
    expect(runs["d_ok"], "%s: two adjacent ones" % label)
    expect(runs["max_zero_run"] <= 7, "%s: zero run %d" % (label, runs["max_zero_run"]))
    expect(runs["max_min_runs"] <= 6, "%s: %d minimum runs in a row" % (label, runs["max_min_runs"]))
    FIGURES["max_zero_run"] = max(FIGURES.get("max_zero_run", 0), runs["max_zero_run"])
    FIGURES["rmtr"] = max(FIGURES.get("rmtr", 0), runs["max_min_runs"])
    return recording, runs


# Reed-Solomon
@test
def gf_field():
    expect(model.GF_EXP[255] == 1 and model.GF_EXP[8] == 0x1D, "alpha powers wrong")
    expect(len(set(model.GF_EXP[:255])) == 255, "alpha is not primitive")
    expect(len(model.GENERATOR) == 33 and model.GENERATOR[0] == 1, "generator degree")
    for i in range(32):
        value = 0
        for coefficient in model.GENERATOR:
            value = model.gf_mul(value, model.gf_pow(i)) ^ coefficient
        expect(value == 0, "g(alpha^%d) != 0" % i)


@test
def rs_codewords():
    rng = random.Random(1)
    ldc, bis = model.encode_cluster(model.random_cluster(0))
    codewords = ldc + bis
    for n in (model.LDC_N, model.BIS_N):
        for _ in range(20):
            data = [rng.randrange(256) for _ in range(n - 32)]
            codeword = model.rs_encode(data, n)
            expect(codeword[:n - 32] == data, "not systematic")
            codewords.append(codeword)
    for codeword in codewords:
        expect(not any(model.syndromes(codeword)), "nonzero syndrome")

    # Corrupt each codeword in one byte
    for codeword in codewords:
        bad = list(codeword)
        bad[rng.randrange(len(bad))] ^= 1 + rng.randrange(255)
        expect(any(model.syndromes(bad)), "corrupted codeword passes")
    print("  %d codewords, all syndromes zero, all corrupted copies caught" % len(codewords))


# Cluster and frames
@test
def cluster_beats():
    beats = model.distinct_cluster()
    expect(len(beats) == 3501 and beats[-1][1] == 1, "beat count or tlast")
    expect(sum(last for _, last in beats) == 1, "tlast set more than once")
    ldc_data, bis_info = model.data_from_beats(beats)
    expect(model.beats_from_data(ldc_data, bis_info) == beats, "round trip")
    # Beat 55 is bytes 4 to 7 of codeword 1
    expected = sum(((64 * (4 + i) + 1) % 256) << (8 * i) for i in range(4))
    expect(beats[55][0] == expected, "beat 55 is %08x" % beats[55][0])
    expected = sum(((7 * (4 + i) + 3) % 256) << (8 * i) for i in range(4))
    expect(beats[3457][0] == expected, "beat 3457 is %08x" % beats[3457][0])

    # Framing errors are refused
    early = list(beats)
    early[100] = (early[100][0], 1)
    expect_raises(ValueError, model.data_from_beats, early)
    missing = list(beats)
    missing[-1] = (missing[-1][0], 0)
    expect_raises(ValueError, model.data_from_beats, missing)
    expect_raises(ValueError, model.data_from_beats, beats[:-1])


@test
def frame_layout():
    ldc, bis = model.encode_cluster(model.distinct_cluster())
    frames = model.frames_from_codewords(ldc, bis)
    expect(len(frames) == 124 and all(len(frame) == 131 for frame in frames), "frame count or size")
    for f in (0, 1, 61, 123):
        frame = frames[f]
        for c in range(64):
            for half in range(2):
                row = 2 * f + half
                position = 66 * half + c + (1 if c >= 32 else 0)
                expect(frame[position] == ldc[c][row], "frame %d row %d codeword %d" % (f, row, c))
        for i, position in enumerate((32, 65, 98)):
            s = 3 * f + i
            expect(frame[position] == bis[s % 6][s // 6], "frame %d BIS byte %d" % (f, s))
    expect(frames[0][5] == 5 and frames[1][0] == (64 * 2) % 256, "distinct values")


@test
def transpose_map():
    for name, beats in (("distinct", model.distinct_cluster()), ("rand0", model.random_cluster(0))):
        direct = model.cluster_frames(beats)
        for parallel in (2, 4, 8):
            bank = model.fill_bank(beats, parallel)
            writes = bank.writes
            frames = bank.drain()
            expect(frames == direct, "%s P=%d: drained frames differ" % (name, parallel))
            expect(writes == 3456 + 64 // parallel * 32 + 372, "%s P=%d: %d writes" % (name, parallel, writes))
            expect(bank.reads == 64 // parallel * 216 + 5 * 124, "%s P=%d: %d reads" % (name, parallel, bank.reads))
            print("  %s P=%d: 124 frames match, encode phase %d cycles"
                  % (name, parallel, 64 // parallel * 248))

    # A map without the rotation puts a beat into one macro twice
    class Unrotated(model.TransposeBank):
        @staticmethod
        def place(codeword, row):
            half, offset = divmod(codeword, 32)
            return offset // 8, 2 * row + half, codeword % 8

    expect_raises(AssertionError, Unrotated().write_beat, 0, 0x01020304)

    # Draining without turning the lanes back gives wrong frames
    class NoTurnBack(model.TransposeBank):
        def read_word(self, address):
            word = model.TransposeBank.read_word(self, address)
            if address < self.BIS_BASE:
                rotation = (address // 2) % 4
                word = [word[(m - rotation) % 4] for m in range(4)]
                word = [word[(m - rotation) % 4] for m in range(4)]
            return word

    beats = model.distinct_cluster()
    good = model.fill_bank(beats, 4)
    bad = NoTurnBack()
    bad.memory = good.memory
    expect(bad.drain() != model.cluster_frames(beats), "double rotation not caught")


# 17PP code
@test
def code_parity():
    words = [((3,), (1, 0, 1)), ((3,), (0, 0, 0)), ((2,), (0, 0, 1)), ((1,), (0, 1, 0)),
             ((3, 1, 3), model.SUBSTITUTE), ((0,), model.END_ONE), ((0, 0), model.END_TWO)]
    words += [((0, b), word) for b, word in model.TWO_UNIT.items()]
    words += [((0, 0, c), word) for c, word in model.THREE_UNIT.items()]
    words += [((0, 0, c, 0), word) for c, word in model.FOUR_UNIT.items()]
    for data, word in words:
        expect(len(word) == 3 * len(data), "%r length" % (data,))
        expect(sum(model.data_bits(data)) % 2 == sum(word) % 2, "%r parity" % (data,))


@test
def word_lookahead():
    # The word at unit 0 reads units 0 to 5 only, for every frame end
    for end in range(1, 11):
        seen = {}
        for units in itertools.product(range(4), repeat=end):
            for prev in (0, 1):
                key = (prev, units[:6])
                word = model.word_at(units, 0, prev, end)
                expect(seen.setdefault(key, word) == word, "word at 0 reads past unit 5: %r" % (units,))


@test
def ten_unit_sequences():
    # Check every frame of 10 units with both previous bits
    seen = {}
    longest = 0
    train = 0
    for units in itertools.product(range(4), repeat=10):
        for prev in (0, 1):
            bits, _ = model.encode_units(units, prev)

            # Check that unit i depends on units up to i + 5 only
            for i in range(4):
                key = (prev, i, units[:i + 6])
                value = tuple(bits[3 * i:3 * i + 3])
                expect(seen.setdefault(key, value) == value,
                       "unit %d reads past unit %d: %r" % (i, i + 5, units))

            # Measure zero runs and minimum-run trains
            text = "".join(map(str, [prev] + bits)).strip("0")
            expect("11" not in text, "adjacent ones in %r" % (units,))
            longest = max(longest, max(map(len, text.split("1"))))
            for match in TRAIN.findall(text):
                train = max(train, len(match) // 2)
    FIGURES["exhaustive_zero_run"] = longest
    FIGURES["exhaustive_rmtr"] = train
    expect(longest <= 7, "zero run %d" % longest)
    expect(train <= 6, "%d minimum runs in a row" % train)
    print("  4^10 x 2 frames: lookahead 5 holds, longest zero run %d, longest minimum-run train %d"
          % (longest, train))


@test
def lookahead_is_tight():
    # Unit 0 does depend on unit 5 (substitution before 00 00 0x)
    a, _ = model.encode_units((3, 1, 3, 0, 0, 1, 2), 0)
    b, _ = model.encode_units((3, 1, 3, 0, 0, 3, 2), 0)
    expect(a[:3] != b[:3], "unit 0 independent of unit 5")


@test
def injective():
    for length in range(1, 9):
        for prev in (0, 1):
            seen = {}
            plain = {}
            for units in itertools.product(range(4), repeat=length):
                bits, flag = model.encode_units(units, prev)
                key = (tuple(bits), flag)
                expect(key not in seen, "%r and %r encode alike" % (seen.get(key), units))
                seen[key] = units
                plain.setdefault(tuple(bits), []).append(units)
            if length == 8:
                clashes = sum(1 for group in plain.values() if len(group) > 1)
                FIGURES.setdefault("clashes_without_flag", {})[prev] = clashes
                expect(clashes > 0, "the end flag is never needed")
    print("  lengths 1 to 8, both previous bits: no two sequences share channel bits and end flag")
    print("  without the end flag, 8-unit sequences sharing channel bits: %r"
          % FIGURES["clashes_without_flag"])


@test
def decode_short():
    rng = random.Random(3)
    for _ in range(2000):
        units = [rng.choice((0, 0, 0, 1, 2, 3)) for _ in range(model.DATA_UNITS)]
        prev = rng.randrange(2)
        bits, flag = model.encode_units(units, prev)
        got, _ = model._decode_words(bits, prev, flag)
        expect(got == units, "decode differs")
    print("  2,000 random frames of units decode back")


@test
def sync_pattern():
    bits = model.sync_bits(0x5A, False)
    expect(len(bits) == 36 and bits[:12] == [0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1], "sync head")
    expect(bits[12:15] == [0, 0, 1] and bits[15:18] == [0, 1, 0], "frame number symbols")
    expect(model.closing_bits(True) == [1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1], "closing cycle")


# Recordings
@test
def random_recordings():
    clusters = [model.cluster_frames(model.random_cluster(seed)) for seed in (0, 1)]
    frames = model.recording_frames(clusters)
    recording, runs = check_recording(frames, "rand0 rand1")
    FIGURES["random_peak_rds"] = max(FIGURES.get("random_peak_rds", 0), recording.peak_rds)
    print("  248 frames decode, peak |RDS| %d, longest zero run %d, longest minimum-run train %d"
          % (recording.peak_rds, runs["max_zero_run"], runs["max_min_runs"]))


@test
def adversarial_recordings():
    frames = adversarial_frames()
    recording, runs = check_recording(frames, "adversarial")
    FIGURES["adversarial_peak_rds"] = recording.peak_rds
    print("  %d frames decode, peak |RDS| %d, longest zero run %d, longest minimum-run train %d"
          % (len(frames), recording.peak_rds, runs["max_zero_run"], runs["max_min_runs"]))


@test
def random_unit_recordings():
    rng = random.Random(7)
    frames = []
    for k in range(200):
        weights = [rng.randrange(1, 8) for _ in range(4)]
        frames.append((rng.randrange(124), unit_frame(rng, [(0, 0), (0, 1), (1, 0), (1, 1)], weights)))
    recording, runs = check_recording(frames, "weighted units")
    print("  200 frames decode, longest zero run %d, longest minimum-run train %d"
          % (runs["max_zero_run"], runs["max_min_runs"]))


@test
def sync_unique():
    rng = random.Random(9)
    frames = [(k, random_frame(rng)) for k in range(40)] + adversarial_frames()[:60]
    recording = model.Recording(frames)
    stream = "".join(map(str, recording.nrz))
    found = []
    position = stream.find("1000000001")
    while position >= 0:
        found.append(position)
        position = stream.find("1000000001", position + 1)
    expected = [1644 * k + 2 for k in range(len(frames) + 1)]
    expect(found == expected, "sync run found at %r" % [p for p in found if p not in expected][:5])


@test
def channel_checks_fail_on_bad_streams():
    frames = [(0, bytes(range(131)))]
    recording = model.Recording(frames)
    levels = recording.levels
    spans = [(36, 1644)]

    # Adjacent ones
    nrz = list(recording.nrz)
    t = nrz.index(1, 100)
    nrz[t + 1] = 1
    expect(not model.check_runs(nrz, spans)[0], "adjacent ones not caught")

    # Eight zeros in data
    nrz = list(recording.nrz)
    for t in range(200, 209):
        nrz[t] = 0
    nrz[209] = 1
    nrz[210] = 0
    expect(model.check_runs(nrz, spans)[1] >= 8, "long run not caught")

    # Seven minimum runs in a row
    nrz = list(recording.nrz)
    nrz[300:317] = [0, 0] + [1, 0] * 7 + [1]
    expect(model.check_runs(nrz, spans)[2] >= 7, "minimum-run train not caught")

    # A flipped level is refused or decodes to other data
    bad = list(levels)
    for t in range(500, len(bad)):
        bad[t] ^= 1 if t == 500 else 0
    try:
        decoded, runs = model.demodulate(bad)
        expect(decoded[0][1] != frames[0][1] or not runs["d_ok"] or runs["max_zero_run"] > 7,
               "corrupted stream passes")
    except model.DecodeError:
        pass

    # A broken sync is refused
    bad = list(levels)
    bad[5] ^= 1
    expect_raises(model.DecodeError, model.demodulate, bad)
    expect_raises(model.DecodeError, model.demodulate, levels[:-3])


# DC control
def decide_one_segment(frames):
    # Decides on the RDS at the end of segment j, a weaker rule than the specification's
    dc_count = 24 * len(frames)
    starts = model.segment_starts(len(frames))
    decided = []
    for j in range(dc_count):
        best = None
        for y in (0, 1):
            trial = (decided + [y] + [0] * dc_count)[:dc_count]
            rds = model.rds_trace(model.nrzi(model.encode_recording(frames, trial))[:3 * starts[j + 1]])[-1]
            if best is None or abs(rds) < best[0]:
                best = (abs(rds), y)
        decided.append(best[1])
    return decided


@test
def decision_literal_equals_incremental():
    rng = random.Random(21)
    recordings = []
    for count in (1, 1, 1, 2, 2, 3):
        recordings.append([(rng.randrange(124), random_frame(rng)) for _ in range(count)])
    adversarial = adversarial_frames()
    recordings.append(adversarial[:2])
    recordings.append([adversarial[7], adversarial[40], adversarial[300]])
    recordings.append([(122, bytes([0xCC]) * 131), (123, bytes(130) + bytes([0x01]))])
    differs = 0
    for index, frames in enumerate(recordings):
        literal = model.decide_literal(frames)
        incremental = model.decide_incremental(frames)
        if literal != incremental:
            first = min(j for j in range(len(literal)) if literal[j] != incremental[j])
            raise AssertionError("recording %d: decisions differ from DC bit %d" % (index, first))
        if decide_one_segment(frames) != literal:
            differs += 1
        print("  recording %d: %d frames, %d DC bits agree" % (index, len(frames), len(literal)))

    # The comparison can tell decision rules apart
    expect(differs > 0, "a one-segment rule matches the literal decision everywhere")


@test
def dc_bit_polarity():
    # A DC bit inverts every later level, except the last bit of a frame when the frame
    # ends with a termination word in one of the two encodings.
    rng = random.Random(31)
    frames = [(k, random_frame(rng)[:-1] + bytes([0x00 if k % 2 else 0x10])) for k in range(6)]
    dc_bits = model.decide_incremental(frames)
    base = model.nrzi(model.encode_recording(frames, dc_bits))
    exceptions = []
    for j in range(len(dc_bits)):
        flipped = list(dc_bits)
        flipped[j] ^= 1
        levels = model.nrzi(model.encode_recording(frames, flipped))
        tail = 3 * (model.dc_slot(j) + 6)
        kept = sum(1 for t in range(tail, len(base)) if levels[t] == base[t])
        if kept:
            exceptions.append((j, kept, len(base) - tail))
    for j, kept, total in exceptions:
        expect(j % 24 == 23, "DC bit %d keeps %d later levels" % (j, kept))
        expect(kept == total, "DC bit %d keeps part of the later levels" % j)
    FIGURES["polarity_exceptions"] = [j for j, _, _ in exceptions]
    print("  DC bits that leave later levels uninverted: %r" % FIGURES["polarity_exceptions"])


@test
def modulate_output():
    frames = model.recording_frames([model.cluster_frames(model.random_cluster(6))])
    cycles = model.modulate(frames[:3])
    expect(len(cycles) == 3 * 137 + 1, "cycle count %d" % len(cycles))
    expect([c for c, (_, marker) in enumerate(cycles) if marker] == [0, 137, 274], "chan_frame cycles")
    expect(cycles[0][0] == 0b001111111110, "first sync cycle %03x" % cycles[0][0])
    expect(all(0 <= bits < 4096 for bits, _ in cycles), "chan_bits width")


# Committed vectors
def read_hex(name, width):
    path = os.path.join(CASES, name)
    with open(path) as handle:
        lines = handle.read().split()
    for line in lines:
        expect(len(line) == width, "%s: line %r" % (name, line))
    return [int(line, 16) for line in lines]


@test
def case_files():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases

    frames = {}
    for name in ["rand%d" % seed for seed in range(8)] + ["distinct", "rows", "rds"]:
        words = read_hex("cluster_%s.hex" % name, 9)
        expect(len(words) == 3501, "cluster_%s.hex has %d lines" % (name, len(words)))
        beats = [(word & 0xFFFFFFFF, word >> 32) for word in words]
        if name.startswith("rand"):
            expect(beats == model.random_cluster(int(name[4:])), "cluster_%s.hex differs from the model" % name)
        if name == "distinct":
            expect(beats == model.distinct_cluster(), "cluster_distinct.hex differs from the model")
        if name == "rows":
            expect(beats == model.rows_cluster(), "cluster_rows.hex differs from the model")
        frames[name] = model.cluster_frames(beats)

    for name, members in make_cases.RECORDINGS:
        words = read_hex("record_%s.hex" % name, 4)
        expect(all(word >> 13 == 0 for word in words), "record_%s.hex: upper bits set" % name)
        levels = [(word >> (11 - t)) & 1 for word in words for t in range(12)]
        expected = model.recording_frames([frames[m] for m in members])
        decoded, runs = model.demodulate(levels)
        expect([(n, f) for n, f, _ in decoded] == expected, "record_%s.hex does not decode to its clusters" % name)
        markers = [c for c, word in enumerate(words) if word >> 12]
        expect(markers == [137 * k for k in range(len(expected))], "record_%s.hex: chan_frame" % name)
        expect(runs["d_ok"] and runs["max_zero_run"] <= 7 and runs["max_min_runs"] <= 6,
               "record_%s.hex breaks the run limits" % name)
        cycles = model.modulate(expected)
        expect(words == [(marker << 12) | bits for bits, marker in cycles], "record_%s.hex differs from the model" % name)
        print("  record_%s.hex: %d cycles decode and match the model" % (name, len(words)))


def main():
    passed = 0
    failed = 0
    start = time.time()
    for function in TESTS:
        begin = time.time()
        print("%s ..." % function.__name__, flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("FAIL %s" % function.__name__, flush=True)
        else:
            passed += 1
            print("PASS %s (%.1f s)" % (function.__name__, time.time() - begin), flush=True)
    print("figures: %r" % {key: value for key, value in FIGURES.items()})
    print("total time %.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
