#!/usr/bin/env python3
# Reference model tests

import os
import shutil
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtc_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def stream_words(frames, first_stamp):
    # Build one stream from per-frame lists of (pixel, count)
    words = []
    for offset, events in enumerate(frames):
        stamp = (first_stamp + offset) % model.STAMP_MODULUS
        if not events:
            words.append(model.encode(stamp, 0, 0, True))
            continue
        for position, (pixel, count) in enumerate(events):
            words.append(model.encode(stamp, pixel, count, position == len(events) - 1))
    return words


def case(frames_by_stream, first_stamp=100, **registers):
    # Prefix every stream with one frame that the alignment drops
    streams = []
    for frames in frames_by_stream:
        streams.append(stream_words([[(5, 3)]] + frames, first_stamp - 1))
    return streams, model.Registers(**registers)


def one_pixel_sums(frames, pixel=64 + 1, frame_count=None, **registers):
    # Put the listed (frame, stream, count) hits of one pixel into a single period
    if frame_count is None:
        frame_count = max(frame for frame, _, _ in frames) + 1
    frames_by_stream = [[[] for _ in range(frame_count)] for _ in range(model.STREAMS)]
    for frame, stream, count in frames:
        frames_by_stream[stream][frame].append((pixel, count))
    registers.setdefault("period", frame_count)
    streams, settings = case(frames_by_stream, **registers)
    packets = model.run(streams, settings)
    assert len(packets) == 1, "expected one packet, got %d" % len(packets)
    return unpack(packets[0])


def unpack(packet):
    # Split a packet into accumulators by ring and bin, and intensities, after the header
    assert len(packet) == model.PACKET_BEATS, len(packet)
    sums = packet[model.HEADER_BEATS:]
    accumulators = [[None] * model.BINS for _ in range(model.RINGS)]
    for beat in range(256):
        data = sums[beat][1]
        ring = beat // 16
        accumulators[ring][2 * (beat % 16)] = data & model.ACCUM_MASK
        accumulators[ring][2 * (beat % 16) + 1] = data >> 32
    intensity = []
    for beat in range(256, 264):
        data = sums[beat][1]
        intensity += [data & model.ACCUM_MASK, data >> 32]
    return accumulators, intensity


def header_numbers(packet):
    # Period number and configuration set number of a packet
    last, data = packet[0]
    assert last == 0, "tlast on the header"
    assert data >> 32 == 0, "header bits 63:32 are 0x%x" % (data >> 32)
    return data & 0xFFFF, (data >> 16) & 0xFFFF


def test_bin_edges():
    expected = {1: 0, 2: 1, 8: 7, 9: 8, 10: 8, 11: 9, 16: 11, 17: 12, 24: 13, 25: 14, 32: 15,
                33: 16, 48: 17, 64: 19, 65: 20, 128: 23, 129: 24, 256: 27, 257: 28, 511: 31, 512: 31}
    for lag, bin_index in expected.items():
        assert model.lag_bin(lag) == bin_index, "lag %d gives bin %s" % (lag, model.lag_bin(lag))
    for lag in (0, 513, 16384, -1):
        assert model.lag_bin(lag) is None, "lag %d gives bin %s" % (lag, model.lag_bin(lag))


def test_bin_widths():
    widths = [0] * model.BINS
    for lag in range(1, model.MAX_LAG + 1):
        widths[model.lag_bin(lag)] += 1
    assert widths == [1] * 8 + [2] * 4 + [4] * 4 + [8] * 4 + [16] * 4 + [32] * 4 + [64] * 4, widths


def test_lags_fill_their_bins():
    # Place two hits the given lag apart
    for lag, bin_index in ((1, 0), (8, 7), (9, 8), (10, 8), (511, 31), (512, 31)):
        accumulators, _ = one_pixel_sums([(0, 0, 2), (lag, 1, 3)], period=lag + 1)
        ring = 15
        assert accumulators[ring][bin_index] == 6, "lag %d: bin %d holds %d" % (lag, bin_index, accumulators[ring][bin_index])
        assert sum(map(sum, accumulators)) == 6, "lag %d: extra updates" % lag


