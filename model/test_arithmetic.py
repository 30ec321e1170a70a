# Arithmetic and packet decoding checks

import unittest
from fractions import Fraction

from model.rochelle import (decode_packet, divide_rounded, interpolate, log_magnitude, log_power,
                            make_packet, pack_beat, unpack_beat)


def round_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


class LogMagnitude(unittest.TestCase):
    def test_worked_examples(self):
        print("check: L for P = 0, 1, 2, 3, 13 and 2^31 is 0, 0, 8, 12, 29 and 248")
        for power, level in ((0, 0), (1, 0), (2, 8), (3, 12), (13, 29), (1 << 31, 248)):
            self.assertEqual(log_power(power), level, f"P = {power}")
        self.assertEqual(log_magnitude(2, -3), 29)
        self.assertEqual(log_magnitude(-32768, -32768), 248)

    def test_every_power_of_two_and_its_neighbours(self):
        print("check: L = 8e + f against a bit-string reading of P for P near every power of two")
        for exponent in range(32):
            for power in ((1 << exponent) - 1, 1 << exponent, (1 << exponent) + 1, (15 << exponent) >> 3):
                if power <= 0:
                    continue
                bits = bin(power)[2:]
                fraction = int((bits[1:4] + "000")[:3], 2)
                self.assertEqual(log_power(power), 8 * (len(bits) - 1) + fraction, f"P = {power}")


class Rounding(unittest.TestCase):
    def test_worked_examples(self):
        print("check: (2*100 + 1*(-3)) / 3 = 65.67 leaves as 66, and -2.5 leaves as -3")
        self.assertEqual(interpolate(100, -3, 1, 2), 66)
        self.assertEqual(interpolate(-2, -3, 1, 1), -3)
        self.assertEqual(divide_rounded(-5, 2), -3)
        self.assertEqual(divide_rounded(5, 2), 3)

    def test_against_fractions(self):
        print("check: every i, j of 1 to 3 over a grid of samples, ties away from zero")
        values = (-32768, -32767, -7, -2, -1, 0, 1, 2, 5, 32766, 32767)
        for i in (1, 2, 3):
            for j in (1, 2, 3):
                for prev in values:
                    for nxt in values:
                        expected = round_away(Fraction(j * prev + i * nxt, i + j))
                        self.assertEqual(interpolate(prev, nxt, i, j), expected, (prev, nxt, i, j))
                        self.assertTrue(-32768 <= expected <= 32767)


class PacketDecoder(unittest.TestCase):
    def test_fields_and_beat_format(self):
        print("check: packet field positions and the I/Q layout of a beat")
        tdata = make_packet(12, 40, 66, bypass=1, clear_error=1)
        self.assertEqual(tdata, 12 | 40 << 8 | 66 << 16 | 1 << 32 | 1 << 33)
        valid, fields = decode_packet(tdata)
        self.assertTrue(valid)
        self.assertEqual(fields, {"order_index": 12, "threshold_offset": 40, "bins_per_chirp": 66,
                                  "bypass": 1, "clear_error": 1})
        self.assertEqual(pack_beat([(1, -1), (-32768, 32767)]), 0x7FFF8000FFFF0001)
        self.assertEqual(unpack_beat(0x7FFF8000FFFF0001), [(1, -1), (-32768, 32767)])

    def test_invalid_values(self):
        print("check: k of 0 or above W, bin counts outside 64 to 256 or odd, and every reserved bit")
        good = make_packet(1, 0, 64)
        self.assertTrue(decode_packet(good)[0])
        self.assertTrue(decode_packet(make_packet(16, 255, 256))[0])
        self.assertTrue(decode_packet(make_packet(12, 0, 64), window=12)[0])
        for tdata in (make_packet(0, 0, 64), make_packet(17, 0, 64), make_packet(1, 0, 62),
                      make_packet(1, 0, 258), make_packet(1, 0, 65), make_packet(1, 0, 511)):
            self.assertFalse(decode_packet(tdata)[0], hex(tdata))
        self.assertFalse(decode_packet(make_packet(13, 0, 64), window=12)[0])
        reserved = list(range(5, 8)) + list(range(25, 32)) + list(range(34, 64))
        for bit in reserved:
            self.assertFalse(decode_packet(good | 1 << bit)[0], f"reserved bit {bit}")


if __name__ == "__main__":
    unittest.main()
