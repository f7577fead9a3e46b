// Arrival and eviction notices and the notice FIFO to the matcher.
// Launched messages wait in arrival order until their pool reports both beats written and the
// descriptor table reports the descriptor written. The oldest one is then queued as an arrival
// notice, which also makes its slot an eviction candidate (wr_list) and returns an entry to the
// ingress. Eviction notices come from the release pipeline, for which room is reserved at the
// grant, and go ahead of arrival notices.
module eba_notice (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // launched messages
  input  logic             launch_valid,
  input  logic [8:0]       launch_slot,
  input  logic [7:0]       launch_peer,
  input  logic [15:0]      launch_tag,
  input  logic [6:0]       launch_len,

  // writes done
  input  logic [3:0]       st_wdone_valid,
  input  logic [1:0]       desc_done,

  // evictions
  input  logic             evict_grant,
  input  logic             evict_done,
  input  logic             evict_notice,
  input  logic [8:0]       evict_slot,
  input  logic [7:0]       evict_peer,
  input  logic [15:0]      evict_tag,
  input  logic [6:0]       evict_len,
  output logic             notice_room,

  // pending entry freed, to the ingress
  output logic             notice_return,

  // new eviction candidate
  output logic [3:0]       wr_list_valid,
  output logic [6:0]       wr_list_index,

  // notice port
  output logic             ntf_valid,
  input  logic             ntf_ready,
  output logic             ntf_evicted,
  output logic [8:0]       ntf_slot,
  output logic [7:0]       ntf_peer,
  output logic [15:0]      ntf_tag,
  output logic [6:0]       ntf_len
);

  localparam int PENDING = 16;
  localparam int DEPTH = 8;
  localparam int CAPACITY = DEPTH + 1;

  localparam int NOTICE_BITS = 41;

  // pool write done, registered at the boundary
  logic [3:0] pool_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_done <= '0;
    end else begin
      pool_done <= st_wdone_valid;
    end
  end

  // messages waiting for their writes, in arrival order
  logic [PENDING-1:0]       pending_valid;
  logic [PENDING-1:0]       pending_written;
  logic [PENDING-1:0]       pending_described;
  logic [PENDING-1:0][8:0]  pending_slot;
  logic [PENDING-1:0][7:0]  pending_peer;
  logic [PENDING-1:0][15:0] pending_tag;
  logic [PENDING-1:0][6:0]  pending_len;
  logic [3:0]               pending_head;
  logic [3:0]               pending_tail;

  // notice FIFO occupancy, the output register included
  logic [3:0] occupancy;
  logic [3:0] evictions_due;
  logic       push_evict;
  logic       push_arrival;
  logic       head_ready;

  assign head_ready = pending_valid[pending_head] && pending_written[pending_head]
                      && pending_described[pending_head];
  assign push_evict = evict_notice;
  // room left after the evictions in flight, the one granted in this cycle included
  assign push_arrival = head_ready && !push_evict
                        && ((5'(occupancy) + 5'(evictions_due) + 5'(evict_grant)) < 5'(CAPACITY));

  // Each pool writes one message at a time, and each descriptor macro writes in launch order,
  // so a write-done pulse belongs to the entry recorded for its pool or macro at the launch.
  logic [3:0][3:0] pool_entry;
  logic [1:0][1:0][3:0] macro_entry;
  logic [1:0]      macro_head;
  logic [1:0]      macro_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_head <= '0;
      macro_tail <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (launch_valid && (launch_slot[8] == 1'(m))) begin
          macro_tail[m] <= !macro_tail[m];
        end
        if (desc_done[m]) begin
          macro_head[m] <= !macro_head[m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (launch_valid && (launch_slot[8:7] == 2'(p))) begin
        pool_entry[p] <= pending_tail;
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (launch_valid && (launch_slot[8] == 1'(m))) begin
        macro_entry[m][macro_tail[m]] <= pending_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_written <= '0;
      pending_described <= '0;
      pending_head <= '0;
      pending_tail <= '0;
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        logic written;
        logic described;

        written = 1'b0;
        for (int p = 0; p < 4; p++) begin
          written = written || (pool_done[p] && (pool_entry[p] == 4'(e)));
        end
        described = 1'b0;
        for (int m = 0; m < 2; m++) begin
          described = described || (desc_done[m] && (macro_entry[m][macro_head[m]] == 4'(e)));
        end

        if (launch_valid && (pending_tail == 4'(e))) begin
          pending_valid[e] <= 1'b1;
          pending_written[e] <= 1'b0;
          pending_described[e] <= 1'b0;
        end else if (push_arrival && (pending_head == 4'(e))) begin
          pending_valid[e] <= 1'b0;
        end else if (pending_valid[e]) begin
          if (written) begin
            pending_written[e] <= 1'b1;
          end
          if (described) begin
            pending_described[e] <= 1'b1;
          end
        end
      end
      if (launch_valid) begin
        pending_tail <= pending_tail + 4'd1;
      end
      if (push_arrival) begin
        pending_head <= pending_head + 4'd1;
      end
    end
  end

  // message fields, one clock gate an entry
  for (genvar e = 0; e < PENDING; e++) begin : g_pending
    logic        pending_clk;
    logic [8:0]  slot_part;
    logic [7:0]  peer_part;
    logic [15:0] tag_part;
    logic [6:0]  len_part;

    eba_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (launch_valid && (pending_tail == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      slot_part <= launch_slot;
      peer_part <= launch_peer;
      tag_part <= launch_tag;
      len_part <= launch_len;
    end

    assign pending_slot[e] = slot_part;
    assign pending_peer[e] = peer_part;
    assign pending_tag[e] = tag_part;
    assign pending_len[e] = len_part;
  end

  // candidate and ingress returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_list_valid <= '0;
      notice_return <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        wr_list_valid[p] <= push_arrival && (pending_slot[pending_head][8:7] == 2'(p));
      end
      notice_return <= push_arrival;
    end
  end

  always_ff @(posedge clk) begin
    wr_list_index <= pending_slot[pending_head][6:0];
  end

  // Notice FIFO with a registered output. ntf_ready comes late from the west edge, so it only
  // enables the output register and picks between counts made ahead for both of its values.
  logic [NOTICE_BITS-1:0] push_notice;
  logic                   push;
  logic [NOTICE_BITS-1:0] ring [DEPTH];
  logic [2:0]             ring_head;
  logic [2:0]             ring_tail;
  logic [3:0]             ring_count;
  logic                   ring_empty;
  logic                   can_load;
  logic                   load;
  logic                   ring_push;
  logic                   ring_pop;

  assign push = push_evict || push_arrival;
  assign push_notice = push_evict
                       ? {1'b1, evict_slot, evict_peer, evict_tag, evict_len}
                       : {1'b0, pending_slot[pending_head], pending_peer[pending_head],
                          pending_tag[pending_head], pending_len[pending_head]};

  assign ring_empty = ring_count == 4'd0;
  assign can_load = !ntf_valid || ntf_ready;
  assign load = can_load && (!ring_empty || push);
  assign ring_push = push && !(can_load && ring_empty);
  assign ring_pop = can_load && !ring_empty;

  // ring count with and without the output register taking a notice
  logic [3:0] count_load;
  logic [3:0] count_hold;

  assign count_load = ring_empty ? 4'd0 : ring_count + 4'(push) - 4'd1;
  assign count_hold = ring_count + 4'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      ntf_valid <= 1'b0;
    end else begin
      if (ring_push) begin
        ring_tail <= ring_tail + 3'd1;
      end
      if (ring_pop) begin
        ring_head <= ring_head + 3'd1;
      end
      ring_count <= can_load ? count_load : count_hold;
      ntf_valid <= !ring_empty || push || (ntf_valid && !ntf_ready);
    end
  end

  // Every push is written at the tail, and the tail only moves when the notice stays in the ring,
  // which keeps ntf_ready off the write enables. Each ring entry has its own clock gate.
  for (genvar k = 0; k < DEPTH; k++) begin : g_ring
    logic                   ring_clk;
    logic [NOTICE_BITS-1:0] ring_part;

    eba_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (push && (ring_tail == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_part <= push_notice;
    end

    assign ring[k] = ring_part;
  end

  logic out_clk;

  eba_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {ntf_evicted, ntf_slot, ntf_peer, ntf_tag, ntf_len} <= ring_empty ? push_notice
                                                                      : ring[ring_head];
  end

  // Room reserved for evictions in flight. The grant, the push and the notice taken at the port
  // all come late in the cycle, so the counts and the room compares are made ahead from
  // registers and these three only pick among them.
  logic       take;
  logic [4:0] base;
  logic [3:0] below;
  logic [1:0] added;

  assign take = ntf_valid && ntf_ready;
  assign base = 5'(occupancy) + 5'(evictions_due) - 5'(evict_done);
  assign added = 2'(evict_grant) + 2'(push);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      below[k] = base < 5'(CAPACITY + 1 - k);
    end
  end

  logic       room_next;
  logic [3:0] occupancy_up;
  logic [3:0] occupancy_down;

  assign room_next = take ? below[added] : below[added + 2'd1];
  assign occupancy_up = occupancy + 4'd1;
  assign occupancy_down = occupancy - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      evictions_due <= '0;
      notice_room <= 1'b0;
    end else begin
      if (push && !take) begin
        occupancy <= occupancy_up;
      end else if (take && !push) begin
        occupancy <= occupancy_down;
      end
      evictions_due <= evictions_due + 4'(evict_grant) - 4'(evict_done);
      notice_room <= room_next;
    end
  end

endmodule
