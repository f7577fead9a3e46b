--- a/rtl/eba_regs.sv
+++ b/rtl/eba_regs.sv
@@ -40,6 +40,15 @@
   input  logic [2:0]       ecc_uncorrected,
   input  logic             evict_event,
 
+  // accepted egress beats, for ECC_ERR_AT (added in release 1.2)
+  input  logic             egress_valid,
+  input  logic             egress_ready,
+  input  logic             egress_ecc_err,
+  input  logic [8:0]       egress_slot,
+  input  logic             egress_last,
+  input  logic             egress_evict,
+  input  logic [7:0]       egress_peer,
+
   // PEER and RECLAIM access through the credit unit
   output logic             access_request,
   output logic             access_write,
@@ -131,8 +140,9 @@
     end
   end
 
-  // counters cleared by this write, decoded as the request is taken
+  // counters cleared by this write, decoded as the request is taken, and ECC_ERR_AT's clear
   logic [6:0] clear;
+  logic       clear_error_at;
 
   always_ff @(posedge clk) begin
     if (start) begin
@@ -143,6 +153,7 @@
       for (int k = 0; k < 7; k++) begin
         clear[k] <= request_write && (request_address == 10'(8 + k)) && ready_delay[4];
       end
+      clear_error_at <= request_write && (request_address == 10'h011) && ready_delay[4];
     end
   end
 
@@ -253,6 +264,34 @@
     end
   end
 
+  // ECC_ERR_AT (added in release 1.2): the slot, beat, kind and peer of the first accepted egress
+  // beat with an uncorrectable error since the last clear or core reset. A clearing write that
+  // meets an error beat in one cycle leaves that beat captured, so no error is lost. The fields
+  // read 0 while nothing is captured.
+  logic        error_beat;
+  logic        error_capture;
+  logic        error_at_valid;
+  logic [18:0] error_at;
+
+  assign error_beat = egress_valid && egress_ready && egress_ecc_err;
+  assign error_capture = error_beat && (!error_at_valid || (perform && clear_error_at));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_at_valid <= 1'b0;
+    end else if (error_capture) begin
+      error_at_valid <= 1'b1;
+    end else if (perform && clear_error_at) begin
+      error_at_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (error_capture) begin
+      error_at <= {egress_peer, egress_evict, egress_last, egress_slot};
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -275,6 +314,7 @@
       10'h00D: read_value = {16'd0, count_evict};
       10'h00E: read_value = {16'd0, count_refused};
       10'h00F: read_value = {23'd0, weight_sum};
+      10'h011: read_value = {error_at_valid, 12'd0, error_at_valid ? error_at : 19'd0};
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/eba_top.sv
+++ b/rtl/eba_top.sv
@@ -634,6 +634,13 @@
     .ecc_corrected    (ecc_corrected),
     .ecc_uncorrected  (ecc_uncorrected),
     .evict_event      (evict_notice),
+    .egress_valid     (egr_valid),
+    .egress_ready     (egr_ready),
+    .egress_ecc_err   (egr_ecc_err),
+    .egress_slot      (egr_slot),
+    .egress_last      (egr_last),
+    .egress_evict     (egr_evict),
+    .egress_peer      (egr_peer),
     .access_request   (access_request),
     .access_write     (access_write),
     .access_reclaim   (access_reclaim),
