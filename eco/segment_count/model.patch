--- a/model/track_model.py
+++ b/model/track_model.py
@@ -331,7 +331,7 @@
     return track
 
 
-def trailer_word(number, tracks, extra, bank_overflow, list_overflow, no_slot, edge_removed):
+def trailer_word(number, tracks, extra, bank_overflow, list_overflow, no_slot, edge_removed, accepted):
     word = 1 << 63
     word |= (number & 0xFFFF) << 47
     word |= (tracks & 0xF) << 43
@@ -341,6 +341,7 @@
         word |= list_overflow[quadrant] << (27 + quadrant)
     word |= min(no_slot, 255) << 19
     word |= min(edge_removed, 255) << 11
+    word |= accepted
     return word
 
 
@@ -356,7 +357,8 @@
     result.tracks = [fit_slot(result, config, index, slot) for index, slot in enumerate(result.slots)]
     result.words = [track["word"] for track in result.tracks]
     result.words.append(trailer_word(number, len(result.tracks), result.extra, result.bank_overflow,
-                                     result.list_overflow, result.no_slot, result.edge_removed))
+                                     result.list_overflow, result.no_slot, result.edge_removed,
+                                     len(result.accepted)))
     return result
 
 
