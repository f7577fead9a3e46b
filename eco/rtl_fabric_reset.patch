Release 1.4: the register port after a fabric reset. Applied by make after rtl.patch, to the
same copy of rtl/. An access whose address phase comes while the slave's synchronized reset still
holds it, after fabric_rst_n has risen, is taken and served once the reset ends, and the top holds
the port idle while fabric_rst_n is low.

--- a/rtl/eba_ahb_slave.sv
+++ b/rtl/eba_ahb_slave.sv
@@ -4,6 +4,14 @@
 // core that is in reset or clearing its table, or an answer with its error bit set gets a
 // two-cycle ERROR response, and so does an access whose core goes into reset before it is
 // acknowledged. A new request waits until the last acknowledge has fallen.
+//
+// rst_n is fabric_rst_n through a two-flop synchronizer, so it still holds the slave for two
+// rising edges after fabric_rst_n rises (three if the first flop resolves late), while a master
+// may already start a transfer. An address phase at one of those edges is taken as in IDLE: it
+// is refused with ERROR as there, or held in ISSUE with wait states, the request still low,
+// until the reset ends. hold marks such an access for the two edges after it; one still held
+// in reset after them is cut. A transfer that the reset cuts is never answered: the top holds
+// ahb_hreadyout high and ahb_hresp OKAY at the port while fabric_rst_n is low.
 module eba_ahb_slave (
   input  logic        clk,
   input  logic        rst_n,
@@ -55,21 +63,39 @@
 
   logic [1:0] state;
   logic       accept;
+  logic       refuse;
+  logic [1:0] hold;
 
   assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
+  assign refuse = (ahb_hsize != 3'd2) || !alive;
+
+  // an access taken in reset, at the last edge and the one before
+  always_ff @(posedge clk) begin
+    hold <= {hold[0], !rst_n && accept};
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state <= IDLE;
       request <= 1'b0;
-      ahb_hreadyout <= 1'b1;
-      ahb_hresp <= 1'b0;
+      if (accept) begin
+        ahb_hreadyout <= 1'b0;
+        ahb_hresp <= refuse;
+        state <= refuse ? ERROR : ISSUE;
+      end else if ((state == ISSUE) && (hold != 2'd0)) begin
+        // an access taken in reset waits for its end
+      end else begin
+        // idle, the second cycle of an ERROR response to an access taken in reset, or a
+        // transfer that the reset cuts
+        ahb_hreadyout <= 1'b1;
+        ahb_hresp <= (state == ERROR) && hold[0];
+        state <= IDLE;
+      end
     end else begin
       case (state)
         IDLE: begin
           ahb_hreadyout <= !accept;
-          ahb_hresp <= accept && ((ahb_hsize != 3'd2) || !alive);
-          if (accept && ((ahb_hsize != 3'd2) || !alive)) begin
+          ahb_hresp <= accept && refuse;
+          if (accept && refuse) begin
             state <= ERROR;
           end else if (accept) begin
             state <= ISSUE;
@@ -107,10 +133,10 @@
     end
   end
 
-  // Address phase and write data. Nothing is captured in reset, because the core may still be
-  // taking the request that the reset cut.
+  // Address phase and write data. A request that a fabric reset cut was taken by the core long
+  // before the reset ends, since the reset lasts at least 8 cycles of fabric_clk.
   always_ff @(posedge clk) begin
-    if (rst_n && (state == IDLE) && accept) begin
+    if ((state == IDLE) && accept) begin
       request_address <= ahb_haddr[11:2];
       request_write <= ahb_hwrite;
     end
--- a/rtl/eba_top.sv
+++ b/rtl/eba_top.sv
@@ -88,6 +88,15 @@
     .rst_n       (fabric_reset_n)
   );
 
+  // While fabric_rst_n is low the register port shows ahb_hreadyout high and ahb_hresp OKAY, as
+  // AHB-Lite asks of a slave in reset, from the input itself: the slave's own reset passes the
+  // synchronizer. No register samples the input here; it only holds the two outputs.
+  logic regs_hreadyout;
+  logic regs_hresp;
+
+  assign ahb_hreadyout = regs_hreadyout || !fabric_rst_n;
+  assign ahb_hresp = regs_hresp && fabric_rst_n;
+
   // pool signals
   logic [3:0]             pool_reset_n;
   logic [3:0]             wr_valid;
@@ -619,9 +628,9 @@
     .ahb_hsize        (ahb_hsize),
     .ahb_hwdata       (ahb_hwdata),
     .ahb_hready       (ahb_hready),
-    .ahb_hreadyout    (ahb_hreadyout),
+    .ahb_hreadyout    (regs_hreadyout),
     .ahb_hrdata       (ahb_hrdata),
-    .ahb_hresp        (ahb_hresp),
+    .ahb_hresp        (regs_hresp),
     .core_ready       (core_ready),
     .clear_ending     (clear_ending),
     .free_credits     (free_credits),
