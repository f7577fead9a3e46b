// Ingress at the north centre: beat registers, framing check, credit check and steering.
// Each message lands in one of four entries whose beat registers load straight from the link, and
// once both beats are in and the framing is good its peer goes to the credit unit. The oldest
// credited message is launched on the wr_ bus, first beat then second beat on consecutive cycles,
// to a pool with an offered slot and no unwritten message, preferring the pool pair whose
// descriptor macro has no write waiting and round robin otherwise.
module eba_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // link
  input  logic             ing_valid,
  output logic             ing_ready,
  input  logic [255:0]     ing_data,
  input  logic             ing_last,
  input  logic [7:0]       ing_peer,
  input  logic [15:0]      ing_tag,
  input  logic [6:0]       ing_len,

  // credit check
  output logic             credit_request,
  output logic [7:0]       credit_peer,
  input  logic             credit_result,
  input  logic             credit_pass,

  // pool status
  input  logic [3:0][6:0]  st_offer0,
  input  logic [3:0][6:0]  st_offer1,
  input  logic [3:0][1:0]  st_offer_valid,
  input  logic [3:0]       st_alloc_ack,
  input  logic [3:0]       st_wdone_valid,

  // write bus to the pools
  output logic [3:0]       wr_valid,
  output logic             wr_last,
  output logic [6:0]       wr_index,
  output logic [255:0]     wr_data,
  output logic [1:0]       wr_flip,
  output logic [1:0]       wr_flip_word,
  output logic [6:0]       wr_flip_bit0,
  output logic [6:0]       wr_flip_bit1,

  // launched message, to the descriptor table and the notice unit
  output logic             launch_valid,
  output logic [8:0]       launch_slot,
  output logic [7:0]       launch_peer,
  output logic [15:0]      launch_tag,
  output logic [6:0]       launch_len,
  output logic [2:0]       launch_epoch,

  // returns from the west end
  input  logic [1:0]       desc_done,
  input  logic             notice_return,

  // error injection
  input  logic             inject_arm,
  input  logic             inject_double,
  input  logic [1:0]       inject_word,
  input  logic [6:0]       inject_bit0,
  input  logic [6:0]       inject_bit1,
  output logic             inject_used,

  input  logic [2:0]       time_now,
  output logic             frame_error
);

  localparam int ENTRIES = 4;
  localparam int NOTICE_ENTRIES = 16;

  // cycles until the cleared arm bit arrives back after a use
  localparam int INJECT_BLOCK = 2;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILL = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] PASS = 3'd3;
  localparam logic [2:0] DROP = 3'd4;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // Boundary registers for the pool status and the west-end returns. The pools' write-done
  // pulses are used as they arrive, because each cycle they take adds to the time a pool waits
  // between two messages.
  logic [3:0][6:0] offer0;
  logic [3:0][6:0] offer1;
  logic [3:0][1:0] offer_valid;
  logic [3:0]      alloc_ack;
  logic [1:0]      desc_return;
  logic            notice_freed;
  logic            arm;
  logic            arm_double;
  logic [1:0]      arm_word;
  logic [6:0]      arm_bit0;
  logic [6:0]      arm_bit1;
  logic [2:0]      time_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      alloc_ack <= '0;
      desc_return <= '0;
      notice_freed <= 1'b0;
      arm <= 1'b0;
    end else begin
      offer_valid <= st_offer_valid;
      alloc_ack <= st_alloc_ack;
      desc_return <= desc_done;
      notice_freed <= notice_return;
      arm <= inject_arm;
    end
  end

  always_ff @(posedge clk) begin
    offer0 <= st_offer0;
    offer1 <= st_offer1;
    arm_double <= inject_double;
    arm_word <= inject_word;
    arm_bit0 <= inject_bit0;
    arm_bit1 <= inject_bit1;
    time_stamp <= time_now;
  end

  // entry state
  logic [ENTRIES-1:0][2:0]  state;
  logic [ENTRIES-1:0][2:0]  state_next;
  logic [7:0]               entry_peer [ENTRIES];
  logic [15:0]              entry_tag [ENTRIES];
  logic [6:0]               entry_len [ENTRIES];
  logic [2:0]               entry_epoch [ENTRIES];
  logic [ENTRIES-1:0]       entry_bad;
  logic [1:0]               tail;
  logic [1:0]               fill_entry;
  logic [1:0]               head;
  logic                     expect_second;

  // beats taken from the link
  logic take;
  logic take_first;
  logic take_second;
  logic first_good;
  logic second_good;

  assign take = ing_valid && ing_ready;
  assign take_first = take && !expect_second;
  assign take_second = take && expect_second;
  assign first_good = take_first && !ing_last;
  assign second_good = take_second && ing_last && !entry_bad[fill_entry];

  logic [255:0] first_beats [ENTRIES];
  logic [255:0] second_beats [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         first_clk;
    logic         second_clk;
    logic [255:0] first_beat;
    logic [255:0] second_beat;
    logic [7:0]   peer;
    logic [15:0]  tag;
    logic [6:0]   len;
    logic [2:0]   epoch;
    logic         bad;

    eba_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (take_first && (tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    eba_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (take_second && (fill_entry == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    // the header comes with the first beat
    always_ff @(posedge first_clk) begin
      first_beat <= ing_data;
      peer <= ing_peer;
      tag <= ing_tag;
      len <= ing_len;
      epoch <= time_stamp;
      bad <= (ing_len == 7'd0) || (ing_len > 7'd64);
    end

    always_ff @(posedge second_clk) begin
      second_beat <= ing_data;
    end

    assign first_beats[e] = first_beat;
    assign second_beats[e] = second_beat;
    assign entry_peer[e] = peer;
    assign entry_tag[e] = tag;
    assign entry_len[e] = len;
    assign entry_epoch[e] = epoch;
    assign entry_bad[e] = bad;
  end

  // credit results arrive in request order
  logic [ENTRIES-1:0][1:0] result_order;
  logic [1:0]              result_head;
  logic [1:0]              result_tail;
  logic [1:0]              result_entry;

  assign result_entry = result_order[result_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_head <= '0;
      result_tail <= '0;
    end else begin
      if (second_good) begin
        result_tail <= next_entry(result_tail);
      end
      if (credit_result) begin
        result_head <= next_entry(result_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_good) begin
      result_order[result_tail] <= fill_entry;
    end
  end

  // pool choice
  logic [3:0][1:0] taken;
  logic [3:0]      in_flight;
  logic [1:0][1:0] desc_pending;
  logic [4:0]      notice_credits;
  logic [1:0]      round_robin;
  logic [3:0]      eligible;
  logic [3:0]      preferred;
  logic [3:0]      candidates;
  logic [3:0]      pick;
  logic [1:0]      pick_pool;
  logic [6:0]      pick_index;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic offered;
      offered = (taken[p] == 2'd0) ? offer_valid[p][0]
                : (taken[p] == 2'd1) ? offer_valid[p][1] : 1'b0;
      eligible[p] = offered && (!in_flight[p] || st_wdone_valid[p])
                    && (desc_pending[p / 2] != 2'd2);
      preferred[p] = eligible[p] && (desc_pending[p / 2] == 2'd0);
    end
  end

  assign candidates = (|preferred) ? preferred : eligible;

  always_comb begin
    logic found;

    pick = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && candidates[2'(round_robin + 2'(k))]) begin
        pick[2'(round_robin + 2'(k))] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    pick_pool = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        pick_pool = 2'(p);
      end
    end
  end

  assign pick_index = (taken[pick_pool] == 2'd0) ? offer0[pick_pool] : offer1[pick_pool];

  // launch of the oldest entry
  logic second_pending;
  logic [1:0] launch_entry;
  logic head_passed;
  logic head_failed;
  logic launch;

  logic head_result;

  assign head_result = (state[head] == WAIT) && credit_result && (result_entry == head);
  assign head_passed = (state[head] == PASS) || (head_result && credit_pass);
  assign head_failed = head_result && !credit_pass;
  assign launch = head_passed && !second_pending && (|candidates) && (notice_credits != 5'd0);

  // entry state update
  always_comb begin
    state_next = state;

    if (credit_result) begin
      state_next[result_entry] = credit_pass ? PASS : DROP;
    end

    if (state[head] == DROP) begin
      state_next[head] = FREE;
    end

    if (launch || head_failed) begin
      state_next[head] = FREE;
    end

    if (take_second) begin
      state_next[fill_entry] = second_good ? WAIT : DROP;
    end

    if (first_good) begin
      state_next[tail] = FILL;
    end
  end

  logic head_advance;

  assign head_advance = launch || head_failed || (state[head] == DROP);

  // ing_ready is high when a first beat taken at the edge after next would find its entry free
  logic expect_second_next;

  assign expect_second_next = take ? first_good : expect_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      tail <= '0;
      fill_entry <= '0;
      head <= '0;
      expect_second <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (first_good) begin
        tail <= next_entry(tail);
        fill_entry <= tail;
      end
      if (head_advance) begin
        head <= next_entry(head);
      end
      expect_second <= expect_second_next;
      ing_ready <= core_ready && (expect_second_next || (state_next[tail] == FREE));
    end
  end

  // credit request and framing error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_request <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      credit_request <= second_good;
      frame_error <= (take_first && ing_last) || (take_second && !second_good);
    end
  end

  always_ff @(posedge clk) begin
    credit_peer <= entry_peer[fill_entry];
  end

  // pool bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      in_flight <= '0;
      desc_pending <= '0;
      notice_credits <= 5'(NOTICE_ENTRIES);
      round_robin <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        taken[p] <= taken[p] + 2'(launch && pick[p]) - 2'(alloc_ack[p]);
        if (launch && pick[p]) begin
          in_flight[p] <= 1'b1;
        end else if (st_wdone_valid[p]) begin
          in_flight[p] <= 1'b0;
        end
      end
      for (int m = 0; m < 2; m++) begin
        desc_pending[m] <= desc_pending[m] + 2'(launch && (pick_pool[1] == 1'(m)))
                           - 2'(desc_return[m]);
      end
      notice_credits <= notice_credits - 5'(launch) + 5'(notice_freed);
      if (launch) begin
        round_robin <= pick_pool + 2'd1;
      end
    end
  end

  // write bus: first beat at the launch, second beat on the next cycle
  logic [2:0] inject_block;
  logic       inject_now;

  assign inject_now = launch && arm && (inject_block == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_last <= 1'b0;
      second_pending <= 1'b0;
      launch_valid <= 1'b0;
      inject_used <= 1'b0;
      inject_block <= '0;
    end else begin
      if (launch) begin
        wr_valid <= pick;
        wr_last <= 1'b0;
      end else if (second_pending) begin
        wr_valid <= wr_valid;
        wr_last <= 1'b1;
      end else begin
        wr_valid <= '0;
        wr_last <= 1'b0;
      end
      second_pending <= launch;
      launch_valid <= launch;
      inject_used <= inject_now;
      if (inject_now) begin
        inject_block <= 3'(INJECT_BLOCK);
      end else if (inject_block != 3'd0) begin
        inject_block <= inject_block - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_entry <= head;
      wr_index <= pick_index;
      wr_flip <= inject_now ? {arm_double, 1'b1} : 2'b00;
      wr_flip_word <= arm_word;
      wr_flip_bit0 <= arm_bit0;
      wr_flip_bit1 <= arm_bit1;
      launch_slot <= {pick_pool, pick_index};
      launch_peer <= entry_peer[head];
      launch_tag <= entry_tag[head];
      launch_len <= entry_len[head];
      launch_epoch <= entry_epoch[head];
    end else if (second_pending) begin
      wr_flip <= 2'b00;
    end
  end

  logic          bus_clk;
  logic [255:0]  bus_data;

  always_comb begin
    bus_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (second_pending && (launch_entry == 2'(e))) begin
        bus_data = second_beats[e];
      end else if (!second_pending && (head == 2'(e))) begin
        bus_data = first_beats[e];
      end
    end
  end

  eba_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (launch || second_pending),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_data <= bus_data;
  end

endmodule
