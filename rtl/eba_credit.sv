// Per-peer credit table with its read-modify-write, the free count, the grant engine and the
// credit port. An update reads a word (two peers) at one edge and the next edge writes its half
// back and registers the result, with the previous cycle's write bypassed into the read data.
// Releases go first, then arrivals, then register accesses and grants, which may take one
// arrival's cycle once in 128 cycles. A weight write is refused if the weights would add up to
// more than 256, and a reclaim moves a peer's unspent credits back to the free count.
module eba_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        core_ready,
  output logic        clear_ending,

  // release: table read at E3, legality at E3 for the update at E4
  input  logic        release_read,
  input  logic [7:0]  release_peer,
  input  logic        release_legal,

  // arrival credit check
  input  logic        arrival_request,
  input  logic [7:0]  arrival_peer,
  output logic        arrival_result,
  output logic        arrival_pass,

  // register access to PEER[p] or RECLAIM, held until done
  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_reclaim,
  input  logic [7:0]  access_peer,
  input  logic [7:0]  access_weight,
  output logic        access_issued,
  output logic        access_done,
  output logic        access_refused,
  output logic [27:0] access_data,

  // credit port
  output logic        crd_valid,
  output logic [7:0]  crd_peer,
  output logic [3:0]  crd_count,

  output logic [9:0]  free_credits,
  output logic [8:0]  weight_sum,
  output logic        no_credit
);

  localparam logic [2:0] OP_RELEASE = 3'd0;
  localparam logic [2:0] OP_ARRIVAL = 3'd1;
  localparam logic [2:0] OP_GRANT = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_RECLAIM = 3'd5;

  // table clear after reset
  logic       clearing;
  logic [6:0] clear_row;

  // The register slave answers ERROR itself until 8 cycles before the clear ends, because it sees
  // clear_ending through a synchronizer. The register block refuses the accesses that it takes
  // after that and before the clear is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      core_ready <= 1'b0;
      clear_ending <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 7'd1;
      end
      if (clearing && (clear_row == 7'd119)) begin
        clear_ending <= 1'b1;
      end
      if (clearing && (clear_row == 7'd127)) begin
        clearing <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // arrival queue
  logic [3:0][7:0] queue_peer;
  logic [2:0]      queue_count;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic            queue_push;
  logic            queue_pop;
  logic            arrival_waiting;
  logic [7:0]      arrival_next;

  assign arrival_waiting = (queue_count != 3'd0) || arrival_request;
  assign arrival_next = (queue_count != 3'd0) ? queue_peer[queue_head] : arrival_peer;

  // low-priority requests: register access first, then the grant engine
  logic       access_wanted;
  logic       grant_wanted;
  logic       low_wanted;
  logic [1:0] low_wait;
  logic [6:0] since_override;
  logic       override;
  logic [7:0] candidate;
  logic       candidate_valid;

  assign access_wanted = access_request && !access_issued;
  assign grant_wanted = candidate_valid && (free_credits != 10'd0);
  assign low_wanted = access_wanted || grant_wanted;
  assign override = low_wanted && (low_wait == 2'd3) && (since_override == 7'd127);

  // table port selection
  logic       select_release;
  logic       select_arrival;
  logic       select_low;
  logic       read_enable;
  logic [7:0] read_peer;
  logic [2:0] read_op;

  assign select_release = release_read && !clearing;
  assign select_arrival = !select_release && arrival_waiting && !override && !clearing;
  assign select_low = !select_release && !select_arrival && low_wanted && !clearing;
  assign read_enable = select_release || select_arrival || select_low;

  always_comb begin
    if (select_release) begin
      read_peer = release_peer;
      read_op = OP_RELEASE;
    end else if (select_arrival) begin
      read_peer = arrival_next;
      read_op = OP_ARRIVAL;
    end else if (access_wanted) begin
      read_peer = access_peer;
      read_op = access_reclaim ? OP_RECLAIM : (access_write ? OP_WRITE : OP_READ);
    end else begin
      read_peer = candidate;
      read_op = OP_GRANT;
    end
  end

  assign queue_pop = select_arrival && (queue_count != 3'd0);
  assign queue_push = arrival_request && !(select_arrival && (queue_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_peer[queue_tail] <= arrival_peer;
    end
  end

  // low-priority bookkeeping
  logic grant_issue;

  assign grant_issue = select_low && !access_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
      low_wait <= '0;
      since_override <= '0;
    end else begin
      if (select_low && access_wanted) begin
        access_issued <= 1'b1;
      end else if (!access_request) begin
        access_issued <= 1'b0;
      end
      if (!low_wanted || select_low) begin
        low_wait <= '0;
      end else if (low_wait != 2'd3) begin
        low_wait <= low_wait + 2'd1;
      end
      if (select_low && arrival_waiting) begin
        since_override <= '0;
      end else if (since_override != 7'd127) begin
        since_override <= since_override + 7'd1;
      end
    end
  end

  // update stage
  logic       update_valid;
  logic [2:0] update_op;
  logic [7:0] update_peer;
  logic [7:0] update_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    update_op <= read_op;
    update_peer <= read_peer;
    update_weight <= access_weight;
  end

  // The sum with the new weight is formed as the write is issued, so that the update cycle only
  // compares it with 256 plus the old weight. Register writes are serialized, so weight_sum is
  // current at that point.
  logic [8:0] weight_raised;

  always_ff @(posedge clk) begin
    if (select_low && access_wanted) begin
      weight_raised <= weight_sum + {1'b0, access_weight};
    end
  end

  // The peer compare for the bypass is made a cycle early, so that only the previous update's
  // own outcome (did it write) is left for the update cycle.
  logic same_peer;

  always_ff @(posedge clk) begin
    same_peer <= update_valid && (read_peer == update_peer);
  end

  // table, with bits 31:28 of each half spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        table_write;
  logic [6:0]  table_row;
  logic [31:0] half_next;
  logic [63:0] table_mask;

  eba_regfile_128x64 u_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_peer[7:1]),
    .read_data     (table_read),
    .write_enable  (table_write),
    .write_address (table_row),
    .write_data    (clearing ? 64'd0 : {half_next, half_next}),
    .write_mask    (table_mask)
  );

  // same-word bypass from the previous cycle's write
  logic        last_write;
  logic [7:0]  last_peer;
  logic [27:0] last_half;
  logic [27:0] half;

  assign half = (last_write && same_peer) ? last_half
                : (update_peer[0] ? table_read[59:32] : table_read[27:0]);

  // fields
  logic [7:0] weight;
  logic [9:0] granted;
  logic [9:0] outstanding;
  logic [9:0] cap;

  assign weight = half[7:0];
  assign granted = half[17:8];
  assign outstanding = half[27:18];
  assign cap = {1'b0, weight, 1'b0};

  // weight budget
  logic weight_fits;

  assign weight_fits = weight_raised <= {1'b1, weight};

  // release
  logic       within_cap;
  logic [9:0] outstanding_less;

  assign within_cap = granted <= cap;
  assign outstanding_less = (outstanding == 10'd0) ? 10'd0 : outstanding - 10'd1;

  // arrival
  logic credit_available;

  assign credit_available = outstanding < granted;

  // grant: min(15, free, cap - granted)
  logic       below_cap;
  logic [9:0] headroom;
  logic [3:0] headroom_limited;
  logic [3:0] free_limited;
  logic [3:0] grant_count;

  assign below_cap = granted < cap;
  assign headroom = cap - granted;
  assign headroom_limited = (headroom > 10'd15) ? 4'd15 : headroom[3:0];
  assign free_limited = (free_credits > 10'd15) ? 4'd15 : free_credits[3:0];
  assign grant_count = !below_cap ? 4'd0
                       : (headroom_limited < free_limited) ? headroom_limited : free_limited;

  // new fields and write
  logic [7:0] weight_next;
  logic [9:0] granted_next;
  logic [9:0] outstanding_next;
  logic       free_up;
  logic [3:0] free_down;
  logic       word_valid;
  logic [3:0] word_count;
  logic       write_update;

  always_comb begin
    weight_next = weight;
    granted_next = granted;
    outstanding_next = outstanding;
    free_up = 1'b0;
    free_down = 4'd0;
    word_valid = 1'b0;
    word_count = 4'd1;
    write_update = 1'b0;

    case (update_op)
      OP_RELEASE: begin
        outstanding_next = outstanding_less;
        write_update = release_legal;
        if (within_cap) begin
          word_valid = release_legal;
        end else begin
          granted_next = granted - 10'd1;
          free_up = release_legal;
        end
      end
      OP_ARRIVAL: begin
        outstanding_next = outstanding + 10'd1;
        write_update = credit_available;
      end
      OP_GRANT: begin
        granted_next = granted + 10'(grant_count);
        free_down = grant_count;
        word_valid = grant_count != 4'd0;
        word_count = grant_count;
        write_update = grant_count != 4'd0;
      end
      OP_WRITE: begin
        weight_next = update_weight;
        write_update = weight_fits;
      end
      OP_RECLAIM: begin
        granted_next = outstanding;
        write_update = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign half_next = {4'd0, outstanding_next, granted_next, weight_next};
  assign table_write = clearing || (update_valid && write_update);
  assign table_row = clearing ? clear_row : update_peer[7:1];
  assign table_mask = clearing ? '1
                      : (update_peer[0] ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= update_valid && write_update;
    end
  end

  always_ff @(posedge clk) begin
    last_peer <= update_peer;
    last_half <= half_next[27:0];
  end

  // The free count and the weight sum follow a cycle after the update, from pending registers
  // and the old word as it was read, to keep their sums out of the update cycle. Only grants
  // read the free count and only grants lower it. A grant is never followed by another one
  // within three cycles, so it never sees a count that is too high, and the credits of a
  // release or a reclaim reach the next grant one cycle later.
  logic        free_pending_up;
  logic [3:0]  free_pending_down;
  logic        reclaim_pending;
  logic        weight_pending;
  logic [27:0] old_half;
  logic [9:0]  reclaimed;

  always_ff @(posedge clk) begin
    old_half <= half;
  end

  assign reclaimed = reclaim_pending ? old_half[17:8] - old_half[27:18] : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending_up <= 1'b0;
      free_pending_down <= '0;
      reclaim_pending <= 1'b0;
      weight_pending <= 1'b0;
      free_credits <= 10'd512;
      weight_sum <= '0;
    end else begin
      free_pending_up <= update_valid && free_up;
      free_pending_down <= update_valid ? free_down : 4'd0;
      reclaim_pending <= update_valid && (update_op == OP_RECLAIM);
      weight_pending <= update_valid && (update_op == OP_WRITE) && weight_fits;
      free_credits <= free_credits + 10'(free_pending_up) + reclaimed - 10'(free_pending_down);
      if (weight_pending) begin
        weight_sum <= weight_raised - {1'b0, old_half[7:0]};
      end
    end
  end

  // results
  logic update_arrival;

  assign update_arrival = update_valid && (update_op == OP_ARRIVAL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      arrival_result <= 1'b0;
      arrival_pass <= 1'b0;
      no_credit <= 1'b0;
      access_done <= 1'b0;
    end else begin
      crd_valid <= update_valid && word_valid;
      arrival_result <= update_arrival;
      arrival_pass <= update_arrival && credit_available;
      no_credit <= update_arrival && !credit_available;
      access_done <= update_valid && ((update_op == OP_READ) || (update_op == OP_WRITE)
                                      || (update_op == OP_RECLAIM));
    end
  end

  always_ff @(posedge clk) begin
    crd_peer <= update_peer;
    crd_count <= word_count;
    access_refused <= (update_op == OP_WRITE) && !weight_fits;
  end

  assign access_data = old_half;

  // Peers below their cap, updated a cycle after each write from the registered write data to
  // keep the compare out of the update cycle. Each group of 16 peers has its own clock gate, which
  // opens for a write to one of its peers and for the reset.
  logic [255:0] below;

  for (genvar g = 0; g < 16; g++) begin : g_below
    logic        below_clk;
    logic [15:0] below_part;

    eba_clock_gate u_below_gate (
      .clk         (clk),
      .enable      (!rst_n || (last_write && (last_peer[7:4] == 4'(g)))),
      .test_enable (scan_en),
      .gated_clk   (below_clk)
    );

    always_ff @(posedge below_clk) begin
      if (!rst_n) begin
        below_part <= '0;
      end else begin
        below_part[last_peer[3:0]] <= last_half[17:8] < {1'b0, last_half[7:0], 1'b0};
      end
    end

    assign below[16*g +: 16] = below_part;
  end

  // Grant candidate search in three registered steps: the groups of 16 peers with one below its
  // cap, at or after the pointer and anywhere; the first such group; the first peer inside it.
  logic [7:0]  pointer;
  logic [15:0] group_any;
  logic [15:0] group_after;
  logic [2:0]  settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
      group_after <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |below[16*g +: 16];
        if (4'(g) > pointer[7:4]) begin
          group_after[g] <= |below[16*g +: 16];
        end else if (4'(g) == pointer[7:4]) begin
          group_after[g] <= |(below[16*g +: 16] & (16'hFFFF << pointer[3:0]));
        end else begin
          group_after[g] <= 1'b0;
        end
      end
    end
  end

  logic        use_after;
  logic [15:0] groups;
  logic [3:0]  first_group;
  logic [3:0]  group_pick;
  logic        group_masked;
  logic [15:0] group_bits;
  logic [3:0]  bit_pick;

  assign use_after = |group_after;
  assign groups = use_after ? group_after : group_any;

  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (groups[g]) begin
        first_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_pick <= first_group;
    group_masked <= use_after && (first_group == pointer[7:4]);
  end

  always_comb begin
    group_bits = below[16*group_pick +: 16];
    if (group_masked) begin
      group_bits = group_bits & (16'hFFFF << pointer[3:0]);
    end
  end

  always_comb begin
    bit_pick = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_pick = 4'(b);
      end
    end
  end

  // A grant moves the pointer past its peer, and the search then needs three cycles to see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      settle <= '0;
      candidate_valid <= 1'b0;
    end else begin
      if (grant_issue) begin
        pointer <= candidate + 8'd1;
        settle <= 3'd3;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      candidate_valid <= !grant_issue && (settle == 3'd0) && (|group_bits);
    end
  end

  always_ff @(posedge clk) begin
    candidate <= {group_pick, bit_pick};
  end

endmodule
