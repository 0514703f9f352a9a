# Markdale-LFC reference decoder

AZIMUTH_COUNT = 1024
CHANNEL_COUNT = 16
PARTITION_COUNT = 4


class DecodeError(Exception):
    pass


def to_signed(value, width):
    sign = 1 << (width - 1)
    return ((value & ((1 << width) - 1)) ^ sign) - sign


def shift_and_distance(word):
    shift = to_signed(word, 8)
    if shift < -32:
        shift = -32
    if shift > 32:
        shift = 32
    return shift, to_signed(word >> 8, 16)


class BitString:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def take(self, count):
        if self.position + count > len(self.bits):
            raise DecodeError("payload ends inside a field")
        text = self.bits[self.position:self.position + count]
        self.position += count
        return text

    def number(self, count):
        if count == 0:
            return 0
        return int(self.take(count), 2)

    def rest(self):
        return self.bits[self.position:]


def adapt(state, bin_value):
    mps, probability = state
    if bin_value == mps:
        state[1] = probability - (probability >> 4)
    elif probability < 448:
        state[1] = probability + ((512 - probability) >> 3)
    else:
        state[0] = 1 - mps


class IntervalDecoder:
    """Track [low, low + width) like the coder and place the received code value in it."""

    def __init__(self, code_bits):
        if len(code_bits) < 2:
            raise DecodeError("lane code shorter than two bits")
        self.final_shift = len(code_bits) - 2
        self.code_value = int(code_bits, 2) * 128
        self.low = 0
        self.width = 510
        self.shift = 0

    def check_inside(self):
        scale = 1 << (self.final_shift - self.shift)
        if not self.low * scale <= self.code_value < (self.low + self.width) * scale:
            raise DecodeError("code value left the interval")

    def decode(self, state):
        if self.shift > self.final_shift:
            raise DecodeError("lane code too short for its bins")
        mps, probability = state
        lps_width = ((self.width // 8) * probability) // 128
        if lps_width < 1:
            lps_width = 1
        boundary = self.low + self.width - lps_width
        if self.code_value < boundary << (self.final_shift - self.shift):
            bin_value = mps
            self.width = self.width - lps_width
        else:
            bin_value = 1 - mps
            self.low = boundary
            self.width = lps_width
        while self.width < 256:
            self.width *= 2
            self.low *= 2
            self.shift += 1
        if self.shift <= self.final_shift:
            self.check_inside()
        adapt(state, bin_value)
        return bin_value

    def close(self):
        if self.shift != self.final_shift:
            raise DecodeError("lane code length {} does not match {} shifts".format(
                self.final_shift + 2, self.shift))
        self.check_inside()


class PartitionDecoder:
    def __init__(self, partition, block):
        self.partition = partition
        self.block = block
        self.columns = []
        self.started = False
        self.columns_decoded = 0
        self.next_azimuth = 0
        self.columns_since_start = 0
        self.states = None
        self.previous_bins = None

    def motion_of_column(self):
        span = self.columns_decoded // AZIMUTH_COUNT
        if self.block.zero_motion or span == 0:
            return 0, 0
        if span - 1 >= len(self.block.motion_words):
            raise DecodeError("no motion word for column {}".format(self.columns_decoded))
        return shift_and_distance(self.block.motion_words[span - 1])

    def reference_prediction(self, azimuth, shift, distance):
        position = (8 * azimuth + shift) % 8192
        i = position // 8
        f = position % 8
        k = (i - azimuth + 4) % AZIMUTH_COUNT - 4
        n = len(self.columns)
        if self.columns_since_start < 1024 - k:
            raise DecodeError("temporal column reads before the history start")
        first_azimuth, first = self.columns[n - (1024 - k)]
        second_azimuth, second = self.columns[n - (1023 - k)]
        if first_azimuth != i or second_azimuth != (i + 1) % AZIMUTH_COUNT:
            raise DecodeError("reference columns are not at azimuths i and i + 1")
        offset = 0
        if distance != 0:
            if self.block.cosine is None:
                raise DecodeError("non-zero distance without a cosine table")
            offset = (distance * to_signed(self.block.cosine[azimuth], 16)) // 32768
        prediction = []
        for c in range(CHANNEL_COUNT):
            value = ((8 - f) * first[c] + f * second[c]) // 8 + offset
            prediction.append(min(65535, max(0, value)))
        return prediction

    def decode_packet(self, packet):
        header = packet[0]
        partition = header >> 62
        azimuth = (header >> 52) & 0x3FF
        temporal = (header >> 51) & 1
        word_count = (header >> 46) & 0x1F
        lanes = self.block.lanes
        lengths = [(header >> (38 - 8 * lane)) & 0xFF for lane in range(4)]
        if partition != self.partition:
            raise DecodeError("header names partition {}, expected {}".format(partition, self.partition))
        if header & 0x3FFF:
            raise DecodeError("header bits 13:0 not zero")
        if any(lengths[lanes:]):
            raise DecodeError("unused lane with a code length")
        if word_count != len(packet):
            raise DecodeError("header gives {} words, packet has {}".format(word_count, len(packet)))

        # Framing of azimuths and revolutions
        if azimuth == 0:
            if self.next_azimuth != 0:
                self.columns = []
                self.columns_since_start = 0
            self.started = True
            self.states = [[[0, 256] for _ in range(7)] for _ in range(CHANNEL_COUNT)]
            self.previous_bins = [(0, 0, 0)] * CHANNEL_COUNT
        elif azimuth != self.next_azimuth or not self.started:
            raise DecodeError("azimuth {} where {} was expected".format(azimuth, self.next_azimuth))

        expected = self.block.expected_temporal(self.partition, self.columns_since_start)
        if expected is not None and expected != temporal:
            raise DecodeError("temporal bit {} against the enable rule".format(temporal))

        payload = BitString("".join(format(word, "064b") for word in packet[1:]))
        codes = [payload.take(lengths[lane]) for lane in range(lanes)]

        # Bins of each lane
        bins = [None] * CHANNEL_COUNT
        for lane in range(lanes):
            decoder = IntervalDecoder(codes[lane])
            for c in range(lane, CHANNEL_COUNT, lanes):
                last_choice, last_nonzero, last_large = self.previous_bins[c]
                states = self.states[c]
                choice = decoder.decode(states[0 + last_choice]) if temporal else 0
                nonzero = decoder.decode(states[2 + last_nonzero])
                negative = 0
                large = 0
                if nonzero:
                    negative = decoder.decode(states[4])
                    large = decoder.decode(states[5 + last_large])
                bins[c] = (choice, nonzero, negative, large)
            decoder.close()

        # Raw bits
        residuals = []
        for c in range(CHANNEL_COUNT):
            choice, nonzero, negative, large = bins[c]
            if not nonzero:
                residuals.append(0)
                continue
            if large:
                length = payload.number(4) + 5
                if length > 15:
                    raise DecodeError("magnitude class {} out of range".format(length))
                m = (1 << (length - 1)) + payload.number(length - 1)
            else:
                m = payload.number(4)
            if not negative and m == 32767:
                raise DecodeError("residual +32768 is not a 16-bit value")
            residuals.append(-(m + 1) if negative else m + 1)
        tail = payload.rest()
        if "1" in tail or len(tail) >= 64:
            raise DecodeError("padding not zero or a spare word")

        # Rebuild the ranges
        shift, distance = self.motion_of_column()
        reference = self.reference_prediction(azimuth, shift, distance) if temporal else None
        ranges = []
        for c in range(CHANNEL_COUNT):
            neighbors = []
            if c > 0:
                neighbors.append(ranges[c - 1])
            if azimuth > 0:
                neighbors.append(self.columns[-1][1][c])
            spatial = sum(neighbors) // 2 if len(neighbors) == 2 else (neighbors[0] if neighbors else 0)
            choice = bins[c][0]
            value = ((reference[c] if choice else spatial) + residuals[c]) % 65536
            ranges.append(value)

            # Check the choice rule
            if temporal:
                spatial_size = abs(to_signed(value - spatial, 16))
                temporal_size = abs(to_signed(value - reference[c], 16))
                if (temporal_size < spatial_size) != bool(choice):
                    raise DecodeError("channel {} chose against the smaller residual".format(c))

        self.previous_bins = [(b[0], b[1], int(b[1] and b[3])) for b in bins]
        self.columns.append((azimuth, ranges))
        self.columns_since_start += 1
        self.columns_decoded += 1
        self.next_azimuth = (azimuth + 1) % AZIMUTH_COUNT
        return ranges


class BlockDecoder:
    """Rebuild the ranges of every partition from the merged coded stream."""

    def __init__(self, lanes, motion_words, cosine, zero_motion, cos_valid=None, temporal_off=None):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.motion_words = list(motion_words)
        self.cosine = cosine
        self.zero_motion = zero_motion
        self.cos_valid = cos_valid
        self.temporal_off = temporal_off
        self.partitions = [PartitionDecoder(k, self) for k in range(PARTITION_COUNT)]

    def expected_temporal(self, partition, count):
        if self.cos_valid is None or self.temporal_off is None:
            return None
        enabled = count >= 1028 and (self.cos_valid or self.zero_motion) and not self.temporal_off[partition]
        return int(enabled)

    def decode(self, words):
        """Take (last, data) words; return the list of columns of each partition."""
        columns = [[] for _ in range(PARTITION_COUNT)]
        position = 0
        turn = 0
        while position < len(words):
            count = (words[position][1] >> 46) & 0x1F
            if count < 2 or position + count > len(words):
                raise DecodeError("word {}: bad packet length {}".format(position, count))
            packet = words[position:position + count]
            lasts = [last for last, _ in packet]
            if lasts != [0] * (count - 1) + [1]:
                raise DecodeError("word {}: last flag not on the last word only".format(position))
            partition = turn % PARTITION_COUNT
            try:
                columns[partition].append(self.partitions[partition].decode_packet([d for _, d in packet]))
            except DecodeError as error:
                raise DecodeError("word {}, partition {}, column {}: {}".format(
                    position, partition, len(columns[partition]), error)) from None
            position += count
            turn += 1
        return columns
