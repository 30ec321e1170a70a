# Ordered-statistic detection checks

import unittest

from model.rochelle import ChannelModel, log_magnitude, make_chirp, make_packet
from model.support import BACKGROUND, INTERFERER, background_chirp, open_channel, split_chirps


def probe_chirp(samples_by_bin):
    samples = [BACKGROUND] * 64
    for bin_index, sample in samples_by_bin.items():
        samples[bin_index] = sample
    return make_chirp(samples)


def frame_marks(test, channel, packet):
    """End the frame with a packet and return the marks of its chirps, bin by bin."""
    return [[mark for _, mark in chirp] for chirp in split_chirps(test, channel.beat(1, 0, packet))]


class Detection(unittest.TestCase):
    def test_interferer_after_packet_keeping_bins(self):
        print("check: W 16, k 12, interferer L 200 over 80 in chirp 5 after a packet that keeps the bins is marked (R2)")
        self.assertEqual((log_magnitude(*BACKGROUND), log_magnitude(*INTERFERER)), (80, 200))
        for new_bins, expected in ((64, 1), (66, 0)):
            channel = open_channel(order_index=12, threshold_offset=40)
            channel.feed(background_chirp() * 14)
            channel.beat(1, 0, make_packet(12, 40, new_bins))
            channel.feed(background_chirp(new_bins) * 5)
            channel.feed(background_chirp(new_bins, (10,)))
            chirps = split_chirps(self, channel.beat(1, 0, make_packet(12, 40, new_bins)), new_bins)
            self.assertEqual(chirps[3][10], (BACKGROUND if expected else INTERFERER, expected),
                             f"packet with {new_bins} bins")
            self.assertEqual(sum(mark for chirp in chirps for _, mark in chirp), expected)

    def test_unwritten_slots_read_255(self):
        print("check: with k 3, an interferer is not marked before three chirps are written, and is after")
        channel = open_channel(order_index=3, threshold_offset=10)
        beats = background_chirp() * 2 + background_chirp(interferer_bins=(0,))
        beats += background_chirp() + background_chirp(interferer_bins=(0,))
        outs = channel.feed(beats) + channel.beat(1, 0, make_packet(3, 10, 64))
        marks = [[mark for _, mark in chirp[:2]] for chirp in split_chirps(self, outs)]
        self.assertEqual(marks, [[0, 0], [0, 0], [0, 0], [0, 0], [1, 0]])

    def test_kth_smallest_and_offset(self):
        print("check: T is the k-th smallest of the last 16 chirps, and L > T + offset marks, L = T + offset does not")
        samples = [(32 + 4 * ((7 * chirp) % 16), 0) for chirp in range(16)]
        levels = sorted(log_magnitude(*sample) for sample in samples)
        for order_index in (1, 5, 12, 16):
            threshold = levels[order_index - 1]
            for offset, expected in ((200 - threshold, 0), (199 - threshold, 1)):
                channel = open_channel(order_index=order_index, threshold_offset=0)
                for sample in samples:
                    channel.feed(probe_chirp({0: sample}))
                channel.beat(1, 0, make_packet(order_index, offset, 64))
                channel.feed(probe_chirp({0: INTERFERER}))
                marks = frame_marks(self, channel, make_packet(1, 0, 64))
                self.assertEqual(marks[0][0], expected, f"k {order_index}, T {threshold}, offset {offset}")

    def test_nine_bit_compare(self):
        print("check: T + offset above 255 does not wrap (T 255 with offset 1, T 200 with offset 100)")
        channel = open_channel(order_index=1, threshold_offset=1)
        channel.feed(probe_chirp({0: (-32768, -32768)}))
        self.assertEqual(frame_marks(self, channel, make_packet(1, 1, 64))[0][0], 0)

        channel = open_channel(order_index=1, threshold_offset=100)
        channel.feed(make_chirp([INTERFERER] * 64))
        channel.beat(1, 0, make_packet(1, 100, 64))
        channel.feed(probe_chirp({}))
        self.assertEqual(frame_marks(self, channel, make_packet(1, 100, 64))[0], [0] * 64)

    def test_window_of_12(self):
        print("check: with W 12 and k 12, a chirp leaves the window after 12 chirps")
        channel = ChannelModel(window=12)
        channel.beat(1, 0, make_packet(12, 0, 64))
        channel.feed(probe_chirp({0: INTERFERER}) + probe_chirp({}) * 11)
        channel.feed(probe_chirp({0: (800, 0)}) + probe_chirp({0: (1000, 0)}))
        self.assertEqual((log_magnitude(800, 0), log_magnitude(1000, 0)), (153, 159))
        marks = frame_marks(self, channel, make_packet(12, 0, 64))
        self.assertEqual([chirp[0] for chirp in marks], [0, 0, 0, 1])
        channel.beat(1, 0, make_packet(13, 0, 64))
        self.assertEqual(channel.error, 1, "k 13 is invalid for W 12")


if __name__ == "__main__":
    unittest.main()
