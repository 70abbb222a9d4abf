diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-24 00:04:17.264516551 +0000
+++ b/model/selftest.py	2026-12-24 00:04:17.266769425 +0000
@@ -197,6 +197,67 @@
     return ok, f"seed 0 codes vary: {varying}, first codes {zero[:8]}"
 
 
+# RECEIVER ENABLE
+
+@check("channel_enable_register")
+def channel_enable_register(inject):
+    """CHANNEL_ENABLE resets to 0xF, a write clears the bits written as 0 and sets none, a core reset sets all."""
+    patch = contextlib.nullcontext()
+    if inject:
+        patch = mock.patch.object(sm.Config, "write", lambda self, name, value: setattr(self, name, value))
+    registers = sm.RegisterFile()
+    seen = [registers.read(0x0A)]
+    with patch:
+        for value in (0x0000000B, 0xFFFFFFFF, 0x00000006):
+            registers.write(0x0A, value)
+            seen.append(registers.read(0x0A))
+        registers.write(0x07, 0x30)
+    registers.core_reset()
+    seen.append(registers.read(0x0A))
+    ok = (seen == [0xF, 0xB, 0xB, 0x2, 0xF] and registers.read(0x00) == 0x534C5432
+          and registers.read(0x07) == 0x80 and registers.read(0x0B) == 0)
+    return ok, f"reads {[hex(v) for v in seen]}, ID 0x{registers.read(0x00):08x}"
+
+
+@check("receiver_left_out")
+def receiver_left_out(inject):
+    """ECO-1: a receiver left out adds to no sum and sets no mask bit, whether or not it sent its records."""
+    patch = contextlib.nullcontext()
+    if inject:
+        original = sm.combine_range_bin
+        patch = mock.patch.object(sm, "combine_range_bin", lambda records, range_bin, enabled=sm.ALL_CHANNELS:
+                                  original([r or [] for r in records], range_bin, sm.ALL_CHANNELS))
+    shared = sm.PeakRecord(0, 5, 7, 10000, 100)
+    alone = sm.PeakRecord(0, 9, 3, 10000, 100)
+    records = [[shared], [shared, alone], [shared], [shared]]
+    stopped = [records[0], None, records[2], records[3]]
+    with patch:
+        kept, _, _ = sm.detect_frame(records, sm.Config(channel_enable=0xD), 3)
+        silent, _, _ = sm.detect_frame(stopped, sm.Config(channel_enable=0xD), 3)
+        none, _, _ = sm.detect_frame(records, sm.Config(channel_enable=0x0), 3)
+    expected = [sm.detection_word(5, 7, 0xD, 1200), sm.trailer_word(3, 1)]
+    ok = kept == expected and silent == expected and none == [sm.trailer_word(3, 0)]
+    return ok, f"channel 1 left out gives {[f'{w:08x}' for w in kept]}, every receiver left out {len(none) - 1} detections"
+
+
+@check("snapshot_at_frame_start")
+def snapshot_at_frame_start(inject):
+    """A frame keeps the CHANNEL_ENABLE of its start, and a write after the start applies to the next frame."""
+    patch = contextlib.nullcontext()
+    if inject:
+        patch = mock.patch.object(sm.RegisterFile, "snapshot", lambda self: self.config)
+    records = [[sm.PeakRecord(0, 20, 12, 10000, 100)] for _ in range(4)]
+    registers = sm.RegisterFile()
+    with patch:
+        registers.write(0x0A, 0x7)
+        first = registers.snapshot()
+        registers.write(0x0A, 0x3)
+        second = registers.snapshot()
+    words = [sm.detect_frame(records, config, 0)[0][0] for config in (first, second)]
+    masks = [(w >> 16) & 15 for w in words]
+    return masks == [0x7, 0x3], f"channel masks of the two frames {[hex(m) for m in masks]}"
+
+
 def run(names, inject):
     failures = []
     for name in names:
diff -ruN a/model/slowtime_model.py b/model/slowtime_model.py
--- a/model/slowtime_model.py	2026-12-24 00:04:17.254715743 +0000
+++ b/model/slowtime_model.py	2026-12-24 00:04:17.256937799 +0000
@@ -16,10 +16,13 @@
 its peak interface sends them.
 
 process_frames() runs a sequence of frames with the code generator running on from frame to frame.
