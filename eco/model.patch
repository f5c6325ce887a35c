--- a/model/percale_model.py
+++ b/model/percale_model.py
@@ -30,6 +30,11 @@
 SYNC_BODY = (0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1)
 SYMBOL = {0: (0, 0, 1), 1: (0, 1, 0)}
 
+# Register fields
+REVISION = 0x12
+CTRL_RECORD = 0x1
+CTRL_MARK_POLARITY = 0x2
+
 
 # GF(256) tables, polynomial 0x11D
 GF_EXP = [0] * 512
@@ -559,19 +564,24 @@
         self.rds = rds_trace(self.levels)
         self.peak_rds = max(abs(value) for value in self.rds)
 
-    def cycles(self):
+    def cycles(self, polarity=0):
         result = []
         for c in range(len(self.levels) // 12):
             word = 0
             for t in range(12):
-                word = (word << 1) | self.levels[12 * c + t]
+                word = (word << 1) | (self.levels[12 * c + t] ^ polarity)
             result.append((word, 1 if c % FRAME_CYCLES == 0 and c < FRAME_CYCLES * len(self.frames) else 0))
         return result
 
 
-def modulate(frames, decision="incremental"):
+def modulate(frames, decision="incremental", polarity=0):
     """List of (chan_bits, chan_frame) for every output cycle of one recording."""
-    return Recording(frames, decision).cycles()
+    return Recording(frames, decision).cycles(polarity)
+
+
+def ctrl_read(written):
+    """CTRL as read back after a write of the given word."""
+    return written & (CTRL_MARK_POLARITY | CTRL_RECORD)
 
 
 def recording_frames(clusters):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -490,6 +490,25 @@
     expect(all(0 <= bits < 4096 for bits, _ in cycles), "chan_bits width")
 
 
+@test
+def mark_polarity():
+    frames = model.recording_frames([model.cluster_frames(model.random_cluster(6))])[:3]
+    recording = model.Recording(frames)
+    plain = recording.cycles()
+    expect(recording.cycles(0) == plain and model.modulate(frames, polarity=0) == plain, "polarity 0 changes the output")
+
+    # Every word is complemented, the closing cycle included, and chan_frame is kept
+    inverted = model.modulate(frames, polarity=1)
+    expect(len(inverted) == len(plain), "cycle count %d" % len(inverted))
+    for c, ((bits, marker), (plain_bits, plain_marker)) in enumerate(zip(inverted, plain)):
+        expect(bits == plain_bits ^ 0xFFF, "cycle %d: %03x is not the complement of %03x" % (c, bits, plain_bits))
+        expect(marker == plain_marker, "cycle %d: chan_frame changed" % c)
+
+    # CTRL keeps the two fields and drops the rest
+    expect(model.ctrl_read(0xFFFFFFFF) == 0x3 and model.ctrl_read(0x2) == 0x2, "CTRL readback")
+    print("  %d cycles complemented at polarity 1, chan_frame unchanged" % len(inverted))
+
+
 # Committed vectors
 def read_hex(name, width):
     path = os.path.join(CASES, name)
