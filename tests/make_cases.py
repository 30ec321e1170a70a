#!/usr/bin/env python3
# Rochelle-IM bench vectors

import copy
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.rochelle import DISCARDING, IN_FRAME, ChannelModel, log_power, make_packet, pack_beat  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CHANNELS = 4

# record kinds, in bits 95:92 of each word
KIND_SEGMENT = 0x1
KIND_INPUT = 0x2
KIND_OUTPUT = 0x3
KIND_END = 0x4
KIND_CUT = 0x5
KIND_FLUSH = 0x6
KIND_LAST = 0xF

# segment actions
PLAIN = 1
RESET = 2
MBIST = 3
MBIST_STALL = 4
MBIST_AGAIN = 5

NO_RELEASE = 0xFFFF
RESET_CYCLES = 5
FULL_SCALE = 32768
TOP_LEVEL = 248

# Beats that the top's ingress can take while the partition pads or flushes, exempt from the latency check
HELD_BEATS = 2

# A stopped MBIST ends 2,200 cycles after mbist_en rises, past the flush timeout.
STOP_CYCLES = 2200

# MBIST again rises as channel 3's flush beat this many before its last leaves cube3_. The request
# then reaches the channel in its first cycle of discarding, in which it takes exactly one waiting beat.
AGAIN_LEAD = 1


def record(kind, channel=0, segment=0, aux=0, flag=0, two=0, last=0, data=0):
    return (kind << 92 | channel << 90 | segment << 84 | (aux & 0xFFFF) << 68 | flag << 67
            | two << 65 | last << 64 | data & ((1 << 64) - 1))


# Stimulus of one channel in one segment

class Stream:
    def __init__(self):
        self.beats = []

    def __len__(self):
        return len(self.beats)

    def packet(self, order_index=1, offset=0, bins=64, bypass=0, clear_error=0, raw=None, gap=0):
        tdata = raw if raw is not None else make_packet(order_index, offset, bins, bypass, clear_error)
        self.beats.append((gap, 1, 0, tdata))
        return len(self.beats) - 1

    def data(self, tdata, tlast=0, gap=0):
        self.beats.append((gap, 0, tlast, tdata))
        return len(self.beats) - 1

    def chirp(self, samples, beats=None, tlast=True, gaps=None):
        """Append a chirp, cut to `beats` beats, with tlast on its last beat unless told not to."""
        count = len(samples) // 2 if beats is None else beats
        for pair in range(count):
            tdata = pack_beat(samples[2 * pair:2 * pair + 2])
            gap = gaps(pair) if gaps else 0
            self.data(tdata, int(tlast and pair == count - 1), gap)
        return len(self.beats) - 1


# Samples of a chosen log magnitude

def component(rng, magnitude):
    # Only the negative end of the 16-bit scale reaches 32768.
    if magnitude == FULL_SCALE:
        return -FULL_SCALE
    return rng.choice((-1, 1)) * magnitude


def level_sample(rng, level):
    """Return a random (I, Q) whose log magnitude is `level`, or the nearest one that a sample can reach."""
    for target in sorted(range(TOP_LEVEL + 1), key=lambda other: (abs(other - level), other)):
        if target == 0:
            return rng.choice(((0, 0), (1, 0), (0, -1)))
        exponent, fraction = divmod(target, 8)
        low = ((8 + fraction) << exponent) >> 3
        high = min(2 * FULL_SCALE * FULL_SCALE, max(low, (((9 + fraction) << exponent) - 1) >> 3))
        if low > high:
            continue
        for _ in range(40):
            power = rng.randint(low, high)
            first = rng.randint(math.isqrt(max(0, power - FULL_SCALE * FULL_SCALE)), min(FULL_SCALE, math.isqrt(power)))
            second = math.isqrt(power - first * first)
            for other in (second, second + 1):
                if other <= FULL_SCALE and log_power(first * first + other * other) == target:
                    pair = [component(rng, first), component(rng, other)]
                    rng.shuffle(pair)
                    return tuple(pair)
    raise ValueError(f"no sample reaches log magnitude {level}")


