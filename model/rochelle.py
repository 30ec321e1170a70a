# Rochelle-IM channel reference model

WINDOW = 16
HELD_CHIRPS = 4
REACH = 3
MASK64 = (1 << 64) - 1

RESET_SETTINGS = {"order_index": 1, "threshold_offset": 0, "bins_per_chirp": 256, "bypass": 0}

PACKET_FIELDS = {
    "order_index": (0, 5),
    "threshold_offset": (8, 8),
    "bins_per_chirp": (16, 9),
    "bypass": (32, 1),
    "clear_error": (33, 1),
}

DISCARDING = "discarding"
IN_FRAME = "in frame"
DROPPING = "dropping to tlast"


# Beat and packet formats

def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_beat(bins):
    """Return the tdata of two (I, Q) bins, bin 2p first."""
    tdata = 0
    for half, (i, q) in enumerate(bins):
        tdata |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * half)
    return tdata


def unpack_beat(tdata):
    """Return the two (I, Q) bins of a beat, bin 2p first."""
    return [(to_signed(tdata >> (32 * half)), to_signed(tdata >> (32 * half + 16)))
            for half in (0, 1)]


def make_packet(order_index, threshold_offset, bins_per_chirp, bypass=0, clear_error=0):
    """Return the tdata of a configuration packet. Fields are cut to their widths."""
    values = {"order_index": order_index, "threshold_offset": threshold_offset,
              "bins_per_chirp": bins_per_chirp, "bypass": bypass, "clear_error": clear_error}
    tdata = 0
    for name, (low, width) in PACKET_FIELDS.items():
        tdata |= (values[name] & ((1 << width) - 1)) << low
    return tdata


def make_chirp(samples):
    """Return the beats (tuser, tlast, tdata) of one chirp of (I, Q) samples, tlast on the last."""
    beats = [(0, 0, pack_beat(samples[index:index + 2])) for index in range(0, len(samples), 2)]
    beats[-1] = (0, 1, beats[-1][2])
    return beats


def decode_packet(tdata, window=WINDOW):
    """Check a packet as the top's decoder does. Return (valid, fields)."""
    fields = {}
    used = 0
    for name, (low, width) in PACKET_FIELDS.items():
        fields[name] = (tdata >> low) & ((1 << width) - 1)
        used |= ((1 << width) - 1) << low
    bins = fields["bins_per_chirp"]
    valid = (tdata & MASK64 & ~used == 0
             and 1 <= fields["order_index"] <= window
             and 64 <= bins <= 256 and bins % 2 == 0)
    return valid, fields


# Arithmetic

