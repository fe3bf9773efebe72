"""Self-checks of the reference model (python3 -m unittest in model/)."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmsc_model as model  # noqa: E402
import scenes  # noqa: E402


def flat_frame(height=16, pan=2000, red=1000, green=1200, blue=800):
    raw = np.full((height, model.WIDTH), pan, dtype=np.int64)
    raw[1::4, 1::4] = red
    raw[1::4, 2::4] = green
    raw[2::4, 1::4] = green
    raw[2::4, 2::4] = blue
    return raw


def frame_records(raw, period=1024, black_level=None):
    records = [("R", 4), ("I", 10)]
    if black_level is not None:
        records += [("B", 0, 0, model.KEY),
                    ("B", 0, 1, model.BLACK_LEVEL << 16 | black_level), ("I", 1)]
    for y in range(raw.shape[0]):
        for j in range(model.BEATS):
            data = int(raw[y, 2 * j]) | int(raw[y, 2 * j + 1]) << 12
            records.append(("B", int(y == 0 and j == 0), int(j == 1023), data))
        records.append(("I", period - model.BEATS))
    records.append(("I", 12 * period + 2 * model.K))
    return records


class Infill(unittest.TestCase):
    def test_red_site_horizontal(self):
        # only the row through the R site varies, so H is the smoothest
        # direction once the column and diagonals are made rough
        image = np.full((16, model.WIDTH), 1000, dtype=np.int64)
        y, x = 5, 41
        for k, value in ((-2, 1000), (-1, 1010), (2, 1040)):
            image[y, x + k] = value
        image[y - 2, x] = image[y - 1, x] = 3000
        image[y - 1, x - 1] = 0
        image[y - 1, x + 1] = 4000
        image[y + 1, x - 1] = 200
        image[y + 2, x - 2] = 3500
        a, b = 1010, 1040
        self.assertEqual(model.infill_site(image, y, x), (2 * a + b + 1) // 3)

    def test_tie_takes_earlier_direction(self):
        image = np.full((16, model.WIDTH), 1000, dtype=np.int64)
        image[4, 40] = 3000
        image[4, 42] = 3000
        image[5, 40] = 1100
        image[4, 41] = 900
        self.assertEqual(model.infill_site(image, 5, 41), (2 * 1100 + 1000 + 1) // 3)
        image[5, 40] = 1101
        self.assertEqual(model.infill_site(image, 5, 41), (2 * 900 + 1000 + 1) // 3)

    def test_edge_replication(self):
        image = flat_frame()
        image[0, :] = 4000
        self.assertEqual(model.infill_site(image, 1, 1), 2000)
        access = model.edge_access(image)
        self.assertEqual(access(-1, -3), access(0, 0))


class Solver(unittest.TestCase):
    def test_reciprocal_accuracy(self):
        for dn in (1, 2, 3, 12345, 1 << 20, (1 << 31) - 1, 81 * 4095 ** 2):
            e, mantissa, s1 = model.recip(dn)
            self.assertLess(abs(s1 - 2 ** 31 / mantissa) / (2 ** 31 / mantissa), 8e-5)
            self.assertTrue(1 << 15 <= mantissa < 1 << 16)
        self.assertEqual(model.recip(0), model.recip(1))

    def test_flat_pan_gives_window_mean(self):
        stats = [(1000, 1200, 800, 2000)] * 9
        self.assertEqual(model.solve_window(stats, 0), ([0, 0, 0], [125, 150, 100]))

    def test_linear_fit(self):
        pans = [1000 + 37 * i for i in range(9)]
        stats = [(p // 2, p, min(3 * p // 2, 4095), p) for p in pans]
        slopes, offsets = model.solve_window(stats, 0)
        self.assertEqual(slopes[1], 512)
        self.assertEqual(offsets[1], 0)
        self.assertTrue(abs(slopes[0] - 256) <= 1)

    def test_saturated_slope(self):
        stats = [(4095 * (i % 2), 0, 0, 1000 + (i % 2)) for i in range(9)]
        slopes, _ = model.solve_window(stats, 0)
        self.assertEqual(slopes[0], 1023)


class Words(unittest.TestCase):
    def test_coefficient_fields(self):
        word = model.coef_word([-1, 0, 0], [0, 0, 0])
        self.assertEqual(word, 0x7FF)
        word = model.coef_word([0, 0, 0], [0, 0, -512])
        self.assertEqual(word, 0x200 << 53)
        self.assertEqual(word >> 63, 0)
        fields = ([-1024, 1023, 5], [-512, 511, -3])
        self.assertEqual(model.coef_unpack(model.coef_word(*fields)),
                         ([-1024, 1023, 5], [-512, 511, -3]))

    def test_statistics_word(self):
        self.assertEqual(model.stats_word(1, 2, 3, 4), 0x004003002001)


class Frame(unittest.TestCase):
    KNOWN = 2000 | 1000 << 12 | 1200 << 24 | 800 << 36

    def test_flat_frame_pixel(self):
        result = model.process_frame(flat_frame(), 64)
        for y, x in ((0, 0), (5, 1), (9, 1030), (15, 2047)):
            self.assertEqual(result["rows"][y][x], self.KNOWN)

    def test_wrong_pixel_is_caught(self):
        result = model.process_frame(flat_frame(), 64)
        wrong = self.KNOWN ^ 1 << 12
        with self.assertRaises(AssertionError):
            self.assertEqual(result["rows"][5][1], wrong)

    def test_row_matches_pixel(self):
        raw = scenes.scene("mixed", 16, 9)
        result = model.process_frame(raw, 64)
        for y in (0, 1, 2, 7, 14, 15):
            for x in (0, 1, 2, 3, 4, 5, 1000, 2043, 2046, 2047):
                self.assertEqual(result["rows"][y][x],
                                 model.sharpen_pixel(result["coefs"], result["pan"],
                                                     y, x, 16))

    def test_statistics_tile(self):
        raw = flat_frame()
        self.assertEqual(model.stats_tile(raw, 2, 100), (1000, 1200, 800, 2000))


class Stream(unittest.TestCase):
    def test_output_timing(self):
        result = model.run_stream(frame_records(flat_frame()))
        start = 4 + 10
        self.assertEqual(result["frames"], [(start, 16, 1024)])
        self.assertEqual([row[0] for row in result["rows"]],
                         [start + (y + 12) * 1024 + model.K for y in range(16)])
        self.assertEqual(result["rows"][3][2][0], self.known_beat())
        self.assertEqual(result["errors"], [])

    def known_beat(self):
        return Frame.KNOWN | Frame.KNOWN << 48

    def test_black_level_packet(self):
        result = model.run_stream(frame_records(flat_frame() + 100, black_level=100))
        self.assertEqual(result["rows"][0][2][5], self.known_beat())

    def test_beats_after_reset_are_ignored(self):
        records = [("R", 2), ("B", 1, 0, 0), ("B", 1, 0, 0), ("B", 1, 0, 0),
                   ("B", 1, 0, 0), ("I", 10)]
        result = model.run_stream(records)
        self.assertEqual(result["frames"][0][0], 4)
        self.assertEqual(result["errors"][:2],
                         [(8, model.FRAME_ERROR), (9, model.LINE_ERROR)])

    def test_key_first_after_reset_is_pixel_data(self):
        packet = [("B", 0, 0, model.KEY), ("B", 0, 1, 0x010012)]
        records = [("R", 2), ("I", 2)] + packet + [("I", 1)] + packet + [("I", 4)]
        result = model.run_stream(records)
        self.assertEqual(result["errors"], [(7, model.FRAME_ERROR), (8, model.FRAME_ERROR),
                                            (11, model.CONFIG_ERROR)])

    def test_short_line_errors(self):
        records = frame_records(flat_frame())
        index = records.index(("B", 0, 1, 2000 | 2000 << 12))
        records[index - 23] = ("B", 0, 1, records[index - 23][3])
        result = model.run_stream(records)
        self.assertEqual(len(result["errors"]), 23)
        self.assertEqual(result["errors"][0][0] - result["frames"][0][0], 1001 + 3)

    def test_rejected_packet(self):
        records = [("R", 4), ("I", 3), ("B", 0, 0, model.KEY), ("B", 0, 1, 0x010012), ("I", 4)]
        result = model.run_stream(records)
        self.assertEqual(result["errors"], [(7 + 1 + 3, model.CONFIG_ERROR)])


if __name__ == "__main__":
    unittest.main()
