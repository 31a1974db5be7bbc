--- a/rtl/dem_status.sv
+++ b/rtl/dem_status.sv
@@ -1,4 +1,4 @@
-// North status pulse registers.
+// North status registers, with the error flags held until the map is out.
 module dem_status (
   input  logic clk,
   input  logic rst_n,
@@ -17,8 +17,8 @@
       stat_cfg_error  <= 1'b0;
     end else begin
       stat_frame_done <= frame_done;
-      stat_overrun    <= overrun;
-      stat_cfg_error  <= cfg_error;
+      stat_overrun    <= overrun || (stat_overrun && !stat_frame_done);
+      stat_cfg_error  <= cfg_error || (stat_cfg_error && !stat_frame_done);
     end
   end
 