def log_power(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    fraction = (power << 3 >> exponent) & 7
    return 8 * exponent + fraction


def log_magnitude(i, q):
    return log_power(i * i + q * q)


def divide_rounded(numerator, denominator):
    """Divide, rounding to nearest with ties away from zero."""
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def interpolate(prev, nxt, i, j):
    """Return (j * prev + i * nxt) / (i + j) for one component."""
    return divide_rounded(j * prev + i * nxt, i + j)


# Channel

class ChannelModel:
    def __init__(self, window=WINDOW):
        self.window = window
        self.reset()

    def reset(self):
        self.settings = dict(RESET_SETTINGS)
        self.error = 0
        self.state = DISCARDING
        self.frame = []
        self.chirp = []
        self._empty_history()

    def _empty_history(self):
        # Fill every slot with 255, which is what an unwritten slot reads as.
        self.history = [[255] * 256 for _ in range(self.window)]
        self.stored_chirps = 0

    def feed(self, beats):
        """Transfer a list of beats (tuser, tlast, tdata) and return every output beat."""
        outs = []
        for tuser, tlast, tdata in beats:
            outs += self.beat(tuser, tlast, tdata)
        return outs

    def beat(self, tuser, tlast, tdata):
        """Transfer one beat at rangeC_ and return the output beats (marks, tlast, tdata) it releases."""
        if tuser:
            return self._packet(tdata)
        if self.state == DISCARDING:
            return []

        # drop beats beyond the bin count
        if self.state == DROPPING:
            self.error = 1
            if tlast:
                self.state = IN_FRAME
            return []

        outs = self._store(unpack_beat(tdata))

        # end the chirp at the count or at tlast
        if not self.chirp:
            if not tlast:
                self.state = DROPPING
        elif tlast:
            self.error = 1
            outs += self._pad()
        return outs

    def mbist(self, zero_fill_from=None):
        """Enter MBIST and return the flush. With zero_fill_from, the flush beats from that
        index on leave as zero samples with both marks set (flush timeout)."""
        outs = self._end_frame(flag_padding=0)
        if zero_fill_from is not None:
            outs[zero_fill_from:] = [(3, last, 0) for _, last, _ in outs[zero_fill_from:]]
        self._empty_history()
        self.state = DISCARDING
        return outs

    def _packet(self, tdata):
        valid, fields = decode_packet(tdata, self.window)
        outs = self._end_frame(flag_padding=1)
        if not valid:
            self.error = 1
            self.state = DISCARDING
            return outs

        # apply settings, then clear_error
        if fields["bins_per_chirp"] != self.settings["bins_per_chirp"]:
            self._empty_history()
        for name in RESET_SETTINGS:
            self.settings[name] = fields[name]
        if fields["clear_error"]:
            self.error = 0
        self.state = IN_FRAME
        return outs

    def _end_frame(self, flag_padding):
        outs = []
        if self.chirp:
            self.error |= flag_padding
            outs += self._pad()

        # emit the held chirps
        count = len(self.frame)
        for m in range(max(0, count - HELD_CHIRPS), count):
            for pair in range(self.settings["bins_per_chirp"] // 2):
                outs.append(self._output(m, pair))
        self.frame = []
        return outs

    def _pad(self):
        outs = []
        while self.chirp:
            outs += self._store([(0, 0), (0, 0)], pad=True)
        return outs

    def _store(self, bins, pad=False):
        order_index = self.settings["order_index"]
        offset = self.settings["threshold_offset"]
        slot = self.history[self.stored_chirps % self.window]

        # detect and write the history, bin by bin
        for sample in bins:
            bin_index = len(self.chirp)
            level = 255 if pad else log_magnitude(*sample)
            threshold = sorted(row[bin_index] for row in self.history)[order_index - 1]
            marked = pad or level > threshold + offset
            slot[bin_index] = level
            self.chirp.append(((0, 0) if pad else sample, int(marked)))

        # release the same pair of chirp n - 4
        outs = []
        pair = len(self.chirp) // 2 - 1
        if len(self.frame) >= HELD_CHIRPS:
            outs.append(self._output(len(self.frame) - HELD_CHIRPS, pair))

        # close the chirp at the bin count
        if len(self.chirp) == self.settings["bins_per_chirp"]:
            self.frame.append(self.chirp)
            self.chirp = []
            self.stored_chirps += 1

            # Forget chirps that no output can reach, to bound memory on long runs.
            if len(self.frame) > 2 * REACH + 1:
                self.frame[-2 * REACH - 2] = None
        return outs

    def _output(self, m, pair):
        bins = []
        marks = 0
        for half in (0, 1):
            bin_index = 2 * pair + half
            sample, marked = self.frame[m][bin_index]
            if marked and not self.settings["bypass"]:
                sample = self._replace(m, bin_index)
            bins.append(sample)
            marks |= marked << half
        last = int(pair == self.settings["bins_per_chirp"] // 2 - 1)
        return marks, last, pack_beat(bins)

    def _nearest(self, m, bin_index, step):
        for distance in range(1, REACH + 1):
            other = m + step * distance
            if 0 <= other < len(self.frame) and not self.frame[other][bin_index][1]:
                return distance, self.frame[other][bin_index][0]
        return None, None

    def _replace(self, m, bin_index):
        i, before = self._nearest(m, bin_index, -1)
        j, after = self._nearest(m, bin_index, +1)
        if i and j:
            return tuple(interpolate(a, b, i, j) for a, b in zip(before, after))
        if i:
            return before
        if j:
            return after
        return (0, 0)
