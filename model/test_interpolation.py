# Interpolation and bypass checks

import unittest
from fractions import Fraction

from model.rochelle import log_magnitude, make_chirp, make_packet
from model.support import INTERFERER, open_channel, split_chirps


def quiet(chirp, bin_index):
    return (32 + 3 * chirp + bin_index % 4, -(20 + 2 * chirp))


def chirp_with(chirp, interferer_bins):
    return make_chirp([INTERFERER if bin_index in interferer_bins else quiet(chirp, bin_index)
                       for bin_index in range(64)])


def weighted(before, after, i, j):
    result = []
    for a, b in zip(before, after):
        value = Fraction(j * a + i * b, i + j)
        magnitude = int(abs(value) + Fraction(1, 2))
        result.append(-magnitude if value < 0 else magnitude)
    return tuple(result)


def run_frame(test, interferers, count, bypass=0, warm_up=True):
    """Send one frame after a frame of quiet chirps and return its output chirps."""
    channel = open_channel(order_index=1, threshold_offset=40, bypass=bypass)
    if warm_up:
        for chirp in range(2):
            channel.feed(chirp_with(chirp, ()))
        channel.beat(1, 0, make_packet(1, 40, 64, bypass))
    outs = []
    for chirp in range(count):
        outs += channel.feed(chirp_with(chirp, interferers.get(chirp, ())))
    outs += channel.beat(1, 0, make_packet(1, 40, 64))
    chirps = split_chirps(test, outs)
    test.assertEqual(len(chirps), count)
    for chirp in range(count):
        marks = [mark for _, mark in chirps[chirp]]
        expected = [int(bin_index in interferers.get(chirp, ())) for bin_index in range(64)]
        test.assertEqual(marks, expected, f"marks of chirp {chirp}")
    return chirps


class Interpolation(unittest.TestCase):
    def test_quiet_samples_stay_below_threshold(self):
        print("check: the quiet samples of these cases lie between L 80 and 119")
        levels = {log_magnitude(*quiet(chirp, bin_index)) for chirp in range(10) for bin_index in range(4)}
        self.assertTrue(80 <= min(levels) and max(levels) < 120, levels)

    def test_four_chirp_burst(self):
        print("check: a four-chirp burst uses i and j up to 3 and one-sided copies at its ends (R9)")
        chirps = run_frame(self, {3: (6,), 4: (6,), 5: (6,), 6: (6,), 8: (7,)}, 10)
        self.assertEqual(chirps[3][6][0], quiet(2, 6))
        self.assertEqual(chirps[4][6][0], weighted(quiet(2, 6), quiet(7, 6), 2, 3))
        self.assertEqual(chirps[5][6][0], weighted(quiet(2, 6), quiet(7, 6), 3, 2))
        self.assertEqual(chirps[6][6][0], quiet(7, 6))
        self.assertEqual(chirps[8][7][0], weighted(quiet(7, 7), quiet(9, 7), 1, 1))
        self.assertEqual(chirps[8][6][0], quiet(8, 6))

    def test_last_three_chirps(self):
        print("check: marked samples in the last three chirps use held chirps but no chirp past the frame (R9)")
        interferers = {5: (5, 9), 6: (4, 5), 7: (3, 5, 9)}
        chirps = run_frame(self, interferers, 8)
        self.assertEqual(chirps[7][3][0], quiet(6, 3))
        self.assertEqual(chirps[6][4][0], weighted(quiet(5, 4), quiet(7, 4), 1, 1))
        for chirp in (5, 6, 7):
            self.assertEqual(chirps[chirp][5][0], quiet(4, 5), f"chirp {chirp}")
        self.assertEqual(chirps[5][9][0], weighted(quiet(4, 9), quiet(6, 9), 1, 1))
        self.assertEqual(chirps[7][9][0], quiet(6, 9))

    def test_zero_when_neither(self):
        print("check: zero when no unmarked chirp within three lies in the frame, never one of another frame")
        chirps = run_frame(self, {0: (2,), 1: (2,), 2: (2,), 3: (2,)}, 6)
        self.assertEqual(chirps[0][2][0], (0, 0))
        self.assertEqual(chirps[1][2][0], quiet(4, 2))
        self.assertEqual(chirps[3][2][0], quiet(4, 2))
        chirps = run_frame(self, {0: (0, 63)}, 1)
        self.assertEqual((chirps[0][0][0], chirps[0][63][0]), ((0, 0), (0, 0)))

    def test_bypass(self):
        print("check: bypass leaves every sample unchanged and still reports the marks")
        interferers = {3: (6,), 4: (6,), 5: (6,), 6: (6,), 8: (7,)}
        chirps = run_frame(self, interferers, 10, bypass=1)
        for chirp in range(10):
            expected = [INTERFERER if bin_index in interferers.get(chirp, ()) else quiet(chirp, bin_index)
                        for bin_index in range(64)]
            self.assertEqual([sample for sample, _ in chirps[chirp]], expected, f"chirp {chirp}")


if __name__ == "__main__":
    unittest.main()
