--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -40,6 +40,9 @@
 
 WORKLOAD = config_from(DEFAULT, slope=[16, 4, 16, 8, 16, 12, 16, 16])
 
+# One slope on the four axial superlayers, so that one azimuth on all four gives a count-4 line
+PEAKS = config_from(DEFAULT, slope=[12, 4, 12, 8, 12, 12, 12, 16])
+
 COMMIT_OLD = config_from(
     DEFAULT,
     slope=[3, 5, 7, 9, 11, 13, 15, 16],
@@ -189,6 +192,43 @@
     return finish(rng, segments[:size])
 
 
+def busiest_quadrant(result):
+    """Peak and edge words of the quadrant that sends the most, the load on its peak link."""
+    return max(len(words) for words in result.peak_words)
+
+
+def peak_event(rng, config, quadrant, low, high):
+    """Eight axial azimuths in one quadrant and eight in each neighbour within reach of the shared
+    edges, each on all four axial superlayers, and stereo segments up to 255. The busiest quadrant
+    sends low to high peak and edge words."""
+    reach = 31 * config.slope[0]
+    for _ in range(5000):
+        azimuths = [1024 * quadrant + rng.randrange(1024) for _ in range(8)]
+        azimuths += [(1024 * quadrant - 1 - rng.randrange(reach)) % 4096 for _ in range(8)]
+        azimuths += [(1024 * quadrant + 1024 + rng.randrange(reach)) % 4096 for _ in range(8)]
+        segments = [model.segment_word(layer, azimuth, rng.randint(1, 15))
+                    for azimuth in azimuths for layer in (0, 2, 4, 6)]
+        while len(segments) < 255:
+            segments.append(noise_segment(rng, [1, 3, 5, 7], quality=rng.randint(1, 15)))
+        event = finish(rng, segments)
+        result = model.process_event(event, config)
+        if low <= busiest_quadrant(result) <= high and not any(result.bank_overflow):
+            return event, busiest_quadrant(result)
+    sys.exit("gen_cases: no event with %d to %d peak words found" % (low, high))
+
+
+def peak_case(name, slots, rng, low, high):
+    """Seventeen peak events whose busiest quadrant sends low to high peak and edge words, all on the
+    set that one commit of PEAKS gives. Each event's load follows the ring entries in the meta file."""
+    case = Case(name, slots)
+    case.ring_set(1, DEFAULT, PEAKS, check=False)
+    for _ in range(17):
+        event, words = peak_event(rng, PEAKS, rng.randrange(4), low, high)
+        case.add(event, PEAKS)
+        case.notes.append(words)
+    return case
+
+
 # Edge cases
 
 def ridge_event(rng, config, row):
@@ -698,6 +738,7 @@
         self.loaded = []
         self.ring = []
         self.meta = {}
+        self.notes = []
 
     def add(self, event, first, second=None, loaded=False):
         """loaded marks an event that a configuration load comes before. The first event of every case
@@ -740,6 +781,7 @@
             meta[index] = value
         meta += [(kind << 20) | (number << 16) | (address << 8) | value
                  for kind, number, address, value in self.ring]
+        meta += self.notes
 
         def dump(suffix, values, digits, note):
             path = os.path.join(directory, "%s_%s.hex" % (self.name, suffix))
@@ -928,6 +970,10 @@
     case.meta[7] = phase_events
     cases.append(case)
 
+    # paced peaks: 256-word events at one word every other cycle, 180 to 190 peak words in the busiest
+    # quadrant
+    cases.append(peak_case("paced_peaks", slots, random.Random(115), 180, 190))
+
     # test exit: traffic under the reset values after scan shifting
     rng = random.Random(113)
     case = Case("test_exit", slots)