def clamp_level(level):
    return max(0, min(TOP_LEVEL, level))


# Radar scene of one channel

class Scene:
    def __init__(self, seed, bins, noise=60, targets=4):
        self.rng = random.Random(seed)
        self.bins = bins
        self.noise = noise
        self.targets = {}
        for _ in range(targets):
            amplitude = self.rng.randint(600, 3000)
            self.targets[self.rng.randrange(bins)] = (self.rng.randint(-amplitude, amplitude),
                                                      self.rng.randint(-amplitude, amplitude))

    def samples(self, interferer=(), level=9000, extremes=0):
        rng = self.rng
        values = []
        for bin_index in range(self.bins):
            i = rng.randint(-self.noise, self.noise)
            q = rng.randint(-self.noise, self.noise)
            if bin_index in self.targets:
                i += self.targets[bin_index][0]
                q += self.targets[bin_index][1]
            if bin_index in interferer:
                i = rng.randint(-level, level)
                q = rng.choice((-1, 1)) * rng.randint(level // 2, level)
            values.append((max(-32768, min(32767, i)), max(-32768, min(32767, q))))

        # Place full-scale and zero bins to reach both ends of the squarers and the log.
        for _ in range(extremes):
            values[rng.randrange(self.bins)] = rng.choice(((-32768, -32768), (32767, -32768), (0, 0),
                                                           (-32768, 0), (1, 0), (0, -1)))
        return values

    def levels(self, levels):
        return [level_sample(self.rng, level) for level in levels]

    def sweep(self, width=None):
        """Bins hit by a chirp-to-chirp interferer sweeping across the band."""
        width = width or self.rng.randint(4, 14)
        start = self.rng.randrange(self.bins - width)
        return set(range(start, start + width))


class Segment:
    def __init__(self, action=PLAIN, trigger_channel=0, trigger_beat=0, delay=0, param=0, reference=False):
        self.action = action
        self.trigger_channel = trigger_channel
        self.trigger_beat = trigger_beat
        self.delay = delay
        self.param = param
        self.reference = reference
        self.streams = [Stream() for _ in range(CHANNELS)]
        self.cuts = [[] for _ in range(CHANNELS)]


# Expected outputs and file writing

class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.segments = []

    def segment(self, *args, **kwargs):
        self.segments.append(Segment(*args, **kwargs))
        return self.segments[-1]

    def build(self):
        words = []
        models = [ChannelModel(window=16) for _ in range(CHANNELS)]
        summary = []
        flush_ends = {}
        for number, segment in enumerate(self.segments):
            # MBIST again rises near the end of the trigger channel's flush in the MBIST before. By then the
            # channel has taken the beats that the ingress holds and the one of its first discarding cycle.
            if segment.action == MBIST_AGAIN:
                cut, count = flush_ends[segment.trigger_channel]
                segment.trigger_beat = count - AGAIN_LEAD
                segment.param = cut + HELD_BEATS + 1

            # A reference MBIST meets every channel discarding, and MBIST again meets its trigger channel so.
            if segment.reference or segment.action == MBIST_AGAIN:
                waiting = range(CHANNELS) if segment.reference else [segment.trigger_channel]
                assert all(models[channel].state == DISCARDING for channel in waiting), \
                    f"{self.name}: segment {number} meets a channel that is not discarding"
            words.append(record(KIND_SEGMENT, segment.trigger_channel, number, segment.action,
                                flag=int(segment.reference),
                                data=segment.trigger_beat << 32 | segment.delay << 16 | segment.param))
            for channel in range(CHANNELS):
                beats = segment.streams[channel].beats
                start = copy.deepcopy(models[channel])
                model = models[channel]
                outputs = []
                released = []
                held_until = -1
                for index, (gap, tuser, tlast, tdata) in enumerate(beats):
                    words.append(record(KIND_INPUT, channel, number, gap, two=tuser, last=tlast, data=tdata))

                    # a packet or a padded chirp stops the partition, and the next beats wait in the ingress
                    pads = (not tuser and tlast and model.state == IN_FRAME
                            and len(model.chirp) + 2 < model.settings["bins_per_chirp"])
                    beat_outputs = model.beat(tuser, tlast, tdata)
                    timed = not tuser and index > held_until
                    for position, (marks, last, tdata_out) in enumerate(beat_outputs):
                        outputs.append((index, int(position == 0 and timed), marks, last, tdata_out))
                    released.append(len(outputs))
                    if tuser or pads:
                        held_until = index + HELD_BEATS

                # MBIST segments keep the outputs up to the latest cut, then one flush per cut
                cut_words = []
                if segment.action in (MBIST, MBIST_STALL, MBIST_AGAIN):
                    after = None
                    for cut in segment.cuts[channel]:
                        # The beat left waiting at the cut is taken after MBIST, which only a data beat survives.
                        assert cut >= len(beats) or not beats[cut][1], f"{self.name}: packet waits at a cut"
                        trial = copy.deepcopy(start)
                        for gap, tuser, tlast, tdata in beats[:cut]:
                            trial.beat(tuser, tlast, tdata)
                        prefix = released[cut - 1] if cut else 0
                        flush = trial.mbist()
                        cut_words.append(record(KIND_CUT, channel, number, cut, trial.error,
                                                data=len(flush) << 32 | prefix))
                        for marks, last, tdata_out in flush:
                            cut_words.append(record(KIND_FLUSH, channel, number, two=marks, last=last, data=tdata_out))
                        state = (trial.error, sorted(trial.settings.items()), trial.state)
                        if after is None:
                            after = state
                            models[channel] = trial
                            flush_ends[channel] = (cut, prefix + len(flush))
                        assert state == after, f"{self.name}: channel {channel} ends MBIST differently by cut"
                    outputs = outputs[:max(released[cut - 1] if cut else 0 for cut in segment.cuts[channel])]
                elif segment.action == RESET:
                    model.reset()

                for index, flag, marks, last, tdata_out in outputs:
                    words.append(record(KIND_OUTPUT, channel, number, index, flag, marks, last, tdata_out))
                words += cut_words
                check = int(segment.action == PLAIN)
                words.append(record(KIND_END, channel, number, flag=models[channel].error if check else 0,
                                    two=check))
                summary.append(f"segment {number} channel {channel}: {len(beats)} in, {len(outputs)} out, "
                               f"{len(segment.cuts[channel])} cuts")
        words.append(record(KIND_LAST))
        return words, summary

    def write(self):
        words, summary = self.build()
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by tests/make_cases.py: {self.title}\n")
            for word in words:
                handle.write(f"{word:024x}\n")
        print(f"{self.name}: {len(words)} records, {os.path.getsize(path)} bytes")
        for line in summary:
            print("  " + line)


# Sustained workload

def workload():
    case = Case("workload", "four channels at 256 bins without gaps")
    segment = case.segment(PLAIN)
    settings = [(4, 12), (6, 16), (8, 20), (3, 8)]
    for channel in range(CHANNELS):
        stream = segment.streams[channel]
        scene = Scene(100 + channel, 256)
        order_index, offset = settings[channel]
        stream.packet(order_index, offset, 256)
        for chirp in range(10):
            interferer = scene.sweep() if chirp in (2, 5, 6, 7, 9) else ()
            if chirp == 6:
                interferer = interferer | scene.sweep(40)
            stream.chirp(scene.samples(interferer, extremes=2))
        stream.packet(order_index, offset, 256)
    return case


# Log magnitudes spread over the scale, for the sorting networks and the compare

def chirp_levels(rng, base, regime):
    """Return the log magnitude of every bin of one chirp. In the tied regime every bin takes one
    of three adjacent levels above its base, so thresholds sit on ties. In the near regime the
    chirp moves as a whole around the bases. In the wide regime the chirp takes one level from
    tiny to full scale, or every bin its own, or it steps through every exponent on both bins
    of a pair."""
    bins = len(base)
    if regime == "tied":
        return [clamp_level(level + rng.randint(0, 2)) for level in base]
    if regime == "near":
        shift = rng.randint(-5, 5)
        return [clamp_level(level + shift + rng.randint(-2, 2)) for level in base]
    style = rng.random()
    if style < 0.5:
        floor = rng.choice((rng.randint(0, 40), rng.randint(0, TOP_LEVEL), rng.randint(200, TOP_LEVEL)))
        return [clamp_level(floor + rng.randint(-6, 6)) for _ in range(bins)]
    if style < 0.8:
        return [rng.randint(0, TOP_LEVEL) for _ in range(bins)]
    exponents = list(range(32))
    rng.shuffle(exponents)
    return [clamp_level(8 * exponents[(index // 2) % 32] + rng.randint(0, 7)) for index in range(bins)]


def detection():
    case = Case("detection", "log magnitudes over the whole scale with every order index and many offsets")
    segment = case.segment(PLAIN)
    regimes = ("tied",) * 8 + ("near",) * 4 + ("wide",) * 4
    for channel in range(CHANNELS):
        rng = random.Random(700 + channel)
        stream = segment.streams[channel]
        scene = Scene(710 + channel, 64)
        base = [rng.randint(0, TOP_LEVEL) for _ in range(64)]
        orders = list(range(1, 17)) * 2
        rng.shuffle(orders)
        for frame, order_index in enumerate(orders):
            regime = regimes[(frame + 4 * channel) % len(regimes)]
            if regime == "tied":
                offset = rng.choice((0, 0, 1))
            else:
                offset = rng.choice((0, 1, 2, 3, 4, 6, rng.randint(8, 60), rng.randint(200, 255)))
            stream.packet(order_index, offset, 64, bypass=int(frame % 9 == 4))
            for chirp in range(rng.randint(3, 8)):
                stream.chirp(scene.levels(chirp_levels(rng, base, regime)))

            # move the bins to new levels while the chirps are wide
            if regime == "wide":
                base = [rng.randint(0, TOP_LEVEL) for _ in range(64)]
        stream.packet(1, 0, 64)
    return case


# Configuration and flush

def settings_changes(stream, seed):
    """Settings changes that keep the bins, an interferer in chirp 5 of the next frame (R2), bypass."""
    scene = Scene(seed, 64)
    stream.packet(4, 16, 64)
    for chirp in range(8):
        stream.chirp(scene.samples(scene.sweep() if chirp == 6 else ()))
    stream.packet(6, 20, 64)
    for chirp in range(8):
        stream.chirp(scene.samples(scene.sweep(10) if chirp == 5 else ()))
    stream.packet(6, 20, 64, bypass=1)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp in (1, 4) else ()))
    stream.packet(16, 0, 64)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp == 3 else ()))
    stream.packet(1, 255, 64)
    for chirp in range(5):
        stream.chirp(scene.samples(scene.sweep(), extremes=3))
    stream.packet(2, 0, 64)


def bins_changes(stream, seed):
    """Bins changes, frames of one to three chirps, back-to-back packets."""
    scene = Scene(seed, 64)
    stream.packet(3, 10, 64)
    for chirp in range(5):
        stream.chirp(scene.samples(scene.sweep() if chirp == 4 else ()))
    scene = Scene(seed + 1, 128)
    stream.packet(3, 10, 128)
    for chirp in range(3):
        stream.chirp(scene.samples())
    stream.packet(3, 10, 128)
    stream.chirp(scene.samples(scene.sweep()))
    stream.packet(2, 12, 128)
    for chirp in range(2):
        stream.chirp(scene.samples(scene.sweep()))
    stream.packet(2, 12, 128)
    stream.packet(5, 40, 128, bypass=1)
    stream.packet(2, 6, 128)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp in (3, 4, 5) else ()))
    scene = Scene(seed + 2, 66)
    stream.packet(2, 6, 66)
    for chirp in range(5):
        stream.chirp(scene.samples(scene.sweep() if chirp == 3 else ()))
    stream.packet(2, 6, 64)
    stream.packet(1, 8, 64)
    scene = Scene(seed + 3, 64)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp in (2, 5) else ()))
    stream.packet(1, 8, 64)


