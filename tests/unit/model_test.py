#!/usr/bin/env python3
# Reference model unit tests

import os
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tbuf_model as model  # noqa: E402


class CompressionTest(unittest.TestCase):

    def test_flat_tiles_take_no_words(self):
        for level in (0, 1, 127, 128, 200, 255):
            self.assertEqual(model.compress_tile([level] * 64), (0, level, []))

    def test_case_tiles_round_trip(self):
        for name, pixels in model.case_tiles():
            k, pixel0, words = model.compress_tile(pixels)
            with self.subTest(tile=name):
                self.assertEqual(model.decompress_tile(k, pixel0, words), pixels)

    def test_corrupt_word_is_detected(self):
        pixels = model.gradient_tile("diagonal", 10, 3)
        k, pixel0, words = model.compress_tile(pixels)
        words[0] ^= 1 << 20
        self.assertNotEqual(model.decompress_tile(k, pixel0, words), pixels)

    def test_bit_zero_is_rejected(self):
        k, pixel0, words = model.compress_tile(model.gradient_tile("vertical", 0, 5))
        words[-1] |= 1
        with self.assertRaises(ValueError):
            model.decompress_tile(k, pixel0, words)


class TileBufferTest(unittest.TestCase):

    def test_scaled_guard(self):
        buffer = model.TileBuffer(ring_words=16, pointer_bits=6, margin=4, slots=4,
                                  tiles=2, tag_bits=1)
        buffer.start_strip(1)
        buffer.write_tile(1, 0, 2, 0, [0, 0])
        buffer.finish_strip(1, 1)
        self.assertEqual(buffer.check(1, 0, write_pointer=12)[0], model.ACCEPT)
        self.assertEqual(buffer.check(1, 0, write_pointer=13)[0], 5)
        self.assertEqual(buffer.check(1 + 4, 0)[0], 2)

    def test_full_selftest(self):
        self.assertTrue(model.selftest(random_tiles=300))


class CaseFilesTest(unittest.TestCase):

    def test_committed_cases_are_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            model.write_cases(folder)
            for name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, name)) as fresh, \
                        open(os.path.join(committed, name)) as stored:
                    self.assertEqual(fresh.read(), stored.read(), f"{name} is out of date")


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
