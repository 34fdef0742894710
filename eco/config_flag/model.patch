--- a/model/track_model.py
+++ b/model/track_model.py
@@ -331,7 +331,8 @@
     return track
 
 
-def trailer_word(number, tracks, extra, bank_overflow, list_overflow, no_slot, edge_removed, accepted):
+def trailer_word(number, tracks, extra, bank_overflow, list_overflow, no_slot, edge_removed, accepted,
+                 loaded=False):
     word = 1 << 63
     word |= (number & 0xFFFF) << 47
     word |= (tracks & 0xF) << 43
@@ -341,12 +342,14 @@
         word |= list_overflow[quadrant] << (27 + quadrant)
     word |= min(no_slot, 255) << 19
     word |= min(edge_removed, 255) << 11
+    word |= int(loaded) << 9
     word |= accepted
     return word
 
 
-def process_event(words, config, number=0, slots=TRACK_SLOTS):
-    """Output words (tracks in slot order, then the trailer) of one event under one configuration."""
+def process_event(words, config, number=0, slots=TRACK_SLOTS, loaded=False):
+    """Output words (tracks in slot order, then the trailer) of one event under one configuration.
+    loaded marks the first event after a configuration load, whose trailer carries the flag."""
     result = Result()
     segments = [word for word in words if not word >> 31]
     result.accepted = segments[:SEGMENTS_MAX]
@@ -358,11 +361,14 @@
     result.words = [track["word"] for track in result.tracks]
     result.words.append(trailer_word(number, len(result.tracks), result.extra, result.bank_overflow,
                                      result.list_overflow, result.no_slot, result.edge_removed,
-                                     len(result.accepted)))
+                                     len(result.accepted), loaded))
     return result
 
 
-def run(words, config, slots=TRACK_SLOTS):
-    """Process a whole stream from a core reset on; returns the results per event."""
+def run(words, config, slots=TRACK_SLOTS, loads=(0,)):
+    """Process a whole stream from a core reset on; returns the results per event. loads holds the
+    numbers of the events that a configuration load comes before, and the reset's own load comes
+    before event 0."""
     events, rest = split_events(words)
-    return [process_event(event, config, number, slots) for number, event in enumerate(events)]
+    return [process_event(event, config, number, slots, number in loads)
+            for number, event in enumerate(events)]
