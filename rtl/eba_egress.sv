// Egress at the south centre: merge of the four pools' beats, message slots and the output
// register. A kept first beat takes a slot (the scheduler reserved one for every request), its
// second beat joins it a cycle later, and a message whose turn has come goes straight from the
// pool bus into the output register. Waiting releases leave before any eviction that has not
// started, and no eviction starts just before a kept release's first beat arrives.
module eba_egress #(
  parameter int MESSAGES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // pool responses
  input  logic [3:0]           rsp_keep,
  input  logic [3:0]           rsp_evict,
  input  logic [3:0]           rsp_ecc_err,
  input  logic [3:0][2:0]      rsp_corr_count,
  input  logic [3:0][2:0]      rsp_uncorr_count,
  input  logic [3:0][6:0]      rsp_index,
  input  logic [3:0][255:0]    rsp_data,

  // sideband of the request whose first beat arrives in the next cycle
  input  logic                 side_valid,
  input  logic [3:0]           side_source,
  input  logic                 side_evict,
  input  logic                 side_keep,
  input  logic [7:0]           side_peer,
  input  logic [15:0]          side_tag,
  input  logic [6:0]           side_len,
  input  logic [2:0]           side_epoch,

  // egress port
  output logic                 egr_valid,
  input  logic                 egr_ready,
  output logic [255:0]         egr_data,
  output logic                 egr_last,
  output logic                 egr_evict,
  output logic                 egr_ecc_err,
  output logic [8:0]           egr_slot,
  output logic [7:0]           egr_peer,
  output logic [15:0]          egr_tag,
  output logic [6:0]           egr_len,
  output logic [2:0]           egr_epoch,

  // message slots freed, to the release scheduler
  output logic [1:0]           egress_free,

  // ECC events of beats taken
  output logic [2:0]           ecc_corrected,
  output logic [2:0]           ecc_uncorrected
);

  localparam int SLOT_BITS = (MESSAGES > 1) ? $clog2(MESSAGES) : 1;
  localparam int BEAT_BITS = 263;
  localparam int SIDE_BITS = 44;

  // Sideband at E4. The one-hot pool of the first beat at E4 and of the second at E5 come from
  // registers, because every request sends both beats at fixed edges after its sideband.
  logic [3:0]  first_source;
  logic [3:0]  second_source;
  logic        next_valid;
  logic        next_keep;
  logic [7:0]  next_peer;
  logic [15:0] next_tag;
  logic [6:0]  next_len;
  logic [2:0]  next_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      first_source <= '0;
      second_source <= '0;
    end else begin
      next_valid <= side_valid;
      first_source <= side_source;
      second_source <= first_source;
    end
  end

  always_ff @(posedge clk) begin
    next_keep <= side_keep;
    next_peer <= side_peer;
    next_tag <= side_tag;
    next_len <= side_len;
    next_epoch <= side_epoch;
  end

  // Kept release beat 0 in the pool output registers at the next edge. An eviction that started
  // now would hold the output register for its second beat when that release beat arrives.
  logic release_coming;

  assign release_coming = side_valid && !side_evict && side_keep;

  // merge: one first beat and one second beat at most in each cycle
  logic                 first_valid;
  logic                 first_keep;
  logic                 first_evict;
  logic [8:0]           first_slot;
  logic [BEAT_BITS-1:0] first_beat;
  logic                 second_valid;
  logic                 second_keep;
  logic [BEAT_BITS-1:0] second_beat;

  always_comb begin
    first_valid = 1'b0;
    first_keep = 1'b0;
    first_evict = 1'b0;
    first_slot = '0;
    first_beat = '0;
    second_valid = 1'b0;
    second_keep = 1'b0;
    second_beat = '0;
    for (int p = 0; p < 4; p++) begin
      logic is_first;
      logic is_second;
      logic [BEAT_BITS-1:0] beat;

      is_first = first_source[p];
      is_second = second_source[p];
      beat = {rsp_uncorr_count[p], rsp_corr_count[p], rsp_ecc_err[p], rsp_data[p]};
      first_valid = first_valid || is_first;
      first_keep = first_keep || (is_first && rsp_keep[p]);
      first_evict = first_evict || (is_first && rsp_evict[p]);
      first_slot = first_slot | ({9{is_first}} & {2'(p), rsp_index[p]});
      first_beat = first_beat | ({BEAT_BITS{is_first}} & beat);
      second_valid = second_valid || is_second;
      second_keep = second_keep || (is_second && rsp_keep[p]);
      second_beat = second_beat | ({BEAT_BITS{is_second}} & beat);
    end
  end

  logic arrive_first;
  logic arrive_second;
  logic cancelled;
  logic cancel_seen;

  assign arrive_first = first_valid && first_keep;
  assign arrive_second = second_valid && second_keep;
  assign cancelled = first_valid && !first_keep && next_valid && next_keep;

  // message slots
  logic [MESSAGES-1:0] used;
  logic [MESSAGES-1:0] has_second;
  logic [SLOT_BITS-1:0] allocate;
  logic [SLOT_BITS-1:0] second_target;
  logic                 second_due;

  always_comb begin
    allocate = '0;
    for (int s = MESSAGES - 1; s >= 0; s--) begin
      if (!used[s]) begin
        allocate = SLOT_BITS'(s);
      end
    end
  end

  logic [BEAT_BITS-1:0] first_store [MESSAGES];
  logic [BEAT_BITS-1:0] second_store [MESSAGES];
  logic [SIDE_BITS-1:0] side_store [MESSAGES];
  logic [SIDE_BITS-1:0] arrival_side;

  assign arrival_side = {first_evict, first_slot, next_peer, next_tag, next_len, next_epoch};

  for (genvar s = 0; s < MESSAGES; s++) begin : g_slot
    logic first_clk;
    logic second_clk;
    logic [BEAT_BITS-1:0] first_part;
    logic [BEAT_BITS-1:0] second_part;
    logic [SIDE_BITS-1:0] side_part;

    eba_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (arrive_first && (allocate == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    eba_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (arrive_second && (second_target == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_part <= first_beat;
      side_part <= arrival_side;
    end

    always_ff @(posedge second_clk) begin
      second_part <= second_beat;
    end

    assign first_store[s] = first_part;
    assign second_store[s] = second_part;
    assign side_store[s] = side_part;
  end

  // order of waiting messages: releases in arrival order, evictions in arrival order
  logic [SLOT_BITS-1:0] release_order [MESSAGES];
  logic [SLOT_BITS-1:0] evict_order [MESSAGES];
  logic [SLOT_BITS-1:0] release_head;
  logic [SLOT_BITS-1:0] release_tail;
  logic [SLOT_BITS:0]   release_count;
  logic [SLOT_BITS-1:0] evict_head;
  logic [SLOT_BITS-1:0] evict_tail;
  logic [SLOT_BITS:0]   evict_count;

  function automatic logic [SLOT_BITS-1:0] advance(input logic [SLOT_BITS-1:0] pointer);
    return (pointer == SLOT_BITS'(MESSAGES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // output register control
  logic                 in_progress;
  logic [SLOT_BITS-1:0] current;
  logic                 can_load;
  logic                 second_ready;
  logic                 second_from_bus;
  logic                 load_second;
  logic                 release_waiting;
  logic                 evict_waiting;
  logic                 start_release;
  logic                 start_evict;
  logic                 start_from_bus;
  logic [SLOT_BITS-1:0] start_slot;
  logic                 load_first;

  assign can_load = !egr_valid || egr_ready;

  // A kept first beat is always followed by its second beat in the next cycle, so whether the
  // current message's second beat is on the bus is known from registers alone. This keeps the
  // pool bus out of the slot-free signal that goes to the scheduler at the west end.
  assign second_from_bus = !has_second[current] && second_due && (second_target == current);
  assign second_ready = has_second[current] || second_from_bus;
  assign load_second = in_progress && can_load && second_ready;

  assign release_waiting = (release_count != '0) || (arrive_first && !first_evict);
  assign evict_waiting = (evict_count != '0) || (arrive_first && first_evict);
  assign start_release = !in_progress && release_waiting;
  assign start_evict = !in_progress && !release_waiting && evict_waiting && !release_coming;
  assign load_first = can_load && (start_release || start_evict);

  always_comb begin
    if (start_release) begin
      start_from_bus = release_count == '0;
      start_slot = start_from_bus ? allocate : release_order[release_head];
    end else begin
      start_from_bus = evict_count == '0;
      start_slot = start_from_bus ? allocate : evict_order[evict_head];
    end
  end

  // order queues
  logic push_release;
  logic push_evict;
  logic pop_release;
  logic pop_evict;

  assign push_release = arrive_first && !first_evict && !(load_first && start_from_bus);
  assign push_evict = arrive_first && first_evict && !(load_first && start_from_bus);
  assign pop_release = load_first && start_release && !start_from_bus;
  assign pop_evict = load_first && start_evict && !start_from_bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_head <= '0;
      release_tail <= '0;
      release_count <= '0;
      evict_head <= '0;
      evict_tail <= '0;
      evict_count <= '0;
    end else begin
      if (push_release) begin
        release_tail <= advance(release_tail);
      end
      if (pop_release) begin
        release_head <= advance(release_head);
      end
      release_count <= release_count + (SLOT_BITS+1)'(push_release) - (SLOT_BITS+1)'(pop_release);
      if (push_evict) begin
        evict_tail <= advance(evict_tail);
      end
      if (pop_evict) begin
        evict_head <= advance(evict_head);
      end
      evict_count <= evict_count + (SLOT_BITS+1)'(push_evict) - (SLOT_BITS+1)'(pop_evict);
    end
  end

  always_ff @(posedge clk) begin
    if (push_release) begin
      release_order[release_tail] <= allocate;
    end
    if (push_evict) begin
      evict_order[evict_tail] <= allocate;
    end
  end

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      has_second <= '0;
      in_progress <= 1'b0;
      second_due <= 1'b0;
      cancel_seen <= 1'b0;
    end else begin
      second_due <= arrive_first;
      cancel_seen <= cancelled;
      for (int s = 0; s < MESSAGES; s++) begin
        if (arrive_first && (allocate == SLOT_BITS'(s))) begin
          used[s] <= 1'b1;
          has_second[s] <= 1'b0;
        end else begin
          if (load_second && (current == SLOT_BITS'(s))) begin
            used[s] <= 1'b0;
          end
          if (arrive_second && (second_target == SLOT_BITS'(s))) begin
            has_second[s] <= 1'b1;
          end
        end
      end
      if (load_first) begin
        in_progress <= 1'b1;
      end else if (load_second) begin
        in_progress <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_first) begin
      second_target <= allocate;
    end
    if (load_first) begin
      current <= start_slot;
    end
  end

  // output register
  logic [BEAT_BITS-1:0] out_beat;
  logic [SIDE_BITS-1:0] out_side;
  logic [2:0]           out_corr;
  logic [2:0]           out_uncorr;
  logic                 out_clk;

  // The data selects depend on registers only, and the late egr_ready reaches the output
  // register through its clock gates alone.
  always_comb begin
    if (in_progress) begin
      out_beat = second_from_bus ? second_beat : second_store[current];
    end else begin
      out_beat = start_from_bus ? first_beat : first_store[start_slot];
    end
  end

  assign out_side = start_from_bus ? arrival_side : side_store[start_slot];

  logic side_clk;

  eba_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_first || load_second),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  eba_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_uncorr, out_corr, egr_ecc_err, egr_data} <= out_beat;
  end

  always_ff @(posedge side_clk) begin
    {egr_evict, egr_slot, egr_peer, egr_tag, egr_len, egr_epoch} <= out_side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
    end else begin
      if (load_first || load_second) begin
        egr_valid <= 1'b1;
        egr_last <= load_second;
      end else if (egr_ready) begin
        egr_valid <= 1'b0;
      end
      ecc_corrected <= (egr_valid && egr_ready) ? out_corr : 3'd0;
      ecc_uncorrected <= (egr_valid && egr_ready) ? out_uncorr : 3'd0;
    end
  end

  assign egress_free = 2'(load_second) + 2'(cancel_seen);

endmodule
