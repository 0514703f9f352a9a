# Markdale-LFC reference encoder

from collections import deque
from dataclasses import dataclass, field

AZIMUTHS = 1024
CHANNELS = 16
PARTITIONS = 4
BEATS_PER_COLUMN = 4
TEMPORAL_START = 1028
MAXIMUM_SHIFT = 32
CONTEXTS_PER_CHANNEL = 7

CONTEXT_CHOICE = 0
CONTEXT_NONZERO = 2
CONTEXT_SIGN = 4
CONTEXT_LARGE = 5


class MissingMotionWord(Exception):
    pass


@dataclass
class BlockConfig:
    lanes: int = 4
    motion_words: list = field(default_factory=list)
    cosine: list = None
    zero_motion: bool = False
    cos_valid: bool = False
    temporal_off: tuple = (False, False, False, False)


def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def motion_fields(word):
    shift = signed(word & 0xFF, 8)
    shift = max(-MAXIMUM_SHIFT, min(MAXIMUM_SHIFT, shift))
    distance = signed((word >> 8) & 0xFFFF, 16)
    return shift, distance


def split_beat(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(4)]


class Context:
    def __init__(self):
        self.mps = 0
        self.probability = 256

    def update(self, bin_value):
        if bin_value == self.mps:
            self.probability -= self.probability >> 4
        elif self.probability >= 448:
            self.mps ^= 1
        else:
            self.probability += (512 - self.probability) >> 3


class LaneCoder:
    def __init__(self):
        self.range = 510
        self.low = 0
        self.shifted = 0

    def code(self, bin_value, context):
        lps_range = max(1, ((self.range >> 3) * context.probability) >> 7)
        if bin_value == context.mps:
            self.range -= lps_range
        else:
            self.low += self.range - lps_range
            self.range = lps_range

        # Renormalize
        while self.range < 256:
            self.range <<= 1
            self.low <<= 1
            self.shifted += 1

        context.update(bin_value)

    def finish(self):
        length = self.shifted + 2
        value = (self.low + 127) >> 7
        assert value < 1 << length
        return format(value, "0{}b".format(length))


def residual(value, prediction):
    return signed((value - prediction) & 0xFFFF, 16)


def raw_bits(magnitude_minus_one):
    m = magnitude_minus_one
    if m < 16:
        return format(m, "04b")
    length = m.bit_length()
    return format(length - 5, "04b") + format(m, "b")[1:]


