--- a/model/bva_model.py
+++ b/model/bva_model.py
@@ -10,6 +10,9 @@
 VOTE_LIMIT = EDGE_MAX * VOTE_STEPS
 BINS = 32
 LABELS = 64
+# result of a tile whose labels overflow, from release 1.7: void_count and both ratios saturated
+OVERFLOW_VOID_COUNT = 127
+OVERFLOW_RATIO = 1023
 WINDOW = 7
 
 LINK_RESET = 1
@@ -445,16 +448,24 @@
     assert tile.area >= 1
 
     label_overflow = maps["labels_needed"] > LABELS
-    areas = [] if label_overflow else maps["void_areas"]
+    areas = maps["void_areas"]
     total = sum(areas)
     largest = max(areas, default=0)
+    void_count = len(areas)
+    void_ratio = min(1023, (1024 * total) // tile.area)
+    largest_void_ratio = min(1023, (1024 * largest) // tile.area)
+    if label_overflow:
+        # from release 1.7 an overflowed tile reports the saturated values, so that a host
+        # reading only the counts cannot pass it as void-free
+        void_count = OVERFLOW_VOID_COUNT
+        void_ratio = largest_void_ratio = OVERFLOW_RATIO
 
     tile.fields = {
         "ball_id": ball_id,
         "diameter": ball_diameter(tile.histogram, r),
-        "void_count": len(areas),
-        "void_ratio": min(1023, (1024 * total) // tile.area),
-        "largest_void_ratio": min(1023, (1024 * largest) // tile.area),
+        "void_count": void_count,
+        "void_ratio": void_ratio,
+        "largest_void_ratio": largest_void_ratio,
         "edge_points": len(kept),
         "accepted": int(ball_accepted(tile.histogram, r, config["accept_fraction"])),
         "edge_overflow": int(len(tile.edges) > EDGE_MAX),
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -323,7 +323,7 @@
     case.tile("noisy tile", Ball(20, noise=25, seed=5).image(), edge_overflow=1, edge_points=256,
               label_overflow=0)
     case.tile("ball with a grid of bright dots", dotted_ball_pixels(25, 18, 3, 40, seed=47),
-              label_overflow=1, void_count=0, edge_overflow=0)
+              label_overflow=1, void_count=127, void_ratio=1023, largest_void_ratio=1023, edge_overflow=0)
     case.tile("radius 15 at the end", Ball(15, (0, -0.5), seed=48).image(), accepted=1, framing_error=0)
     return case
 
