#!/usr/bin/env python3
# Correlator reference model

import argparse
import os
import sys

# Event word
STAMP_BITS = 14
STAMP_MODULUS = 1 << STAMP_BITS
STAMP_HALF = STAMP_MODULUS // 2
PIXEL_LSB = 14
PIXEL_MASK = 0x7FF
COUNT_LSB = 25
EOF_BIT = 27
PIXELS = 2048
COLUMNS = 64

# Correlation
STREAMS = 4
RINGS = 16
THRESHOLDS = 15
BINS = 32
MAX_LAG = 512
HISTORY_DEPTH = 4
ACCUM_MASK = 0xFFFFFFFF

# Registers
CENTER_BITS = 12
RADIUS_MASK = 0xFFFFFF
PERIOD_MASK = 0xFFFF
PERIOD_ZERO_FRAMES = 65536
REGISTER_WORDS = 3 + THRESHOLDS

# Result packet
HEADER_BEATS = 1
HALF_BEATS = 128
INTENSITY_BEATS = 8
PACKET_BEATS = HEADER_BEATS + 2 * HALF_BEATS + INTENSITY_BEATS
NUMBER_MASK = 0xFFFF


def decode(word):
    stamp = word & (STAMP_MODULUS - 1)
    pixel = (word >> PIXEL_LSB) & PIXEL_MASK
    count = (word >> COUNT_LSB) & 0x3
    end_of_frame = (word >> EOF_BIT) & 1 == 1
    return stamp, pixel, count, end_of_frame


def encode(stamp, pixel, count, end_of_frame):
    word = stamp & (STAMP_MODULUS - 1)
    word |= (pixel & PIXEL_MASK) << PIXEL_LSB
    word |= (count & 0x3) << COUNT_LSB
    if end_of_frame:
        word |= 1 << EOF_BIT
    return word


def header(period_number, set_number):
    return ((set_number & NUMBER_MASK) << 16) | (period_number & NUMBER_MASK)


def lag_bin(lag):
    if lag < 1 or lag > MAX_LAG:
        return None
    m = lag - 1
    if m < 8:
        return m
    level = m.bit_length() - 3
    return 4 * level + (m >> level)


def is_older(stamp, other):
    return 1 <= (other - stamp) % STAMP_MODULUS < STAMP_HALF


def period_frames(period_register):
    frames = period_register & PERIOD_MASK
    if frames == 0:
        return PERIOD_ZERO_FRAMES
    return frames


def signed_center(register):
    value = register & ((1 << CENTER_BITS) - 1)
    if value >= 1 << (CENTER_BITS - 1):
        value -= 1 << CENTER_BITS
    return value


def squared_radius(pixel, center_x, center_y):
    column = pixel % COLUMNS
    row = pixel // COLUMNS
    x = 4 * column + 2
    y = 4 * row + 2
    return (x - center_x) ** 2 + (y - center_y) ** 2


class Registers:

    def __init__(self, center_x=0, center_y=0, period=1, thresholds=None):
        if thresholds is None:
            thresholds = [0] * THRESHOLDS
        if len(thresholds) != THRESHOLDS:
            raise ValueError("expected %d thresholds, got %d" % (THRESHOLDS, len(thresholds)))
        self.center_x = center_x & ((1 << CENTER_BITS) - 1)
        self.center_y = center_y & ((1 << CENTER_BITS) - 1)
        self.period = period & PERIOD_MASK
        self.thresholds = [value & RADIUS_MASK for value in thresholds]

    @classmethod
    def from_words(cls, words):
        if len(words) != REGISTER_WORDS:
            raise ValueError("expected %d register words, got %d" % (REGISTER_WORDS, len(words)))
        return cls(words[0], words[1], words[2], list(words[3:]))

    def words(self):
        return [self.center_x, self.center_y, self.period] + list(self.thresholds)

    def ring(self, pixel):
        radius = squared_radius(pixel, signed_center(self.center_x), signed_center(self.center_y))
        return sum(1 for threshold in self.thresholds if radius >= threshold)

    def ring_table(self):
        return [self.ring(pixel) for pixel in range(PIXELS)]


class PeriodCounter:

    def __init__(self, period_register):
        self.length = period_frames(period_register)
        self.count = 0

    def frame_end(self):
        self.count += 1
        if self.count == self.length:
            self.count = 0
            return True
        return False


