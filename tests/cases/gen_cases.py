#!/usr/bin/env python3
"""Meshes and test vectors for the key and sort engine."""

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import bvh_model as model  # noqa: E402

COMMAND = "python3 tests/cases/gen_cases.py"
SHUFFLE_SEED = 0x5EED
MASK64 = (1 << 64) - 1

# Unused fourth word and the ignored upper centroid of an odd count's last beat. Both hold
# values that would change the bounds or the keys if the engine read them.
PAD_WORD = 0xFFC0_0000
ODD_FILLER = (0x7F7F_FFFF, 0xFF7F_FFFF, 0x7FC0_0001, 0xFFFF_FFFF)


# random numbers

class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E37_79B9_7F4A_7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / float(1 << 53)


def shuffled(items, seed):
    """Fisher-Yates from the last element down, j = next() mod (i + 1)."""
    rng = SplitMix64(seed)
    result = list(items)
    for i in range(len(result) - 1, 0, -1):
        j = rng.below(i + 1)
        result[i], result[j] = result[j], result[i]
    return result


# meshes

def fp32(value):
    return model.float_bits(value)


def grid_mesh(rows, columns, vertex):
    """Two triangles a quad, quads in strip order (row by row), centroids rounded to FP32.

    Quad (i, j) has corners a = v(i, j), b = v(i, j+1), c = v(i+1, j+1), d = v(i+1, j) and gives
    triangles (a, b, c) then (a, c, d). The centroid is the mean of the three corners in double
    precision, rounded to the nearest FP32.
    """
    centroids = []
    for i in range(rows):
        for j in range(columns):
            a, b, c, d = vertex(i, j), vertex(i, j + 1), vertex(i + 1, j + 1), vertex(i + 1, j)
            for triangle in ((a, b, c), (a, c, d)):
                centroids.append(tuple(fp32(sum(p[axis] for p in triangle) / 3.0) for axis in range(3)))
    return centroids


def uv_sphere(rows=32, columns=64):
    """Closed UV sphere of unit radius, row i from the +z pole at theta = pi * i / rows."""
    def vertex(i, j):
        theta = math.pi * i / rows
        phi = 2.0 * math.pi * (j % columns) / columns
        return (math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi), math.cos(theta))
    return grid_mesh(rows, columns, vertex)


def torus(rows=32, columns=64, major=1.0, minor=0.4):
    """Torus about z, row i at minor angle 2 pi i / rows, column j at major angle 2 pi j / columns."""
    def vertex(i, j):
        v = 2.0 * math.pi * (i % rows) / rows
        u = 2.0 * math.pi * (j % columns) / columns
        ring = major + minor * math.cos(v)
        return (ring * math.cos(u), ring * math.sin(u), minor * math.sin(v))
    return grid_mesh(rows, columns, vertex)


def sphere_shuffled():
    return shuffled(uv_sphere(), SHUFFLE_SEED)


# other inputs

def random_box(rng, count, box):
    return [tuple(fp32(rng.uniform(*box[axis])) for axis in range(3)) for _ in range(count)]


def random_bits(rng, count):
    """Random FP32 patterns with every exponent, NaN left out."""
    def one():
        while True:
            f = rng.next() & 0xFFFF_FFFF
            if (f >> 23) & 0xFF != 0xFF or f & 0x7F_FFFF == 0:
                return f
    return [(one(), one(), one()) for _ in range(count)]


def signed_zero():
    pz, nz = 0x0000_0000, 0x8000_0000
    one, minus_one, half, two = fp32(1.0), fp32(-1.0), fp32(0.5), fp32(2.0)
    xs = [pz, nz, nz, pz, nz, pz, pz, nz, nz, pz, pz, nz]
    ys = [nz, pz, one, minus_one, pz, nz, 0x0000_0001, 0x8000_0001, pz, nz, one, pz]
    zs = [two, nz, pz, half, nz, two, pz, half, nz, pz, 0x0080_0000, nz]
    return list(zip(xs, ys, zs))


def huge_extent(rng):
    """x spans -2^127 to +2^127 and y the whole finite range."""
    points = []
    for index in range(64):
        x = fp32(rng.uniform(-1.0, 1.0) * 2.0 ** rng.below(128))
        y = fp32(rng.uniform(-1.0, 1.0) * 2.0 ** (rng.below(254) - 126))
        z = fp32(rng.uniform(-1.0, 1.0))
        points.append((x, y, z))
    points[5] = (fp32(-2.0 ** 127), 0xFF7F_FFFF, points[5][2])
    points[40] = (fp32(2.0 ** 127), 0x7F7F_FFFF, points[40][2])
    return points