def odd_beat_count(stream, seed):
    """66 bins (R11), a four-chirp interference burst and marked samples in the last three chirps (R9)."""
    scene = Scene(seed, 66)
    stream.packet(3, 10, 66)
    burst = scene.sweep(12)
    for chirp in range(12):
        if 3 <= chirp <= 6:
            interferer = burst
        elif chirp >= 9:
            interferer = scene.sweep(8) | {65, 64, 0}
        else:
            interferer = ()
        stream.chirp(scene.samples(interferer, extremes=1))
    stream.packet(3, 10, 66)
    for chirp in range(9):
        stream.chirp(scene.samples(scene.sweep() | {chirp % 66} if chirp in (0, 1, 4, 5, 6, 7, 8) else ()))
    stream.packet(4, 0, 66)


def extremes_and_bypass(stream, seed):
    """64 bins with extremes, bypass frames and short frames."""
    scene = Scene(seed, 64, noise=400)
    stream.packet(2, 8, 64)
    for chirp in range(7):
        stream.chirp(scene.samples(scene.sweep() if chirp % 2 else (), extremes=6))
    stream.packet(2, 8, 64, bypass=1)
    for chirp in range(5):
        stream.chirp(scene.samples(scene.sweep(), extremes=2))
    stream.packet(3, 4, 64)
    for chirp in range(3):
        stream.chirp(scene.samples(scene.sweep()))
    stream.packet(3, 4, 64, clear_error=1)
    for chirp in range(2):
        stream.chirp(scene.samples(scene.sweep()))
    stream.packet(3, 4, 64)
    stream.chirp(scene.samples(scene.sweep()))
    stream.packet(1, 0, 64)
    for chirp in range(8):
        stream.chirp(scene.samples(set(range(64)) if chirp in (4, 5) else (), extremes=4))
    stream.packet(1, 0, 64)


