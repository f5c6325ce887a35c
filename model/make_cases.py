#!/usr/bin/env python3
# Test vector generator

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import percale_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

RDS_PATTERNS = [
    [0x00], [0xFF], [0xAA], [0x55], [0xDD], [0xBB], [0xCC], [0x33],
    [0x99], [0x80], [0x3F], [0x68], [0x0A],
    [0x00, 0xFF], [0xDD, 0xB7], [0x01, 0xE4], [0x6D, 0xB6, 0xDB], [0x80, 0x00],
]

RECORDINGS = [
    ("workload", ["rand0", "rand1", "rand2", "rand3"]),
    ("stalls", ["rand4", "rand5"]),
    ("distinct", ["distinct"]),
    ("rds", ["rds"]),
    ("single6", ["rand6"]),
    ("single7", ["rand7"]),
    ("pair67", ["rand6", "rand7"]),
    ("rows", ["rows"]),
]


def write_cluster(name, beats):
    with open(os.path.join(CASES, "cluster_%s.hex" % name), "w") as out:
        for tdata, tlast in beats:
            out.write("%01x%08x\n" % (tlast, tdata))


def write_record(name, cycles):
    with open(os.path.join(CASES, "record_%s.hex" % name), "w") as out:
        for bits, frame in cycles:
            out.write("%04x\n" % ((frame << 12) | bits))


def main():
    start = time.time()
    os.makedirs(CASES, exist_ok=True)

    # Build the clusters
    clusters = {"rand%d" % seed: model.random_cluster(seed) for seed in range(8)}
    clusters["distinct"] = model.distinct_cluster()
    clusters["rows"] = model.rows_cluster()

    # Pick the pattern with the largest RDS excursion
    best = None
    for pattern in RDS_PATTERNS:
        beats = model.pattern_cluster(pattern)
        peak = model.Recording(model.recording_frames([model.cluster_frames(beats)])).peak_rds
        label = " ".join("%02x" % byte for byte in pattern)
        print("rds pattern %-10s peak |RDS| %d" % (label, peak), flush=True)
        if best is None or peak > best[0]:
            best = (peak, label, beats)
    clusters["rds"] = best[2]
    print("rds case: pattern %s, peak |RDS| %d" % (best[1], best[0]), flush=True)

    # Write the stream inputs
    frames = {}
    for name, beats in clusters.items():
        write_cluster(name, beats)
        frames[name] = model.cluster_frames(beats)
        print("cluster_%s.hex written" % name, flush=True)

    # Write the expected channel output
    for name, members in RECORDINGS:
        recording = model.Recording(model.recording_frames([frames[m] for m in members]))
        write_record(name, recording.cycles())
        print("record_%s.hex: %d clusters, %d cycles, peak |RDS| %d"
              % (name, len(members), len(recording.levels) // 12, recording.peak_rds), flush=True)

    print("generated in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