def next_frame(words, position):
    while position < len(words):
        end_of_frame = decode(words[position])[3]
        position += 1
        if end_of_frame:
            return position
    return None


def align(streams):
    # Drop each stream's first frame, which may be partial
    positions = []
    for words in streams:
        position = next_frame(words, 0)
        if position is None:
            return None
        positions.append(position)

    # Drop frames from streams that are behind the newest head
    while True:
        if any(position >= len(words) for position, words in zip(positions, streams)):
            return None
        heads = [decode(words[position])[0] for position, words in zip(positions, streams)]
        if len(set(heads)) == 1:
            return positions
        newest = set(head for head in heads if not any(is_older(head, other) for other in heads))
        if len(newest) != 1:
            raise ValueError("stream heads %s have no single newest stamp" % heads)
        newest = newest.pop()
        behind = [index for index, head in enumerate(heads) if is_older(head, newest)]
        if not behind:
            raise ValueError("stream heads %s cannot be aligned" % heads)
        for index in behind:
            positions[index] = next_frame(streams[index], positions[index])
            if positions[index] is None:
                return None


def read_stream_frame(words, position, index):
    events = []
    while position < len(words):
        stamp, pixel, count, end_of_frame = decode(words[position])
        position += 1
        if count > 0:
            if events and pixel < events[-1][0]:
                raise ValueError("stream %d word %d: pixel %d after pixel %d" % (index, position - 1, pixel, events[-1][0]))
            events.append((pixel, count, stamp))
        if end_of_frame:
            return stamp, events, position
    return None


def merged_frames(streams, positions):
    positions = list(positions)
    while True:
        # Collect one frame from every stream
        stamps = []
        per_stream = []
        for index, words in enumerate(streams):
            frame = read_stream_frame(words, positions[index], index)
            if frame is None:
                return
            stamp, events, positions[index] = frame
            stamps.append(stamp)
            per_stream.append(events)
        if len(set(stamps)) != 1:
            raise ValueError("streams end a frame with different stamps %s" % stamps)
        stamp = stamps[0]
        for index, events in enumerate(per_stream):
            for event in events:
                if event[2] != stamp:
                    raise ValueError("stream %d carries stamp %d in frame %d" % (index, event[2], stamp))

        # Merge by pixel, ties in stream order
        heads = [0] * STREAMS
        merged = []
        while True:
            best = None
            for index in range(STREAMS):
                if heads[index] < len(per_stream[index]):
                    pixel = per_stream[index][heads[index]][0]
                    if best is None or pixel < best[0]:
                        best = (pixel, index)
            if best is None:
                break
            pixel, index = best
            count = per_stream[index][heads[index]][1]
            merged.append((pixel, count, index))
            heads[index] += 1
        yield stamp, merged


class Correlator:

    def __init__(self):
        self.history = {}
        self.updates = [[0] * BINS for _ in range(RINGS)]
        self.ring_events = [0] * RINGS
        self.same_frame_entries = 0
        self.distant_entries = 0
        self.clear_sums()

    def clear_sums(self):
        self.accumulators = [[0] * BINS for _ in range(RINGS)]
        self.intensity = [0] * RINGS

    def event(self, frame, pixel, count, ring):
        self.ring_events[ring] += 1
        self.intensity[ring] = (self.intensity[ring] + count) & ACCUM_MASK

        # Correlate with the kept entries
        entries = self.history.get(pixel, [])
        for entry_frame, entry_count in entries:
            lag = frame - entry_frame
            bin_index = lag_bin(lag)
            if bin_index is None:
                if lag == 0:
                    self.same_frame_entries += 1
                else:
                    self.distant_entries += 1
                continue
            sums = self.accumulators[ring]
            sums[bin_index] = (sums[bin_index] + count * entry_count) & ACCUM_MASK
            self.updates[ring][bin_index] += 1

        # Shift the event in, newest first
        self.history[pixel] = [(frame, count)] + entries[:HISTORY_DEPTH - 1]

    def packet(self, period_number=0, set_number=0):
        beats = [(0, header(period_number, set_number))]
        for beat in range(2 * HALF_BEATS):
            ring = beat // 16
            low = self.accumulators[ring][2 * (beat % 16)]
            high = self.accumulators[ring][2 * (beat % 16) + 1]
            beats.append((0, (high << 32) | low))
        for beat in range(INTENSITY_BEATS):
            low = self.intensity[2 * beat]
            high = self.intensity[2 * beat + 1]
            last = 1 if beat == INTENSITY_BEATS - 1 else 0
            beats.append((last, (high << 32) | low))
        self.clear_sums()
        return beats