def rotated(segment, scenarios, seed):
    """Give every channel every scenario, channel c starting with scenario c."""
    for channel in range(CHANNELS):
        for step in range(len(scenarios)):
            number = (channel + step) % len(scenarios)
            scenarios[number](segment.streams[channel], seed + 10 * number + 40 * step)


def configuration():
    case = Case("config", "settings, bins per chirp, short frames, bypass and interferers")
    segment = case.segment(PLAIN)
    rotated(segment, (settings_changes, bins_changes, odd_beat_count, extremes_and_bypass), 200)
    return case


# Framing errors and invalid packets

def short_chirps(stream, seed):
    scene = Scene(seed, 64)
    stream.packet(2, 10, 64)
    for chirp in range(5):
        stream.chirp(scene.samples(scene.sweep() if chirp == 3 else ()))
    stream.chirp(scene.samples(), beats=20)
    for chirp in range(3):
        stream.chirp(scene.samples())
    stream.chirp(scene.samples(), beats=1)
    stream.chirp(scene.samples())
    stream.packet(2, 10, 64)


def long_chirps(stream, seed):
    """Long chirps, one ended by tlast and one by a packet."""
    scene = Scene(seed, 66)
    stream.packet(3, 12, 66)
    for chirp in range(5):
        stream.chirp(scene.samples())
    stream.chirp(scene.samples(), tlast=False)
    stream.chirp(scene.samples(), beats=6)
    for chirp in range(4):
        stream.chirp(scene.samples(scene.sweep() if chirp == 2 else ()))
    stream.chirp(scene.samples(), tlast=False)
    stream.chirp(scene.samples(), beats=3, tlast=False)
    stream.packet(3, 12, 66)
    for chirp in range(2):
        stream.chirp(scene.samples())
    stream.packet(3, 12, 66)


