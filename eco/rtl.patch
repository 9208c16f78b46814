# ------------------------------------------------------------------
# rtl.patch: CTRL.STOP_ON_ERROR on the release 1.1 RTL
# ------------------------------------------------------------------

--- a/rtl/ofd_regs.v
+++ b/rtl/ofd_regs.v
@@ -41,9 +41,11 @@
     wire        perform;
     wire        ctrl_write;
     wire        error_clear;
+    wire        error_stop;
     wire        frames_carry;
     wire [31:0] status;
 
+    reg         stop_on_error;
     reg         error;
     reg  [31:0] frames;
     reg         lower_wraps;
@@ -95,7 +97,7 @@
     always @(*) begin
         case (address)
             ADDRESS_ID:     selected = {DESIGN_CODE, LANE_COUNT};
-            ADDRESS_CTRL:   selected = {30'd0, discard, enable};
+            ADDRESS_CTRL:   selected = {29'd0, stop_on_error, discard, enable};
             ADDRESS_STATUS: selected = status;
             ADDRESS_ERROR:  selected = {31'd0, error};
             ADDRESS_FRAMES: selected = frames;
@@ -108,13 +110,27 @@
     // ------------------------------------------------------------------------
 
     // CTRL
+    // A framing error under STOP_ON_ERROR wins over a CTRL write for ENABLE
+    // alone, so the written DISCARD and STOP_ON_ERROR still take effect.
+    assign error_stop = framing_error & stop_on_error;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            enable <= 1'b0;
+        end else if (error_stop) begin
+            enable <= 1'b0;
+        end else if (ctrl_write) begin
+            enable <= write_data[0];
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
-            enable  <= 1'b0;
-            discard <= 1'b0;
+            discard       <= 1'b0;
+            stop_on_error <= 1'b0;
         end else if (ctrl_write) begin
-            enable  <= write_data[0];
-            discard <= write_data[1];
+            discard       <= write_data[1];
+            stop_on_error <= write_data[2];
         end
     end
 
