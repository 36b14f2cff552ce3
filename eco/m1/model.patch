diff --git a/model/goulburn_fmt_model.py b/model/goulburn_fmt_model.py
index 21a5ff3..13ff403 100644
--- a/model/goulburn_fmt_model.py
+++ b/model/goulburn_fmt_model.py
@@ -12,7 +12,7 @@ FRAMES_PER_EPOCH = 800
 EPOCHS_PER_SECOND = 75000      # the base grade, at 120 MHz
 HEADER_BEATS = 4
 CHANNEL_BEATS = 25
-FORMAT_VERSION = 1
+FORMAT_VERSION = 2
 FIFO_DEPTH = 8
 THRESH_RESET = 0x20
 COUNT_MASK = (1 << 26) - 1
@@ -25,6 +25,8 @@ FLAG_DROPPED = 0x04
 FLAG_BAD_BEAT = 0x08
 FLAG_TIME_LOADED = 0x10
 CARRIED_FLAGS = FLAG_MISSING | FLAG_RESYNC | FLAG_DROPPED
+FLAG_INVALID = 1 << 31
+INVALID_CAUSES = FLAG_MISSING | FLAG_BAD_BEAT
 
 # STATUS BITS
 STATUS_MISSING = 0x001
@@ -160,7 +162,7 @@ def header_beats(channels, seconds, number, sequence, station, flags, sets, user
         sequence & WORD_MASK,
         station & WORD_MASK,
         length | (channels << 16) | (FORMAT_VERSION << 24),
-        (flags & 0x1F) | ((sets & 0xFF) << 8),
+        (flags & 0x1F) | ((sets & 0xFF) << 8) | (FLAG_INVALID if flags & INVALID_CAUSES else 0),
         user & WORD_MASK,
         0,
     ]
diff --git a/model/selftest.py b/model/selftest.py
index 13cd931..0fa4b43 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -7,8 +7,9 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 import goulburn_fmt_model as model  # noqa: E402
 from goulburn_fmt_model import (  # noqa: E402
-    ADDR_CTRL, ADDR_EPOCH_LOAD, ADDR_EVENTS0, ADDR_EVENTS1, ADDR_SEC_LOAD, ADDR_STATUS, CTRL_ENABLE,
-    CTRL_TIME_LOAD, FLAG_DROPPED, FLAG_MISSING, FLAG_RESYNC, FLAG_TIME_LOADED, ModelRefusal, Operation, Pins,
+    ADDR_CTRL, ADDR_EPOCH_LOAD, ADDR_EVENTS0, ADDR_EVENTS1, ADDR_ID, ADDR_SEC_LOAD, ADDR_STATUS, CTRL_ENABLE,
+    CTRL_TIME_LOAD, FLAG_DROPPED, FLAG_INVALID, FLAG_MISSING, FLAG_RESYNC, FLAG_TIME_LOADED, ModelRefusal,
+    Operation, Pins,
 )
 
 failures = []
@@ -60,22 +61,30 @@ check('word 2k+1 in bits 63:32', word == 1 << 32, f'{word:x}')
 
 # HEADER
 beats = model.header_beats(16, 0x12345678, 74999, 5, 0xCAFEF00D, FLAG_MISSING | FLAG_TIME_LOADED, 0x103, 0x0BADBEEF)
-check('header beats', beats == [0x000124F7_12345678, 0xCAFEF00D_00000005, 0x00000311_01101920,
+check('header beats', beats == [0x000124F7_12345678, 0xCAFEF00D_00000005, 0x80000311_02101920,
                                 0x00000000_0BADBEEF], ' '.join(f'{beat:016x}' for beat in beats))
 beats = model.header_beats(12, 0, 0, 0, 0, 0, 0, 0)
-check('header word 4 at 12 channels', beats[2] == 0x010C12E0, f'{beats[2]:x}')
+check('header word 4 at 12 channels', beats[2] == 0x020C12E0, f'{beats[2]:x}')
+invalid = [model.header_beats(16, 0, 0, 0, 0, 1 << bit, 0, 0)[2] >> 63 for bit in range(5)]
+check('invalid flag from missing 1PPS and bad beat alone', invalid == [1, 0, 0, 1, 0], str(invalid))
+
+# ID
+ops = start_ops() + [Operation(200, 'READ', ADDR_ID)]
+result = model.GoulburnFmtModel(16, scenarios=0).run(stream(400, []), ops)
+check('ID reads version 2', result.ops[-1].expect == 0x210, f'{result.ops[-1].expect:x}')
 
 # S+1 ON A RESYNC
 # Time 74999 of second S is loaded and the first edge at 300 starts it, so the wrap frame starts at 1900.
 seconds = 0x7FFFFFFF
 # Early, epoch 74999 is abandoned. Late, it is sent and the wrap counts a missing second.
-loaded = (0, [seconds, 74999, 0, 0, 0x01101920, FLAG_TIME_LOADED, 0, 0])
+loaded = (0, [seconds, 74999, 0, 0, 0x02101920, FLAG_TIME_LOADED, 0, 0])
+late_flags = FLAG_INVALID | FLAG_MISSING | FLAG_RESYNC
 for name, rise, sequence, flags, before in (('one bank frame early', 1898, 1, FLAG_RESYNC, []),
-                                            ('one bank frame late', 1902, 2, FLAG_MISSING | FLAG_RESYNC, [loaded])):
+                                            ('one bank frame late', 1902, 2, late_flags, [loaded])):
     pins = stream(rise + 1600 + 1200, [300, rise])
     result = model.GoulburnFmtModel(16, scenarios=0).run(pins, start_ops(seconds, 74999))
     frames = [(frame.sequence, header(frame)) for frame in result.frames]
-    expected = before + [(sequence, [seconds + 1, 0, sequence, 0, 0x01101920, flags, 0, 0])]
+    expected = before + [(sequence, [seconds + 1, 0, sequence, 0, 0x02101920, flags, 0, 0])]
     check(f'edge {name} gives S+1', frames == expected, str(frames))
 
 # DROP