def invalid_then_valid(stream, seed):
    """Invalid packets, beats while discarding, then a valid packet."""
    scene = Scene(seed, 64)
    stream.packet(0, 10, 64)
    stream.chirp(scene.samples())
    stream.packet(2, 10, 64)
    for chirp in range(5):
        stream.chirp(scene.samples())
    stream.chirp(scene.samples(), beats=9, tlast=False)
    stream.packet(2, 10, 62)
    stream.chirp(scene.samples())
    stream.packet(17, 10, 64)
    stream.packet(2, 10, 65)
    stream.packet(2, 10, 258)
    stream.packet(raw=make_packet(2, 10, 64) | 1 << 5)
    stream.packet(raw=make_packet(2, 10, 64) | 1 << 40)
    stream.packet(raw=make_packet(2, 10, 64) | 1 << 63)
    stream.chirp(scene.samples(), beats=7)
    stream.packet(4, 6, 64, bypass=1)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp == 5 else ()))
    stream.packet(4, 6, 64)


def packets_mid_chirp(stream, seed):
    scene = Scene(seed, 64)
    stream.packet(1, 6, 64)
    for chirp in range(6):
        stream.chirp(scene.samples(scene.sweep() if chirp == 4 else ()))
    stream.chirp(scene.samples(), beats=13, tlast=False)
    stream.packet(1, 6, 64)
    for chirp in range(2):
        stream.chirp(scene.samples())
    stream.chirp(scene.samples(), beats=31, tlast=False)
    stream.packet(1, 6, 64, clear_error=1)
    stream.chirp(scene.samples())
    stream.packet(1, 6, 64)


