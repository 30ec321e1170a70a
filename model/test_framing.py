# Framing, packets, flush, reset and MBIST checks

import unittest

from model.rochelle import DISCARDING, DROPPING, IN_FRAME, make_chirp, make_packet
from model.support import (BACKGROUND, background_chirp, chirp_number, numbered_samples,
                           open_channel, send_chirps, split_chirps)


class Frames(unittest.TestCase):
    def test_chirps_leave_four_behind_and_once(self):
        print("check: beat p of chirp m leaves with beat p of chirp m + 4, and a packet flushes the last four")
        channel = open_channel()
        releases = []
        for chirp in range(6):
            for beat in make_chirp(numbered_samples(chirp)):
                releases.append(len(channel.beat(*beat)))
        self.assertEqual(releases, [0] * 128 + [1] * 64)
        channel = open_channel()
        outs = send_chirps(channel, 0, 6)
        flush = channel.beat(1, 0, make_packet(1, 255, 64))
        self.assertEqual(len(flush), 4 * 32)
        numbers = [chirp_number(self, chirp) for chirp in split_chirps(self, outs + flush)]
        self.assertEqual(numbers, list(range(6)))
        self.assertEqual(channel.error, 0)

    def test_frames_of_one_to_three_chirps(self):
        print("check: frames of 1, 2 and 3 chirps flush exactly those chirps (R12)")
        for count in (1, 2, 3):
            channel = open_channel()
            outs = send_chirps(channel, 0, count)
            self.assertEqual(outs, [])
            flush = channel.beat(1, 0, make_packet(1, 255, 64))
            numbers = [chirp_number(self, chirp) for chirp in split_chirps(self, flush)]
            self.assertEqual(numbers, list(range(count)), f"frame of {count}")

    def test_back_to_back_packets(self):
        print("check: a second packet in a row emits nothing and its settings replace the first's (R12)")
        channel = open_channel()
        send_chirps(channel, 0, 5)
        self.assertEqual(len(channel.beat(1, 0, make_packet(1, 255, 64))), 4 * 32)
        self.assertEqual(channel.beat(1, 0, make_packet(3, 7, 64, bypass=1)), [])
        self.assertEqual(channel.beat(1, 1, make_packet(5, 9, 64)), [])
        self.assertEqual(channel.settings, {"order_index": 5, "threshold_offset": 9,
                                            "bins_per_chirp": 64, "bypass": 0})
        self.assertEqual(channel.error, 0)

    def test_short_chirp(self):
        print("check: tlast before the count pads the chirp with marked bins, sets the error and keeps framing")
        for bypass in (0, 1):
            channel = open_channel(bypass=bypass)
            outs = send_chirps(channel, 0, 5)
            beats = make_chirp(numbered_samples(5))[:10]
            beats[-1] = (0, 1, beats[-1][2])
            outs += channel.feed(beats[:-1])
            self.assertEqual(channel.error, 0)
            released = channel.beat(*beats[-1])
            self.assertEqual(len(released), 1 + 22, "the padding releases the rest of chirp 1")
            self.assertEqual(channel.error, 1)
            outs += released + send_chirps(channel, 6, 2) + channel.beat(1, 0, make_packet(1, 255, 64))
            chirps = split_chirps(self, outs)
            self.assertEqual(len(chirps), 8)
            expected = numbered_samples(5)[:20]
            if bypass:
                expected += [(0, 0)] * 44
            else:
                expected += [((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
                             for a, b in zip(numbered_samples(4)[20:], numbered_samples(6)[20:])]
            self.assertEqual([sample for sample, _ in chirps[5]], expected, f"bypass {bypass}")
            self.assertEqual([mark for _, mark in chirps[5]], [0] * 20 + [1] * 44)
            for number in (0, 1, 2, 3, 4, 6, 7):
                self.assertEqual(chirp_number(self, chirps[number]), number)

    def test_long_chirp(self):
        print("check: beats past the count are dropped to tlast and the first dropped beat sets the error")
        channel = open_channel()
        beats = make_chirp(numbered_samples(0))
        beats[-1] = (0, 0, beats[-1][2])
        channel.feed(beats)
        self.assertEqual((channel.state, channel.error), (DROPPING, 0))
        self.assertEqual(channel.beat(0, 0, 0x1234), [])
        self.assertEqual(channel.error, 1)
        self.assertEqual(channel.beat(0, 1, 0x5678), [])
        self.assertEqual(channel.state, IN_FRAME)
        outs = send_chirps(channel, 1, 4) + channel.beat(1, 0, make_packet(1, 255, 64))
        self.assertEqual([chirp_number(self, chirp) for chirp in split_chirps(self, outs)], list(range(5)))

    def test_count_without_tlast_then_packet(self):
        print("check: a chirp that reaches its count without tlast and is followed by a packet sets no error")
        channel = open_channel()
        beats = make_chirp(numbered_samples(0))
        beats[-1] = (0, 0, beats[-1][2])
        channel.feed(beats)
        flush = channel.beat(1, 0, make_packet(1, 255, 64))
        self.assertEqual(channel.error, 0)
        self.assertEqual([chirp_number(self, chirp) for chirp in split_chirps(self, flush)], [0])

    def test_packet_in_chirp(self):
        print("check: a packet inside a chirp pads it, sets the error, flushes, and clear_error acts last")
        for clear_error in (0, 1):
            channel = open_channel()
            outs = send_chirps(channel, 0, 2) + channel.feed(make_chirp(numbered_samples(2))[:5])
            outs += channel.beat(1, 0, make_packet(2, 30, 64, bypass=1, clear_error=clear_error))
            self.assertEqual(channel.error, 1 - clear_error)
            self.assertEqual(channel.settings["bypass"], 1)
            chirps = split_chirps(self, outs)
            self.assertEqual(len(chirps), 3)
            self.assertEqual([sample for sample, _ in chirps[2]],
                             numbered_samples(2)[:10] + numbered_samples(1)[10:],
                             "padded bins copy chirp 1, the flush uses the old bypass")
            self.assertEqual([mark for _, mark in chirps[2]], [0] * 10 + [1] * 54)

    def test_invalid_then_valid_packet(self):
        print("check: an invalid packet ends the frame, sets the error and discards until a valid packet (R3)")
        channel = open_channel()
        outs = send_chirps(channel, 0, 3) + channel.feed(make_chirp(numbered_samples(3))[:6])
        outs += channel.beat(1, 0, make_packet(4, 20, 128, bypass=1) | 1 << 40)
        self.assertEqual(len(split_chirps(self, outs)), 4)
        self.assertEqual((channel.state, channel.error), (DISCARDING, 1))
        self.assertEqual(channel.settings, {"order_index": 1, "threshold_offset": 255,
                                            "bins_per_chirp": 64, "bypass": 0})

        # discard chirps and a second invalid packet
        self.assertEqual(send_chirps(channel, 20, 5), [])
        self.assertEqual(channel.beat(1, 0, make_packet(0, 255, 64)), [])
        self.assertEqual(channel.error, 1)

        # recover with a valid packet
        channel.beat(1, 0, make_packet(1, 255, 64))
        self.assertEqual((channel.state, channel.error), (IN_FRAME, 1))
        outs = send_chirps(channel, 0, 5) + channel.beat(1, 0, make_packet(1, 255, 64, clear_error=1))
        self.assertEqual([chirp_number(self, chirp) for chirp in split_chirps(self, outs)], list(range(5)))
        self.assertEqual(channel.error, 0)

    def test_discarding_after_reset(self):
        print("check: reset mid-chirp restores the reset settings, clears the error and discards until a packet")
        channel = open_channel(order_index=3, bypass=1)
        send_chirps(channel, 0, 5)
        channel.beat(0, 1, 0)
        channel.feed(make_chirp(numbered_samples(6))[:3])
        self.assertEqual(channel.error, 1)
        channel.reset()
        self.assertEqual((channel.state, channel.error), (DISCARDING, 0))
        self.assertEqual(channel.settings, {"order_index": 1, "threshold_offset": 0,
                                            "bins_per_chirp": 256, "bypass": 0})
        self.assertEqual(channel.feed(make_chirp(numbered_samples(6))[3:]), [])
        self.assertEqual(channel.error, 0)
        channel.beat(1, 0, make_packet(1, 255, 64))
        outs = send_chirps(channel, 0, 4) + channel.beat(1, 0, make_packet(1, 255, 64))
        self.assertEqual([chirp_number(self, chirp) for chirp in split_chirps(self, outs)], list(range(4)))

    def test_66_bins(self):
        print("check: 66 bins give 33-beat chirps with the marks of the odd last beat (R11)")
        channel = open_channel(threshold_offset=40, bins_per_chirp=66)
        outs = channel.feed(background_chirp(66) * 3)
        outs += channel.feed(background_chirp(66, (64, 65)))
        outs += channel.feed(background_chirp(66, (65,)))
        outs += channel.feed(background_chirp(66) * 4)
        outs += channel.beat(1, 0, make_packet(1, 40, 66))
        chirps = split_chirps(self, outs, 66)
        self.assertEqual(len(chirps), 9)
        for number, chirp in enumerate(chirps):
            marks = [mark for _, mark in chirp]
            expected = {3: [1, 1], 4: [0, 1]}.get(number, [0, 0])
            self.assertEqual(marks, [0] * 64 + expected, f"chirp {number}")
            self.assertEqual({sample for sample, _ in chirp}, {BACKGROUND})


class Mbist(unittest.TestCase):
    def test_entry_in_chirp(self):
        print("check: MBIST entry mid-chirp pads without error, emits whole chirps and discards after (R4)")
        channel = open_channel(order_index=2, bypass=0)
        outs = send_chirps(channel, 0, 6) + channel.feed(make_chirp(numbered_samples(6))[:5])
        outs += channel.mbist()
        chirps = split_chirps(self, outs)
        self.assertEqual(len(chirps), 7)
        self.assertEqual([chirp_number(self, chirp) for chirp in chirps[:6]], list(range(6)))
        self.assertEqual([sample for sample, _ in chirps[6]], numbered_samples(6)[:10] + numbered_samples(5)[10:])
        self.assertEqual((channel.state, channel.error), (DISCARDING, 0))
        self.assertEqual(channel.settings["order_index"], 2)
        self.assertEqual(send_chirps(channel, 0, 5), [])
        self.assertEqual(channel.mbist(), [])
        channel.beat(1, 0, make_packet(2, 255, 64))
        outs = send_chirps(channel, 0, 5) + channel.beat(1, 0, make_packet(2, 255, 64))
        self.assertEqual([chirp_number(self, chirp) for chirp in split_chirps(self, outs)], list(range(5)))

    def test_entry_empties_history(self):
        print("check: MBIST empties the history, so an interferer in the next chirp 0 is not marked")
        for mbist in (False, True):
            channel = open_channel(threshold_offset=40)
            channel.feed(background_chirp() * 3)
            if mbist:
                channel.mbist()
            channel.beat(1, 0, make_packet(1, 40, 64))
            channel.feed(background_chirp(interferer_bins=(7,)))
            chirps = split_chirps(self, channel.beat(1, 0, make_packet(1, 40, 64)))
            self.assertEqual(chirps[0][7][1], int(not mbist), f"MBIST {mbist}")

    def test_flush_timeout(self):
        print("check: a flush cut by the MBIST timeout leaves as marked zeros with the framing kept")
        channel = open_channel()
        send_chirps(channel, 0, 3)
        outs = channel.mbist(zero_fill_from=40)
        self.assertEqual(len(outs), 3 * 32)
        chirps = split_chirps(self, outs)
        self.assertEqual(chirp_number(self, chirps[0]), 0)
        self.assertEqual(chirps[1][:16], [(sample, 0) for sample in numbered_samples(1)[:16]])
        self.assertEqual(set(chirps[1][16:] + chirps[2]), {((0, 0), 1)})


if __name__ == "__main__":
    unittest.main()
