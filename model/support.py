# Test stimulus and output checks

from model.rochelle import ChannelModel, make_chirp, make_packet, unpack_beat

BACKGROUND = (32, 0)
INTERFERER = (4096, 4096)


def numbered_samples(chirp, bins=64):
    """Return samples that name their chirp and bin."""
    return [(100 * chirp + bin_index + 200, -(100 * chirp + bin_index + 200)) for bin_index in range(bins)]


def open_channel(order_index=1, threshold_offset=255, bins_per_chirp=64, bypass=0, window=16):
    """Return a channel that has taken one valid packet. The default offset marks nothing."""
    channel = ChannelModel(window=window)
    channel.beat(1, 0, make_packet(order_index, threshold_offset, bins_per_chirp, bypass))
    return channel


def send_chirps(channel, first, count, bins=64):
    outs = []
    for chirp in range(first, first + count):
        outs += channel.feed(make_chirp(numbered_samples(chirp, bins)))
    return outs


def split_chirps(test, outs, bins=64):
    """Cut output beats into chirps, checking tlast, and return each as a list of (sample, mark)."""
    beats = bins // 2
    test.assertEqual(len(outs) % beats, 0, "output is not a whole number of chirps")
    chirps = []
    for start in range(0, len(outs), beats):
        chirp = []
        for index, (marks, last, tdata) in enumerate(outs[start:start + beats]):
            test.assertEqual(last, int(index == beats - 1), f"tlast on beat {index}")
            for half, sample in enumerate(unpack_beat(tdata)):
                chirp.append((sample, marks >> half & 1))
        chirps.append(chirp)
    return chirps


def chirp_number(test, chirp):
    """Return the chirp number that numbered_samples wrote into an unmarked output chirp."""
    test.assertTrue(all(mark == 0 for _, mark in chirp))
    number = (chirp[0][0][0] - 200) // 100
    test.assertEqual([sample for sample, _ in chirp], numbered_samples(number, len(chirp)))
    return number


def background_chirp(bins=64, interferer_bins=()):
    samples = [BACKGROUND] * bins
    for bin_index in interferer_bins:
        samples[bin_index] = INTERFERER
    return make_chirp(samples)