def invalid_packets():
    """Return one packet for each way a field can be out of range, and one for each reserved bit."""
    packets = [make_packet(order_index, 10, 64) for order_index in (0, 17, 18, 20, 24, 31)]
    packets += [make_packet(2, 10, bins) for bins in (0, 2, 62, 63, 65, 255, 257, 258, 260, 264, 272, 288, 320,
                                                      384, 510, 511)]
    reserved = list(range(5, 8)) + list(range(25, 32)) + list(range(34, 64))
    packets += [make_packet(2, 10, 64) | 1 << bit for bit in reserved]
    return packets


def packet_sweep(stream, seed):
    """Every invalid packet, each after a valid one whose frame holds one padded chirp, and each
    followed by a beat that must be discarded."""
    rng = random.Random(seed)
    scene = Scene(seed, 256)
    valid_bins = [64, 66, 96, 128, 130, 192, 254, 256]
    packets = invalid_packets()
    rng.shuffle(packets)
    for number, raw in enumerate(packets):
        bins = valid_bins[number % len(valid_bins)] if number < 2 * len(valid_bins) else 64
        stream.packet(1 + number % 16, rng.randint(0, 255), bins, bypass=number % 2, clear_error=1)

        # The last frame is not padded, so the flag at the end comes from the invalid packet alone.
        stream.chirp(scene.samples(scene.sweep()), beats=bins // 2 if number == len(packets) - 1 else 1)
        stream.packet(raw=raw)
        stream.chirp(scene.samples(), beats=1)


def framing():
    case = Case("framing", "short and long chirps, invalid packets and the error flag")
    first = case.segment(PLAIN)
    second = case.segment(PLAIN)
    third = case.segment(PLAIN)
    rotated(first, (short_chirps, long_chirps, invalid_then_valid, packets_mid_chirp), 300)

    # clear the flag, with an invalid packet first on channel 2
    for channel in range(CHANNELS):
        stream = second.streams[channel]
        scene = Scene(310 + channel, 64)
        if channel == 2:
            stream.packet(raw=make_packet(3, 5, 64, clear_error=1) | 1 << 50)
        stream.packet(3, 5, 64, clear_error=1)
        for chirp in range(5):
            stream.chirp(scene.samples(scene.sweep() if chirp == 4 else ()))
        stream.packet(3, 5, 64)

    for channel in range(CHANNELS):
        packet_sweep(third.streams[channel], 320 + channel)
    return case


# Reset in mid-traffic, in mid-flush and with the source mid-chirp

def reset_in_traffic(segment, layouts, rotation, seed, short_chirp):
    """Chirps on every channel, cut off mid-chirp 30 beats after the trigger on channel 0. With
    `short_chirp`, the trigger is the tlast of a short chirp, so the reset meets its padding."""
    for channel in range(CHANNELS):
        bins, order_index, offset = layouts[(channel + rotation) % 4]
        stream = segment.streams[channel]
        scene = Scene(seed + channel, bins)
        if rotation:
            stream.chirp(scene.samples()[:20])
        stream.packet(order_index, offset, bins)
        gaps = (lambda pair: (pair * 7) % 3 if pair % 5 == 0 else 0) if (channel + rotation) % 4 == 3 else None
        for chirp in range(7):
            if short_chirp and chirp == 4:
                stream.chirp(scene.samples(), beats=3)
            else:
                stream.chirp(scene.samples(scene.sweep() if chirp in (3, 5) else ()), gaps=gaps)
            if channel == 0 and chirp == 4:
                segment.trigger_beat = len(stream) - 1 if short_chirp else len(stream) + 10
    for stream in segment.streams:
        del stream.beats[segment.trigger_beat + 30:]


def reset_in_flush(segment, layouts, rotation, seed):
    """A packet that flushes a frame on every channel, the trigger being the one on channel 0."""
    for channel in range(CHANNELS):
        bins, order_index, offset = layouts[(channel + rotation) % 4]
        stream = segment.streams[channel]
        scene = Scene(seed + channel, bins)
        stream.chirp(scene.samples()[:20])
        stream.packet(order_index + 1, offset, bins)
        for chirp in range(5):
            stream.chirp(scene.samples(scene.sweep() if chirp == 4 else ()))
        packet = stream.packet(order_index + 1, offset, bins)
        if channel == 0:
            segment.trigger_beat = packet
        stream.chirp(scene.samples())


def reset():
    case = Case("reset", "reset during traffic, during a flush and during padding")
    layouts = [(64, 3, 12), (128, 2, 10), (66, 4, 14), (64, 1, 20)]
    reset_in_traffic(case.segment(RESET, 0, 0, 0, RESET_CYCLES), layouts, 0, 400, False)
    reset_in_flush(case.segment(RESET, 0, 0, 25, RESET_CYCLES), layouts, 1, 410)
    reset_in_traffic(case.segment(RESET, 0, 0, 6, RESET_CYCLES), layouts, 2, 430, True)
    reset_in_flush(case.segment(RESET, 0, 0, 60, RESET_CYCLES), layouts, 3, 440)

    last = case.segment(PLAIN)
    for channel in range(CHANNELS):
        stream = last.streams[channel]
        scene = Scene(420 + channel, 64)
        stream.chirp(scene.samples()[:6])
        stream.packet(1, 4, 64)
        for chirp in range(6):
            stream.chirp(scene.samples(scene.sweep() if chirp in (1, 2, 5) else ()))
        stream.packet(1, 4, 64)
    return case


# MBIST from mid-traffic

def mbist_after(case, seed):
    segment = case.segment(PLAIN)
    for channel in range(CHANNELS):
        stream = segment.streams[channel]
        scene = Scene(seed + channel, 64)
        stream.chirp(scene.samples()[:8])
        stream.packet(2, 8, 64)
        for chirp in range(6):
            stream.chirp(scene.samples(scene.sweep() if chirp in (2, 5) else ()))
        stream.packet(2, 8, 64)


def mbist():
    case = Case("mbist", "MBIST entry during traffic and the frame after it")
    segment = case.segment(MBIST, 0, 0, 0, 0)
    trigger = 680
    segment.trigger_beat = trigger
    layouts = [(256, 4, 14), (64, 3, 10), (66, 2, 12), (128, 5, 16)]
    for channel in range(CHANNELS):
        bins, order_index, offset = layouts[channel]
        stream = segment.streams[channel]
        scene = Scene(500 + channel, bins)
        stream.packet(order_index, offset, bins)
        while len(stream) < trigger + 40:
            stream.chirp(scene.samples(scene.sweep() if len(stream) % 3 == 0 else ()))
        del stream.beats[trigger + 40:]

        # Hold channel 0 idle after the trigger so that its cut is known. Channel 3 ends a short chirp
        # and takes a packet well before the trigger, then waits, so MBIST meets the packet's flush
        # and then a frame without chirps. The short chirp sets the flag before every cut.
        if channel == 0:
            gap, tuser, tlast, tdata = stream.beats[trigger + 1]
            stream.beats[trigger + 1] = (60, tuser, tlast, tdata)
            segment.cuts[channel] = [trigger, trigger + 1, trigger + 2]
        elif channel == 3:
            gap, tuser, tlast, tdata = stream.beats[trigger - 141]
            stream.beats[trigger - 141] = (gap, tuser, 1, tdata)
            stream.beats[trigger - 140] = (0, 1, 0, make_packet(order_index, offset, bins))
            gap, tuser, tlast, tdata = stream.beats[trigger - 139]
            stream.beats[trigger - 139] = (250, tuser, tlast, tdata)
            segment.cuts[channel] = [trigger - 139, trigger - 138]
        else:
            segment.cuts[channel] = list(range(trigger - 2, trigger + 12))
    mbist_after(case, 510)
    return case


def mbist_stall():
    case = Case("mbist_stall", "MBIST entry with the cube output stopped, stopped MBIST and MBIST again")
    mbist_discarding(case)
    segment = case.segment(MBIST_STALL, 0, 0, 0, 0)
    trigger = 85
    segment.trigger_beat = trigger
    layouts = [(128, 3, 10), (256, 2, 12), (64, 4, 8), (66, 1, 30)]
    for channel in range(CHANNELS):
        bins, order_index, offset = layouts[channel]
        stream = segment.streams[channel]
        scene = Scene(600 + channel, bins)
        stream.packet(order_index, offset, bins)
        while len(stream) < trigger + 40:
            stream.chirp(scene.samples(scene.sweep()))
        del stream.beats[trigger + 40:]
        if channel in (0, 3):
            gap, tuser, tlast, tdata = stream.beats[trigger + 1]
            stream.beats[trigger + 1] = (60, tuser, tlast, tdata)
            segment.cuts[channel] = [trigger, trigger + 1, trigger + 2]
        else:
            segment.cuts[channel] = list(range(trigger - 2, trigger + 12))
    mbist_after(case, 610)
    mbist_stopped(case, 620)
    again = case.segment(MBIST_AGAIN, 3)
    again.cuts = [[0] for _ in range(CHANNELS)]
    mbist_after(case, 630)
    return case


def mbist_discarding(case):
    """MBIST with every channel discarding after reset, whose length every later MBIST that meets a
    discarding channel must reach."""
    segment = case.segment(MBIST, 0, 0, 16, reference=True)
    for channel in range(CHANNELS):
        scene = Scene(590 + channel, 64)
        segment.streams[channel].chirp(scene.samples()[:2])
        segment.cuts[channel] = [1]


def mbist_stopped(case, seed):
    """MBIST stopped after the flush timeout. Channel 3 holds 64 bins to the others' 66, so its flush
    ends four beats before theirs, and MBIST again meets it discarding while they still drain. Their
    timed-out flush lets them give up their macros at once, so channel 3 alone decides when the test
    starts."""
    segment = case.segment(MBIST_STALL, 0, 0, 24, STOP_CYCLES)
    for channel in range(CHANNELS):
        bins = 64 if channel == 3 else 66
        stream = segment.streams[channel]
        scene = Scene(seed + channel, bins)
        stream.packet(3, 12, bins)

        # Three chirps and a part, so that nothing leaves before MBIST while the cube is stopped
        for chirp in range(3):
            stream.chirp(scene.samples(scene.sweep() if chirp == 1 else ()))
        stream.chirp(scene.samples(), beats=10, tlast=False)
        segment.cuts[channel] = [len(stream)]
    segment.trigger_beat = len(segment.streams[0]) - 1

    # Beats that reach channel 3's input during the flush and wait there
    scene = Scene(seed + 10, 64)
    segment.streams[3].chirp(scene.samples()[:12], gaps=lambda pair: 200 if pair == 0 else 0)


def main():
    os.makedirs(CASES, exist_ok=True)
    for build in (workload, configuration, framing, reset, mbist, mbist_stall, detection):
        build().write()


if __name__ == "__main__":
    main()
