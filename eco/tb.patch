--- a/tb/eba_model.sv
+++ b/tb/eba_model.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] REG_REFUSED      = 12'h038;
   localparam logic [11:0] REG_WEIGHT_SUM   = 12'h03C;
   localparam logic [11:0] REG_RECLAIM      = 12'h040;
+  localparam logic [11:0] REG_ECC_ERR_AT   = 12'h044;
   localparam logic [11:0] REG_PEER_BASE    = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h4542_4101;
@@ -254,6 +255,18 @@
     int reset_count;
     bit origin_alive[ORIGIN_COUNT];
 
+    // ECC_ERR_AT: the values that the register may hold. A clearing write in flight takes effect
+    // at an edge that the bench can't see, so each value carries a flag (bit 32) that says
+    // whether the clear has acted on it yet.
+    bit error_at_state[logic [32:0]];
+    bit error_at_clearing;
+    int error_at_clear_resets;
+    // values the register held during a read of it, and whether an error beat came meanwhile
+    bit error_at_reading;
+    bit error_at_moved;
+    bit error_at_window[logic [31:0]];
+    int error_beats;
+
     // register read window
     int watch_peer_id;
     int watch_granted_min, watch_granted_max;
@@ -326,6 +339,11 @@
       reset_release_cyc = NEVER;
       foreach (origin_alive[i]) origin_alive[i] = 1;
       watch_peer_id = -1;
