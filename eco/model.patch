Model of ECO 1: the corrected-bit count in the status beat, and its unit tests.
Applied by make to a copy of the release sources, with patch -p1.

diff -ruN a/model/stream.py b/model/stream.py
--- a/model/stream.py
+++ b/model/stream.py
@@ -61,7 +61,12 @@
     return iterations, weights
 
 
-def status_word(default_cfg, iterations, dropped, rows_ok, cols_ok, frame):
+def corrected_bits(llrs, out_bits):
+    return sum(bit != llr[0] for llr_row, bit_row in zip(llrs, out_bits) for llr, bit in zip(llr_row, bit_row))
+
+
+# corrected is sent from release 1.1 on, and release 1.0 sends 0 in its bits
+def status_word(default_cfg, iterations, dropped, rows_ok, cols_ok, frame, corrected):
     return (
         (int(default_cfg) << 1)
         | (iterations << 2)
@@ -69,6 +74,7 @@
         | (rows_ok << 16)
         | (cols_ok << 24)
         | ((frame & 0xFFFF) << 32)
+        | (corrected << 48)
     )
 
 
@@ -81,6 +87,7 @@
         "rows_ok": (word >> 16) & 0xFF,
         "cols_ok": (word >> 24) & 0xFF,
         "frame": (word >> 32) & 0xFFFF,
+        "corrected": (word >> 48) & 0x7FFF,
     }
 
 
@@ -113,9 +120,11 @@
         # a frame ends only at llr_last
         if count == FRAME_BEATS:
             iterations, weights, default_cfg = frame_config
-            out_bits, rows_ok, cols_ok = decode_frame(llrs_from_beats(words), iterations, weights)
+            llrs = llrs_from_beats(words)
+            out_bits, rows_ok, cols_ok = decode_frame(llrs, iterations, weights)
             output.extend(output_beats(out_bits))
-            status = status_word(default_cfg, iterations, frame_dropped, rows_ok, cols_ok, frame_number)
+            corrected = corrected_bits(llrs, out_bits)
+            status = status_word(default_cfg, iterations, frame_dropped, rows_ok, cols_ok, frame_number, corrected)
             output.append((1, status))
             frame_number += 1
             dropped = 0
diff -ruN a/model/tests/test_stream.py b/model/tests/test_stream.py
--- a/model/tests/test_stream.py
+++ b/model/tests/test_stream.py
@@ -1,6 +1,19 @@
+import random
 import unittest
 
-from model import MARKER_BEAT, channel_llrs, config_word, decode_frame, llr_beats, status_fields, stream_model
+from model import (
+    MARKER_BEAT,
+    MINUS_ZERO,
+    channel_llrs,
+    clean_llrs,
+    config_word,
+    decode_frame,
+    flip_bits,
+    llr_beats,
+    status_fields,
+    stream_model,
+)
+from model.stream import status_word
 from model.tests.test_decoder import random_frame
 
 FRAME = random_frame(7)
@@ -66,6 +79,9 @@
 
         beats, rows_ok, cols_ok = expected_data(4, [4, 4, 4, 4])
         self.assertEqual(output[1:257], beats)
+        out_bits, _, _ = decode_frame(LLRS, 4, [4, 4, 4, 4])
+        corrected = sum(bit != sign for bits, llrs in zip(out_bits, LLRS) for bit, (sign, _) in zip(bits, llrs))
+        self.assertGreater(corrected, 0)
         status, word = output[257]
         self.assertEqual(status, 1)
         self.assertEqual(
@@ -78,9 +94,10 @@
                 "rows_ok": rows_ok,
                 "cols_ok": cols_ok,
                 "frame": 0,
+                "corrected": corrected,
             },
         )
-        self.assertEqual(word, 0b10 | 4 << 2 | rows_ok << 16 | cols_ok << 24)
+        self.assertEqual(word, 0b10 | 4 << 2 | rows_ok << 16 | cols_ok << 24 | corrected << 48)
 
     def test_short_and_long_frames_dropped(self):
         short = data_beats(WORDS[:10])
@@ -140,3 +157,46 @@
         fields = status_fields(frames[0][-1][1])
         self.assertEqual((fields["iterations"], fields["default_cfg"], fields["dropped"]), (1, 0, 1))
         self.assertEqual(frames[0][:-1], expected_data(1, [2, 0, 0, 0])[0])
+
+
+class CorrectedCountTest(unittest.TestCase):
+    def frame_status(self, llrs):
+        output = stream_model(data_beats(llr_beats(llrs)))
+        self.assertEqual(len(output), 258)
+        self.assertEqual(output[0], MARKER_BEAT)
+        return output, status_fields(output[-1][1])
+
+    def test_clean_frame(self):
+        _, fields = self.frame_status(clean_llrs(FRAME, 2))
+        self.assertEqual(fields["corrected"], 0)
+
+    def test_flips_in_distinct_rows_and_columns(self):
+        generator = random.Random(12)
+        clean_output, _ = self.frame_status(clean_llrs(FRAME, 2))
+        for count in (1, 37, 128):
+            with self.subTest(count=count):
+                positions = list(zip(generator.sample(range(128), count), generator.sample(range(128), count)))
+                output, fields = self.frame_status(flip_bits(clean_llrs(FRAME, 2), positions))
+                self.assertEqual(output[:-1], clean_output[:-1])
+                self.assertEqual((fields["corrected"], fields["rows_ok"], fields["cols_ok"]), (count, 128, 128))
+                self.assertEqual(output[-1][1] >> 63, 0)
+
+    def test_zero_magnitude_takes_the_sign(self):
+        generator = random.Random(13)
+        wrong = list(zip(generator.sample(range(128), 40), generator.sample(range(128), 40)))
+        right = generator.sample([(row, column) for row in range(128) for column in range(128)], 200)
+        llrs = clean_llrs(FRAME, 2)
+        for row, column in right:
+            llrs[row][column] = (FRAME[row][column], 0)
+        for row, column in wrong:
+            llrs[row][column] = (FRAME[row][column] ^ 1, 0)
+        self.assertIn(MINUS_ZERO, [llrs[row][column] for row, column in wrong])
+        self.assertIn(MINUS_ZERO, [llrs[row][column] for row, column in right])
+        _, fields = self.frame_status(llrs)
+        self.assertEqual(fields["corrected"], 40)
+
+    def test_field_bits(self):
+        self.assertEqual(status_word(0, 0, 0, 0, 0, 0, 16384), 1 << 62)
+        self.assertEqual(status_fields(1 << 63 | 0x7FFF << 48)["corrected"], 0x7FFF)
+        self.assertEqual(status_fields(MARKER_BEAT[1])["corrected"], 0)
+        self.assertEqual(MARKER_BEAT[1], 1)
