--- a/rtl/vred_apb.sv
+++ b/rtl/vred_apb.sv
@@ -22,7 +22,7 @@
   input  logic [6:0]  ev_error_tag
 );
 
-  localparam logic [31:0] IdValue = 32'h5652_0100;
+  localparam logic [31:0] IdValue = 32'h5652_0101;
   localparam logic [2:0] IndexErr = 3'd2;
   localparam logic [2:0] IndexErrTag = 3'd3;
   localparam logic [2:0] IndexBeats = 3'd4;
@@ -200,12 +200,14 @@
 
   always_ff @(posedge pclk) begin
     if (!rst_apb_sync_n) begin
-      ctrl_enable <= 1'b1;
+      // Release 1.1: ENABLE resets to 0, and a push of that 0 to the core's copy waits, so
+      // that after an APB reset the ports stay closed until software writes ENABLE.
+      ctrl_enable <= 1'b0;
       core_pending <= 1'b0;
       core_down_seen <= 1'b0;
       reg_req <= 1'b0;
       cfg_req <= 1'b0;
-      cfg_pending <= 1'b0;
+      cfg_pending <= 1'b1;
     end else begin
       ctrl_enable <= ctrl_next;
       core_pending <= core_waiting && !reg_finish;
