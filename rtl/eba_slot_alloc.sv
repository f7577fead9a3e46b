// Slot states of one pool, the free-slot search and the two offered slots.
// Each slot is free, held, listed (held and an eviction candidate) or evicted. A request looks
// its slot up at E1 and commits its new state at E3. Requests come two cycles apart, so a lookup
// of the slot that the request ahead is committing takes that request's new state instead of the
// stored one. Free slots that are not on offer are kept in a bitmap, and a registered search of
// that bitmap refills the offer queue.
module eba_slot_alloc (
  input  logic       clk,
  input  logic       rst_n,

  // allocation by a first beat
  input  logic       alloc_valid,
  input  logic [6:0] alloc_index,

  // arrival notice queued
  input  logic       list_valid,
  input  logic [6:0] list_index,
  output logic       list_accept,

  // lookup (E1)
  input  logic [6:0] lookup_index,
  output logic [1:0] lookup_state,

  // commit (E3)
  input  logic       commit_valid,
  input  logic       commit_evict,
  input  logic [6:0] commit_index,
  input  logic [1:0] commit_state,
  input  logic       commit_peer_ok,
  output logic       commit_keep,
  output logic       commit_change,

  // status
  output logic [6:0] offer0,
  output logic [6:0] offer1,
  output logic [1:0] offer_valid,
  output logic       alloc_ack,
  output logic [7:0] free_count,
  output logic [7:0] evicted_count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] EVICTED = 2'd2;
  localparam logic [1:0] LISTED = 2'd3;

  logic [1:0]   state [128];
  logic [127:0] available;
  logic [6:0]   hint;
  logic         hint_found;

  // commit decision
  logic       commit_free;
  logic       commit_evicted;
  logic       release_of_evicted;
  logic [1:0] commit_next;

  assign commit_free = commit_valid && !commit_evict && commit_peer_ok && (commit_state != FREE);
  assign commit_evicted = commit_valid && commit_evict && (commit_state == LISTED);
  assign commit_change = commit_free || commit_evicted;
  assign commit_next = commit_evict ? EVICTED : FREE;
  assign commit_keep = commit_evicted || (commit_free && (commit_state != EVICTED));
  assign release_of_evicted = commit_free && (commit_state == EVICTED);

  // lookup with forwarding from the commit stage
  logic commit_hits_lookup;

  assign commit_hits_lookup = commit_change && (commit_index == lookup_index);
  assign lookup_state = commit_hits_lookup ? commit_next : state[lookup_index];

  // A notice for a slot that is no longer held is ignored. A release always follows its notice,
  // so a notice never meets a commit of its own slot in one cycle.
  assign list_accept = list_valid && (state[list_index] == HELD);

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 128; i++) begin
        state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (commit_change && (commit_index == 7'(i))) begin
          state[i] <= commit_next;
        end else if (alloc_valid && (alloc_index == 7'(i))) begin
          state[i] <= HELD;
        end else if (list_valid && (list_index == 7'(i)) && (state[i] == HELD)) begin
          state[i] <= LISTED;
        end
      end
    end
  end

  // offer queue
  logic       take;
  logic [6:0] next_offer0;
  logic [6:0] next_offer1;
  logic [1:0] next_valid;

  always_comb begin
    next_offer0 = offer0;
    next_offer1 = offer1;
    next_valid = offer_valid;

    if (alloc_valid) begin
      next_offer0 = offer1;
      next_valid = {1'b0, offer_valid[1]};
    end

    // The hint was searched one cycle ago, so it is used only while its slot is still available.
    take = hint_found && available[hint] && !next_valid[1];

    if (take && !next_valid[0]) begin
      next_offer0 = hint;
      next_valid[0] = 1'b1;
    end else if (take) begin
      next_offer1 = hint;
      next_valid[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer0 <= '0;
      offer1 <= '0;
      offer_valid <= '0;
      alloc_ack <= 1'b0;
    end else begin
      offer0 <= next_offer0;
      offer1 <= next_offer1;
      offer_valid <= next_valid;
      alloc_ack <= alloc_valid;
    end
  end

  // free slots not on offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '1;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (commit_free && (commit_index == 7'(i))) begin
          available[i] <= 1'b1;
        end else if (take && (hint == 7'(i))) begin
          available[i] <= 1'b0;
        end
      end
    end
  end

  // Two-level search for the lowest available slot: the first group of eight with a free slot
  // and the first free slot inside every group are found side by side.
  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [2:0]  group_low [16];
  logic [6:0]  search_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |available[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (available[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end

    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_first[g] = group_first[g] && !group_any[h];
      end
    end

    search_index = '0;
    for (int g = 0; g < 16; g++) begin
      search_index = search_index | ({7{group_first[g]}} & {4'(g), group_low[g]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint <= '0;
      hint_found <= 1'b0;
    end else begin
      hint <= search_index;
      hint_found <= |group_any;
    end
  end

  // counts, with both neighbours of each count ready ahead of the late commit decision
  logic [7:0] free_up;
  logic [7:0] free_down;
  logic [7:0] evicted_up;
  logic [7:0] evicted_down;

  assign free_up = free_count + 8'd1;
  assign free_down = free_count - 8'd1;
  assign evicted_up = evicted_count + 8'd1;
  assign evicted_down = evicted_count - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 8'd128;
      evicted_count <= '0;
    end else begin
      if (commit_free && !alloc_valid) begin
        free_count <= free_up;
      end else if (alloc_valid && !commit_free) begin
        free_count <= free_down;
      end
      if (commit_evicted) begin
        evicted_count <= evicted_up;
      end else if (release_of_evicted) begin
        evicted_count <= evicted_down;
      end
    end
  end

endmodule
