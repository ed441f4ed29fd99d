#!/usr/bin/env python3
"""Bit-exact reference model of the Morton key and radix sort engine."""

import argparse
import struct
import sys
from dataclasses import dataclass

MAX_COUNT = 4096
DIGIT_BITS = 6
CENTROID_BYTES = 16
K_SHIFT = 26
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF


# FP32 bit helpers

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def total_order(f):
    return (~f & MASK32) if f & 0x8000_0000 else (f | 0x8000_0000)


def decode(f):
    sign = (f >> 31) & 1
    exponent = (f >> 23) & 0xFF
    mantissa = f & 0x7F_FFFF
    if exponent == 0:
        return sign, mantissa, 1
    return sign, mantissa | 0x80_0000, exponent


def key_width(key63):
    return 63 if key63 else 30


def pass_count(key63, digit_bits=DIGIT_BITS):
    return -(-key_width(key63) // digit_bits)


# bounds

def bounds(centroids):
    """Per axis (lo, hi) raw FP32 under the total order."""
    result = []
    for axis in range(3):
        values = [c[axis] for c in centroids]
        result.append((min(values, key=total_order), max(values, key=total_order)))
    return result


# grid setup

def fix(f, top_exponent):
    sign, mantissa, exponent = decode(f)
    value = -mantissa if sign else mantissa
    shift = exponent - top_exponent + K_SHIFT
    # Python's >> on a negative int is a floor, as the arithmetic shift in the RTL
    return value << shift if shift >= 0 else value >> -shift


@dataclass
class Grid:
    bits: int
    top_exponent: int
    low: int
    extent: int
    length: int
    recip: int
    flat: bool

    @property
    def top(self):
        return (1 << self.bits) - 2


def grid_setup(lo, hi, key63):
    bits = 21 if key63 else 10
    top_exponent = max(decode(lo)[2], decode(hi)[2])
    low = fix(lo, top_exponent)
    extent = fix(hi, top_exponent) - low
    if extent <= 0:
        return Grid(bits, top_exponent, low, extent, 0, 0, True)
    length = extent.bit_length()
    recip = (1 << (length + 24)) // extent
    assert 1 <= length <= 51 and (1 << 24) < recip <= (1 << 25)
    return Grid(bits, top_exponent, low, extent, length, recip, False)


# quantizer

def quantize(c, grid):
    if grid.flat:
        return 0
    distance = max(0, fix(c, grid.top_exponent) - grid.low)
    if grid.length >= 25:
        scaled = distance >> (grid.length - 25)
    else:
        scaled = distance << (25 - grid.length)
    if distance > grid.extent:
        scaled = (1 << 26) - 1
    return min(grid.top, (scaled * grid.recip) >> (49 - grid.bits))


def morton(qx, qy, qz, bits):
    key = 0
    for i in range(bits):
        key |= ((qx >> i) & 1) << (3 * i + 2)
        key |= ((qy >> i) & 1) << (3 * i + 1)
        key |= ((qz >> i) & 1) << (3 * i)
    return key


def make_grids(centroids, key63):
    return [grid_setup(lo, hi, key63) for lo, hi in bounds(centroids)]


def make_keys(centroids, key63):
    grids = make_grids(centroids, key63)
    bits = grids[0].bits
    keys = []
    for c in centroids:
        q = [quantize(c[axis], grids[axis]) for axis in range(3)]
        keys.append(morton(q[0], q[1], q[2], bits))
    return keys


def make_ids(count, id_base):
    return [(index + id_base) & MASK32 for index in range(count)]


# radix sort

def digit(key, pass_index, digit_bits=DIGIT_BITS):
    return (key >> (pass_index * digit_bits)) & ((1 << digit_bits) - 1)


def radix_passes(entries, passes, digit_bits=DIGIT_BITS):
    """Stable LSD sort of (key, id) entries; returns the order before each pass and after the last."""
    orders = [list(entries)]
    current = list(entries)
    bins = 1 << digit_bits
    for k in range(passes):
        buckets = [[] for _ in range(bins)]
        for entry in current:
            buckets[digit(entry[0], k, digit_bits)].append(entry)
        current = [entry for bucket in buckets for entry in bucket]
        orders.append(current)
    return orders


def sort_entries(keys, ids, key63, digit_bits=DIGIT_BITS):
    entries = list(zip(keys, ids))
    return radix_passes(entries, pass_count(key63, digit_bits), digit_bits)[-1]


# output beats

def emit_beats(entries):
    """List of (emit_data, emit_last), two entries a beat in sorted order."""
    beats = []
    for start in range(0, len(entries), 2):
        data = 0
        for lane, (key, ident) in enumerate(entries[start:start + 2]):
            word = key | (ident << 64) | (1 << 96)
            if start == 0:
                word |= 1 << 97
            data |= word << (128 * lane)
        beats.append((data, start + 2 >= len(entries)))
    return beats


# array image

def centroid_beats(centroids, filler=None):
    """Array image as 256-bit beats; filler (x, y, z, w) fills the upper half of an odd last beat."""
    beats = []
    for start in range(0, len(centroids), 2):
        data = 0
        for lane in range(2):
            index = start + lane
            if index < len(centroids):
                x, y, z = centroids[index][:3]
                w = centroids[index][3] if len(centroids[index]) > 3 else 0
            elif filler is not None:
                x, y, z, w = filler
            else:
                x = y = z = w = 0
            data |= (x | (y << 32) | (z << 64) | (w << 96)) << (128 * lane)
        beats.append(data)
    return beats


def beats_centroids(beats, count):
    centroids = []
    for index in range(count):
        word = beats[index // 2] >> (128 * (index % 2))
        centroids.append(tuple((word >> (32 * axis)) & MASK32 for axis in range(3)))
    return centroids


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


@dataclass
class Build:
    count: int
    key63: bool
    id_base: int
    centroids: list

    def bounds(self):
        return bounds(self.centroids)

    def entries(self):
        keys = make_keys(self.centroids, self.key63)
        return list(zip(keys, make_ids(self.count, self.id_base)))

    def sorted(self, digit_bits=DIGIT_BITS):
        return radix_passes(self.entries(), pass_count(self.key63, digit_bits), digit_bits)[-1]

    def info(self, digit_bits=DIGIT_BITS):
        flat = [f for pair in self.bounds() for f in pair]
        return [self.count, int(self.key63), self.id_base] + flat + [pass_count(self.key63, digit_bits)]


# command line

def load_case(stem):
    info = read_hex(stem + ".info.hex")
    count, key63, id_base = info[0], bool(info[1]), info[2]
    centroids = beats_centroids(read_hex(stem + ".beats.hex"), count)
    return Build(count, key63, id_base, centroids), info


def command_check(args):
    failures = 0
    for stem in args.cases:
        build, info = load_case(stem)
        expected = [(v >> 32, v & MASK32) for v in read_hex(stem + ".sorted.hex")]
        problems = []
        if info != build.info():
            problems.append("info")
        if expected != build.sorted(args.digit_bits):
            problems.append("sorted")
        if len(read_hex(stem + ".beats.hex")) != (build.count + 1) // 2:
            problems.append("beat count")
        print(f"{stem}: {'FAIL ' + ', '.join(problems) if problems else 'ok'}")
        failures += bool(problems)
    return 1 if failures else 0


def command_run(args):
    beats = read_hex(args.beats)
    if not 1 <= args.count <= MAX_COUNT or len(beats) < (args.count + 1) // 2:
        print("count out of range or array image too short", file=sys.stderr)
        return 2
    build = Build(args.count, args.key63, args.id_base & MASK32, beats_centroids(beats, args.count))

    if args.show in ("bounds", "all"):
        names = ("x", "y", "z")
        for axis, (lo, hi) in enumerate(build.bounds()):
            grid = grid_setup(lo, hi, args.key63)
            print(f"{names[axis]}lo {lo:08x} {names[axis]}hi {hi:08x}  E {grid.top_exponent} "
                  f"L {grid.low} X {grid.extent} n {grid.length} R {grid.recip:07x} flat {int(grid.flat)}")
    if args.show in ("keys", "all"):
        for index, (key, ident) in enumerate(build.entries()):
            print(f"{index:4d} {key:016x} {ident:08x}")
    if args.show in ("sorted", "all"):
        for key, ident in build.sorted(args.digit_bits):
            print(f"{key:016x}{ident:08x}")
    if args.show in ("emit", "all"):
        for data, last in emit_beats(build.sorted(args.digit_bits)):
            print(f"{data:064x} {int(last)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Morton key and radix sort reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    run = sub.add_parser("run", help="keys and sorted output of one array image")
    run.add_argument("--beats", required=True, help="array image, one 256-bit beat a line")
    run.add_argument("--count", type=int, required=True)
    run.add_argument("--key63", action="store_true")
    run.add_argument("--id-base", type=lambda text: int(text, 0), default=0)
    run.add_argument("--digit-bits", type=int, default=DIGIT_BITS, choices=(5, 6, 7))
    run.add_argument("--show", choices=("bounds", "keys", "sorted", "emit", "all"), default="emit")

    check = sub.add_parser("check", help="compare stored cases with the model")
    check.add_argument("cases", nargs="+", help="case path without suffix, e.g. tests/cases/n33")
    check.add_argument("--digit-bits", type=int, default=DIGIT_BITS, choices=(5, 6, 7))

    args = parser.parse_args()
    return command_run(args) if args.command == "run" else command_check(args)


if __name__ == "__main__":
    sys.exit(main())
