--- a/rtl/ipf_apb_regs.sv
+++ b/rtl/ipf_apb_regs.sv
@@ -14,6 +14,7 @@
   input  logic        clk,
   input  logic        core_reset,
   input  logic        fill_drop,
+  input  logic        fill_error,
   output logic        config_valid,
   output logic        config_enable,
   output logic [5:0]  config_distance
@@ -29,19 +30,23 @@
   logic        pwrite_q;
   logic [9:0]  word_address_q;
   logic        pwdata_bit0_q;
+  logic        pwdata_bit2_q;
   logic [5:0]  pwdata_distance_q;
 
   logic        access;
   logic        control_selected;
   logic        status_selected;
   logic        control_write;
+  logic        status_write;
   logic        status_clear;
+  logic        status_error_clear;
   logic [5:0]  written_distance;
 
   logic        enable;
   logic [5:0]  distance;
   logic        busy;
   logic        fill_dropped;
+  logic        fill_errored;
 
   // port registers
   always_ff @(posedge apb_pclk) begin
@@ -61,6 +66,7 @@
     pwrite_q <= apb_pwrite;
     word_address_q <= apb_paddr[11:2];
     pwdata_bit0_q <= apb_pwdata[0];
+    pwdata_bit2_q <= apb_pwdata[2];
     pwdata_distance_q <= apb_pwdata[13:8];
   end
 
@@ -85,13 +91,16 @@
       if (status_selected) begin
         apb_prdata[0] = fill_dropped;
         apb_prdata[1] = busy;
+        apb_prdata[2] = fill_errored;
       end
     end
   end
 
   // control register
   assign control_write = access & pwrite_q & control_selected;
-  assign status_clear = access & pwrite_q & status_selected & pwdata_bit0_q;
+  assign status_write = access & pwrite_q & status_selected;
+  assign status_clear = status_write & pwdata_bit0_q;
+  assign status_error_clear = status_write & pwdata_bit2_q;
 
   always_comb begin
     if (pwdata_distance_q == 6'd0) begin
@@ -116,15 +125,18 @@
   ipf_config_sync u_config_sync (
     .apb_clk        (apb_pclk),
     .apb_reset      (apb_reset),
-    .send           (control_write | status_clear),
+    .send           (control_write | status_clear | status_error_clear),
     .clear          (status_clear),
+    .error_clear    (status_error_clear),
     .enable         (enable),
     .distance       (distance),
     .busy           (busy),
     .fill_dropped   (fill_dropped),
+    .fill_errored   (fill_errored),
     .clk            (clk),
     .core_reset     (core_reset),
     .fill_drop      (fill_drop),
+    .fill_error     (fill_error),
     .config_valid   (config_valid),
     .config_enable  (config_enable),
     .config_distance(config_distance)
--- a/rtl/ipf_config_sync.sv
+++ b/rtl/ipf_config_sync.sv
@@ -3,13 +3,16 @@
   input  logic       apb_reset,
   input  logic       send,
   input  logic       clear,
+  input  logic       error_clear,
   input  logic       enable,
   input  logic [5:0] distance,
   output logic       busy,
   output logic       fill_dropped,
+  output logic       fill_errored,
   input  logic       clk,
   input  logic       core_reset,
   input  logic       fill_drop,
+  input  logic       fill_error,
   output logic       config_valid,
   output logic       config_enable,
   output logic [5:0] config_distance
@@ -17,10 +20,12 @@
 
   logic       send_pending;
   logic       clear_pending;
+  logic       error_clear_pending;
   logic       request;
   logic       word_enable;
   logic [5:0] word_distance;
   logic       word_clear;
+  logic       word_error_clear;
   logic       acknowledge_synced;
   logic       acknowledge_previous;
   logic       need_synced;
@@ -32,6 +37,7 @@
   logic       capture;
   logic       need;
   logic       fill_dropped_sticky;
+  logic       fill_error_sticky;
 
   // apb side
   // A new request waits until the acknowledge has read low at two successive
@@ -45,6 +51,7 @@
     if (apb_reset) begin
       send_pending <= 1'b1;
       clear_pending <= 1'b0;
+      error_clear_pending <= 1'b0;
       request <= 1'b0;
       acknowledge_previous <= 1'b1;
     end else begin
@@ -53,9 +60,11 @@
       if (start) begin
         send_pending <= send;
         clear_pending <= clear;
+        error_clear_pending <= error_clear;
       end else begin
         send_pending <= send_pending | send;
         clear_pending <= clear_pending | clear;
+        error_clear_pending <= error_clear_pending | error_clear;
       end
 
       if (start) begin
@@ -73,6 +82,7 @@
       word_enable <= enable;
       word_distance <= distance;
       word_clear <= clear_pending;
+      word_error_clear <= error_clear_pending;
     end
   end
 
@@ -96,6 +106,12 @@
     .q  (fill_dropped)
   );
 
+  ipf_sync u_fill_error_sync (
+    .clk(apb_clk),
+    .d  (fill_error_sticky),
+    .q  (fill_errored)
+  );
+
   // core side
   ipf_sync u_request_sync (
     .clk(clk),
@@ -134,4 +150,15 @@
     end
   end
 
+  // an error at the edge of a clear stays recorded
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fill_error_sticky <= 1'b0;
+    end else if (fill_error) begin
+      fill_error_sticky <= 1'b1;
+    end else if (capture && word_error_clear) begin
+      fill_error_sticky <= 1'b0;
+    end
+  end
+
 endmodule
--- a/rtl/kathak_ipf.sv
+++ b/rtl/kathak_ipf.sv
@@ -191,6 +191,7 @@
   logic       config_enable;
   logic [5:0] config_distance;
   logic       fill_drop;
+  logic       fill_error_accept;
 
   ipf_apb_regs u_apb (
     .apb_pclk        (apb_pclk),
@@ -206,6 +207,7 @@
     .clk             (clk),
     .core_reset      (core_reset),
     .fill_drop       (fill_drop),
+    .fill_error      (fill_error_accept),
     .config_valid    (config_valid),
     .config_enable   (config_enable),
     .config_distance (config_distance)
@@ -317,6 +319,9 @@
     .fill_drop       (fill_drop)
   );
 
+  // accepted beats with an error
+  assign fill_error_accept = fill_write & fill_error_q;
+
   // prefetch buffer
   ipf_prefetch_buffer u_buffer (
     .clk             (clk),
