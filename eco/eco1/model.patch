--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -305,6 +305,8 @@
         "",
         "Every stream begins with one frame that the alignment drops. In ``wrap``, stream 3 begins one",
         "frame earlier than the others, so the second alignment step drops one more frame there.",
+        "Each packet of 265 beats begins with its header beat. The configuration is committed once, before",
+        "traffic, so the headers carry the period numbers 0, 1, 2 and so on, with set number 0.",
         "",
         "========  ======  ======  =======  =======  =======  =======  =======  =====",
         "Case      PERIOD  Frames  Periods  Stream0  Stream1  Stream2  Stream3  Beats",
--- a/model/mtc_model.py
+++ b/model/mtc_model.py
@@ -33,9 +33,11 @@
 REGISTER_WORDS = 3 + THRESHOLDS
 
 # Result packet
-PACKET_BEATS = 264
+HEADER_BEATS = 1
 HALF_BEATS = 128
 INTENSITY_BEATS = 8
+PACKET_BEATS = HEADER_BEATS + 2 * HALF_BEATS + INTENSITY_BEATS
+NUMBER_MASK = 0xFFFF
 
 
 def decode(word):
@@ -55,6 +57,10 @@
     return word
 
 
+def header(period_number, set_number):
+    return ((set_number & NUMBER_MASK) << 16) | (period_number & NUMBER_MASK)
+
+
 def lag_bin(lag):
     if lag < 1 or lag > MAX_LAG:
         return None
@@ -262,8 +268,8 @@
         # Shift the event in, newest first
         self.history[pixel] = [(frame, count)] + entries[:HISTORY_DEPTH - 1]
 
-    def packet(self):
-        beats = []
+    def packet(self, period_number=0, set_number=0):
+        beats = [(0, header(period_number, set_number))]
         for beat in range(2 * HALF_BEATS):
             ring = beat // 16
             low = self.accumulators[ring][2 * (beat % 16)]
@@ -282,7 +288,7 @@
     """Return the result packets of every complete period.
 
     commits maps a period index to the Registers committed while that period
-    runs; the set applies from the next period on.
+    runs; the set applies from the next period on and counts as one more set.
     """
     if len(streams) != STREAMS:
         raise ValueError("expected %d streams" % STREAMS)
@@ -297,6 +303,7 @@
 
     rings = registers.ring_table()
     counter = PeriodCounter(registers.period)
+    set_number = 0
     frame_number = None
     previous_stamp = None
     for stamp, events in merged_frames(streams, positions):
@@ -312,11 +319,12 @@
 
         # Read out at the period marker and apply a held commit
         if counter.frame_end():
-            packets.append(correlator.packet())
+            packets.append(correlator.packet(len(packets), set_number))
             committed = pending.pop(len(packets) - 1, None)
             if committed is not None:
                 rings = committed.ring_table()
                 counter = PeriodCounter(committed.period)
+                set_number += 1
     return packets
 
 
--- a/model/test_mtc_model.py
+++ b/model/test_mtc_model.py
@@ -50,20 +50,30 @@
 
 
 def unpack(packet):
-    # Split a packet into accumulators by ring and bin, and intensities
+    # Split a packet into accumulators by ring and bin, and intensities, after the header
+    assert len(packet) == model.PACKET_BEATS, len(packet)
+    sums = packet[model.HEADER_BEATS:]
     accumulators = [[None] * model.BINS for _ in range(model.RINGS)]
     for beat in range(256):
-        data = packet[beat][1]
+        data = sums[beat][1]
         ring = beat // 16
         accumulators[ring][2 * (beat % 16)] = data & model.ACCUM_MASK
         accumulators[ring][2 * (beat % 16) + 1] = data >> 32
     intensity = []
     for beat in range(256, 264):
-        data = packet[beat][1]
+        data = sums[beat][1]
         intensity += [data & model.ACCUM_MASK, data >> 32]
     return accumulators, intensity
 
 
+def header_numbers(packet):
+    # Period number and configuration set number of a packet
+    last, data = packet[0]
+    assert last == 0, "tlast on the header"
+    assert data >> 32 == 0, "header bits 63:32 are 0x%x" % (data >> 32)
+    return data & 0xFFFF, (data >> 16) & 0xFFFF
+
+
 def test_bin_edges():
     expected = {1: 0, 2: 1, 8: 7, 9: 8, 10: 8, 11: 9, 16: 11, 17: 12, 24: 13, 25: 14, 32: 15,
                 33: 16, 48: 17, 64: 19, 65: 20, 128: 23, 129: 24, 256: 27, 257: 28, 511: 31, 512: 31}
@@ -268,17 +278,40 @@
         for bin_index in range(model.BINS):
             correlator.accumulators[ring][bin_index] = ring * 100 + bin_index
         correlator.intensity[ring] = 5000 + ring
-    packet = correlator.packet()
-    assert len(packet) == 264, len(packet)
-    assert [beat for beat, (last, _) in enumerate(packet) if last] == [263]
-    assert packet[0][1] == (1 << 32) | 0
-    assert packet[17][1] == (103 << 32) | 102
-    assert packet[127][1] == (731 << 32) | 730
-    assert packet[128][1] == (801 << 32) | 800
-    assert packet[255][1] == (1531 << 32) | 1530
-    assert packet[256][1] == (5001 << 32) | 5000
-    assert packet[263][1] == (5015 << 32) | 5014
-    assert correlator.packet()[17][1] == 0, "sums were not cleared"
+    packet = correlator.packet(7, 3)
+    assert len(packet) == 265, len(packet)
+    assert [beat for beat, (last, _) in enumerate(packet) if last] == [264]
+    assert packet[0][1] == (3 << 16) | 7
+    assert packet[1][1] == (1 << 32) | 0
+    assert packet[18][1] == (103 << 32) | 102
+    assert packet[128][1] == (731 << 32) | 730
+    assert packet[129][1] == (801 << 32) | 800
+    assert packet[256][1] == (1531 << 32) | 1530
+    assert packet[257][1] == (5001 << 32) | 5000
+    assert packet[264][1] == (5015 << 32) | 5014
+    assert correlator.packet()[18][1] == 0, "sums were not cleared"
+
+
+def test_header_fields_wrap():
+    assert model.header(0, 0) == 0
+    assert model.header(0x1234, 0xABCD) == 0xABCD1234
+    assert model.header(65535, 65535) == 0xFFFFFFFF
+    assert model.header(65536, 65537) == 0x00010000
+    correlator = model.Correlator()
+    assert header_numbers(correlator.packet(65535, 2)) == (65535, 2)
+    assert header_numbers(correlator.packet(65536, 65536)) == (0, 0)
+
+
+def test_header_counts_periods_and_commits():
+    # Periods 0 to 5; commits in periods 1 and 2 each count once, from the next period on
+    frames_by_stream = [[[(0, 1)] for _ in range(6)]] + [[[] for _ in range(6)] for _ in range(3)]
+    streams, registers = case(frames_by_stream, period=1)
+    later = model.Registers(period=1, thresholds=[1 << 23] * 15)
+    packets = model.run(streams, registers, {1: later, 2: registers})
+    assert len(packets) == 6, len(packets)
+    numbers = [header_numbers(packet) for packet in packets]
+    assert numbers == [(0, 0), (1, 0), (2, 1), (3, 2), (4, 2), (5, 2)], numbers
+    assert [unpack(packet)[1][15] for packet in packets] == [1, 1, 0, 1, 1, 1]
 
 
 def test_sums_wrap():
