#!/usr/bin/env python3
"""Cross-checks of the reference model against exact rational arithmetic."""

import os
import sys
import unittest
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import bvh_model as model  # noqa: E402
import gen_cases  # noqa: E402


def exact(f):
    sign, mantissa, exponent = model.decode(f)
    value = Fraction(mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def deinterleave(key, bits):
    q = [0, 0, 0]
    for i in range(bits):
        for axis in range(3):
            q[axis] |= ((key >> (3 * i + 2 - axis)) & 1) << i
    return q


class KeyModel(unittest.TestCase):
    def check_build(self, centroids, key63):
        grids = model.make_grids(centroids, key63)
        bits = grids[0].bits
        for axis, (lo, hi) in enumerate(model.bounds(centroids)):
            ordered = sorted((c[axis] for c in centroids), key=model.total_order)
            self.assertEqual((lo, hi), (ordered[0], ordered[-1]))
            low, high = exact(lo), exact(hi)
            for c in centroids:
                q = model.quantize(c[axis], grids[axis])
                self.assertTrue(0 <= q <= (1 << bits) - 2)
                if high > low:
                    ideal = min((1 << bits) - 2, int((exact(c[axis]) - low) / (high - low) * (1 << bits)))
                    self.assertLessEqual(abs(q - ideal), 1, (hex(c[axis]), hex(lo), hex(hi)))
                else:
                    self.assertEqual(q, 0)
        for c, key in zip(centroids, model.make_keys(centroids, key63)):
            q = deinterleave(key, bits)
            self.assertEqual(q, [model.quantize(c[axis], grids[axis]) for axis in range(3)])
            self.assertEqual(key >> (3 * bits), 0)

    def test_random_boxes(self):
        rng = gen_cases.SplitMix64(7)
        for trial in range(40):
            count = 1 + rng.below(300)
            box = [sorted((rng.uniform(-1e3, 1e3), rng.uniform(-1e3, 1e3))) for _ in range(3)]
            self.check_build(gen_cases.random_box(rng, count, box), bool(trial % 2))

    def test_random_patterns(self):
        rng = gen_cases.SplitMix64(11)
        for trial in range(40):
            self.check_build(gen_cases.random_bits(rng, 1 + rng.below(100)), bool(trial % 2))

    def test_edge_inputs(self):
        rng = gen_cases.SplitMix64(13)
        for centroids in (gen_cases.signed_zero(), gen_cases.huge_extent(rng), gen_cases.tiny_extent(rng),
                          gen_cases.infinities()):
            for key63 in (False, True):
                self.check_build(centroids, key63)

    def test_sort_is_stable(self):
        rng = gen_cases.SplitMix64(17)
        for key63, digit_bits in ((False, 5), (False, 6), (False, 7), (True, 5), (True, 6), (True, 7)):
            keys = [rng.below(1 << 6) << rng.below(58) for _ in range(500)]
            keys = [k & ((1 << model.key_width(key63)) - 1) for k in keys]
            entries = list(zip(keys, range(500)))
            expected = sorted(entries, key=lambda entry: (entry[0], entry[1]))
            self.assertEqual(model.radix_passes(entries, model.pass_count(key63, digit_bits), digit_bits)[-1],
                             expected)

    def test_emit_format(self):
        beats = model.emit_beats([(0x1234, 7), (0x55, 0xFFFF_FFFF), (0x9, 3)])
        self.assertEqual(len(beats), 2)
        first, last = beats
        self.assertFalse(first[1])
        self.assertTrue(last[1])
        self.assertEqual(first[0] & ((1 << 128) - 1), 0x1234 | (7 << 64) | (3 << 96))
        self.assertEqual(first[0] >> 128, 0x55 | (0xFFFF_FFFF << 64) | (3 << 96))
        self.assertEqual(last[0], 0x9 | (3 << 64) | (1 << 96))

    def test_stored_cases(self):
        directory = os.path.join(HERE, "..", "tests", "cases")
        with open(os.path.join(directory, "cases.list")) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        self.assertGreater(len(names), 0)
        for name in names:
            build, info = model.load_case(os.path.join(directory, name))
            self.assertEqual(info, build.info(), name)
            stored = [(v >> 32, v & model.MASK32) for v in model.read_hex(os.path.join(directory, name + ".sorted.hex"))]
            entries = build.entries()
            indexed = sorted(range(build.count), key=lambda i: (entries[i][0], i))
            self.assertEqual(stored, [entries[i] for i in indexed], name)


if __name__ == "__main__":
    unittest.main()
