--- a/model/dem_model.py
+++ b/model/dem_model.py
@@ -273,12 +273,16 @@
 
 
 class PortModel:
-    """Cycle model of the ports: maps in order with their close cycle, status pulses.
+    """Cycle model of the ports: maps in order with their close cycle, status flags.
 
     A map starts MAP_LATENCY cycles after its frame's end, or QUEUE_DELAY
     cycles after the previous map's last beat if that is later. Release
     times are kept as windows of one cycle, so AmbiguousStart is not raised
     for any sequence of beats.
+
+    overruns and config_errors hold the cycles in which a flag is set. A
+    set flag stays high up to and including the next cycle with
+    stat_frame_done high, and a reset clears it.
     """
 
     def __init__(self):
@@ -288,6 +292,8 @@
         self.maps = []
         self.overruns = []
         self.config_errors = []
+        self.frame_done = []
+        self.resets = []
         self._clear_state()
 
     def _clear_state(self):
@@ -337,11 +343,14 @@
         self.sequence += 1
         self.last_map_end = (first + ADDRESSES - 1, last + ADDRESSES - 1)
         self.release[frame.buffer] = self.last_map_end
+        self.frame_done.append(self.last_map_end[1])
         self.frame = None
 
     def _reset(self, cycle):
         self.overruns = [c for c in self.overruns if c <= cycle]
         self.config_errors = [c for c in self.config_errors if c <= cycle]
+        self.frame_done = [c for c in self.frame_done if c <= cycle]
+        self.resets.append(cycle)
         self._clear_state()
 
     def _config(self, cycle, data):
@@ -403,6 +412,22 @@
                     self._point(cycle, data)
         self.cycle += 1
 
+    def status_levels(self, sets):
+        """Cycles in which a status flag with the given set cycles is high."""
+        sets = set(sets)
+        done = set(self.frame_done)
+        resets = set(self.resets)
+        high = set()
+        level = False
+        for cycle in range(self.cycle + 1):
+            if cycle - 1 in resets:
+                level = False
+            else:
+                level = cycle in sets or (level and cycle - 1 not in done)
+            if level:
+                high.add(cycle)
+        return high
+
     def busy_until(self):
         """Cycle after which every map and status pulse has left the ports."""
         last = 0
