Release 1.3.1: the error-capture sweep of the patched bench at any ratio of the two clocks (run B-4).
Applied by make after tb.patch, to the same copy of tb/. Each step of the sweep waits for an address
phase that meets one order of fabric and core edges over the sweep's span, chosen once from the two
periods, in place of a phase window that fitted a 1.111 ns core period.

--- a/tb/eba_tb.sv
+++ b/tb/eba_tb.sv
@@ -3996,19 +3996,94 @@
     resync_balances();
   endtask
 
-  // Waits for a fabric edge whose successor, the next address phase, falls between 0.25 and
-  // 0.55 ns after a rising edge of core_clk. The request then always reaches the core in the
-  // same number of core edges, so steps of the sweep below line up with each other.
+  // The steps of the sweep must cross the clocks alike at any ratio of the two periods. A
+  // synchronous design sees only the order in which fabric and core edges come, so two accesses
+  // whose address phases meet the same order of edges over the sweep's span are served in the
+  // same core cycle, counted from the address phase, and their beats are taken the same number
+  // of core edges after it. The order over the span is fixed by the number of core edges between
+  // the address phase and each point of the span: the address phase itself, the bench's drive
+  // after it, and each fabric edge that follows, up to past the last beat of the sweep.
+  // error_sweep_order gives those numbers for an address phase that falls a given time after a
+  // core edge, and the distance from the nearest point to a core edge.
+  localparam int SWEEP_OFFSETS = 12;
+
+  int  sweep_order[$];
+  real sweep_guard;
+
+  function automatic int error_sweep_span();
+    return $rtoi((SWEEP_OFFSETS + 3) * core_period / FABRIC_PERIOD) + 2;
+  endfunction
+
+  function automatic void error_sweep_order(input real phase, output int order[$], output real margin);
+    real points[$];
+    real at, past_edge;
+    int count;
+    order = {};
+    margin = core_period;
+    points.push_back(phase);
+    points.push_back(phase + DRIVE_DELAY);
+    for (int k = 1; k <= error_sweep_span(); k++) points.push_back(phase + k * FABRIC_PERIOD);
+    foreach (points[i]) begin
+      at = points[i];
+      count = $rtoi($floor(at / core_period));
+      past_edge = at - count * core_period;
+      order.push_back(count);
+      if (past_edge < margin) margin = past_edge;
+      if (core_period - past_edge < margin) margin = core_period - past_edge;
+    end
+  endfunction
+
+  function automatic bit error_sweep_same(int a[$], int b[$]);
+    if (a.size() != b.size()) return 0;
+    foreach (a[i]) if (a[i] != b[i]) return 0;
+    return 1;
+  endfunction
+
+  // the time from the last core edge at edge_ns to the address phase that an access started
+  // now would have, one fabric period after the fabric edge just passed
+  function automatic real error_sweep_phase(real edge_ns);
+    real phase = $realtime - DRIVE_DELAY + FABRIC_PERIOD - edge_ns;
+    return phase - core_period * $floor(phase / core_period);
+  endfunction
+
+  // Once for the sweep: of the address phases of the next 2,000 fabric edges, computed from the
+  // two periods, the one farthest from every core edge over the span gives the order of edges
+  // that every step waits for, and half its distance the least distance that a step accepts.
+  task automatic error_sweep_choose();
+    real edge_ns, phase, margin, best;
+    int order[$];
+    @(posedge core_clk);
+    edge_ns = $realtime;
+    fabric_edge();
+    best = -1.0;
+    for (int j = 0; j < 2000; j++) begin
+      phase = error_sweep_phase(edge_ns) + j * FABRIC_PERIOD;
+      phase = phase - core_period * $floor(phase / core_period);
+      error_sweep_order(phase, order, margin);
+      if (margin > best) begin
+        best = margin;
+        sweep_order = order;
+      end
+    end
+    sweep_guard = best / 2.0;
+    if (sweep_guard > 0.05) sweep_guard = 0.05;
+    $display("error_capture: core period %0.3f ns: every access of the sweep meets one order of edges over %0d fabric cycles, each point at least %0.3f ns from a core edge",
+             core_period, error_sweep_span(), sweep_guard);
+  endtask
+
+  // Waits for a fabric edge whose successor, the next address phase, meets the sweep's order of
+  // edges with every point at least the guard from a core edge.
   task automatic error_sweep_align();
-    real edge_ns, phase;
+    real edge_ns, margin;
+    int order[$];
     @(posedge core_clk);
     edge_ns = $realtime;
-    forever begin
+    for (int tries = 0; tries < 5000; tries++) begin
       fabric_edge();
-      phase = $realtime - DRIVE_DELAY + FABRIC_PERIOD - edge_ns;
-      phase = phase - core_period * $floor(phase / core_period);
-      if (phase > 0.25 && phase < 0.55) break;
+      error_sweep_order(error_sweep_phase(edge_ns), order, margin);
+      if (error_sweep_same(order, sweep_order) && margin >= sweep_guard) return;
     end
+    bench_error("error_capture: no address phase with the sweep's order of edges in 5000 fabric cycles");
   endtask
 
   // One step of the sweep. A beat with an uncorrectable error waits at egress while an access
@@ -4076,7 +4151,6 @@
   // A read shows the beats taken before the cycle in which it is served, and a clear that is
   // served in that cycle keeps the beat, so at every offset exactly one of the two holds it, and
   // the first offset at which the read misses the beat is the one at which write and beat meet.
-  localparam int SWEEP_OFFSETS = 12;
 
   function automatic string error_sweep_row(bit row[SWEEP_OFFSETS]);
     string text = "";
@@ -4090,6 +4164,7 @@
     bit kept_empty[SWEEP_OFFSETS];
     bit unused;
     int meet = -1;
+    error_sweep_choose();
     for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
       error_at_clear();
       error_sweep_step(peers[0], 0, offset, seen[offset]);