def test_lag_beyond_range_adds_nothing():
    accumulators, intensity = one_pixel_sums([(0, 0, 2), (513, 1, 3)])
    assert sum(map(sum, accumulators)) == 0, "lag 513 updated an accumulator"
    assert intensity[15] == 5, intensity


def test_same_frame_adds_nothing():
    accumulators, intensity = one_pixel_sums([(0, 0, 2), (0, 2, 3)])
    assert sum(map(sum, accumulators)) == 0, "lag 0 updated an accumulator"
    assert intensity[15] == 5, intensity


def test_stamp_wrap_with_silent_pixel():
    # Pixel hit at frames 0 and 2, silent, then hit 16,387 and 16,389 frames after the first hit
    hits = [(0, 0, 1), (2, 0, 1), (16387, 1, 2), (16389, 2, 3)]
    accumulators, _ = one_pixel_sums(hits, first_stamp=16380)
    ring = accumulators[15]
    assert ring[1] == 1 + 6, "lag 2 sums %d, expected 7" % ring[1]
    assert sum(ring) == 7, "aliased lags added %d" % (sum(ring) - 7)


def test_stamp_unwrap_across_zero():
    # Lags that span the stamp wrap are counted normally
    accumulators, _ = one_pixel_sums([(0, 0, 1), (3, 0, 2)], first_stamp=16382)
    assert accumulators[15][2] == 2, accumulators[15]


def test_history_keeps_four():
    # The fifth older hit has dropped out of the history
    hits = [(frame, 0, 1) for frame in range(5)] + [(5, 0, 3)]
    accumulators, _ = one_pixel_sums(hits)
    ring = accumulators[15]
    expected = [4 + 3, 3 + 3, 2 + 3, 1 + 3, 0, 0, 0, 0]
    assert ring[:8] == expected, ring[:8]


def test_merge_order():
    frames_by_stream = [
        [[(10, 1), (40, 1)]],
        [[(20, 1), (30, 1)]],
        [[(10, 1), (25, 1)]],
        [[]],
    ]
    streams, _ = case(frames_by_stream)
    positions = model.align(streams)
    frames = list(model.merged_frames(streams, positions))
    assert len(frames) == 1, len(frames)
    order = [(pixel, stream) for pixel, _, stream in frames[0][1]]
    assert order == [(10, 0), (10, 2), (20, 1), (25, 2), (30, 1), (40, 0)], order


def test_merge_ties_by_stream():
    # Frame 0 puts counts 3, 1, 1, 1 on one pixel in streams 0 to 3. In frame 1 the
    # stream 0 hit pushes out the oldest entry, which is the one from stream 0.
    hits = [(0, 0, 3), (0, 1, 1), (0, 2, 1), (0, 3, 1), (1, 0, 1), (1, 1, 1)]
    accumulators, _ = one_pixel_sums(hits)
    assert accumulators[15][0] == (3 + 1 + 1 + 1) + (1 + 1 + 1), accumulators[15][0]


def test_alignment_one_frame_apart():
    # After a restart, stream 3 starts one frame later than the others, across the stamp wrap
    streams = []
    for index in range(model.STREAMS):
        first = 16382 if index < 3 else 16383
        frames = [[(7, 1)], [(7, 1)], [(8 + index, 2)], [(9 + index, 1)]]
        if index == 3:
            frames = frames[1:]
        streams.append(stream_words(frames, first))
    positions = model.align(streams)
    heads = [model.decode(streams[index][position])[0] for index, position in enumerate(positions)]
    assert heads == [0] * 4, heads
    packets = model.run(streams, model.Registers(period=2))
    assert len(packets) == 1, len(packets)
    _, intensity = unpack(packets[0])
    assert intensity[15] == 4 * 2 + 4 * 1, "frames before the alignment were counted: %s" % intensity


def test_alignment_drops_first_frame():
    streams = [stream_words([[(3, 3)], [(4, 1)]], 50) for _ in range(model.STREAMS)]
    packets = model.run(streams, model.Registers(period=1))
    _, intensity = unpack(packets[0])
    assert intensity[15] == 4, intensity


