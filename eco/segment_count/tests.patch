--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -387,6 +387,24 @@
     events.append(finish(rng, segments))
     events.append(ordinary())
     events.append(ordinary())
+
+    # stored segment counts: quality-0 words count, words beyond the 256th do not
+    def counted(total, zeros):
+        segments = track_segments(rng, config, rng.randrange(32), rng.randrange(512))
+        segments += [noise_segment(rng, quality=0) for _ in range(zeros)]
+        while len(segments) < min(total, model.SEGMENTS_MAX):
+            segments.append(noise_segment(rng, quality=rng.randint(1, 15)))
+        rng.shuffle(segments)
+        segments += [noise_segment(rng, quality=0) for _ in range(total - len(segments))]
+        return segments + [end_word(rng)]
+
+    events.append(finish(rng, [noise_segment(rng, quality=0)]))
+    events.append(ordinary())
+    for total in (255, 256, 290):
+        events.append(counted(total, 12))
+        events.append(ordinary())
+    events.append([end_word(rng)])
+    events.append(ordinary())
     return events
 
 
@@ -399,7 +417,7 @@
     tracks = [model.fit_slot(result, config, index, slot) for index, slot in enumerate(result.slots)]
     return [track["word"] for track in tracks] + [
         model.trailer_word(0, len(tracks), result.extra, result.bank_overflow, result.list_overflow,
-                           result.no_slot, result.edge_removed)]
+                           result.no_slot, result.edge_removed, len(result.accepted))]
 
 
 def fill_without(event, config, slots, skip):