+RegisterFile holds the configuration registers as the host writes them, and its snapshot() is the
+Config of the frame that starts.
 process_channel() and detect_frame() return the intermediate values (store contents, shifts, floors,
 CLEAN passes, dropped count) for unit-level comparison.
 """
 
+import dataclasses
 import math
 import random
 from collections import namedtuple
@@ -31,6 +34,8 @@
 CHANNELS = 4
 RECORD_LIMIT = 255
 SUM_LIMIT = (1 << 18) - 1
+ALL_CHANNELS = (1 << CHANNELS) - 1
+ID_VALUE = 0x534C5432
 
 PeakRecord = namedtuple("PeakRecord", "end range_bin doppler mag floor")
 Target = namedtuple("Target", "range_bin doppler amplitude phase channels",
@@ -51,6 +56,7 @@
     clean_mult: int = 0x80
     clean_iterations: int = 16
     det_threshold: int = 0x0080
+    channel_enable: int = ALL_CHANNELS
 
     @classmethod
     def of(cls, value):
@@ -78,6 +84,58 @@
     def seed(self):
         return (self.code_seed & 0xFFFFFFFF) or 1
 
+    def enabled(self, channel):
+        return bool((self.channel_enable >> channel) & 1)
+
+    def write(self, name, value):
+        """A host write: CHANNEL_ENABLE can only clear bits, every other register stores the value."""
+        if name == "channel_enable":
+            value &= self.channel_enable & ALL_CHANNELS
+        setattr(self, name, value)
+
+
+# REGISTER FILE
+
+REGISTER_FIELDS = {
+    0x01: ("enable", 0x1),
+    0x02: ("chirp_period", 0xFFFF),
+    0x03: ("frame_gap", 0xFFFFFF),
+    0x04: ("code_seed", 0xFFFFFFFF),
+    0x05: ("floor_rank", 0x7F),
+    0x06: ("floor_min", 0x1FFFF),
+    0x07: ("clean_mult", 0xFF),
+    0x08: ("clean_iterations", 0x1F),
+    0x09: ("det_threshold", 0xFFFF),
+    0x0A: ("channel_enable", ALL_CHANNELS),
+}
+
+
+class RegisterFile:
+    """Configuration registers as the host reads and writes them; the status registers are not modelled."""
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.config = Config()
+
+    def write(self, address, value):
+        if address in REGISTER_FIELDS:
+            name, mask = REGISTER_FIELDS[address]
+            self.config.write(name, value & mask)
+
+    def read(self, address):
+        if address == 0x00:
+            return ID_VALUE
+        if address in REGISTER_FIELDS:
+            name, mask = REGISTER_FIELDS[address]
+            return getattr(self.config, name) & mask
+        return 0
+
+    def snapshot(self):
+        """The copy that the sequencer takes at a frame start; later writes do not reach it."""
+        return dataclasses.replace(self.config)
+
 
 # ARITHMETIC HELPERS
 
@@ -324,10 +382,14 @@
     return min(total >> 2, 65535)
 
 
-def combine_range_bin(records_by_channel, range_bin):
+def combine_range_bin(records_by_channel, range_bin, enabled=ALL_CHANNELS):
+    """Sums and masks of one range bin.  A channel whose bit of enabled is 0 counts as done and its
+    records are dropped, so it may have sent none (records None)."""
     sums = [0] * POINTS
     masks = [0] * POINTS
     for channel, records in enumerate(records_by_channel):
+        if not (enabled >> channel) & 1:
+            continue
         for record in records:
             if record.end or record.range_bin != range_bin:
                 continue
@@ -351,7 +413,7 @@
     limit = config.threshold() << 2
     detections = []
     for r in range(RANGE_BINS):
-        sums, masks = combine_range_bin(records_by_channel, r)
+        sums, masks = combine_range_bin(records_by_channel, r, config.channel_enable & ALL_CHANNELS)
         for k in range(POINTS):
             if masks[k] and sums[k] >= limit:
                 detections.append(detection_word(r, k, masks[k], amplitude_of(sums[k])))
@@ -361,9 +423,15 @@
 
 
 def process_frame(raw_cells_per_channel, codes, config, frame_number):
-    """One frame of all four channels; returns (det_data words ending with the trailer, records per channel)."""
+    """One frame of all four channels; returns (det_data words ending with the trailer, records per channel).
+    The cells of a channel that the snapshot leaves out may be None, and its records are then None."""
     config = Config.of(config)
-    records = [process_channel(raw_cells_per_channel[c], codes, config)[0] for c in range(CHANNELS)]
+    records = []
+    for c in range(CHANNELS):
+        if raw_cells_per_channel[c] is None and not config.enabled(c):
+            records.append(None)
+        else:
+            records.append(process_channel(raw_cells_per_channel[c], codes, config)[0])
     words, _, _ = detect_frame(records, config, frame_number)
     return words, records
 