class PartitionEncoder:
    def __init__(self, partition, config):
        if config.lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.partition = partition
        self.config = config
        self.waiting_for_first = True
        self.beat = 0
        self.azimuth = 0
        self.columns_coded = 0
        self.column_count = 0
        self.temporal_pixels = 0
        self.history = deque(maxlen=TEMPORAL_START)
        self.beats = []
        self.previous = None
        self.contexts = None
        self.last_choice = [0] * CHANNELS
        self.last_nonzero = [0] * CHANNELS
        self.last_large = [0] * CHANNELS

    def start_revolution(self, resynchronize):
        self.azimuth = 0
        if resynchronize:
            self.column_count = 0
            self.history.clear()

    def accept_beat(self, first, data):
        """Take one beat; return the column packet when it completes a column."""

        # Framing
        if self.waiting_for_first:
            if not first:
                return None
            self.waiting_for_first = False
            self.start_revolution(resynchronize=True)
        elif self.beat == 0:
            if first and self.azimuth != 0:
                self.start_revolution(resynchronize=True)
            elif self.azimuth == 0 and not first:
                self.waiting_for_first = True
                return None
            elif self.azimuth == 0:
                self.start_revolution(resynchronize=False)

        self.beats.append(data)
        self.beat += 1
        if self.beat < BEATS_PER_COLUMN:
            return None

        # Column complete
        ranges = []
        for beat_data in self.beats:
            ranges.extend(split_beat(beat_data))
        self.beats = []
        self.beat = 0
        packet = self.code_column(ranges)
        self.azimuth = (self.azimuth + 1) % AZIMUTHS
        return packet

    def motion(self):
        # Word n serves columns 1024(n + 1) to 1024(n + 1) + 1023, whatever the resynchronizations
        span = self.columns_coded // AZIMUTHS
        if self.config.zero_motion or span == 0:
            return 0, 0
        index = span - 1
        if index >= len(self.config.motion_words):
            raise MissingMotionWord(
                "partition {} waits for the word of column {}".format(self.partition, self.columns_coded))
        return motion_fields(self.config.motion_words[index])

    def temporal_enabled(self):
        return (self.column_count >= TEMPORAL_START
                and (self.config.cos_valid or self.config.zero_motion)
                and not self.config.temporal_off[self.partition])

    def temporal_predictions(self, shift, distance):
        a = self.azimuth
        position = (8 * a + shift) % (8 * AZIMUTHS)
        index = position >> 3
        fraction = position & 7
        offset_steps = (index - a) % AZIMUTHS
        if offset_steps > AZIMUTHS // 2:
            offset_steps -= AZIMUTHS
        assert -4 <= offset_steps <= 4

        # Take P0 and P1 from 1024 - k and 1023 - k columns back
        first_column = self.history[-(AZIMUTHS - offset_steps)]
        second_column = self.history[-(AZIMUTHS - 1 - offset_steps)]

        if distance == 0:
            offset = 0
        elif self.config.cosine is None:
            raise ValueError("a non-zero distance needs the cosine table")
        else:
            offset = (distance * signed(self.config.cosine[a] & 0xFFFF, 16)) >> 15

        predictions = []
        for c in range(CHANNELS):
            interpolated = ((8 - fraction) * first_column[c] + fraction * second_column[c]) >> 3
            predictions.append(max(0, min(0xFFFF, interpolated + offset)))
        return predictions

    def spatial_prediction(self, ranges, c):
        above = ranges[c - 1] if c > 0 else None
        left = self.previous[c] if self.azimuth > 0 else None
        if above is not None and left is not None:
            return (above + left) >> 1
        if above is not None:
            return above
        if left is not None:
            return left
        return 0

    def code_column(self, ranges):
        lanes = self.config.lanes
        shift, distance = self.motion()
        temporal = self.temporal_enabled()

        # Reset contexts and history bits
        if self.azimuth == 0:
            self.contexts = [[Context() for _ in range(CONTEXTS_PER_CHANNEL)] for _ in range(CHANNELS)]
            self.last_choice = [0] * CHANNELS
            self.last_nonzero = [0] * CHANNELS
            self.last_large = [0] * CHANNELS

        temporal_prediction = self.temporal_predictions(shift, distance) if temporal else None

        # Choose, binarize
        lane_bins = [[] for _ in range(lanes)]
        raw = []
        choices = [0] * CHANNELS
        nonzeros = [0] * CHANNELS
        larges = [0] * CHANNELS
        for c in range(CHANNELS):
            r = residual(ranges[c], self.spatial_prediction(ranges, c))
            choice = 0
            if temporal:
                r_temporal = residual(ranges[c], temporal_prediction[c])
                if abs(r_temporal) < abs(r):
                    r = r_temporal
                    choice = 1

            bins = lane_bins[c % lanes]
            contexts = self.contexts[c]
            if temporal:
                bins.append((choice, contexts[CONTEXT_CHOICE + self.last_choice[c]]))
            nonzero = 1 if r != 0 else 0
            bins.append((nonzero, contexts[CONTEXT_NONZERO + self.last_nonzero[c]]))
            large = 0
            if nonzero:
                m = abs(r) - 1
                large = 1 if m >= 16 else 0
                bins.append((1 if r < 0 else 0, contexts[CONTEXT_SIGN]))
                bins.append((large, contexts[CONTEXT_LARGE + self.last_large[c]]))
                raw.append(raw_bits(m))
            choices[c] = choice
            self.temporal_pixels += choice
            nonzeros[c] = nonzero
            larges[c] = large

        # Code each lane
        codes = []
        for bins in lane_bins:
            coder = LaneCoder()
            for bin_value, context in bins:
                coder.code(bin_value, context)
            codes.append(coder.finish())

        self.last_choice = choices
        self.last_nonzero = nonzeros
        self.last_large = larges
        self.previous = ranges
        self.history.append(ranges)
        self.column_count += 1
        self.columns_coded += 1
        return self.pack(codes, "".join(raw), temporal)

    def pack(self, codes, raw, temporal):
        payload = "".join(codes) + raw
        payload_words = (len(payload) + 63) // 64
        words = 1 + payload_words
        assert 2 <= words <= 31
        payload = payload.ljust(64 * payload_words, "0")

        header = (self.partition << 62) | (self.azimuth << 52) | (int(temporal) << 51) | (words << 46)
        for lane, code in enumerate(codes):
            assert len(code) <= 255
            header |= len(code) << (38 - 8 * lane)

        packet = [header]
        for w in range(payload_words):
            packet.append(int(payload[64 * w:64 * w + 64], 2))
        return packet


def encode_partition(encoder, beats):
    """Feed one partition's beat stream, a list of (first, data); return its packets."""
    packets = []
    for first, data in beats:
        packet = encoder.accept_beat(first, data)
        if packet is not None:
            packets.append(packet)
    return packets


def merge_packets(partition_packets):
    """Merge in the fixed order 0, 1, 2, 3; return (last, data) words and the number of packets held back."""
    words = []
    sent = 0
    while True:
        index, k = divmod(sent, PARTITIONS)
        if index >= len(partition_packets[k]):
            return words, sum(len(p) for p in partition_packets) - sent
        packet = partition_packets[k][index]
        for n, word in enumerate(packet):
            words.append((int(n == len(packet) - 1), word))
        sent += 1


def encode_block(streams, config):
    """Code the four beat streams; return the packets of each partition, the merged words,
    the number of packets held back and the number of pixels coded from the temporal predictor."""
    encoders = [PartitionEncoder(k, config) for k in range(PARTITIONS)]
    partition_packets = [encode_partition(encoders[k], streams[k]) for k in range(PARTITIONS)]
    words, held = merge_packets(partition_packets)
    temporal_pixels = sum(encoder.temporal_pixels for encoder in encoders)
    return partition_packets, words, held, temporal_pixels