def tiny_extent(rng):
    """x spans 2^-100 to 2^-100 + 2^-110, y is near zero, z subnormal."""
    low = fp32(2.0 ** -100)
    steps = 1 << 13
    points = []
    for index in range(64):
        x = low + rng.below(steps + 1)
        y = fp32(rng.uniform(-1.0, 1.0) * 2.0 ** -111)
        z = rng.below(1 << 9) | (0x8000_0000 if rng.below(2) else 0)
        points.append((x, y, z))
    points[3] = (low, points[3][1], points[3][2])
    points[60] = (low + steps, points[60][1], points[60][2])
    assert model.bits_float(low + steps) - model.bits_float(low) == 2.0 ** -110
    return points


def infinities():
    inf, ninf = 0x7F80_0000, 0xFF80_0000
    one, minus_one, three = fp32(1.0), fp32(-1.0), fp32(3.0)
    return [
        (inf, one, three),
        (one, minus_one, one),
        (ninf, inf, minus_one),
        (minus_one, three, three),
        (0x0000_0000, one, inf),
        (three, ninf, one),
        (inf, 0x0000_0000, minus_one),
    ]


def bank_order(rng, count=4096):
    """Entries 8k+8 and 8k+9 repeat 8k+6 and 8k+7, so equal keys meet across the far banks."""
    points = random_box(rng, count, ((-1.0, 1.0),) * 3)
    for k in range(count // 8 - 1):
        points[8 * k + 8] = points[8 * k + 6]
        points[8 * k + 9] = points[8 * k + 7]
    return points


def pair_pile():
    """Slice 3 sends pairs into slice 0 while the other slices pile onto one bank of it at a time.

    The points lie on a grid of 0 to 3 in each axis, and the last one at 1,022 sets the bounds, so every
    small coordinate quantizes to itself and digit 0 can be chosen entry by entry. Slices 0 to 2 each send
    24 entries of every digit from 3 to 10, one of each digit in turn, so each turn of eight lands in a single
    bank of slice 0. Slice 3 alternates digits 1 and 2, whose runs start one bank apart, so its entries arrive
    as pairs in neighbouring banks, each pair one bank on from the last, and the second entry of a pair keeps
    meeting the bank being piled. Digit 0 holds seven entries of slice 0, so the piles start at bank 7. Every
    slice places four of these entries between four others that run through digits 11 to 63, each slice at its
    own phase, and the lowest of those digits land in slice 0 as well.
    """
    turns, pile_digits = 24, range(3, 11)
    other_digits = list(range(11, 64))
    phases = (8, 3, 14, 0)
    into_slice0 = [[0] * 7, [], [], []]
    for source in range(3):
        into_slice0[source] += [d for _ in range(turns) for d in pile_digits]
    into_slice0[3] = [d for turn in range(33) for d in ((1, 2) if turn < 31 else (1,))]

    digits = []
    for source in range(4):
        mine = into_slice0[source]
        rest = [other_digits[i % len(other_digits)] for i in range(1024 - len(mine))]
        for k in range(phases[source], phases[source] + 1024):
            if (k % 8 < 4 and mine) or not rest:
                digits.append(mine.pop(0))
            else:
                digits.append(rest.pop(0))

    def axis(digit, high, low):
        return fp32(float(2 * ((digit >> high) & 1) + ((digit >> low) & 1)))

    points = [(axis(d, 5, 2), axis(d, 4, 1), axis(d, 3, 0)) for d in digits]
    points[-1] = (fp32(1022.0),) * 3
    return points


def pile_digit(position):
    """bank_pile's digit at a position: x, y and z of 0 to 3 in turn, each digit once in every 64 positions."""
    x, y, z = position % 4, (position // 4) % 4, (position // 16) % 4
    return (z & 1) | (y & 1) << 1 | (x & 1) << 2 | (z >> 1) << 3 | (y >> 1) << 4 | (x >> 1) << 5


def pass_pile(passes=5):
    """The bench's bank_pile in every pass, where that case piles onto the banks in pass 0 only.

    Each pass reads the entries in the order that the passes before it leave, and the entry at position p of
    that order takes digit pile_digit(p). So in every pass each slice holds 16 entries of each digit, each digit
    starts at a multiple of 8, and a source's k-th entry of a digit lands in bank k % 8 of its destination: every
    source sends runs of 16 entries into one bank of each destination, and the two entries of a granted pair
    share their bank. Each bank takes ten such runs, at different phases of the grant rotation and of its slice's
    reads. Digit k of a key takes bits 2k and 2k + 1 of the three coordinates. The last point at 1,023 sets the
    bounds, so the grid maps every coordinate up to 1,022 onto itself and 1,023, its top, onto 1,022, which moves
    17 other points by one cell.
    """
    count = 4096
    order = list(range(count))
    digits = [[0] * passes for _ in range(count)]
    for k in range(passes):
        for position, entry in enumerate(order):
            digits[entry][k] = pile_digit(position)
        order.sort(key=lambda entry: digits[entry][k])

    points = []
    for entry in range(count):
        grid = [0, 0, 0]
        for k, digit in enumerate(digits[entry]):
            for axis, low in enumerate((2, 1, 0)):
                grid[axis] |= ((digit >> low) & 1) << (2 * k) | ((digit >> (low + 3)) & 1) << (2 * k + 1)
        points.append(tuple(fp32(float(value)) for value in grid))
    points[-1] = (fp32(1023.0),) * 3
    return points


def case_list():
    rng = SplitMix64(0xB0B5)
    sphere = uv_sphere()
    cases = [
        ("sphere30", sphere, False, 0),
        ("sphere63", sphere, True, 0x1000_0000),
        ("torus30", torus(), False, 0),
        ("sphere30_shuffled", sphere_shuffled(), False, 0),
        ("n1", random_box(rng, 1, ((-4.0, 4.0),) * 3), False, 0),
        ("n3", random_box(rng, 3, ((-4.0, 4.0), (0.0, 1.0), (-1e3, 1e3))), True, 0xFFFF_FFFE),
        ("n31", random_box(rng, 31, ((-1.0, 1.0), (10.0, 20.0), (-5.0, -4.0))), False, 0x100),
        ("n33", random_box(rng, 33, ((0.0, 1.0),) * 3), True, 0x8000_0000),
        ("n4095", random_box(rng, 4095, ((-50.0, 50.0), (-1.0, 1.0), (0.0, 1e-3))), False, 0x00AB_C000),
        ("n1000", random_box(rng, 1000, ((0.0, 1.0),) * 3), False, 0),
        ("equal4096", [(fp32(0.5), fp32(-0.25), fp32(3.0))] * 4096, False, 0),
        ("signed_zero", signed_zero(), False, 0),
        ("huge_extent", huge_extent(rng), False, 0),
        ("tiny_extent", tiny_extent(rng), True, 0),
        ("infinities", infinities(), False, 0x40),
        ("o4_digits", bank_order(rng), False, 0),
    ]
    for index in range(8):
        count = 1 + rng.below(64)
        cases.append((f"random{index}", random_bits(rng, count), bool(rng.below(2)), rng.next() & 0xFFFF_FFFF))
    cases.append(("pair_pile", pair_pile(), False, 0x0052_0000))
    cases.append(("pass_pile", pass_pile(), False, 0x0054_0000))
    return cases


# writers

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, name, centroids, key63, id_base):
    count = len(centroids)
    build = model.Build(count, key63, id_base, centroids)
    padded = [c + (PAD_WORD | index,) for index, c in enumerate(centroids)]
    beats = model.centroid_beats(padded, ODD_FILLER if count % 2 else None)
    stem = os.path.join(directory, name)
    write_lines(stem + ".beats.hex", [f"{beat:064x}" for beat in beats])
    write_lines(stem + ".info.hex", [f"{value:08x}" for value in build.info()])
    write_lines(stem + ".sorted.hex", [f"{key:016x}{ident:08x}" for key, ident in build.sorted()])


def main():
    parser = argparse.ArgumentParser(description="write the engine's test vectors")
    parser.add_argument("--out", default=HERE, help="output directory")
    args = parser.parse_args()

    names = []
    for name, centroids, key63, id_base in case_list():
        write_case(args.out, name, centroids, key63, id_base)
        names.append(name)
    with open(os.path.join(args.out, "cases.list"), "w") as handle:
        handle.write(f"# generated by {COMMAND}\n")
        handle.write("\n".join(names) + "\n")
    print(f"{len(names)} cases in {args.out}")


if __name__ == "__main__":
    main()
