Release 1.4: register accesses after a fabric reset (run B-5). Applied by make after tb.patch and
tb_sweep.patch, to the same copy of tb/. The run resets ends with a write and a read of WATERMARK
whose address phase comes at the first and at the second rising edge of fabric_clk after
fabric_rst_n rises, with the ports idle and under full traffic; each must get its own answer
and the write must be carried out.

--- a/tb/eba_tb.sv
+++ b/tb/eba_tb.sv
@@ -2696,6 +2696,9 @@
                which == 0 ? "core" : which == 1 ? "fabric" : "both", sweep_outcome[which][0], sweep_outcome[which][1],
                sweep_outcome[which][2], sweep_outcome[which][3], sweep_outcome[which][4], sweep_outcome[which][5]);
     end
+    // accesses at the first and the second fabric edge after a fabric reset, with the ports idle
+    // and under full traffic
+    release_accesses(peers);
     setup_peers(peers, 16);
     run_traffic(300, 5000);
     final_checks(peers);
@@ -4334,4 +4337,85 @@
     final_checks(peers);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Register accesses after a fabric reset (release 1.4). A fabric reset of the minimum length
+  // is released between two fabric edges, away from both, and a write or a read of WATERMARK has
+  // its address phase at the first (F1) or the second (F2) rising edge of fabric_clk after
+  // fabric_rst_n rises. Each must get its own answer: wait states, then OKAY, the register's
+  // value for the read; and the write must be carried out.
+  int release_done;
+
+  task automatic release_access(bit write, int edge_number, string traffic);
+    logic [31:0] value, data, after;
+    bit error, aborted, ok;
+    int waits;
+    longint edge_before;
+    string what;
+    value = 32'h20 + test_rng.range(0, 31);
+    if (value == model.watermark) value = value ^ 32'h1;
+    what = $sformatf("%s of WATERMARK at F%0d after a fabric reset, %s", direction(write), edge_number, traffic);
+    ahb_lock();
+    @(posedge fabric_clk);
+    #(test_rng.range(80, 920) * FABRIC_PERIOD / 1000.0);
+    fabric_reset_pulse(8.0 * FABRIC_PERIOD);
+    if (edge_number == 2) begin
+      @(posedge fabric_clk);
+      #(DRIVE_DELAY);
+    end
+    edge_before = fcyc;
+    if (write) write_begin(REG_WATERMARK, value);
+    ahb_transfer(write, REG_WATERMARK, value, 3'd2, data, error, waits, aborted, 1, 0);
+    if (write) write_end(REG_WATERMARK, value, error, aborted);
+    ahb_busy = 0;
+    // the address phase came at the edge asked for
+    if (fabric_release_edge != edge_before + (edge_number == 1 ? 1 : 0))
+      bench_error($sformatf("release_accesses: %s: address phase at fabric edge %0d, release seen at %0d", what,
+                            edge_before + 1, fabric_release_edge));
+    if (aborted || error || waits == 0)
+      bench_error($sformatf("release_accesses: %s: answered %s after %0d wait states%s", what, response(error), waits,
+                            aborted ? ", cut" : ""));
+    else if (!write && data !== model.quiet_value(REG_WATERMARK))
+      bench_error($sformatf("release_accesses: %s: gave 0x%08h, expected 0x%08h", what, data,
+                            model.quiet_value(REG_WATERMARK)));
+    // the effect: WATERMARK holds the written value, or the one before the read
+    reg_read(REG_WATERMARK, after, ok);
+    if (!ok || after !== (write ? (value & 32'hff) : model.quiet_value(REG_WATERMARK)))
+      bench_error($sformatf("release_accesses: %s: WATERMARK then read 0x%08h (%s), expected 0x%08h", what, after,
+                            response(!ok), write ? (value & 32'hff) : model.quiet_value(REG_WATERMARK)));
+    release_done++;
+  endtask
+
+  task automatic release_accesses(int peers[$]);
+    logic [31:0] old_watermark = model.watermark;
+    int old_gap = snd_gap_pct;
+    int old_ready = egr_ready_pct;
+    release_done = 0;
+    // the ports idle
+    snd_on = 0;
+    wait_quiet();
+    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+      release_access(1, edge_number, "ports idle");
+      release_access(0, edge_number, "ports idle");
+    end
+    // full traffic: every beat offered at once, egress always ready
+    setup_peers(peers, 16);
+    snd_peers = peers;
+    snd_gap_pct = 0;
+    egr_ready_pct = 100;
+    snd_limit = -1;
+    snd_on = 1;
+    wait_core(600);
+    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
+      release_access(1, edge_number, "full traffic");
+      release_access(0, edge_number, "full traffic");
+    end
+    snd_on = 0;
+    wait_quiet();
+    snd_gap_pct = old_gap;
+    egr_ready_pct = old_ready;
+    write_ok(REG_WATERMARK, old_watermark);
+    $display("release_accesses: %0d accesses at F1 and F2 after a fabric reset, ports idle and under full traffic",
+             release_done);
+  endtask
+
 endmodule
