// Zither-EBA reference model, fed with the transfers seen at the ports of eba_top
`timescale 1ns/1ps
package eba_model_pkg;

  localparam int SLOTS = 512;
  localparam int PEERS = 256;
  localparam int POOLS = 4;
  localparam int POOL_SLOTS = 128;
  localparam int TOTAL_CREDITS = 512;
  // the pool's ordered candidate list, as set at the first synthesis
  localparam int EVICT_ENTRIES = 48;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_WATERMARK    = 12'h008;
  localparam logic [11:0] REG_AGE_LIMIT    = 12'h00C;
  localparam logic [11:0] REG_INJECT       = 12'h010;
  localparam logic [11:0] REG_FREE_CREDITS = 12'h014;
  localparam logic [11:0] REG_POOL_FREE    = 12'h018;
  localparam logic [11:0] REG_POOL_EVICTED = 12'h01C;
  localparam logic [11:0] REG_REL_ERR      = 12'h020;
  localparam logic [11:0] REG_NOCREDIT     = 12'h024;
  localparam logic [11:0] REG_FRAME_ERR    = 12'h028;
  localparam logic [11:0] REG_ECC_CORR     = 12'h02C;
  localparam logic [11:0] REG_ECC_UNCORR   = 12'h030;
  localparam logic [11:0] REG_EVICT_COUNT  = 12'h034;
  localparam logic [11:0] REG_REFUSED      = 12'h038;
  localparam logic [11:0] REG_WEIGHT_SUM   = 12'h03C;
  localparam logic [11:0] REG_RECLAIM      = 12'h040;
  localparam logic [11:0] REG_PEER_BASE    = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4542_4101;

  // counter indices
  localparam int CNT_REL_ERR    = 0;
  localparam int CNT_NOCREDIT   = 1;
  localparam int CNT_FRAME_ERR  = 2;
  localparam int CNT_ECC_CORR   = 3;
  localparam int CNT_ECC_UNCORR = 4;
  localparam int CNT_EVICT      = 5;
  localparam int CNT_REFUSED    = 6;
  localparam int COUNTERS       = 7;

  // weight budget and the table clear after a core reset
  localparam int WEIGHT_BUDGET = 256;
  localparam int CLEAR_CYCLES = 128;

  // outcome of a register write as seen at the bus
  localparam int WRITE_REFUSED = 0;
  localparam int WRITE_DONE    = 1;
  localparam int WRITE_UNKNOWN = 2;
  localparam int WRITE_VOID    = 3;

  // epoch origin candidates, relative to the release of the core reset
  localparam int ORIGIN_FIRST = -8;
  localparam int ORIGIN_COUNT = 272;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // cycles by which a pool's age stamp may follow the arrival notice at the port
  localparam int STAMP_SLACK = 4;

  // small deterministic generator, so that every simulator draws the same stimulus
  class eba_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next32() % (hi - lo + 1));
    endfunction

    function bit percent(int pct);
      return range(0, 99) < pct;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next32();
      return value;
    endfunction
  endclass

  class eba_message;
    int tag;
    int peer;
    int len;
    logic [255:0] beat0;
    logic [255:0] beat1;
    longint first_cyc;
    longint second_cyc;
    bit maybe;
    int slot = -1;
    bit notified;
    longint notice_cyc;
    bit evict_egress;
    bit evict_egress_done;
    longint evict_cyc;
    bit evict_notice;
    bit released;
    longint release_cyc;
    int release_index;
    bit rel_settled;
    bit matched;
    bit matched_done;
    bit must_evict;
    bit candidate;
    longint age_sure_cyc;
    longint age_sure_stamp = -1;
    int age_sure_limit = -1;
    bit inject;
    bit inject_double;
    int inject_word;
    int inject_bit0;
    int inject_bit1;
    // Arrived while a RECLAIM of its peer was on its way (cross), and still unsure when the model
    // applied that RECLAIM (fix), so a credit that it turns out to have taken was not reclaimed.
    bit reclaim_cross;
    bit reclaim_fix;
    // candidates of each pool removed before this message arrived, and whether it surely joined
    // its pool's ordered list when it became a candidate
    int removals_at_arrival[POOLS];
    bit in_order;
    // a younger candidate of its pool was evicted while this one waited
    bit owed;
    int owed_by = -1;
  endclass

  class credit_return;
    int peer;
    longint release_cyc;
    bit optional;
  endclass

  class eba_model;
    int errors;
    int error_limit = 20;
    longint now;

    // switches from the bench
    bit check_latency;
    int egress_limit = 7;
    int credit_limit = 6;
    int missing_credit_cycles = 2000;

    // figures
    int max_egress_latency;
    int max_credit_latency;
    int egress_samples;
    int credit_samples;
    int matched_messages;
    int evicted_messages;
    int credited_messages;
    int release_evict_first;
    int release_match_first;
    int grant_words;

    // round robin: no peer gets a second grant word while another peer waited below its cap all along
    bit grant_order_check;
    int grant_order_words;
    longint last_grant_cyc[PEERS];
    longint waiting_since[PEERS];

    // slots and messages
    eba_message slot_owner[SLOTS];
    int pool_evicted[POOLS];
    int pool_held[POOLS];
    eba_message pool_candidates[POOLS][$];
    int pool_candidate_count[POOLS];
    int pool_removals[POOLS];
    int ordered_evictions;
    int owed_marks;
    longint pool_crowded_until[POOLS];
    int idle_with_candidate[POOLS];
    eba_message by_tag[int];
    eba_message arrivals[$];
    eba_message pending[$];
    int release_index;
    int last_matched_index;

    // per-peer credit state
    int weight[PEERS];
    int weight_lo[PEERS];
    int weight_hi[PEERS];
    int weight_next[PEERS];
    longint weight_window_end[PEERS];
    int granted[PEERS];
    int outstanding[PEERS];
    int maybe_count[PEERS];
    int free_credits;
    int weight_sum;
    bit weight_accept[PEERS];
    int weight_reset_count[PEERS];
    // RECLAIM under way: its peer, the most it can free, and the reset count at its start
    bit reclaim_active[PEERS];
    int reclaim_most[PEERS];
    int reclaim_reset_count[PEERS];
    int reclaim_slack;
    longint last_free_up_cyc;
    credit_return returns[$];
    longint reclaim_cyc[$];

    // counters, unsaturated
    int counter[COUNTERS];
    int history_value[64][COUNTERS];
    longint history_cyc[64];

    // configuration
    int watermark;
    int watermark_hi;
    longint watermark_window_end;
    int age_limit;
    int age_lo;
    int age_hi;
    longint age_window_end;
    logic [31:0] inject_reg;
    int inject_state;
    bit inject_double;
    int inject_word;
    int inject_bit0;
    int inject_bit1;

    // framing
    bit ing_second;
    logic [255:0] ing_beat0;
    int ing_peer;
    int ing_tag;
    int ing_len;
    longint ing_first_cyc;

    // egress framing
    bit egr_second;
    eba_message egr_msg;
    bit egr_evict_flag;
    int egr_slot_saved;
    int egr_epoch_saved;

    // epoch origin
    longint reset_release_cyc;
    longint reset_assert_cyc;
    int reset_count;
    bit origin_alive[ORIGIN_COUNT];

    // register read window
    int watch_peer_id;
    int watch_granted_min, watch_granted_max;
    int watch_outstanding_min, watch_outstanding_max;
    int watch_free_min, watch_free_max;

    function new();
      core_reset();
      reset_assert_cyc = NEVER;
      reset_count = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("%0t ERROR model: %s", $time, text);
    endfunction

    // --------------------------------------------------------------------
    // resets

    function void core_reset();
      foreach (slot_owner[i]) slot_owner[i] = null;
      foreach (pool_evicted[i]) pool_evicted[i] = 0;
      foreach (pool_held[i]) pool_held[i] = 0;
      foreach (idle_with_candidate[i]) idle_with_candidate[i] = 0;
      foreach (pool_candidate_count[i]) pool_candidate_count[i] = 0;
      foreach (pool_removals[i]) pool_removals[i] = 0;
      foreach (pool_crowded_until[i]) pool_crowded_until[i] = 0;
      for (int i = 0; i < POOLS; i++) pool_candidates[i].delete();
      by_tag.delete();
      arrivals.delete();
      pending.delete();
      returns.delete();
      reclaim_cyc.delete();
      release_index = 0;
      last_matched_index = -1;
      for (int p = 0; p < PEERS; p++) begin
        weight[p] = 0;
        weight_lo[p] = 0;
        weight_hi[p] = 0;
        weight_next[p] = 0;
        weight_window_end[p] = 0;
        granted[p] = 0;
        outstanding[p] = 0;
        maybe_count[p] = 0;
        weight_accept[p] = 0;
        reclaim_active[p] = 0;
        reclaim_most[p] = 0;
      end
      free_credits = TOTAL_CREDITS;
      weight_sum = 0;
      reclaim_slack = 0;
      foreach (counter[i]) counter[i] = 0;
      for (int h = 0; h < 64; h++) begin
        history_cyc[h] = -1;
        for (int c = 0; c < COUNTERS; c++) history_value[h][c] = 0;
      end
      watermark = 0;
      watermark_hi = 0;
      watermark_window_end = 0;
      age_limit = 0;
      age_lo = 0;
      age_hi = 0;
      age_window_end = 0;
      inject_reg = 0;
      inject_state = 0;
      ing_second = 0;
      egr_second = 0;
      egr_msg = null;
      reset_release_cyc = NEVER;
      foreach (origin_alive[i]) origin_alive[i] = 1;
      watch_peer_id = -1;
    endfunction

    function void core_reset_release(longint cyc);
      reset_release_cyc = cyc;
    endfunction

    // the first core edge that sees core_rst_n low
    function void core_reset_start(longint cyc);
      core_reset();
      reset_assert_cyc = cyc;
      reset_count++;
    endfunction

    // From the assertion of core_rst_n until the table clear is done every register access gets
    // ERROR. The clear ends CLEAR_CYCLES after the synchronized reset, so counting from the edge
    // that first sees the input high keeps this span inside the real one.
    function bit access_must_fail(longint address_cyc);
      if (reset_assert_cyc == NEVER || address_cyc < reset_assert_cyc) return 0;
      return reset_release_cyc == NEVER || address_cyc < reset_release_cyc + CLEAR_CYCLES;
    endfunction

    // --------------------------------------------------------------------
    // helpers

    function int pool_of(int slot);
      return (slot >> 7) & 3;
    endfunction

    function int pending_returns(int peer);
      int count = 0;
      foreach (returns[i]) if (returns[i].peer == peer && !returns[i].optional) count++;
      return count;
    endfunction

    function int pending_optional(int peer);
      int count = 0;
      foreach (returns[i]) if (returns[i].peer == peer && returns[i].optional) count++;
      return count;
    endfunction

    function int recent_reclaims();
      return reclaim_cyc.size();
    endfunction

    function bit grant_possible(int peer);
      return (2 * weight_hi[peer] > granted[peer]) && (free_credits + recent_reclaims() > 0);
    endfunction

    function bit busy();
      return arrivals.size() != 0 || pending.size() != 0 || returns.size() != 0 || egr_second;
    endfunction

    function int held_in_pool(int pool);
      return pool_held[pool];
    endfunction

    function int free_in_pool(int pool);
      return POOL_SLOTS - held_in_pool(pool);
    endfunction

    // tick count at cycle t for an origin candidate
    function longint tick_at(longint t, int origin_index);
      longint origin = reset_release_cyc + ORIGIN_FIRST + origin_index;
      if (t < origin) return 0;
      return (t - origin) / 256;
    endfunction

    // --------------------------------------------------------------------
    // ingress

    function void ingress_beat(longint cyc, logic [255:0] data, bit last, int peer, int tag, int len);
      now = cyc;
      if (!ing_second) begin
        if (last) begin
          counter[CNT_FRAME_ERR]++;
          return;
        end
        ing_second = 1;
        ing_beat0 = data;
        ing_peer = peer;
        ing_tag = tag;
        ing_len = len;
        ing_first_cyc = cyc;
        return;
      end
      ing_second = 0;
      if (!last || ing_len == 0 || ing_len > 64) begin
        counter[CNT_FRAME_ERR]++;
        return;
      end
      arrival(data);
    endfunction

    function void arrival(logic [255:0] beat1);
      int p = ing_peer;
      int low = granted[p] - outstanding[p] - pending_returns(p) - maybe_count[p];
      int high = granted[p] - outstanding[p] + pending_optional(p) + (grant_possible(p) ? 15 : 0);
      eba_message m;
      // the table may take the arrival before or after a RECLAIM on its way
      if (reclaim_active[p] && low > 0) low = 0;
      if (low <= 0 && high <= 0) begin
        counter[CNT_NOCREDIT]++;
        return;
      end
      if (by_tag.exists(ing_tag)) begin
        error($sformatf("bench reused tag %0d of a live message", ing_tag));
        return;
      end
      m = new();
      m.tag = ing_tag;
      m.peer = p;
      m.len = ing_len;
      m.beat0 = ing_beat0;
      m.beat1 = beat1;
      m.first_cyc = ing_first_cyc;
      m.second_cyc = now;
      m.reclaim_cross = reclaim_active[p];
      foreach (pool_removals[i]) m.removals_at_arrival[i] = pool_removals[i];
      if (low > 0) begin
        outstanding[p]++;
      end else begin
        m.maybe = 1;
        maybe_count[p]++;
      end
      if (inject_state == 1) begin
        m.inject = 1;
        m.inject_double = inject_double;
        m.inject_word = inject_word;
        m.inject_bit0 = inject_bit0;
        m.inject_bit1 = inject_bit1;
        inject_state = 2;
      end
      by_tag[m.tag] = m;
      arrivals.push_back(m);
    endfunction

    // a maybe message turned out to be credited
    function void confirm_credit(eba_message m);
      if (!m.maybe) return;
      m.maybe = 0;
      maybe_count[m.peer]--;
      outstanding[m.peer]++;
      // its credit was taken ahead of a RECLAIM that the model applied without it
      if (m.reclaim_fix) begin
        granted[m.peer]++;
        free_credits--;
      end
    endfunction

    // --------------------------------------------------------------------
    // notices

    function void notice(longint cyc, bit evicted, int slot, int peer, int tag, int len);
      eba_message m;
      now = cyc;
      if (!evicted) begin
        while (arrivals.size() != 0) begin
          m = arrivals[0];
          if (m.tag == tag) break;
          if (m.maybe) begin
            drop_uncredited(m);
            continue;
          end
          error($sformatf("arrival notice for tag %0d while tag %0d (peer %0d) arrived earlier and has no notice",
                          tag, m.tag, m.peer));
          void'(arrivals.pop_front());
        end
        if (arrivals.size() == 0) begin
          error($sformatf("arrival notice slot %0d peer %0d tag %0d matches no credited message", slot, peer, tag));
          return;
        end
        m = arrivals.pop_front();
        confirm_credit(m);
        credited_messages++;
        if (peer != m.peer || len != m.len)
          error($sformatf("arrival notice tag %0d: peer %0d len %0d, expected peer %0d len %0d",
                          tag, peer, len, m.peer, m.len));
        if (slot_owner[slot] != null)
          error($sformatf("arrival notice tag %0d names slot %0d, still held by tag %0d", tag, slot,
                          slot_owner[slot].tag));
        if (m.slot >= 0 && m.slot != slot)
          error($sformatf("arrival notice tag %0d names slot %0d, its eviction named slot %0d", tag, slot, m.slot));
        m.slot = slot;
        m.notified = 1;
        m.notice_cyc = cyc;
        slot_owner[slot] = m;
        pool_held[pool_of(slot)]++;
        if (!(m.evict_egress || m.evict_notice)) begin
          // The list held at most the candidates seen so far and those removed since the message
          // arrived, whose removal may not have reached the pool when its notice was queued.
          m.in_order = pool_candidate_count[pool_of(slot)] + pool_removals[pool_of(slot)]
                       - m.removals_at_arrival[pool_of(slot)] + 2 < EVICT_ENTRIES;
          pool_candidates[pool_of(slot)].push_back(m);
          pool_candidate_count[pool_of(slot)]++;
          m.candidate = 1;
        end
        if (m.inject) begin
          inject_state = 0;
          inject_reg[0] = 0;
        end
        if (m.evict_egress || m.evict_notice) begin
          // evicted before its notice left: the eviction must not have been reported yet
          if (m.evict_notice) error($sformatf("eviction notice of tag %0d came before its arrival notice", tag));
        end
        return;
      end

      if (!by_tag.exists(tag)) begin
        error($sformatf("eviction notice slot %0d tag %0d matches no live message", slot, tag));
        return;
      end
      m = by_tag[tag];
      if (!m.notified) begin
        error($sformatf("eviction notice of tag %0d slot %0d came before its arrival notice", tag, slot));
        return;
      end
      if (m.evict_notice) error($sformatf("second eviction notice of tag %0d", tag));
      if (slot != m.slot || peer != m.peer || len != m.len)
        error($sformatf("eviction notice tag %0d: slot %0d peer %0d len %0d, expected slot %0d peer %0d len %0d",
                        tag, slot, peer, len, m.slot, m.peer, m.len));
      if (!m.evict_egress) eviction_seen(m);
      m.evict_notice = 1;
      try_retire(m);
    endfunction

    // the bench waited past any notice: unsure arrivals without one were dropped
    function void drop_unsure();
      while (arrivals.size() != 0 && arrivals[0].maybe) drop_uncredited(arrivals[0]);
    endfunction

    function void drop_uncredited(eba_message m);
      void'(arrivals.pop_front());
      maybe_count[m.peer]--;
      counter[CNT_NOCREDIT]++;
      if (m.inject) inject_state = 1;
      by_tag.delete(m.tag);
    endfunction

    // --------------------------------------------------------------------
    // releases

    // returns 1 for a legal release
    function bit release_taken(longint cyc, int slot, int peer);
      eba_message m = slot_owner[slot];
      int wl, wh;
      credit_return r;
      now = cyc;
      if (m == null || m.peer != peer) begin
        counter[CNT_REL_ERR]++;
        return 0;
      end
      m.released = 1;
      m.release_cyc = cyc;
      m.release_index = release_index++;
      slot_owner[slot] = null;
      pool_held[pool_of(slot)]--;
      leave_candidates(m);
      outstanding[peer]--;
      if (outstanding[peer] < 0) error($sformatf("peer %0d outstanding below zero", peer));

      // credit goes back to the peer within its cap, else to the free count
      wl = weight_lo[peer];
      wh = weight_hi[peer];
      if (granted[peer] <= 2 * wl) begin
        r = new();
        r.peer = peer;
        r.release_cyc = cyc;
        returns.push_back(r);
      end else if (granted[peer] > 2 * wh) begin
        granted[peer]--;
        free_credits++;
        reclaim_cyc.push_back(cyc);
        last_free_up_cyc = cyc;
      end else begin
        // a weight change is under way: taken as a reclaim, undone if the word comes
        r = new();
        r.peer = peer;
        r.release_cyc = cyc;
        r.optional = 1;
        returns.push_back(r);
        granted[peer]--;
        free_credits++;
        reclaim_cyc.push_back(cyc);
      end

      if (m.evict_egress || m.evict_notice) begin
        // evicted before the release: nothing on egress
        m.rel_settled = 1;
        pool_evicted[pool_of(slot)]--;
        release_evict_first++;
      end else begin
        pending.push_back(m);
      end
      try_retire(m);
      return 1;
    endfunction

    // --------------------------------------------------------------------
    // credit words

    function void credit_word(longint cyc, int peer, int count);
      int lat, upper, lower, cap, wl;
      now = cyc;
      if (count < 1 || count > 15) error($sformatf("credit word peer %0d with count %0d", peer, count));
      if (count == 1) begin
        foreach (returns[i]) begin
          if (returns[i].peer == peer) begin
            lat = int'(cyc - returns[i].release_cyc);
            credit_samples++;
            if (lat > max_credit_latency) max_credit_latency = lat;
            if (check_latency && lat > credit_limit)
              error($sformatf("credit word of peer %0d came %0d cycles after its release", peer, lat));
            if (returns[i].optional) begin
              granted[peer]++;
              free_credits--;
            end
            returns.delete(i);
            return;
          end
        end
      end

      // grant word
      grant_words++;
      if (grant_order_check) check_grant_fairness(peer, cyc);
      cap = 2 * weight_hi[peer];
      if (granted[peer] + count > cap)
        error($sformatf("grant of %0d to peer %0d takes granted from %0d above its cap %0d",
                        count, peer, granted[peer], cap));
      upper = free_credits + reclaim_slack;
      if (count > upper)
        error($sformatf("grant of %0d to peer %0d exceeds the %0d free credits", count, peer, upper));
      wl = weight_lo[peer];
      if (wl == weight_hi[peer]) begin
        lower = free_credits - recent_reclaims();
        if (2 * wl - granted[peer] < lower) lower = 2 * wl - granted[peer];
        if (lower > 15) lower = 15;
        if (count < lower)
          error($sformatf("grant of %0d to peer %0d, expected min(15, free %0d, cap %0d - granted %0d)",
                          count, peer, free_credits, 2 * wl, granted[peer]));
      end
      granted[peer] += count;
      free_credits -= count;
      if (free_credits < -reclaim_slack) begin
        error("free credits below zero");
        free_credits = 0;
      end
    endfunction

    function bit below_cap(int p);
      return weight_lo[p] == weight_hi[p] && granted[p] < 2 * weight[p];
    endfunction

    function void start_grant_order_check();
      grant_order_check = 1;
      grant_order_words = 0;
      for (int p = 0; p < PEERS; p++) begin
        last_grant_cyc[p] = -1;
        waiting_since[p] = below_cap(p) ? now : NEVER;
      end
    endfunction

    function void track_waiting();
      for (int p = 0; p < PEERS; p++) begin
        if (!below_cap(p)) waiting_since[p] = NEVER;
        else if (waiting_since[p] == NEVER) waiting_since[p] = now;
      end
    endfunction

    // the eight cycles of slack cover a word decided before the other peer's previous word was seen
    function void check_grant_fairness(int peer, longint cyc);
      longint previous = last_grant_cyc[peer];
      grant_order_words++;
      if (previous >= 0) begin
        for (int q = 0; q < PEERS; q++) begin
          if (q == peer || waiting_since[q] == NEVER) continue;
          if (waiting_since[q] < previous - 8 && last_grant_cyc[q] < previous)
            error($sformatf("grant words to peer %0d at cycles %0d and %0d while peer %0d waited below its cap since %0d with none",
                            peer, previous, cyc, q, waiting_since[q]));
        end
      end
      last_grant_cyc[peer] = cyc;
    endfunction

    // --------------------------------------------------------------------
    // egress

    function logic [255:0] expected_beat0(eba_message m, output bit ecc_err, output int corrected,
                                          output int uncorrectable);
      logic [255:0] data = m.beat0;
      ecc_err = 0;
      corrected = 0;
      uncorrectable = 0;
      if (m.inject) begin
        if (!m.inject_double) begin
          corrected = 1;
        end else begin
          uncorrectable = 1;
          ecc_err = 1;
          if (m.inject_bit0 < 64) data[m.inject_word * 64 + m.inject_bit0] = ~data[m.inject_word * 64 + m.inject_bit0];
          if (m.inject_bit1 < 64) data[m.inject_word * 64 + m.inject_bit1] = ~data[m.inject_word * 64 + m.inject_bit1];
        end
      end
      return data;
    endfunction

    function void egress_beat(longint cyc, logic [255:0] data, bit last, bit evict, bit ecc_err, int slot,
                              int peer, int tag, int len, int epoch);
      eba_message m;
      logic [255:0] expected;
      bit expected_err;
      int corrected, uncorrectable, lat;
      now = cyc;
      if (egr_second) begin
        m = egr_msg;
        egr_second = 0;
        if (!last) error($sformatf("second egress beat of tag %0d has last 0", m.tag));
        if (evict != egr_evict_flag || slot != egr_slot_saved || peer != m.peer || tag != m.tag || len != m.len
            || epoch != egr_epoch_saved)
          error($sformatf("second egress beat of tag %0d: sideband differs from the first beat", m.tag));
        if (data !== m.beat1)
          error($sformatf("egress beat 1 of tag %0d slot %0d: data %h, expected %h", m.tag, slot, data, m.beat1));
        if (ecc_err) error($sformatf("egress beat 1 of tag %0d flags an ECC error", m.tag));
        if (evict) m.evict_egress_done = 1;
        else m.matched_done = 1;
        try_retire(m);
        return;
      end

      if (last) begin
        error($sformatf("egress beat with last 1 while a first beat was expected (slot %0d tag %0d)", slot, tag));
        return;
      end
      if (!by_tag.exists(tag)) begin
        error($sformatf("egress of slot %0d tag %0d evict %0d matches no live message%s", slot, tag, evict,
                        payload_owner(data)));
        return;
      end
      m = by_tag[tag];
      if (m.peer != peer || m.len != len)
        error($sformatf("egress tag %0d: peer %0d len %0d, expected peer %0d len %0d", tag, peer, len, m.peer, m.len));

      if (evict) begin
        if (m.evict_egress) error($sformatf("tag %0d evicted to egress twice", tag));
        if (m.matched) error($sformatf("tag %0d evicted after its matched egress", tag));
        if (m.maybe) begin
          // evicted, so it was credited; arrivals ahead of it that are still unsure were dropped
          while (arrivals.size() != 0 && arrivals[0] != m && arrivals[0].maybe) drop_uncredited(arrivals[0]);
          confirm_credit(m);
        end
        if (m.slot < 0) begin
          if (slot_owner[slot] != null)
            error($sformatf("eviction of tag %0d names slot %0d, held by tag %0d", tag, slot, slot_owner[slot].tag));
          m.slot = slot;
        end else if (m.slot != slot) begin
          error($sformatf("eviction of tag %0d names slot %0d, its notice named %0d", tag, slot, m.slot));
        end
        if (!m.evict_notice) eviction_seen(m);
        m.evict_egress = 1;
        m.evict_cyc = cyc;
        evicted_messages++;
        check_eviction_rules(m);
      end else begin
        if (!m.released) begin
          error($sformatf("matched egress of tag %0d slot %0d without a legal release", tag, slot));
          return;
        end
        if (m.evict_egress || m.evict_notice) error($sformatf("matched egress of tag %0d, already evicted", tag));
        if (m.owed)
          error($sformatf("matched egress of tag %0d slot %0d, an ordered candidate passed over when younger tag %0d of its pool was evicted",
                          tag, slot, m.owed_by));
        if (m.matched) error($sformatf("tag %0d left egress twice", tag));
        if (m.slot != slot) error($sformatf("matched egress of tag %0d names slot %0d, expected %0d", tag, slot, m.slot));
        if (m.release_index <= last_matched_index || m.must_evict)
          error($sformatf("matched egress of tag %0d out of release order", tag));
        last_matched_index = m.release_index;
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i] == m) begin
            pending.delete(i);
            i--;
          end else if (pending[i].release_index < m.release_index) begin
            pending[i].must_evict = 1;
          end
        end
        m.matched = 1;
        m.rel_settled = 1;
        matched_messages++;
        release_match_first++;
        lat = int'(cyc - m.release_cyc);
        egress_samples++;
        if (lat > max_egress_latency) max_egress_latency = lat;
        if (check_latency && lat > egress_limit)
          error($sformatf("first egress beat of tag %0d came %0d cycles after its release", tag, lat));
      end

      expected = expected_beat0(m, expected_err, corrected, uncorrectable);
      if (data !== expected)
        error($sformatf("egress beat 0 of tag %0d slot %0d: data %h, expected %h", tag, slot, data, expected));
      if (ecc_err !== expected_err)
        error($sformatf("egress beat 0 of tag %0d: ecc_err %0d, expected %0d", tag, ecc_err, expected_err));
      counter[CNT_ECC_CORR] += corrected;
      counter[CNT_ECC_UNCORR] += uncorrectable;
      check_epoch(m, epoch);

      egr_second = 1;
      egr_msg = m;
      egr_evict_flag = evict;
      egr_slot_saved = slot;
      egr_epoch_saved = epoch;
    endfunction

    // for reports: the live message whose first beat this is
    function string payload_owner(logic [255:0] data);
      foreach (by_tag[t]) begin
        if (by_tag[t].beat0 == data)
          return $sformatf(" (its data is the first beat of tag %0d, slot %0d, released %0d at cycle %0d)", t,
                           by_tag[t].slot, by_tag[t].released, by_tag[t].release_cyc);
      end
      return " (its data is no live message's)";
    endfunction

    // first sight of an eviction, by egress or by notice
    function void eviction_seen(eba_message m);
      check_eviction_order(m);
      counter[CNT_EVICT]++;
      leave_candidates(m);
      if (m.slot >= 0) idle_with_candidate[pool_of(m.slot)] = 0;
      if (m.released && !m.rel_settled) begin
        // the eviction took the slot before the release did
        m.rel_settled = 1;
        release_evict_first++;
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i] == m) begin
            pending.delete(i);
            break;
          end
        end
      end else if (!m.released) begin
        pool_evicted[pool_of(m.slot)]++;
      end
    endfunction

    // Each pool evicts its oldest candidate, and age order is exact among the ordered entries. An
    // older ordered candidate still waiting when a younger one is evicted must itself be evicted:
    // its grant came first, and only a release taken before it could cancel that grant.
    // The queue is trimmed from its front only, so a candidate that has left it (a release taken
    // at the port ahead of an eviction that the pool ordered first) is older than all that stay.
    function void check_eviction_order(eba_message m);
      int pool = pool_of(m.slot);
      int position = -1;
      if (m.in_order) ordered_evictions++;
      m.owed = 0;
      foreach (pool_candidates[pool][i]) if (pool_candidates[pool][i] == m && position < 0) position = i;
      for (int i = 0; i < position; i++) begin
        eba_message x = pool_candidates[pool][i];
        if (x.candidate && x.in_order && !x.owed) begin
          x.owed = 1;
          x.owed_by = m.tag;
          owed_marks++;
        end
      end
    endfunction

    function void check_eviction_rules(eba_message m);
      int pool = pool_of(m.slot);
      bit age_ok;
      // with no age limit, evicted slots never pass the watermark
      if (age_hi == 0 && cycle_after_window(watermark_window_end)) begin
        if (watermark_hi == 0)
          error($sformatf("tag %0d evicted with WATERMARK and AGE_LIMIT at 0", m.tag));
        else if (pool_evicted[pool] > watermark_hi)
          error($sformatf("pool %0d holds %0d evicted slots, above WATERMARK %0d", pool, pool_evicted[pool],
                          watermark_hi));
      end
      // with no watermark, the candidate must have reached the age limit
      if (watermark_hi == 0 && age_lo > 0 && cycle_after_window(age_window_end) && reset_release_cyc != NEVER) begin
        age_ok = 0;
        for (int i = 0; i < ORIGIN_COUNT; i++) begin
          if (origin_alive[i] && tick_at(now, i) - tick_at(m.first_cyc, i) >= age_lo) age_ok = 1;
        end
        if (!age_ok) error($sformatf("tag %0d evicted before reaching AGE_LIMIT %0d (arrived at cycle %0d)", m.tag,
                                     age_lo, m.first_cyc));
      end
    endfunction

    function bit cycle_after_window(longint window_end);
      return now > window_end;
    endfunction

    // egr_epoch is the tick count when the message arrived, somewhere between its first beat and its notice
    function void check_epoch(eba_message m, int epoch);
      longint t_low = m.first_cyc;
      longint t_high = m.notified ? m.notice_cyc : now;
      longint k_low, k_high;
      int alive = 0;
      bit ok;
      if (reset_release_cyc == NEVER) return;
      for (int i = 0; i < ORIGIN_COUNT; i++) begin
        if (!origin_alive[i]) continue;
        k_low = tick_at(t_low, i);
        k_high = tick_at(t_high, i);
        ok = 0;
        if (k_high - k_low >= 7) ok = 1;
        for (longint k = k_low; k <= k_high && !ok; k++) if (int'(k % 8) == epoch) ok = 1;
        if (!ok) origin_alive[i] = 0;
        else alive++;
      end
      if (alive == 0) begin
        error($sformatf("egr_epoch %0d of tag %0d fits no tick count consistent with earlier messages", epoch, m.tag));
        foreach (origin_alive[i]) origin_alive[i] = 1;
      end
    endfunction

    function void try_retire(eba_message m);
      bit evict_complete = m.evict_egress_done && m.evict_notice;
      if (!m.released || !m.rel_settled) return;
      if (m.matched && !m.matched_done) return;
      if ((m.evict_egress || m.evict_notice) && !evict_complete) return;
      if (egr_second && egr_msg == m) return;
      by_tag.delete(m.tag);
    endfunction

    // --------------------------------------------------------------------
    // configuration, seen by the model when the register write completes

    // A write that keeps the weights within their budget, or lowers or keeps one, is accepted.
    // Weight writes are serialized, so the sum is known when the write starts.
    function void weight_write_begin(int peer, int value);
      weight_next[peer] = value & 8'hff;
      weight_accept[peer] = weight_next[peer] <= weight[peer]
                            || weight_sum - weight[peer] + weight_next[peer] <= WEIGHT_BUDGET;
      weight_reset_count[peer] = reset_count;
      weight_lo[peer] = weight[peer] < weight_next[peer] ? weight[peer] : weight_next[peer];
      weight_hi[peer] = weight[peer] > weight_next[peer] ? weight[peer] : weight_next[peer];
      if (!weight_accept[peer]) weight_hi[peer] = weight[peer];
      weight_window_end[peer] = NEVER;
    endfunction

    function void set_weight(int peer, int value);
      weight_sum += value - weight[peer];
      weight[peer] = value;
    endfunction

    // outcome at the bus: WRITE_DONE (OKAY), WRITE_REFUSED (ERROR), WRITE_UNKNOWN (cut by a
    // reset, resolved by weight_resolve) or WRITE_VOID (ERROR in the table clear); a core reset
    // since the start voids the write
    function void weight_write_end(int peer, int outcome);
      if (weight_reset_count[peer] != reset_count) return;
      if (outcome == WRITE_VOID) begin
        weight_window_end[peer] = now + 16;
        return;
      end
      if (outcome == WRITE_DONE && !weight_accept[peer])
        error($sformatf("weight %0d for peer %0d answered OKAY, but WEIGHT_SUM %0d less %0d plus %0d is above %0d",
                        weight_next[peer], peer, weight_sum, weight[peer], weight_next[peer], WEIGHT_BUDGET));
      if (outcome == WRITE_REFUSED && weight_accept[peer])
        error($sformatf("weight %0d for peer %0d answered ERROR, but it fits the budget (WEIGHT_SUM %0d, old weight %0d)",
                        weight_next[peer], peer, weight_sum, weight[peer]));
      if (outcome == WRITE_UNKNOWN) return;
      // the model keeps to the budget whatever the answer was
      if (weight_accept[peer]) set_weight(peer, weight_next[peer]);
      else counter[CNT_REFUSED]++;
      weight_window_end[peer] = now + 16;
    endfunction

    // a write cut by a reset, resolved by a read of the weight: done in full or not at all
    function void weight_resolve(int peer, int value);
      if (weight_reset_count[peer] != reset_count) return;
      if (value == weight_next[peer] && weight_accept[peer]) begin
        set_weight(peer, value);
      end else if (value != weight[peer]) begin
        error($sformatf("peer %0d weight %0d after a write of %0d cut by a reset, expected %0d or %0d", peer, value,
                        weight_next[peer], weight[peer], weight_accept[peer] ? weight_next[peer] : weight[peer]));
      end
      weight_window_end[peer] = now + 16;
    endfunction

    // RECLAIM of a peer: begin at least some cycles ahead of its address phase, end when answered
    function void reclaim_begin(int peer);
      if (reclaim_active[peer]) return;
      reclaim_active[peer] = 1;
      reclaim_most[peer] = granted[peer] - outstanding[peer] + maybe_count[peer];
      if (reclaim_most[peer] < 0) reclaim_most[peer] = 0;
      reclaim_reset_count[peer] = reset_count;
      reclaim_slack += reclaim_most[peer];
    endfunction

    function void reclaim_apply(int peer);
      free_credits += granted[peer] - outstanding[peer];
      granted[peer] = outstanding[peer];
      // arrivals still unsure were checked either before the RECLAIM or after it
      foreach (arrivals[i]) if (arrivals[i].peer == peer && arrivals[i].maybe && arrivals[i].reclaim_cross) arrivals[i].reclaim_fix = 1;
    endfunction

    function void reclaim_close(int peer);
      reclaim_active[peer] = 0;
      reclaim_slack -= reclaim_most[peer];
      reclaim_most[peer] = 0;
    endfunction

    // outcome as for weight writes; a RECLAIM is never refused by the budget
    function void reclaim_end(int peer, int outcome);
      if (!reclaim_active[peer]) return;
      if (reclaim_reset_count[peer] != reset_count) begin
        reclaim_close(peer);
        return;
      end
      if (outcome == WRITE_UNKNOWN) return;
      if (outcome == WRITE_DONE) reclaim_apply(peer);
      else if (outcome == WRITE_REFUSED) error($sformatf("RECLAIM of peer %0d answered ERROR", peer));
      reclaim_close(peer);
    endfunction

    // a RECLAIM cut by a reset, resolved by a read of the peer's granted total
    function void reclaim_resolve(int peer, int granted_value);
      if (!reclaim_active[peer]) return;
      if (reclaim_reset_count[peer] == reset_count) begin
        if (granted_value == outstanding[peer]) reclaim_apply(peer);
        else if (granted_value != granted[peer])
          error($sformatf("peer %0d granted %0d after a RECLAIM cut by a reset, expected %0d or %0d", peer,
                          granted_value, granted[peer], outstanding[peer]));
      end
      reclaim_close(peer);
    endfunction

    function void watermark_write(int value, bit begin_write, bit done);
      if (begin_write) begin
        watermark_hi = (value & 8'hff) > watermark ? (value & 8'hff) : watermark;
        watermark_window_end = NEVER;
        return;
      end
      if (done) watermark = value & 8'hff;
      watermark_window_end = now + 16;
    endfunction

    function void age_write(int value, bit begin_write, bit done);
      if (begin_write) begin
        age_lo = (value & 8'hff) < age_limit ? (value & 8'hff) : age_limit;
        age_hi = (value & 8'hff) > age_limit ? (value & 8'hff) : age_limit;
        age_window_end = NEVER;
        return;
      end
      if (done) age_limit = value & 8'hff;
      age_window_end = now + 16;
    endfunction

    function void inject_write(logic [31:0] value);
      inject_reg = value & 32'h3ffff;
      if (value[0]) begin
        inject_state = 1;
        inject_double = value[1];
        inject_word = value[3:2];
        inject_bit0 = value[10:4];
        inject_bit1 = value[17:11];
      end else begin
        inject_state = 0;
      end
    endfunction

    function void counter_clear(int index);
      counter[index] = 0;
    endfunction

    // --------------------------------------------------------------------
    // once a cycle, after the events of the edge

    // oldest candidate of a pool that the model knows of: notified, not evicted, not released
    function eba_message oldest_candidate(int pool);
      while (pool_candidates[pool].size() != 0) begin
        eba_message m = pool_candidates[pool][0];
        if (!(m.released || m.evict_egress || m.evict_notice)) return m;
        void'(pool_candidates[pool].pop_front());
      end
      return null;
    endfunction

    function void leave_candidates(eba_message m);
      if (!m.candidate) return;
      m.candidate = 0;
      pool_candidate_count[pool_of(m.slot)]--;
      pool_removals[pool_of(m.slot)]++;
    endfunction

    // First cycle from which the candidate's age is at or above the limit for every tick origin left.
    // A candidate is stamped when its notice is queued, or when it joins the ordered list after an
    // overflow, so the stamp is taken as no earlier than the last time the pool had more candidates
    // than the smallest list holds.
    function longint age_reached_cyc(eba_message m);
      longint latest = 0;
      longint origin, t;
      // The pool stamps a candidate from its registered copies of the notice and of the tick
      // count, which can be a few cycles behind the notice at the port.
      longint stamp = m.notice_cyc + STAMP_SLACK;
      if (pool_crowded_until[pool_of(m.slot)] > stamp) stamp = pool_crowded_until[pool_of(m.slot)];
      if (m.age_sure_limit == age_limit && m.age_sure_stamp == stamp) return m.age_sure_cyc;
      for (int i = 0; i < ORIGIN_COUNT; i++) begin
        if (!origin_alive[i]) continue;
        origin = reset_release_cyc + ORIGIN_FIRST + i;
        t = origin + 256 * (tick_at(stamp, i) + age_limit);
        if (t > latest) latest = t;
      end
      m.age_sure_cyc = latest;
      m.age_sure_limit = age_limit;
      m.age_sure_stamp = stamp;
      return latest;
    endfunction

    // A pool whose eviction condition surely holds, with a candidate, must evict while egress and the
    // notice port idle. The margin of two covers evictions made but not yet seen at the ports.
    function void check_eviction_liveness(bit egress_idle);
      eba_message m;
      bit surely;
      for (int pool = 0; pool < POOLS; pool++) begin
        if (pool_candidate_count[pool] > 14) pool_crowded_until[pool] = now + 2;
        m = oldest_candidate(pool);
        surely = 0;
        if (m != null && cycle_after_window(watermark_window_end) && cycle_after_window(age_window_end)) begin
          if (watermark > 0 && POOL_SLOTS - pool_held[pool] + pool_evicted[pool] + 2 < watermark) surely = 1;
          if (age_limit > 0 && reset_release_cyc != NEVER && egress_idle && now - 2 >= age_reached_cyc(m)) surely = 1;
        end
        if (surely && egress_idle) idle_with_candidate[pool]++;
        else idle_with_candidate[pool] = 0;
        if (idle_with_candidate[pool] > 16) begin
          error($sformatf("pool %0d evicts nothing while egress and notices idle: oldest candidate tag %0d slot %0d (notice at %0d), %0d free and %0d evicted slots, WATERMARK %0d AGE_LIMIT %0d",
                          pool, m.tag, m.slot, m.notice_cyc, POOL_SLOTS - pool_held[pool], pool_evicted[pool],
                          watermark, age_limit));
          idle_with_candidate[pool] = 0;
        end
      end
    endfunction

    function void cycle(longint cyc, bit egress_idle = 0);
      int h;
      now = cyc;
      check_eviction_liveness(egress_idle);
      for (int i = 0; i < returns.size(); i++) begin
        if (returns[i].optional && cyc - returns[i].release_cyc > 64) begin
          // no word came: the credit went to the free count, as the model took it
          returns.delete(i);
          i--;
        end else if (!returns[i].optional && cyc - returns[i].release_cyc > missing_credit_cycles) begin
          error($sformatf("no credit word for the release of peer %0d at cycle %0d", returns[i].peer,
                          returns[i].release_cyc));
          returns.delete(i);
          i--;
        end
      end
      while (reclaim_cyc.size() != 0 && cyc - reclaim_cyc[0] > 16) void'(reclaim_cyc.pop_front());
      for (int p = 0; p < PEERS; p++) begin
        if (weight_window_end[p] != 0 && cyc > weight_window_end[p]) begin
          weight_lo[p] = weight[p];
          weight_hi[p] = weight[p];
          weight_window_end[p] = 0;
        end
      end
      if (watermark_window_end != 0 && cyc > watermark_window_end) begin
        watermark_hi = watermark;
        watermark_window_end = 0;
      end
      if (age_window_end != 0 && cyc > age_window_end) begin
        age_lo = age_limit;
        age_hi = age_limit;
        age_window_end = 0;
      end
      h = int'(cyc % 64);
      history_cyc[h] = cyc;
      for (int c = 0; c < COUNTERS; c++) history_value[h][c] = counter[c];
      if (watch_peer_id >= 0) begin
        if (granted[watch_peer_id] < watch_granted_min) watch_granted_min = granted[watch_peer_id];
        if (granted[watch_peer_id] > watch_granted_max) watch_granted_max = granted[watch_peer_id];
        if (outstanding[watch_peer_id] < watch_outstanding_min) watch_outstanding_min = outstanding[watch_peer_id];
        if (outstanding[watch_peer_id] > watch_outstanding_max) watch_outstanding_max = outstanding[watch_peer_id];
      end
      if (grant_order_check) track_waiting();
      if (free_credits < watch_free_min) watch_free_min = free_credits;
      if (free_credits > watch_free_max) watch_free_max = free_credits;
      check_invariants();
    endfunction

    // after every step: the weight sum is the sum of the weights and within its budget, and the
    // totals and the free count add up to the number of slots
    function void check_invariants();
      int weights = 0;
      int totals = free_credits;
      for (int p = 0; p < PEERS; p++) begin
        weights += weight[p];
        totals += granted[p];
      end
      if (weights != weight_sum || weight_sum > WEIGHT_BUDGET)
        error($sformatf("weight sum %0d, but the weights add up to %0d (budget %0d)", weight_sum, weights, WEIGHT_BUDGET));
      if (totals != TOTAL_CREDITS)
        error($sformatf("granted totals and free count add up to %0d, not %0d", totals, TOTAL_CREDITS));
    endfunction

    // the bench starts a window some cycles before a register read in traffic
    function void watch_begin(int peer);
      watch_peer_id = peer;
      if (peer >= 0) begin
        watch_granted_min = granted[peer];
        watch_granted_max = granted[peer];
        watch_outstanding_min = outstanding[peer] - pending_returns(peer);
        watch_outstanding_max = outstanding[peer] + maybe_count[peer];
      end
      watch_free_min = free_credits;
      watch_free_max = free_credits;
    endfunction

    // --------------------------------------------------------------------
    // registers

    function logic [31:0] saturate(int value);
      return value > 16'hffff ? 32'h0000_ffff : 32'(value);
    endfunction

    function logic [31:0] peer_word(int p);
      return {4'b0, 10'(outstanding[p]), 10'(granted[p]), 8'(weight[p])};
    endfunction

    // value of a register with the block idle
    function logic [31:0] quiet_value(logic [11:0] addr);
      logic [31:0] value = 0;
      case (addr)
        REG_ID: value = ID_VALUE;
        REG_STATUS: value = {30'b0, inject_state != 0, 1'b1};
        REG_WATERMARK: value = watermark;
        REG_AGE_LIMIT: value = age_limit;
        REG_INJECT: value = inject_reg;
        REG_FREE_CREDITS: value = free_credits;
        REG_POOL_FREE: for (int i = 0; i < POOLS; i++) value[8 * i +: 8] = 8'(free_in_pool(i));
        REG_POOL_EVICTED: for (int i = 0; i < POOLS; i++) value[8 * i +: 8] = 8'(pool_evicted[i]);
        REG_REL_ERR: value = saturate(counter[CNT_REL_ERR]);
        REG_NOCREDIT: value = saturate(counter[CNT_NOCREDIT]);
        REG_FRAME_ERR: value = saturate(counter[CNT_FRAME_ERR]);
        REG_ECC_CORR: value = saturate(counter[CNT_ECC_CORR]);
        REG_ECC_UNCORR: value = saturate(counter[CNT_ECC_UNCORR]);
        REG_EVICT_COUNT: value = saturate(counter[CNT_EVICT]);
        REG_REFUSED: value = saturate(counter[CNT_REFUSED]);
        REG_WEIGHT_SUM: value = weight_sum;
        default: begin
          if (addr >= REG_PEER_BASE && addr < REG_PEER_BASE + 12'h400 && addr[1:0] == 0)
            value = peer_word((addr - REG_PEER_BASE) >> 2);
        end
      endcase
      return value;
    endfunction

    function int counter_index(logic [11:0] addr);
      case (addr)
        REG_REL_ERR: return CNT_REL_ERR;
        REG_NOCREDIT: return CNT_NOCREDIT;
        REG_FRAME_ERR: return CNT_FRAME_ERR;
        REG_ECC_CORR: return CNT_ECC_CORR;
        REG_ECC_UNCORR: return CNT_ECC_UNCORR;
        REG_EVICT_COUNT: return CNT_EVICT;
        REG_REFUSED: return CNT_REFUSED;
        default: return -1;
      endcase
    endfunction

    // counter value some cycles ago, from the history ring
    function int counter_before(int index, int cycles);
      longint t = now - cycles;
      int h = int'(t % 64);
      if (t < 0 || history_cyc[h] != t) return 0;
      return history_value[h][index];
    endfunction

    // a read while traffic runs: the value at one instant of the access
    function void check_read_in_traffic(logic [11:0] addr, logic [31:0] data, longint start_cyc);
      int index = counter_index(addr);
      int low, high, p;
      if (index >= 0) begin
        low = counter_before(index, int'(now - start_cyc) + 16);
        high = counter[index] + (index == CNT_EVICT ? POOLS : 0);
        if (data[31:16] != 0 || int'(data) < (low > 16'hffff ? 16'hffff : low) || int'(data) > high)
          error($sformatf("read of 0x%03h gave %0d, expected %0d to %0d", addr, data, low, high));
        return;
      end
      case (addr)
        REG_STATUS: begin
          if (data[31:2] != 0 || data[0] != 1 || (inject_state == 0 && data[1]) || (inject_state == 1 && !data[1]))
            error($sformatf("STATUS read 0x%08h during traffic", data));
        end
        REG_INJECT: begin
          if (data[31:1] != inject_reg[31:1] || (inject_state == 0 && data[0]))
            error($sformatf("INJECT read 0x%08h, expected 0x%08h", data, inject_reg));
        end
        REG_FREE_CREDITS: begin
          if (int'(data) < watch_free_min || int'(data) > watch_free_max + recent_reclaims())
            error($sformatf("FREE_CREDITS read %0d, expected %0d to %0d", data, watch_free_min, watch_free_max));
        end
        REG_POOL_FREE, REG_POOL_EVICTED: begin
          for (int i = 0; i < POOLS; i++)
            if (data[8 * i +: 8] > POOL_SLOTS) error($sformatf("read of 0x%03h gave 0x%08h", addr, data));
        end
        default: begin
          if (addr >= REG_PEER_BASE && addr < REG_PEER_BASE + 12'h400) begin
            p = (addr - REG_PEER_BASE) >> 2;
            if (p != watch_peer_id) begin
              error("bench read a peer without a watch window");
              return;
            end
            if (data[7:0] != weight_lo[p] && data[7:0] != weight_hi[p])
              error($sformatf("PEER[%0d] weight %0d, expected %0d", p, data[7:0], weight[p]));
            if (int'(data[17:8]) < watch_granted_min || int'(data[17:8]) > watch_granted_max)
              error($sformatf("PEER[%0d] granted %0d, expected %0d to %0d", p, data[17:8], watch_granted_min,
                              watch_granted_max));
            if (int'(data[27:18]) < watch_outstanding_min || int'(data[27:18]) > watch_outstanding_max)
              error($sformatf("PEER[%0d] outstanding %0d, expected %0d to %0d", p, data[27:18],
                              watch_outstanding_min, watch_outstanding_max));
            if (data[31:28] != 0) error($sformatf("PEER[%0d] read 0x%08h has bits above 27", p, data));
          end else if (data != quiet_value(addr)) begin
            error($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data, quiet_value(addr)));
          end
        end
      endcase
    endfunction

    // --------------------------------------------------------------------
    // quiescence

    // every message resolved, every word seen; unsure arrivals without a notice were dropped
    function void settle();
      while (arrivals.size() != 0) begin
        if (arrivals[0].maybe) begin
          drop_uncredited(arrivals[0]);
        end else begin
          error($sformatf("credited tag %0d (peer %0d) got no arrival notice", arrivals[0].tag, arrivals[0].peer));
          by_tag.delete(arrivals[0].tag);
          void'(arrivals.pop_front());
        end
      end
      foreach (pending[i])
        error($sformatf("release of tag %0d slot %0d at cycle %0d sent nothing and its slot was not evicted",
                        pending[i].tag, pending[i].slot, pending[i].release_cyc));
      pending.delete();
      foreach (returns[i]) begin
        if (!returns[i].optional)
          error($sformatf("no credit word for the release of peer %0d at cycle %0d", returns[i].peer,
                          returns[i].release_cyc));
      end
      returns.delete();
      if (egr_second) error("egress stopped between the two beats of a message");
    endfunction

    // messages still in slots, with their evictions complete
    function void check_held_messages();
      foreach (by_tag[t]) begin
        eba_message m = by_tag[t];
        if (!m.notified) error($sformatf("tag %0d has no arrival notice", t));
        if (m.owed && !(m.evict_egress || m.evict_notice))
          error($sformatf("tag %0d slot %0d still waits unevicted, although younger tag %0d of its pool was evicted",
                          t, m.slot, m.owed_by));
        if ((m.evict_egress || m.evict_notice) && !(m.evict_egress_done && m.evict_notice))
          error($sformatf("eviction of tag %0d incomplete: egress %0d notice %0d", t, m.evict_egress_done,
                          m.evict_notice));
      end
    endfunction

    function int total_granted();
      int total = 0;
      for (int p = 0; p < PEERS; p++) total += granted[p];
      return total;
    endfunction

    // the grant engine has finished: no weighted peer is below its cap while credits are free
    function void check_grants_done();
      if (total_granted() + free_credits != TOTAL_CREDITS)
        error($sformatf("granted totals %0d and free %0d do not add up to 512", total_granted(), free_credits));
      if (free_credits == 0) return;
      for (int p = 0; p < PEERS; p++)
        if (granted[p] < 2 * weight[p])
          error($sformatf("peer %0d holds %0d of its cap %0d while %0d credits are free", p, granted[p],
                          2 * weight[p], free_credits));
    endfunction
  endclass

endpackage
