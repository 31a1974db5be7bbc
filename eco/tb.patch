--- a/tb/jongsong_dem_tb.sv
+++ b/tb/jongsong_dem_tb.sv
@@ -48,7 +48,7 @@
   // CASE DATA
   logic [53:0] stim [0:STIM_DEPTH-1];     // {rst_n, pt_valid, pt_data} per cycle
   logic [63:0] maps [0:MAP_DEPTH-1];      // expected east beats, map after map
-  logic [63:0] events [0:EVENT_DEPTH-1];  // counts, map closes, status pulse cycles
+  logic [63:0] events [0:EVENT_DEPTH-1];  // counts, map closes, status set cycles
 
   // CLOCKS
   // The scan run holds clk still, so that only scan_clk can reach the registers.
@@ -89,6 +89,9 @@
   int     last_end;
   int     overrun_next;
   int     error_next;
+  bit     overrun_held;
+  bit     error_held;
+  bit     done_before;                    // stat_frame_done expected in the previous cycle
   longint matched_beats;
   int     first_beat_cycle;
   int     last_beat_cycle;
@@ -110,15 +113,15 @@
     return int'(events[5 + index][63:32]);
   endfunction
 
-  function automatic bit pulse_due(input int base, input int count, input int next);
+  function automatic bit set_due(input int base, input int count, input int next);
     return next < count && int'(events[base + next]) == cycle;
   endfunction
 
   // Outputs of the current cycle, sampled at the rising edge that ends it.
   task automatic check_cycle();
     bit reset_seen;
-    bit overrun_due;
-    bit error_due;
+    bit overrun_set;
+    bit error_set;
     bit done_due;
     int close;
     int expected;
@@ -135,6 +138,9 @@
       map_good = 1'b1;
       late_reported = 1'b0;
       last_end = -1;
+      overrun_held = 1'b0;
+      error_held = 1'b0;
+      done_before = 1'b0;
       while (map_next < map_count && map_close(map_next) < cycle)
         map_next++;
       return;
@@ -142,17 +148,20 @@
     if (!armed)
       return;
 
-    // STATUS PULSES
-    overrun_due = pulse_due(5 + map_count, overrun_count, overrun_next);
-    if (overrun_due)
+    // STATUS FLAGS
+    // A set in the cycle after stat_frame_done wins over the clear.
+    overrun_set = set_due(5 + map_count, overrun_count, overrun_next);
+    if (overrun_set)
       overrun_next++;
-    if (stat_overrun !== overrun_due)
-      mismatch($sformatf("stat_overrun %b, expected %b", stat_overrun, overrun_due));
-    error_due = pulse_due(5 + map_count + overrun_count, error_count, error_next);
-    if (error_due)
+    overrun_held = overrun_set || (overrun_held && !done_before);
+    if (stat_overrun !== overrun_held)
+      mismatch($sformatf("stat_overrun %b, expected %b", stat_overrun, overrun_held));
+    error_set = set_due(5 + map_count + overrun_count, error_count, error_next);
+    if (error_set)
       error_next++;
-    if (stat_cfg_error !== error_due)
-      mismatch($sformatf("stat_cfg_error %b, expected %b", stat_cfg_error, error_due));
+    error_held = error_set || (error_held && !done_before);
+    if (stat_cfg_error !== error_held)
+      mismatch($sformatf("stat_cfg_error %b, expected %b", stat_cfg_error, error_held));
     // scan_out carries the chain ends and has no functional value
 
     // MAP START
@@ -206,6 +215,7 @@
     end
     if (stat_frame_done !== done_due)
       mismatch($sformatf("stat_frame_done %b, expected %b", stat_frame_done, done_due));
+    done_before = done_due;
   endtask
 
   // FILE CHECK
@@ -220,6 +230,7 @@
 
   // MAIN
   initial begin
+    string folder;
     string base;
     real   cycle_ns;
     bit    loaded;
@@ -244,6 +255,9 @@
     last_end = -1;
     overrun_next = 0;
     error_next = 0;
+    overrun_held = 1'b0;
+    error_held = 1'b0;
+    done_before = 1'b0;
     matched_beats = 0;
     first_beat_cycle = -1;
     last_beat_cycle = -1;
@@ -252,13 +266,15 @@
 
     // LOAD CASE
     loaded = 1'b0;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
     if (!$value$plusargs("test=%s", test)) begin
       $display("MISMATCH no +test=NAME given");
     end else begin
-      base = {"tests/cases/", test};
+      base = {folder, "/", test};
       if (!readable({base, "_stim.hex"}) || !readable({base, "_maps.hex"})
           || !readable({base, "_events.hex"})) begin
-        $display("MISMATCH case files of %s not found", test);
+        $display("MISMATCH case files of %s not found in %s", test, folder);
       end else begin
         $readmemh({base, "_stim.hex"}, stim);
         $readmemh({base, "_maps.hex"}, maps);
@@ -282,8 +298,8 @@
       $error("case sizes");
       $finish;
     end
-    $display("case %s: %0d cycles, %0d maps, %0d overruns, %0d configuration errors",
-             test, cycles, map_count, overrun_count, error_count);
+    $display("case %s from %s: %0d cycles, %0d maps, %0d overruns, %0d configuration errors",
+             test, folder, cycles, map_count, overrun_count, error_count);
 
     // CAPTURE MODE
     scan_mode = test == "scan";
@@ -340,9 +356,9 @@
     if (in_map || map_next != map_count)
       mismatch($sformatf("%0d of %0d maps seen", map_next, map_count));
     if (overrun_next != overrun_count)
-      mismatch($sformatf("%0d of %0d overrun pulses seen", overrun_next, overrun_count));
+      mismatch($sformatf("%0d of %0d overrun sets seen", overrun_next, overrun_count));
     if (error_next != error_count)
-      mismatch($sformatf("%0d of %0d configuration error pulses seen", error_next, error_count));
+      mismatch($sformatf("%0d of %0d configuration error sets seen", error_next, error_count));
     $display("SRAM clock gates: %0d accesses clocked in time, %0d clock pin edges without an access in reset or test mode",
              sram_gate_check::accesses, sram_gate_check::free_edges);
     if (sram_gate_check::errors != 0)