def test_no_photon_and_empty_words():
    # Pixel 12 is hit in frames 0 to 3 and carried by count-0 words in frame 4. The hit
    # in frame 5 must still see all four entries, and bits 31:28 must not matter.
    stamp = 200
    words = [model.encode(stamp - 1, 0, 0, True)]
    for offset in range(4):
        words.append(model.encode(stamp + offset, 12, 1, True) | (offset + 1) << 28)
    words.append(model.encode(stamp + 4, 12, 0, False))
    words.append(model.encode(stamp + 4, 14, 0, True))
    words.append(model.encode(stamp + 5, 9, 0, False))
    words.append(model.encode(stamp + 5, 12, 2, False) | 0xF0000000)
    words.append(model.encode(stamp + 5, 13, 0, False))
    words.append(model.encode(stamp + 5, 14, 1, True))
    quiet = [model.encode(stamp - 1 + offset, 30, 0, True) for offset in range(7)]
    packets = model.run([words, quiet, quiet, quiet], model.Registers(period=6))
    assert len(packets) == 1, len(packets)
    accumulators, intensity = unpack(packets[0])
    assert intensity[15] == 4 + 2 + 1, intensity
    assert accumulators[15][:6] == [3, 2 + 2, 1 + 2, 2, 2, 0], accumulators[15][:6]


def test_hex_reader_rejects_bad_lines():
    directory = tempfile.mkdtemp()
    try:
        for text in ("0000000\n", "000000001\n", "0000000g\n", "00000000\n\n"):
            path = os.path.join(directory, "bad.hex")
            with open(path, "w") as handle:
                handle.write(text)
            try:
                model.read_hex(path, 8)
            except ValueError:
                continue
            raise AssertionError("accepted %r" % text)
        with open(path, "w") as handle:
            handle.write("0000000a\nFFFFFFFF\n")
        assert model.read_hex(path, 8) == [10, 0xFFFFFFFF]
    finally:
        shutil.rmtree(directory)


def test_ring_edges():
    pixel = 3 * 64 + 5
    radius = model.squared_radius(pixel, -6, 10)
    assert radius == (22 + 6) ** 2 + (14 - 10) ** 2, radius
    center_x = -6 & 0xFFF
    thresholds = [radius, radius + 1, radius - 1] + [1 << 23] * 12
    registers = model.Registers(center_x=center_x, center_y=10, thresholds=thresholds)
    assert registers.ring(pixel) == 2, registers.ring(pixel)
    assert registers.ring(pixel + 1) == 3, registers.ring(pixel + 1)


def test_ring_range_and_order():
    # Thresholds out of order, center off the tile at negative quarter pixels
    thresholds = [900 * k for k in (15, 1, 14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 9, 7, 8)]
    registers = model.Registers(center_x=-40 & 0xFFF, center_y=-8 & 0xFFF, thresholds=thresholds)
    rings = registers.ring_table()
    assert rings[0] == 2, rings[0]
    assert min(rings) >= 0 and max(rings) == 15, (min(rings), max(rings))
    radius = model.squared_radius(0, -40, -8)
    assert radius == 42 ** 2 + 10 ** 2, radius
    assert model.signed_center(0x800) == -2048 and model.signed_center(0x7FF) == 2047


def test_period_zero_is_65536():
    assert model.period_frames(0) == 65536
    assert model.period_frames(1) == 1
    assert model.period_frames(0xFFFF) == 65535
    assert model.period_frames(0x10003) == 3
    counter = model.PeriodCounter(0)
    ends = [frame for frame in range(1, 65537) if counter.frame_end()]
    assert ends == [65536], ends[:4]
    assert not counter.frame_end()


def test_period_zero_gives_no_early_packet():
    frames = [[[(1, 1)] for _ in range(40)] for _ in range(model.STREAMS)]
    streams, registers = case(frames, period=0)
    assert model.run(streams, registers) == []


def test_periods_split_frames():
    frames = [[[(1, 1)] for _ in range(7)] for _ in range(model.STREAMS)]
    streams, registers = case(frames, period=3)
    packets = model.run(streams, registers)
    assert len(packets) == 2, "expected 2 complete periods, got %d" % len(packets)
    _, intensity = unpack(packets[1])
    assert intensity[15] == 12, intensity