def run(streams, registers, commits=None, correlator=None):
    """Return the result packets of every complete period.

    commits maps a period index to the Registers committed while that period
    runs; the set applies from the next period on and counts as one more set.
    """
    if len(streams) != STREAMS:
        raise ValueError("expected %d streams" % STREAMS)
    if correlator is None:
        correlator = Correlator()
    pending = dict(commits or {})
    packets = []

    positions = align(streams)
    if positions is None:
        return packets

    rings = registers.ring_table()
    counter = PeriodCounter(registers.period)
    set_number = 0
    frame_number = None
    previous_stamp = None
    for stamp, events in merged_frames(streams, positions):
        # Unwrap the stamp along the merged frame sequence
        if frame_number is None:
            frame_number = stamp
        else:
            frame_number += (stamp - previous_stamp) % STAMP_MODULUS
        previous_stamp = stamp

        for pixel, count, _ in events:
            correlator.event(frame_number, pixel, count, rings[pixel])

        # Read out at the period marker and apply a held commit
        if counter.frame_end():
            packets.append(correlator.packet(len(packets), set_number))
            committed = pending.pop(len(packets) - 1, None)
            if committed is not None:
                rings = committed.ring_table()
                counter = PeriodCounter(committed.period)
                set_number += 1
    return packets


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError("%s:%d: expected %d hex digits, got %r" % (path, number, digits, text))
            values.append(int(text, 16))
    return values


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def beat_lines(packets):
    return ["%d%016x" % (last, data) for packet in packets for last, data in packet]


def read_case(directory):
    streams = [read_hex(os.path.join(directory, "stream%d.hex" % index), 8) for index in range(STREAMS)]
    registers = Registers.from_words(read_hex(os.path.join(directory, "config.hex"), 8))
    return streams, registers


def read_expected(directory):
    beats = []
    for value in read_hex(os.path.join(directory, "expected.hex"), 17):
        last = value >> 64
        if last > 1:
            raise ValueError("%s: tlast digit %d is not 0 or 1" % (directory, last))
        beats.append((last, value & ((1 << 64) - 1)))
    return beats


def parse_commit(text):
    period, _, path = text.partition(":")
    if not period.isdigit() or not path:
        raise argparse.ArgumentTypeError("expected PERIOD:CONFIG, got %r" % text)
    return int(period), Registers.from_words(read_hex(path, 8))


def main(arguments=None):
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--commit PERIOD:CONFIG] [--check | --output FILE] CASE",
        description="Compute the result beats of mtc_top for the streams and registers of a case directory.")
    parser.add_argument("case", metavar="CASE", help="directory with stream0.hex .. stream3.hex and config.hex")
    parser.add_argument("--commit", action="append", type=parse_commit, default=[], metavar="PERIOD:CONFIG",
                        help="registers committed during period PERIOD (0-based), applied from the next period")
    parser.add_argument("--check", action="store_true", help="compare with CASE/expected.hex instead of printing")
    parser.add_argument("--output", help="write the beats to this file instead of standard output")
    options = parser.parse_args(arguments)

    streams, registers = read_case(options.case)
    for index, words in enumerate(streams):
        print("stream%d: %d words" % (index, len(words)), file=sys.stderr)
    packets = run(streams, registers, dict(options.commit))
    lines = beat_lines(packets)
    print("model: %d periods, %d beats" % (len(packets), len(lines)), file=sys.stderr)

    if options.check:
        expected = beat_lines([read_expected(options.case)])
        if len(expected) != len(lines):
            print("FAIL: expected.hex has %d beats, the model gives %d" % (len(expected), len(lines)), file=sys.stderr)
            return 1
        for beat, (want, have) in enumerate(zip(expected, lines)):
            if want != have:
                print("FAIL: beat %d expected %s, model %s" % (beat, want, have), file=sys.stderr)
                return 1
        print("PASS: %d beats match" % len(lines), file=sys.stderr)
        return 0

    if options.output:
        write_lines(options.output, lines)
    else:
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
