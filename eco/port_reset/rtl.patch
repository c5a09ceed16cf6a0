--- a/rtl/top_config_port.sv
+++ b/rtl/top_config_port.sv
@@ -5,7 +5,10 @@
 // is in reset, and registered once more, so that cfg_ack changes only at a
 // cfg_clk edge, also when the core reset asserts. The read data come straight
 // from the clk-domain holding register, which is loaded only before the
-// acknowledge rises.
+// acknowledge rises. The port reset reaches the clk side through a second
+// synchroniser, which holds the request low there while the reset lasts, so a
+// request raised after the release is a new access even when no clk edge saw
+// cfg_req low in between.
 module top_config_port (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,6 +25,8 @@
 );
 
   logic request_seen;
+  logic port_running;
+  logic request_active;
   logic done;
   logic read_clk;
   logic port_rst_n;
@@ -38,14 +43,22 @@
     .sync_out (request_seen)
   );
 
-  assign access = request_seen && !done;
+  sync_2ff u_port_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .async_in (port_rst_n),
+    .sync_out (port_running)
+  );
+
+  assign request_active = request_seen && port_running;
+  assign access = request_active && !done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done <= 1'b0;
     end else if (access) begin
       done <= 1'b1;
-    end else if (!request_seen) begin
+    end else if (!request_active) begin
       done <= 1'b0;
     end
   end