def test_packet_layout_and_tlast():
    correlator = model.Correlator()
    for ring in range(model.RINGS):
        for bin_index in range(model.BINS):
            correlator.accumulators[ring][bin_index] = ring * 100 + bin_index
        correlator.intensity[ring] = 5000 + ring
    packet = correlator.packet(7, 3)
    assert len(packet) == 265, len(packet)
    assert [beat for beat, (last, _) in enumerate(packet) if last] == [264]
    assert packet[0][1] == (3 << 16) | 7
    assert packet[1][1] == (1 << 32) | 0
    assert packet[18][1] == (103 << 32) | 102
    assert packet[128][1] == (731 << 32) | 730
    assert packet[129][1] == (801 << 32) | 800
    assert packet[256][1] == (1531 << 32) | 1530
    assert packet[257][1] == (5001 << 32) | 5000
    assert packet[264][1] == (5015 << 32) | 5014
    assert correlator.packet()[18][1] == 0, "sums were not cleared"


def test_header_fields_wrap():
    assert model.header(0, 0) == 0
    assert model.header(0x1234, 0xABCD) == 0xABCD1234
    assert model.header(65535, 65535) == 0xFFFFFFFF
    assert model.header(65536, 65537) == 0x00010000
    correlator = model.Correlator()
    assert header_numbers(correlator.packet(65535, 2)) == (65535, 2)
    assert header_numbers(correlator.packet(65536, 65536)) == (0, 0)


def test_header_counts_periods_and_commits():
    # Periods 0 to 5; commits in periods 1 and 2 each count once, from the next period on
    frames_by_stream = [[[(0, 1)] for _ in range(6)]] + [[[] for _ in range(6)] for _ in range(3)]
    streams, registers = case(frames_by_stream, period=1)
    later = model.Registers(period=1, thresholds=[1 << 23] * 15)
    packets = model.run(streams, registers, {1: later, 2: registers})
    assert len(packets) == 6, len(packets)
    numbers = [header_numbers(packet) for packet in packets]
    assert numbers == [(0, 0), (1, 0), (2, 1), (3, 2), (4, 2), (5, 2)], numbers
    assert [unpack(packet)[1][15] for packet in packets] == [1, 1, 0, 1, 1, 1]


def test_sums_wrap():
    correlator = model.Correlator()
    correlator.accumulators[3][0] = model.ACCUM_MASK
    correlator.intensity[3] = model.ACCUM_MASK - 1
    correlator.event(10, 7, 2, 3)
    correlator.event(11, 7, 3, 3)
    assert correlator.accumulators[3][0] == 5, correlator.accumulators[3][0]
    assert correlator.intensity[3] == 3, correlator.intensity[3]


def test_history_survives_period_end():
    frames_by_stream = [[[] for _ in range(4)] for _ in range(model.STREAMS)]
    frames_by_stream[0][1].append((65, 2))
    frames_by_stream[1][2].append((65, 3))
    streams, registers = case(frames_by_stream, period=2)
    packets = model.run(streams, registers)
    assert len(packets) == 2
    accumulators = unpack(packets[1])[0]
    assert accumulators[15][0] == 6, accumulators[15][0]


def test_commit_applies_next_period():
    frames_by_stream = [[[(0, 1)] for _ in range(6)]] + [[[] for _ in range(6)] for _ in range(3)]
    streams, registers = case(frames_by_stream, period=2)
    later = model.Registers(period=1, thresholds=[1 << 23] * 15)
    packets = model.run(streams, registers, {0: later})
    assert len(packets) == 5, len(packets)
    assert unpack(packets[0])[1][15] == 2
    assert unpack(packets[1])[1][0] == 1 and unpack(packets[1])[1][15] == 0


def test_committed_cases():
    # Every committed cross-check case matches the model; other checks keep their cases beside them
    names = sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "stream0.hex")))
    assert names, "no cases in %s" % CASES
    for name in names:
        directory = os.path.join(CASES, name)
        streams, registers = model.read_case(directory)
        beats = [beat for packet in model.run(streams, registers) for beat in packet]
        assert beats == model.read_expected(directory), "case %s differs from the model" % name
        counts = model.read_hex(os.path.join(directory, "counts.hex"), 8)
        assert counts == [len(words) for words in streams] + [len(beats)], "case %s: counts.hex is stale" % name


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