+      error_at_state.delete();
+      error_at_state[33'd0] = 1;
+      error_at_clearing = 0;
+      error_at_reading = 0;
+      error_at_window.delete();
     endfunction
 
     function void core_reset_release(longint cyc);
@@ -822,6 +840,7 @@
       end
 
       expected = expected_beat0(m, expected_err, corrected, uncorrectable);
+      if (expected_err) error_at_beat({1'b1, 12'd0, 8'(m.peer), evict, 1'b0, 9'(m.slot)});
       if (data !== expected)
         error($sformatf("egress beat 0 of tag %0d slot %0d: data %h, expected %h", tag, slot, data, expected));
       if (ecc_err !== expected_err)
@@ -1090,6 +1109,81 @@
     endfunction
 
     // --------------------------------------------------------------------
+    // ECC_ERR_AT
+
+    // an accepted beat with an uncorrectable error; a clear that meets it in one edge keeps it
+    function void error_at_beat(logic [31:0] value);
+      bit next[logic [32:0]];
+      logic [31:0] held;
+      error_beats++;
+      foreach (error_at_state[key]) begin
+        held = key[31] ? key[31:0] : value;
+        next[{key[32], held}] = 1;
+        if (error_at_clearing && !key[32]) next[{1'b1, value}] = 1;
+      end
+      error_at_state = next;
+      if (error_at_reading) begin
+        foreach (error_at_state[key]) error_at_window[key[31:0]] = 1;
+        error_at_moved = 1;
+      end
+    endfunction
+
+    function void error_at_clear_begin();
+      error_at_clearing = 1;
+      error_at_clear_resets = reset_count;
+    endfunction
+
+    // outcome as for weight writes: done, not done, or either for a write cut by a reset
+    function void error_at_clear_end(int outcome);
+      bit next[logic [32:0]];
+      if (!error_at_clearing) return;
+      error_at_clearing = 0;
+      if (error_at_clear_resets != reset_count) return;
+      foreach (error_at_state[key]) begin
+        if (key[32]) begin
+          if (outcome == WRITE_DONE || outcome == WRITE_UNKNOWN) next[{1'b0, key[31:0]}] = 1;
+        end else begin
+          if (outcome == WRITE_DONE || outcome == WRITE_UNKNOWN) next[33'd0] = 1;
+          if (outcome != WRITE_DONE) next[key] = 1;
+        end
+      end
+      error_at_state = next;
+    endfunction
+
+    function void error_at_read_begin();
+      error_at_reading = 1;
+      error_at_moved = 0;
+      error_at_window.delete();
+      foreach (error_at_state[key]) error_at_window[key[31:0]] = 1;
+    endfunction
+
+    function string error_at_list();
+      string text = "";
+      foreach (error_at_window[value]) text = {text, text == "" ? "" : " or ", $sformatf("0x%08h", value)};
+      return text;
+    endfunction
+
+    // A read returns a value that the register held during the access. With no error beat in
+    // that time, the value also tells which of the possible states is the real one.
+    function void error_at_read_end(logic [31:0] data);
+      bit next[logic [32:0]];
+      if (!error_at_reading) error_at_read_begin();
+      error_at_reading = 0;
+      if (!error_at_window.exists(data)) begin
+        error($sformatf("ECC_ERR_AT read 0x%08h, expected %s", data, error_at_list()));
+        return;
+      end
+      if (error_at_moved) return;
+      foreach (error_at_state[key]) if (key[31:0] == data) next[key] = 1;
+      error_at_state = next;
+    endfunction
+
+    function logic [31:0] error_at_value();
+      foreach (error_at_state[key]) return key[31:0];
+      return 0;
+    endfunction
+
+    // --------------------------------------------------------------------
     // once a cycle, after the events of the edge
 
     // oldest candidate of a pool that the model knows of: notified, not evicted, not released
@@ -1264,6 +1358,7 @@
         REG_EVICT_COUNT: value = saturate(counter[CNT_EVICT]);
         REG_REFUSED: value = saturate(counter[CNT_REFUSED]);
         REG_WEIGHT_SUM: value = weight_sum;
+        REG_ECC_ERR_AT: value = error_at_value();
         default: begin
           if (addr >= REG_PEER_BASE && addr < REG_PEER_BASE + 12'h400 && addr[1:0] == 0)
             value = peer_word((addr - REG_PEER_BASE) >> 2);
@@ -1321,6 +1416,7 @@
           for (int i = 0; i < POOLS; i++)
             if (data[8 * i +: 8] > POOL_SLOTS) error($sformatf("read of 0x%03h gave 0x%08h", addr, data));
         end
+        REG_ECC_ERR_AT: error_at_read_end(data);
         default: begin
           if (addr >= REG_PEER_BASE && addr < REG_PEER_BASE + 12'h400) begin
             p = (addr - REG_PEER_BASE) >> 2;
--- a/tb/eba_tb.sv
+++ b/tb/eba_tb.sv
@@ -1021,6 +1021,7 @@
     else if (addr == REG_RECLAIM) model.reclaim_begin(data[7:0]);
     else if (addr == REG_WATERMARK) model.watermark_write(data, 1, 0);
     else if (addr == REG_AGE_LIMIT) model.age_write(data, 1, 0);
+    else if (addr == REG_ECC_ERR_AT) model.error_at_clear_begin();
   endfunction
 
   // An access that a core reset answered (during the reset or the table clear, or asserted
@@ -1035,6 +1036,7 @@
     else if (addr == REG_WATERMARK) model.watermark_write(data, 0, ok);
     else if (addr == REG_AGE_LIMIT) model.age_write(data, 0, ok);
     else if (addr == REG_INJECT && ok) model.inject_write(data);
+    else if (addr == REG_ECC_ERR_AT) model.error_at_clear_end(outcome);
     else if (index >= 0 && ok) model.counter_clear(index);
   endfunction
 
@@ -1048,6 +1050,7 @@
     bit error, aborted;
     int waits;
     ahb_lock();
+    if (addr == REG_ECC_ERR_AT) model.error_at_read_begin();
     ahb_transfer(0, addr, 0, 3'd2, data, error, waits, aborted, bounded);
     ok = !error && !aborted;
     ahb_busy = 0;
@@ -1059,6 +1062,7 @@
     bit ok;
     reg_read(addr, data, ok);
     if (!ok) bench_error($sformatf("read of 0x%03h failed", addr));
+    else if (addr == REG_ECC_ERR_AT) model.error_at_read_end(data);
     else if (data !== model.quiet_value(addr))
       bench_error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data, model.quiet_value(addr)));
   endtask
@@ -1333,6 +1337,7 @@
       "clear_access": test_clear_access();
       "reg_resets": test_reg_resets();
       "stale_credit": test_stale_credit();
+      "error_capture": test_error_capture();
       default: bench_error($sformatf("unknown run %s", name));
     endcase
   endtask
@@ -3876,4 +3881,380 @@
     report_answer_times();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // ECC_ERR_AT
+
+  function automatic logic [31:0] error_at_word(int slot, int peer, bit evict);
+    return {1'b1, 12'd0, 8'(peer), evict, 1'b0, 9'(slot)};
+  endfunction
+
+  // a message with an injected error, stored and held by the matcher
+  task automatic error_stage(int peer, bit double_error, output release_t r);
+    int word = test_rng.range(0, 3);
+    int bit0 = test_rng.range(0, 71);
+    int bit1 = (bit0 + test_rng.range(1, 71)) % 72;
+    int tag;
+    matcher_hold = 1;
+    write_ok(REG_INJECT, {14'b0, 7'(bit1), 7'(bit0), 2'(word), double_error, 1'b1});
+    tag = next_tag();
+    send_special(peer, test_rng.range(1, 64), 0, 1, 0, 1);
+    wait_notice(tag);
+    r.slot = -1;
+    r.peer = peer;
+    if (last_notice_tag != tag || !take_held_tag(tag, r))
+      bench_error($sformatf("error_capture: no notice for the injected message tag %0d of peer %0d", tag, peer));
+  endtask
+
+  // the held message sent to egress, matched or evicted, and the block quiet again
+  task automatic error_send(release_t r, bit evict);
+    int evicted_before = model.evicted_messages;
+    int count = 0;
+    if (r.slot < 0) return;
+    if (evict) begin
+      write_ok(REG_WATERMARK, 255);
+      while (model.evicted_messages == evicted_before && count < 400) begin
+        @(posedge core_clk);
+        count++;
+      end
+      if (model.evicted_messages == evicted_before) bench_error("error_capture: the held message was not evicted");
+      write_ok(REG_WATERMARK, 0);
+    end
+    force_release(r.slot, r.peer, cyc + 1);
+    wait_quiet(8);
+  endtask
+
+  // the held message released, its first beat offered at egress and kept there by egr_ready low
+  task automatic error_hold_at_egress(release_t r, output bit waiting);
+    int count = 0;
+    egr_ready_pct = 0;
+    force_release(r.slot, r.peer, cyc + 1);
+    while (!(egr_valid === 1'b1 && egr_ecc_err === 1'b1) && count < 100) begin
+      @(posedge core_clk);
+      count++;
+    end
+    waiting = count < 100;
+    if (!waiting) bench_error("error_capture: the beat with the error never waited at egress");
+  endtask
+
+  // a read with the block idle, against the model and against the step's own value
+  task automatic error_at_expect(logic [31:0] expected, string step);
+    logic [31:0] data;
+    bit ok;
+    reg_read(REG_ECC_ERR_AT, data, ok);
+    if (!ok) begin
+      bench_error($sformatf("error_capture: read of ECC_ERR_AT failed (%s)", step));
+      return;
+    end
+    model.error_at_read_end(data);
+    if (data !== expected)
+      bench_error($sformatf("error_capture: ECC_ERR_AT 0x%08h %s, expected 0x%08h", data, step, expected));
+  endtask
+
+  task automatic error_at_clear();
+    if (model.error_at_value() != 0) write_ok(REG_ECC_ERR_AT, test_rng.next32());
+  endtask
+
+  // a message with an uncorrectable error, matched, taken by ECC_ERR_AT from empty
+  task automatic error_capture_once(int peer, output logic [31:0] value);
+    release_t r;
+    error_at_clear();
+    error_stage(peer, 1, r);
+    error_send(r, 0);
+    value = error_at_word(r.slot, r.peer, 0);
+    error_at_expect(value, "after an error from empty");
+  endtask
+
+  // Every slot is held, then slot 511 and slot 0 in turn are made the only free one, so that the
+  // message with the error takes it and every slot bit is captured at 1 and at 0.
+  task automatic error_capture_slots(int peers[$]);
+    int targets[2] = '{511, 0};
+    release_t r, held;
+    setup_peers(peers, 128);
+    resync_balances();
+    matcher_hold = 1;
+    run_traffic(free_slot_count(), 6000);
+    wait_quiet();
+    if (free_slot_count() != 0) bench_error($sformatf("error_capture: %0d slots free after the fill", free_slot_count()));
+    foreach (targets[i]) begin
+      error_at_clear();
+      if (!take_held_slot(targets[i], held)) begin
+        bench_error($sformatf("error_capture: slot %0d is not held", targets[i]));
+        break;
+      end
+      force_release(held.slot, held.peer, cyc + 1);
+      wait_quiet(8);
+      error_stage(peer_with_credit(peers), 1, r);
+      if (r.slot != targets[i])
+        bench_error($sformatf("error_capture: message stored in slot %0d, not in slot %0d, the only free one", r.slot,
+                              targets[i]));
+      error_send(r, 0);
+      error_at_expect(error_at_word(r.slot, r.peer, 0), $sformatf("after an error in slot %0d", targets[i]));
+    end
+    matcher_hold = 0;
+    release_held_all(100);
+    wait_quiet();
+    resync_balances();
+  endtask
+
+  // Waits for a fabric edge whose successor, the next address phase, falls between 0.25 and
+  // 0.55 ns after a rising edge of core_clk. The request then always reaches the core in the
+  // same number of core edges, so steps of the sweep below line up with each other.
+  task automatic error_sweep_align();
+    real edge_ns, phase;
+    @(posedge core_clk);
+    edge_ns = $realtime;
+    forever begin
+      fabric_edge();
+      phase = $realtime - DRIVE_DELAY + FABRIC_PERIOD - edge_ns;
+      phase = phase - core_period * $floor(phase / core_period);
+      if (phase > 0.25 && phase < 0.55) break;
+    end
+  endtask
+
+  // One step of the sweep. A beat with an uncorrectable error waits at egress while an access
+  // to ECC_ERR_AT crosses the clocks, and egr_ready rises so that the beat is taken offset + 2
+  // core edges after the access's address phase. Kinds: 0 a read with nothing captured, 1 a
+  // clearing write over an older capture, 2 a clearing write with nothing captured, 3 a read
+  // over an older capture. Returns whether the read saw the beat, or the register kept it.
+  task automatic error_sweep_step(int peer, int kind, int offset, output bit kept);
+    release_t r;
+    logic [31:0] data, value, fresh, older;
+    bit write, error, aborted, ok, waiting;
+    int waits;
+    kept = 0;
+    write = kind == 1 || kind == 2;
+    older = model.error_at_value();
+    error_stage(peer, 1, r);
+    if (r.slot < 0) return;
+    fresh = error_at_word(r.slot, r.peer, 0);
+    error_hold_at_egress(r, waiting);
+    if (!waiting) begin
+      egr_ready_pct = 100;
+      return;
+    end
+    wait_core(4);
+
+    error_sweep_align();
+    value = test_rng.next32();
+    ahb_lock();
+    if (write) write_begin(REG_ECC_ERR_AT, value);
+    else model.error_at_read_begin();
+    fork
+      ahb_transfer(write, REG_ECC_ERR_AT, value, 3'd2, data, error, waits, aborted, 1, 0);
+      begin
+        @(address_phase);
+        repeat (offset) @(posedge core_clk);
+        #(0.2);
+        egr_ready_pct = 100;
+      end
+    join
+    if (write) write_end(REG_ECC_ERR_AT, value, error, aborted);
+    ahb_busy = 0;
+    if (error || aborted) bench_error($sformatf("error_capture: sweep access answered %s", aborted ? "cut" : "ERROR"));
+    wait_quiet(8);
+    if (!write) model.error_at_read_end(data);
+
+    if (kind == 3) begin
+      if (data !== older)
+        bench_error($sformatf("error_capture: read over a capture, beat at offset %0d: ECC_ERR_AT 0x%08h, expected 0x%08h",
+                              offset, data, older));
+      error_at_expect(older, "held through a read that met another error");
+      return;
+    end
+    if (write) begin
+      reg_read(REG_ECC_ERR_AT, data, ok);
+      model.error_at_read_end(data);
+    end
+    kept = data === fresh;
+    if (data !== fresh && data !== 0)
+      bench_error($sformatf("error_capture: sweep %0d offset %0d: ECC_ERR_AT 0x%08h, expected 0x%08h or 0", kind, offset, data,
+                            fresh));
+  endtask
+
+  // A clearing write and an error beat in one cycle. The beat is taken at each offset from the
+  // address phase of an access, first of a read, then of a clearing write with the same timing.
+  // A read shows the beats taken before the cycle in which it is served, and a clear that is
+  // served in that cycle keeps the beat, so at every offset exactly one of the two holds it, and
+  // the first offset at which the read misses the beat is the one at which write and beat meet.
+  localparam int SWEEP_OFFSETS = 12;
+
+  function automatic string error_sweep_row(bit row[SWEEP_OFFSETS]);
+    string text = "";
+    foreach (row[i]) text = {text, row[i] ? "1" : "0"};
+    return text;
+  endfunction
+
+  task automatic error_capture_sweep(int peers[$]);
+    bit seen[SWEEP_OFFSETS];
+    bit kept_over[SWEEP_OFFSETS];
+    bit kept_empty[SWEEP_OFFSETS];
+    bit unused;
+    int meet = -1;
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      error_at_clear();
+      error_sweep_step(peers[0], 0, offset, seen[offset]);
+      // each read leaves its beat captured, the older capture of the next step
+      error_sweep_step(peers[1], 3, offset, unused);
+      error_sweep_step(peers[1], 1, offset, kept_over[offset]);
+      error_at_clear();
+      error_sweep_step(peers[0], 2, offset, kept_empty[offset]);
+    end
+    $display("error_capture: beats 2 to %0d core edges after the address phase: read saw %s, clear kept %s and %s",
+             SWEEP_OFFSETS + 1, error_sweep_row(seen), error_sweep_row(kept_over), error_sweep_row(kept_empty));
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      if (seen[offset] == kept_over[offset] || seen[offset] == kept_empty[offset])
+        bench_error($sformatf("error_capture: beat %0d core edges after the address phase: read saw it %0d, clear over a capture kept it %0d, clear from empty kept it %0d",
+                              offset + 2, seen[offset], kept_over[offset], kept_empty[offset]));
+      if (offset > 0 && seen[offset] && !seen[offset - 1])
+        bench_error($sformatf("error_capture: a read saw a beat %0d core edges after its address phase but not one a cycle earlier",
+                              offset + 2));
+      if (!seen[offset] && meet < 0) meet = offset;
+    end
+    if (meet <= 0) begin
+      bench_error("error_capture: the sweep did not reach from a beat that the read saw to one that it missed");
+    end else begin
+      $display("error_capture: a read saw beats up to %0d core edges after its address phase; a clearing write met the beat %0d edges after and kept it",
+               meet + 1, meet + 2);
+    end
+  endtask
+
+  // Resets: a fabric reset alone leaves the register and its capture working, a clearing write
+  // that a fabric reset crosses is done in full or not at all, and a core reset alone clears it.
+  task automatic error_capture_resets(int peers[$]);
+    release_t r;
+    logic [31:0] held, data, value;
+    bit error, aborted, ok, waiting;
+    int done = 0;
+    int kept = 0;
+    int cut = 0;
+
+    error_at_clear();
+    error_stage(peers[0], 1, r);
+    held = error_at_word(r.slot, r.peer, 0);
+    fork
+      fabric_reset_pulse(100.0);
+      begin
+        #(20.0);
+        @(posedge core_clk);
+        #(0.2);
+        force_release(r.slot, r.peer, cyc + 1);
+      end
+    join
+    wait_fabric_ready();
+    wait_quiet(8);
+    error_at_expect(held, "after an error during a fabric reset");
+    fabric_reset_pulse(reset_ns);
+    wait_fabric_ready();
+    error_at_expect(held, "after a fabric reset alone");
+    read_expect(REG_ECC_UNCORR);
+
+    for (int k = 0; k <= 24; k++) begin
+      if (model.error_at_value() == 0) error_capture_once(peers[k % 2], held);
+      value = test_rng.next32();
+      model.error_at_clear_begin();
+      access_with_reset(1, REG_ECC_ERR_AT, value, 1, k * core_period + 0.13, error, aborted, data);
+      model.error_at_clear_end(aborted ? WRITE_UNKNOWN : error ? WRITE_REFUSED : WRITE_DONE);
+      if (aborted) cut++;
+      wait_fabric_ready();
+      reg_read(REG_ECC_ERR_AT, data, ok);
+      if (!ok) bench_error("error_capture: read of ECC_ERR_AT after a fabric reset failed");
+      model.error_at_read_end(data);
+      if (data === 0) done++;
+      else if (data === held) kept++;
+      else bench_error($sformatf("error_capture: ECC_ERR_AT 0x%08h after a clear cut by a fabric reset, expected 0x%08h or 0",
+                                 data, held));
+    end
+    $display("error_capture: clearing writes crossed by a fabric reset: %0d cut, %0d done in all, %0d not done", cut, done,
+             kept);
+    if (cut == 0) bench_error("error_capture: the fabric reset never cut a clearing write");
+
+    // a core reset alone while a beat with an error waits at egress, which is never taken
+    if (model.error_at_value() == 0) error_capture_once(peers[0], held);
+    error_stage(peers[1], 1, r);
+    error_hold_at_egress(r, waiting);
+    core_reset_pulse(reset_ns);
+    egr_ready_pct = 100;
+    wait_core_ready();
+    wait_fabric_ready();
+    error_at_expect(0, "after a core reset alone");
+    read_expect(REG_ECC_UNCORR);
+    setup_peers(peers, 16);
+    error_capture_once(peers[1], held);
+    read_expect(REG_ECC_UNCORR);
+  endtask
+
+  // ECC_ERR_AT through INJECT: capture, hold, clear, capture after a clear, the clear that meets
+  // an error beat, both resets, with ECC_UNCORR read beside it
+  task automatic test_error_capture();
+    int peers[$] = '{90, 165};
+    release_t r, first, second;
+    logic [31:0] captured;
+    watchdog_cycles = cyc + 400000;
+    power_up();
+    // egress is held back on purpose, so the latency limits do not apply
+    model.check_latency = 0;
+    setup_peers(peers, 16);
+    snd_peers = peers;
+    rel_delay_min = 0;
+    rel_delay_max = 4;
+
+    // clean messages and a corrected error are not captured
+    error_at_expect(0, "after reset");
+    run_traffic(100, 3000);
+    wait_quiet();
+    error_stage(peers[0], 0, r);
+    error_send(r, 0);
+    error_at_expect(0, "after a corrected error");
+    read_expect(REG_ECC_CORR);
+
+    // the first error is taken and a second one, evicted, is not
+    error_stage(peers[0], 1, first);
+    error_send(first, 0);
+    captured = error_at_word(first.slot, first.peer, 0);
+    error_at_expect(captured, "after the first error");
+    read_expect(REG_ECC_UNCORR);
+    error_stage(peers[1], 1, second);
+    error_send(second, 1);
+    error_at_expect(captured, "after a second error");
+    read_expect(REG_ECC_UNCORR);
+
+    // a clear of ECC_UNCORR leaves ECC_ERR_AT alone and the other way round
+    write_ok(REG_ECC_UNCORR, 32'hffff_ffff);
+    read_expect(REG_ECC_UNCORR);
+    error_at_expect(captured, "after ECC_UNCORR was cleared");
+    write_ok(REG_ECC_ERR_AT, 0);
+    error_at_expect(0, "after a clear");
+
+    // capture again after a clear, then with no other access between the clear and the beat
+    error_stage(peers[1], 1, r);
+    error_at_expect(0, "with an error stored but not yet sent");
+    error_send(r, 0);
+    error_at_expect(error_at_word(r.slot, r.peer, 0), "after an error that followed a clear");
+    error_stage(peers[0], 1, r);
+    write_ok(REG_ECC_ERR_AT, 32'hffff_ffff);
+    error_send(r, 0);
+    error_at_expect(error_at_word(r.slot, r.peer, 0), "after an error right after a clear");
+    error_stage(peers[0], 1, first);
+    error_stage(peers[1], 1, second);
+    write_ok(REG_ECC_ERR_AT, 0);
+    force_release(first.slot, first.peer, cyc + 1);
+    force_release(second.slot, second.peer, cyc + 3);
+    wait_quiet(8);
+    error_at_expect(error_at_word(first.slot, first.peer, 0), "after two errors right after a clear");
+    error_stage(peers[1], 1, r);
+    write_ok(REG_ECC_ERR_AT, test_rng.next32());
+    error_send(r, 1);
+    error_at_expect(error_at_word(r.slot, r.peer, 1), "after an evicted error");
+    read_expect(REG_ECC_UNCORR);
+
+    error_capture_slots(peers);
+    error_capture_sweep(peers);
+    error_capture_resets(peers);
+    read_expect(REG_ECC_CORR);
+    read_expect(REG_ECC_UNCORR);
+    $display("error_capture: %0d beats with an uncorrectable error, ECC_UNCORR %0d since its last clear",
+             model.error_beats, model.counter[CNT_ECC_UNCORR]);
+    final_checks(peers);
+  endtask
+
 endmodule
