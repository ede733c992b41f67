--- a/rtl/sca_job_ctrl.sv
+++ b/rtl/sca_job_ctrl.sv
@@ -6,7 +6,6 @@
   input  logic              rst_n,
 
   // REGISTER PORT
-  input  logic              hresetn,            // the register port's reset, at the pin
   input  logic              start_request,      // hclk flop
   input  logic              reset_ack,          // hclk flop
   input  logic [4:0]        config_channels,    // held still while start_request is high
@@ -35,35 +34,39 @@
   // REQUEST CROSSING
   logic request_sync;
   logic reset_ack_sync;
-  logic hresetn_sync;
 
-  sca_sync #(.WIDTH(3)) u_sync_request (
+  sca_sync #(.WIDTH(2)) u_sync_request (
     .clk      (clk),
-    .async_in ({start_request, reset_ack, hresetn}),
-    .sync_out ({request_sync, reset_ack_sync, hresetn_sync})
+    .async_in ({start_request, reset_ack}),
+    .sync_out ({request_sync, reset_ack_sync})
   );
 
   // RESET HANDSHAKE
-  // engine_alive stays low after an internal reset until the register port has
-  // acknowledged reset_request, so that it sees every reset, however short. A
-  // reset of this domain alone leaves reset_request alone: a request cut in two
-  // would give two acknowledges, and the second one could close a later
-  // handshake early. While both domains are in reset, as at power-up, the
-  // request is cleared, and the acknowledge, which only follows it, drains: so
-  // the loop takes a known value in a four-state simulation, where flip-flops
-  // without a reset start unknown.
-  always_ff @(posedge clk) begin
-    if (!rst_n)
-      engine_alive <= 1'b0;
-    else if (reset_request && reset_ack_sync)
-      engine_alive <= 1'b1;
-  end
+  // After an internal reset, engine_alive stays low for six round trips of the
+  // reset_request toggle, which the register port echoes as reset_ack. The
+  // internal reset clears the toggle, which gives the loop a known value, but
+  // the clear can add a change to those still on their way, so the first rounds
+  // after a reset that follows others closely can end on echoes from before it.
+  // Six rounds are the fewest after which the register port has always sampled
+  // engine_alive low since the reset and the start request that it dropped then
+  // has reached this side, at any ratio of the clocks. The toggle, which the
+  // reset clears, counts the rounds of each pair.
+  logic [1:0] reset_pairs;
 
   always_ff @(posedge clk) begin
-    if (reset_ack_sync || (!rst_n && !hresetn_sync))
+    if (!rst_n) begin
+      engine_alive <= 1'b0;
       reset_request <= 1'b0;
-    else if (!engine_alive && rst_n)
-      reset_request <= 1'b1;
+      reset_pairs <= '0;
+    end else if (!engine_alive && reset_ack_sync == reset_request) begin
+      if (reset_pairs == 2'd2 && reset_request)
+        engine_alive <= 1'b1;
+      else begin
+        reset_request <= !reset_request;
+        if (reset_request)
+          reset_pairs <= reset_pairs + 2'd1;
+      end
+    end
   end
 
   // START
--- a/rtl/sca_top.sv
+++ b/rtl/sca_top.sv
@@ -129,7 +129,6 @@
   sca_job_ctrl u_job_ctrl (
     .clk                (clk),
     .rst_n              (rst_sync_n[RESET_JOB]),
-    .hresetn            (hresetn),
     .start_request      (start_request),
     .reset_ack          (reset_ack),
     .config_channels    (config_channels),
