#!/usr/bin/env python3
# Cross-check case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtc_model as model

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
MAX_STREAM_WORDS = 20000
MAX_CASE_BYTES = 2 * 1024 * 1024


class Source:
    # Only random() is used, because its sequence for a given seed is stable across Python versions

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def below(self, limit):
        return int(self.generator.random() * limit)

    def chance(self, probability):
        return self.generator.random() < probability

    def count(self):
        return 1 + self.below(3)

    def pick(self, items):
        return items[self.below(len(items))]


class Traffic:

    def __init__(self, frame_count):
        self.frames = [[{} for _ in range(model.STREAMS)] for _ in range(frame_count)]

    def add(self, frame, stream, pixel, count):
        events = self.frames[frame][stream]
        if pixel in events:
            return False
        events[pixel] = count
        return True

    def hits(self):
        by_pixel = {}
        for frame, streams in enumerate(self.frames):
            for stream, events in enumerate(streams):
                for pixel in events:
                    by_pixel.setdefault(pixel, []).append((frame, stream))
        return by_pixel


def frame_words(stamp, events, source, noise, empty_pixel=0):
    # Encode one stream's frame, optionally with words the design must ignore
    pixels = sorted(events)
    words = []
    if not pixels:
        if noise and source.chance(0.5):
            empty_pixel = source.below(model.PIXELS)
        if noise and empty_pixel > 0 and source.chance(0.1):
            words.append(model.encode(stamp, source.below(empty_pixel), 0, False))
        words.append(model.encode(stamp, empty_pixel, 0, True))
    else:
        previous = -1
        for position, pixel in enumerate(pixels):
            if noise and pixel - previous > 1 and source.chance(0.03):
                words.append(model.encode(stamp, previous + 1 + source.below(pixel - previous - 1), 0, False))
            words.append(model.encode(stamp, pixel, events[pixel], position == len(pixels) - 1))
            previous = pixel
    if noise:
        words = [word | (1 + source.below(15)) << 28 if source.chance(0.02) else word for word in words]
    return words


def stream_words(traffic, stream, first_stamp, source, noise):
    words = []
    for offset, streams in enumerate(traffic.frames):
        stamp = (first_stamp + offset) % model.STAMP_MODULUS
        words += frame_words(stamp, streams[stream], source, noise)
    return words


def lead_words(first_stamp, pixels_by_stream, extra_frame_streams=()):
    # Give every stream a frame that the alignment drops, and the listed streams one more
    leads = []
    for stream, pixels in enumerate(pixels_by_stream):
        words = []
        if stream in extra_frame_streams:
            words.append(model.encode(first_stamp - 2, 0, 0, True))
        stamp = (first_stamp - 1) % model.STAMP_MODULUS
        if pixels:
            for position, pixel in enumerate(pixels):
                words.append(model.encode(stamp, pixel, 3, position == len(pixels) - 1))
        else:
            words.append(model.encode(stamp, 0, 0, True))
        leads.append(words)
    return leads


