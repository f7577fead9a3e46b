// Release input, pool read scheduling and the request pipeline up to the egress and credit units.
// A release is taken into the register at the west end (E0) and issued to its pool in the same
// cycle unless that pool took a request in the cycle before, and eviction grants fill the other
// cycles, round robin among the pools, while the egress and the notice FIFO have room. Every
// request reads its descriptor at E1, its peer check at E2 goes to the pool and the credit unit,
// and the pool's verdict is registered with the sideband at E3.
module eba_release #(
  parameter int MESSAGES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // release port
  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [8:0]       rel_slot,
  input  logic [7:0]       rel_peer,

  // pool requests
  output logic [3:0]       rd_valid,
  output logic [3:0]       rd_evict,
  output logic [3:0][6:0]  rd_index,
  output logic [3:0]       rd_peer_ok,

  // pool status and responses
  input  logic [3:0]       st_evict_req,
  input  logic [3:0][6:0]  st_evict_index,
  input  logic [3:0]       rsp_verdict_valid,
  input  logic [3:0][1:0]  rsp_verdict,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_last,
  input  logic [3:0]       rsp_keep,

  // launched messages, for the pools' write buffers
  input  logic             launch_valid,
  input  logic [1:0]       launch_pool,

  // descriptor read, data registered at E2
  output logic             desc_read,
  output logic [8:0]       desc_read_slot,
  input  logic [7:0]       desc_peer,
  input  logic [15:0]      desc_tag,
  input  logic [6:0]       desc_len,
  input  logic [2:0]       desc_epoch,

  // credit unit: table read at E3, legality for the update at E4
  output logic             credit_read,
  output logic [7:0]       credit_peer,
  output logic             credit_legal,

  // egress sideband at E3, with the pool whose first beat comes next
  output logic             side_valid,
  output logic [3:0]       side_source,
  output logic             side_evict,
  output logic             side_keep,
  output logic [7:0]       side_peer,
  output logic [15:0]      side_tag,
  output logic [6:0]       side_len,
  output logic [2:0]       side_epoch,
  input  logic [1:0]       egress_free,

  // notice unit
  input  logic             notice_room,
  output logic             evict_grant,
  output logic             evict_done,
  output logic             evict_notice,
  output logic [8:0]       evict_slot,
  output logic [7:0]       evict_peer,
  output logic [15:0]      evict_tag,
  output logic [6:0]       evict_len,

  // protocol error event
  output logic             release_error
);

  localparam logic [1:0] VERDICT_HELD = 2'd1;
  localparam logic [1:0] VERDICT_EVICTED = 2'd2;

  // A pool names its next candidate three cycles after a grant at the latest, so for this many
  // cycles a registered request that still names the granted slot is ignored.
  localparam int GRANT_HOLD = 3;

  localparam int COUNT_BITS = $clog2(MESSAGES + 1);

  // release register (E0)
  logic       release_valid;
  logic [8:0] release_slot;
  logic [7:0] release_peer;
  logic       release_taken;

  assign release_taken = rel_valid && rel_ready;

  // The release fields are gated, so the late rel_valid drives one clock gate only.
  logic release_clk;

  eba_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_taken),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_slot <= rel_slot;
    release_peer <= rel_peer;
  end

  // registered eviction requests
  logic [3:0]      request_valid;
  logic [3:0][6:0] request_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= st_evict_req;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= st_evict_index;
  end

  // issue decision
  logic [3:0] pool_busy;
  logic [3:0][1:0] grant_hold;
  logic [3:0][6:0] granted_index;
  logic [1:0] round_robin;
  logic       room_release;
  logic       room_evict;
  logic [1:0] release_pool;
  logic       issue_release;
  logic       release_blocked;
  logic [3:0] evict_eligible;
  logic       issue_evict;
  logic [3:0] evict_pick;
  logic       issue;

  assign release_pool = release_slot[8:7];
  assign issue_release = release_valid && !pool_busy[release_pool] && room_release;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      evict_eligible[p] = request_valid[p] && !pool_busy[p]
                          && ((grant_hold[p] == 2'd0) || (request_index[p] != granted_index[p]));
    end
  end

  // An eviction may also use a cycle in which the waiting release's pool is busy, since the
  // release cannot go before the next cycle anyway and the eviction's pool is another one.
  assign release_blocked = release_valid && pool_busy[release_pool];
  assign issue_evict = (!release_valid || release_blocked) && room_evict && notice_room
                       && (|evict_eligible);

  // Every read delays a pool's buffered write, and with it the pool's next message. We follow each
  // pool's write buffer from the launches and our own reads (a beat enters it two and three cycles
  // after its launch is seen and is written in the first cycle without a read), and prefer an
  // eviction that reads while the buffer is empty. This only steers the choice of pool, so a
  // request that reads its first beat only is still counted as reading two.
  logic [3:0][1:0] buffered;
  logic [3:0][1:0] incoming;
  logic [3:0]      read_now;
  logic [3:0]      read_next;
  logic [3:0]      quiet;
  logic [3:0]      evict_quiet;
  logic [3:0]      evict_candidates;
  logic [3:0]      buffer_write;
  logic [3:0]      launch_here;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] left;

      launch_here[p] = launch_valid && (launch_pool == 2'(p));
      buffer_write[p] = (buffered[p] != 2'd0) && !read_now[p];
      left = buffered[p] - 2'(buffer_write[p]) + 2'(incoming[p][0]);
      quiet[p] = (left == 2'd0) && !incoming[p][1];
    end
  end

  assign evict_quiet = evict_eligible & quiet;
  assign evict_candidates = (|evict_quiet) ? evict_quiet : evict_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= '0;
      incoming <= '0;
      read_now <= '0;
      read_next <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        buffered[p] <= buffered[p] - 2'(buffer_write[p]) + 2'(incoming[p][0]);
        incoming[p] <= {launch_here[p], incoming[p][1] || launch_here[p]};
        read_now[p] <= rd_valid[p] || read_next[p];
        read_next[p] <= rd_valid[p];
      end
    end
  end

  // round robin from the pool after the last grant
  always_comb begin
    logic found;

    evict_pick = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && evict_candidates[2'(round_robin + 2'(k))]) begin
        evict_pick[2'(round_robin + 2'(k))] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign issue = issue_release || issue_evict;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_valid[p] = (issue_release && (release_pool == 2'(p))) || (issue_evict && evict_pick[p]);
      rd_evict[p] = issue_evict && evict_pick[p];
      rd_index[p] = (release_valid && (release_pool == 2'(p))) ? release_slot[6:0]
                                                                : request_index[p];
    end
  end

  // descriptor read of the issued request
  logic [1:0] evict_pool;

  always_comb begin
    evict_pool = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (evict_pick[p]) begin
        evict_pool = 2'(p);
      end
    end
  end

  assign desc_read = issue;
  assign desc_read_slot = issue_release ? release_slot : {evict_pool, request_index[evict_pool]};
  assign evict_grant = issue_evict;

  // Release register control: rel_ready is low in the cycle after each taken release. A release
  // that waits for its pool is sure to issue in the next cycle, so rel_ready does not wait for
  // the register to empty.
  logic release_valid_next;
  logic release_sure;
  logic room_release_next;

  assign release_valid_next = release_taken || (release_valid && !issue_release);
  assign release_sure = release_valid && !issue_release && !rd_valid[release_pool]
                        && room_release_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      rel_ready <= 1'b0;
    end else begin
      release_valid <= release_valid_next;
      rel_ready <= core_ready && !release_taken && (!release_valid_next || release_sure);
    end
  end

  // pool spacing, grant hold and round robin
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rd_evict[p]) begin
        granted_index[p] <= request_index[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_busy <= '0;
      grant_hold <= '0;
      round_robin <= '0;
    end else begin
      pool_busy <= rd_valid;
      for (int p = 0; p < 4; p++) begin
        if (rd_evict[p]) begin
          grant_hold[p] <= 2'(GRANT_HOLD);
        end else if (grant_hold[p] != 2'd0) begin
          grant_hold[p] <= grant_hold[p] - 2'd1;
        end
      end
      if (issue_evict) begin
        round_robin <= evict_pool + 2'd1;
      end
    end
  end

  // request pipeline: E1
  logic       stage1_valid;
  logic       stage1_evict;
  logic [8:0] stage1_slot;
  logic [7:0] stage1_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_evict <= issue_evict;
    stage1_slot <= desc_read_slot;
    stage1_peer <= release_peer;
  end

  // E2: descriptor registered, peer check, pool verdict
  logic       stage2_valid;
  logic       stage2_evict;
  logic [8:0] stage2_slot;
  logic [7:0] stage2_peer;
  logic [1:0] verdict;
  logic       peer_match;
  logic       keep_predicted;
  logic       legal;
  logic       drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_evict <= stage1_evict;
    stage2_slot <= stage1_slot;
    stage2_peer <= stage1_peer;
  end

  assign verdict = rsp_verdict_valid[stage2_slot[8:7]] ? rsp_verdict[stage2_slot[8:7]] : 2'd0;

  assign peer_match = desc_peer == stage2_peer;

  // Each pool gets its own copy of the check, gated with the pool of the request, so that each
  // long net to a pool has a driver of its own.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_peer_ok[p] = peer_match && (stage2_slot[8:7] == 2'(p));
    end
  end

  // A release keeps its beats exactly when the pool's verdict is held and the peers match. An
  // eviction may still be cancelled inside the pool, which the egress reports later.
  assign keep_predicted = (verdict == VERDICT_HELD) && (stage2_evict || peer_match);
  assign legal = !stage2_evict && peer_match
                 && ((verdict == VERDICT_HELD) || (verdict == VERDICT_EVICTED));
  assign drop = stage2_valid && !keep_predicted;

  assign credit_read = stage2_valid && !stage2_evict;
  assign credit_peer = desc_peer;

  // E3: sideband
  logic [8:0] side_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_source <= '0;
      credit_legal <= 1'b0;
      release_error <= 1'b0;
    end else begin
      side_valid <= stage2_valid;
      for (int p = 0; p < 4; p++) begin
        side_source[p] <= stage2_valid && (stage2_slot[8:7] == 2'(p));
      end
      credit_legal <= stage2_valid && legal;
      release_error <= stage2_valid && !stage2_evict && !legal;
    end
  end

  always_ff @(posedge clk) begin
    side_evict <= stage2_evict;
    side_keep <= keep_predicted;
    side_slot <= stage2_slot;
    side_peer <= desc_peer;
    side_tag <= desc_tag;
    side_len <= desc_len;
    side_epoch <= desc_epoch;
  end

  // Egress reservation, in messages, from the issue until the egress frees the slot. A request
  // that will send nothing returns its reservation at E2. The pool's verdict comes from as far
  // as the east end, so it only selects between two sums and two compares made without it.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_base;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  room_evict_next;

  assign reserved_base = reserved + COUNT_BITS'(issue) - COUNT_BITS'(egress_free);
  assign reserved_next = drop ? reserved_base - 1'b1 : reserved_base;
  assign room_release_next = drop ? (reserved_base <= COUNT_BITS'(MESSAGES))
                                  : (reserved_base < COUNT_BITS'(MESSAGES));
  assign room_evict_next = drop ? (reserved_base <= COUNT_BITS'(MESSAGES - 1))
                                : (reserved_base < COUNT_BITS'(MESSAGES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      room_release <= 1'b0;
      room_evict <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room_release <= room_release_next;
      room_evict <= room_evict_next;
    end
  end

  // eviction outcome: E4 and E5, with the pool's first-beat keep registered at E5
  logic        stage4_valid;
  logic [8:0]  stage4_slot;
  logic [7:0]  stage4_peer;
  logic [15:0] stage4_tag;
  logic [6:0]  stage4_len;
  logic        stage5_valid;
  logic        stage5_keep;
  logic [1:0]  stage4_pool;
  logic        beat_kept;

  assign stage4_pool = stage4_slot[8:7];
  assign beat_kept = rsp_valid[stage4_pool] && !rsp_last[stage4_pool] && rsp_keep[stage4_pool];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_keep <= 1'b0;
    end else begin
      stage4_valid <= side_valid && side_evict;
      stage5_valid <= stage4_valid;
      stage5_keep <= stage4_valid && beat_kept;
    end
  end

  always_ff @(posedge clk) begin
    stage4_slot <= side_slot;
    stage4_peer <= side_peer;
    stage4_tag <= side_tag;
    stage4_len <= side_len;
    evict_slot <= stage4_slot;
    evict_peer <= stage4_peer;
    evict_tag <= stage4_tag;
    evict_len <= stage4_len;
  end

  assign evict_done = stage5_valid;
  assign evict_notice = stage5_keep;

endmodule