def quantile_thresholds(center_x, center_y):
    # Cut the tile into 16 rings of about equal pixel count, each edge on a real pixel radius
    radii = sorted(model.squared_radius(pixel, center_x, center_y) for pixel in range(model.PIXELS))
    return [radii[k * model.PIXELS // model.RINGS] for k in range(1, model.RINGS)]


def shuffled(items, source):
    items = list(items)
    for index in range(len(items) - 1, 0, -1):
        other = source.below(index + 1)
        items[index], items[other] = items[other], items[index]
    return items


def lag_range(bin_index):
    lags = [lag for lag in range(1, model.MAX_LAG + 1) if model.lag_bin(lag) == bin_index]
    return lags[0], lags[-1]


def mixed_case():
    source = Source(1)
    period = 200
    frame_count = 3 * period
    first_stamp = model.STAMP_MODULUS - 250
    traffic = Traffic(frame_count)

    # Center off the tile
    center_x = -150
    center_y = 181
    thresholds = shuffled(quantile_thresholds(center_x, center_y), source)
    registers = model.Registers(center_x & 0xFFF, center_y & 0xFFF, period, thresholds)

    # Empty frames and pixel pools
    empty = set(frame for frame in range(frame_count) if source.chance(0.06))
    pixels = shuffled(range(model.PIXELS), source)
    planted = pixels[:64]
    hot = pixels[64:88]
    background = pixels[88:]
    busy = [frame for frame in range(frame_count) if frame not in empty]
    busy_set = set(busy)

    # Plant pairs at both ends of every bin, and one pair just out of range
    lags = []
    for bin_index in range(model.BINS):
        low, high = lag_range(bin_index)
        lags += sorted(set((low, high)))
    lags.append(model.MAX_LAG + 1)
    for pixel, lag in zip(planted, lags):
        first = source.pick([frame for frame in busy if frame + lag in busy_set])
        traffic.add(first, source.below(model.STREAMS), pixel, source.count())
        traffic.add(first + lag, source.below(model.STREAMS), pixel, source.count())

    for frame in busy:
        # Add spread traffic
        for stream in range(model.STREAMS):
            for _ in range(source.below(4)):
                traffic.add(frame, stream, source.pick(background), source.count())

        # Add short-lag hits on the hot pixels
        for pixel in hot:
            if source.chance(0.25):
                traffic.add(frame, source.below(model.STREAMS), pixel, source.count())

        # Repeat a pixel in other streams of the same frame
        if source.chance(0.15):
            pixel = source.pick(hot + background)
            for stream in range(model.STREAMS):
                if source.chance(0.6):
                    traffic.add(frame, stream, pixel, source.count())

    streams = []
    leads = lead_words(first_stamp, [[17, 900, 1500], [2000, 2047], [], [64]])
    for stream in range(model.STREAMS):
        streams.append(leads[stream] + stream_words(traffic, stream, first_stamp, source, True))

    facts = {"frames": frame_count, "empty frames": len(empty)}
    return streams, registers, facts


def wrap_case():
    source = Source(2)
    first_stamp = 0
    center_x = 128
    center_y = 64
    thresholds = quantile_thresholds(center_x, center_y)

    # Silent pixels come back 16,384 + d frames after their last hit, so a stamp difference would alias to d
    silences = [0, 1, 2, 3, 7, 8, 9, 64, 100, 511, 512, 513]
    gaps = [512, 513, 8191, 8192, 8193, 15871, 15872, 15873]
    pixels = shuffled(range(model.PIXELS), source)
    every_second = pixels[0]
    silent = pixels[1:1 + len(silences)]
    gapped = pixels[13:13 + len(gaps)]
    across_zero = pixels[21]
    background = pixels[22:]

    hits = []
    for index, (pixel, silence) in enumerate(zip(silent, silences)):
        start = 10 + 3 * index
        hits += [(start, pixel), (start + 1, pixel), (start + 3, pixel), (start + 6, pixel)]
        comeback = start + 6 + model.STAMP_MODULUS + silence
        hits += [(comeback, pixel), (comeback + 4, pixel)]
    for index, (pixel, gap) in enumerate(zip(gapped, gaps)):
        start = 60 + index
        hits += [(start, pixel), (start + gap, pixel)]
    for frame in (16380, 16383, 16384, 16386):
        hits.append((frame, across_zero))

    # End the period a few frames after the last hit
    period = max(frame for frame, _ in hits) + 6
    registers = model.Registers(center_x, center_y, period, thresholds)
    traffic = Traffic(period)
    for frame, pixel in hits:
        traffic.add(frame, source.below(model.STREAMS), pixel, source.count())
    for frame in range(0, period, 2):
        traffic.add(frame, (frame // 2) % model.STREAMS, every_second, source.count())
    for frame in range(period):
        if source.chance(1 / 64):
            traffic.add(frame, source.below(model.STREAMS), source.pick(background), source.count())

    streams = []
    leads = lead_words(first_stamp, [[5], [], [300, 301], [2047]], extra_frame_streams=(3,))
    for stream in range(model.STREAMS):
        streams.append(leads[stream] + stream_words(traffic, stream, first_stamp, source, False))

    facts = {"frames": period, "aliasing pairs": aliasing_pairs(traffic)}
    return streams, registers, facts


def aliasing_pairs(traffic):
    # Count history pairs whose true lag is out of range but whose stamp difference is in range
    pairs = 0
    for frames in traffic.hits().values():
        frames = [frame for frame, _ in frames]
        for index, frame in enumerate(frames):
            for older in frames[max(0, index - model.HISTORY_DEPTH):index]:
                lag = frame - older
                if lag > model.MAX_LAG and model.lag_bin(lag % model.STAMP_MODULUS) is not None:
                    pairs += 1
    return pairs


def build(streams, registers):
    correlator = model.Correlator()
    packets = model.run(streams, registers, correlator=correlator)
    beats = [beat for packet in packets for beat in packet]
    files = {
        "stream%d.hex" % index: ["%08x" % word for word in words] for index, words in enumerate(streams)
    }
    files["config.hex"] = ["%08x" % word for word in registers.words()]
    files["expected.hex"] = model.beat_lines(packets)
    files["counts.hex"] = ["%08x" % len(words) for words in streams] + ["%08x" % len(beats)]
    return files, packets, correlator


def check_goals(name, streams, packets, correlator, facts, goals):
    failures = []
    bins_hit = [sum(correlator.updates[ring][bin_index] for ring in range(model.RINGS)) for bin_index in range(model.BINS)]
    if "periods" in goals and len(packets) != goals["periods"]:
        failures.append("%d periods, expected %d" % (len(packets), goals["periods"]))
    if goals.get("all bins") and 0 in bins_hit:
        failures.append("bins never hit: %s" % [b for b, hits in enumerate(bins_hit) if hits == 0])
    if goals.get("all rings") and 0 in correlator.ring_events:
        failures.append("rings without events: %s" % [r for r, hits in enumerate(correlator.ring_events) if hits == 0])
    if goals.get("same frame") and correlator.same_frame_entries == 0:
        failures.append("no pixel repeats within a frame")
    if goals.get("distant") and correlator.distant_entries == 0:
        failures.append("no entry beyond lag 512")
    if facts.get("empty frames", 1) == 0:
        failures.append("no empty frames")
    if "aliasing pairs" in goals and facts["aliasing pairs"] < goals["aliasing pairs"]:
        failures.append("%d aliasing pairs, expected at least %d" % (facts["aliasing pairs"], goals["aliasing pairs"]))
    longest = max(len(words) for words in streams)
    if longest > MAX_STREAM_WORDS:
        failures.append("a stream has %d words, limit %d" % (longest, MAX_STREAM_WORDS))
    for failure in failures:
        print("%s: goal missed: %s" % (name, failure))
    return not failures


def readme(summaries):
    lines = [
        "Cross-check cases",
        "=================",
        "",
        "These files are generated by ``model/make_cases.py`` from fixed seeds, and the expected",
        "beats come from the reference model ``model/mtc_model.py``. Do not edit them by hand.",
        "Regenerate them with ``python3 model/make_cases.py`` and confirm that the committed files",
        "are current with ``python3 model/make_cases.py --check``.",
        "",
        "Each case directory holds these files:",
        "",
        "==================  ===========================================================================",
        "File                Content",
        "==================  ===========================================================================",
        "``streamN.hex``     Words of event stream N in the order offered, one per line, 8 hex digits",
        "``config.hex``      CENTER_X, CENTER_Y, PERIOD, THRESHOLD1 to THRESHOLD15, committed before traffic",
        "``expected.hex``    One result beat per line: tlast digit, then 16 hex digits of ``res_tdata``",
        "``counts.hex``      Word counts of stream0 to stream3, then the number of expected beats",
        "==================  ===========================================================================",
        "",
        "Every stream begins with one frame that the alignment drops. In ``wrap``, stream 3 begins one",
        "frame earlier than the others, so the second alignment step drops one more frame there.",
        "Each packet of 265 beats begins with its header beat. The configuration is committed once, before",
        "traffic, so the headers carry the period numbers 0, 1, 2 and so on, with set number 0.",
        "",
        "========  ======  ======  =======  =======  =======  =======  =======  =====",
        "Case      PERIOD  Frames  Periods  Stream0  Stream1  Stream2  Stream3  Beats",
        "========  ======  ======  =======  =======  =======  =======  =======  =====",
    ]
    for name, registers, facts, streams, beats, packets in summaries:
        counts = "  ".join("%7d" % len(words) for words in streams)
        lines.append("%-8s  %6d  %6d  %7d  %s  %5d" % (name, registers.period, facts["frames"], packets, counts, beats))
    lines.append("========  ======  ======  =======  =======  =======  =======  =======  =====")
    lines += [
        "",
        "``mixed`` places the beam center off the tile (CENTER_X = -150, CENTER_Y = 181) with the",
        "thresholds in shuffled order, so that every ring holds pixels. Every bin is hit at both of its",
        "edges, some frames are empty, some pixels repeat across streams in one frame, and the stamps",
        "wrap from 16,383 to 0 in the second period. A few words carry nonzero bits 31:28 or are",
        "count-0 words without end of frame, and the no-photon words carry arbitrary pixel addresses.",
        "",
        "``wrap`` is one long period. Twelve pixels fall silent for 16,384 + d frames (d from 0 to 513)",
        "and are then hit twice more, so that a 14-bit stamp difference would give false short lags.",
        "Other pixels return after 512 to 15,873 frames, one pixel is hit in every second frame, and",
        "one is hit on both sides of the stamp wrap.",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--check] [--output DIRECTORY]",
        description="Write the cross-check cases for the testbench, with the expected beats of the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--output", default=CASES, help="case directory (default tests/cases)")
    options = parser.parse_args()

    cases = [
        ("mixed", mixed_case, {"periods": 3, "all bins": True, "all rings": True, "same frame": True, "distant": True}),
        ("wrap", wrap_case, {"periods": 1, "aliasing pairs": 40}),
    ]
    outputs = {}
    summaries = []
    ok = True
    for name, generate, goals in cases:
        print("%s: generating" % name)
        streams, registers, facts = generate()
        files, packets, correlator = build(streams, registers)
        beats = len(files["expected.hex"])
        words = sum(len(stream) for stream in streams)
        print("%s: %d frames, %d periods, %d words, %d beats" % (name, facts["frames"], len(packets), words, beats))
        ok &= check_goals(name, streams, packets, correlator, facts, goals)
        size = sum(len(line) + 1 for lines in files.values() for line in lines)
        if size > MAX_CASE_BYTES:
            print("%s: %d bytes, limit %d" % (name, size, MAX_CASE_BYTES))
            ok = False
        for file_name, lines in files.items():
            outputs[os.path.join(name, file_name)] = lines
        summaries.append((name, registers, facts, streams, beats, len(packets)))
    outputs["README.rst"] = readme(summaries)
    if not ok:
        print("FAIL: coverage goals missed, nothing written")
        return 1

    if options.check:
        stale = []
        for path, lines in sorted(outputs.items()):
            full = os.path.join(options.output, path)
            try:
                with open(full) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != "".join(line + "\n" for line in lines):
                stale.append(path)
        for path in stale:
            print("stale: %s" % path)
        print("%s: %d files checked, %d stale" % ("FAIL" if stale else "PASS", len(outputs), len(stale)))
        return 1 if stale else 0

    for path, lines in sorted(outputs.items()):
        full = os.path.join(options.output, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        model.write_lines(full, lines)
        print("wrote %s (%d lines)" % (full, len(lines)))

    # Read the files back through the model
    for name, _, _ in cases:
        directory = os.path.join(options.output, name)
        streams, registers = model.read_case(directory)
        beats = [beat for packet in model.run(streams, registers) for beat in packet]
        if beats != model.read_expected(directory):
            print("FAIL: %s does not read back" % directory)
            return 1
        print("%s: read back, %d beats match" % (name, len(beats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
