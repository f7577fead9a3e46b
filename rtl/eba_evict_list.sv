// Eviction candidates of one pool in arrival order, and the eviction request.
// Entry 0 is the oldest. A removal shifts every entry above the removed one down by one place,
// and a new candidate goes into the first empty entry after that shift. Candidates that find the
// list full wait in an unlisted bitmap and join the tail, one every other cycle at most, as room
// appears. An entry is marked when its grant reaches the lookup stage, and the request names the
// oldest unmarked entry, so the next eviction is asked for while the last one is still in flight.
module eba_evict_list #(
  parameter int ENTRIES = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // new candidate
  input  logic       list_valid,
  input  logic [6:0] list_index,

  // candidate released or evicted
  input  logic       remove_valid,
  input  logic [6:0] remove_index,

  // eviction grant at lookup (E1) and its commit (E3)
  input  logic       grant_valid,
  input  logic [6:0] grant_index,
  input  logic       commit_valid,

  // condition inputs
  input  logic [7:0] free_count,
  input  logic [7:0] evicted_count,
  input  logic [7:0] watermark,
  input  logic [7:0] age_limit,
  input  logic [7:0] time_now,

  output logic       evict_req,
  output logic [6:0] evict_index
);

  logic [6:0]   entry_index [ENTRIES];
  logic [7:0]   entry_stamp [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [127:0] unlisted;
  logic [6:0]   pick;
  logic         pick_found;

  // removal and compaction
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] shift;
  logic [ENTRIES-1:0] shifted_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && (entry_index[i] == remove_index);
    end

    for (int i = 0; i < ENTRIES; i++) begin
      shift[i] = 1'b0;
      for (int k = 0; k <= i; k++) begin
        shift[i] = shift[i] || match[k];
      end
      shift[i] = shift[i] && remove_valid;
    end

    for (int i = 0; i < ENTRIES - 1; i++) begin
      shifted_valid[i] = shift[i] ? entry_valid[i+1] : entry_valid[i];
    end
    shifted_valid[ENTRIES-1] = entry_valid[ENTRIES-1] && !shift[ENTRIES-1];
  end

  // The first empty entry before the shift is found from the valid bits alone, so the append
  // position waits only for whether a removal hits the list, not for the shift itself.
  logic             removal_hit;
  logic [ENTRIES:0] first_empty;

  always_comb begin
    removal_hit = remove_valid && (|match);
    first_empty[0] = !entry_valid[0];
    for (int i = 1; i < ENTRIES; i++) begin
      first_empty[i] = entry_valid[i-1] && !entry_valid[i];
    end
    first_empty[ENTRIES] = entry_valid[ENTRIES-1];
  end

  // The unlisted pick was searched one cycle ago, so it is used only while its bit is still set
  // and its slot is not being removed.
  logic       room;
  logic       append;
  logic       refill;
  logic       park;
  logic [6:0] append_index;

  assign room = !entry_valid[ENTRIES-1] || removal_hit;
  assign refill = !list_valid && room && pick_found && unlisted[pick]
                  && !(remove_valid && (remove_index == pick));
  assign append = (list_valid && room) || refill;
  assign park = list_valid && !room;
  assign append_index = list_valid ? list_index : pick;

  logic [ENTRIES-1:0] append_here;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      append_here[i] = append && (removal_hit ? first_empty[i+1] : first_empty[i]);
    end
  end

  // the last entry has nothing above it and only loses its valid bit on a shift
  logic [6:0] above_index [ENTRIES];
  logic [7:0] above_stamp [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      above_index[i] = entry_index[i+1];
      above_stamp[i] = entry_stamp[i+1];
    end
    above_index[ENTRIES-1] = entry_index[ENTRIES-1];
    above_stamp[ENTRIES-1] = entry_stamp[ENTRIES-1];
  end

  // One clock gate an entry, open for an append, a shift or the reset. The reset may load an
  // entry's index and stamp from above, which is harmless because its valid bit clears.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic       valid_part;
    logic [6:0] index_part;
    logic [7:0] stamp_part;

    eba_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || append_here[i] || shift[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_part <= 1'b0;
      end else begin
        valid_part <= shifted_valid[i] || append_here[i];
      end
    end

    always_ff @(posedge entry_clk) begin
      if (append_here[i]) begin
        index_part <= append_index;
        stamp_part <= time_now;
      end else begin
        index_part <= above_index[i];
        stamp_part <= above_stamp[i];
      end
    end

    assign entry_valid[i] = valid_part;
    assign entry_index[i] = index_part;
    assign entry_stamp[i] = stamp_part;
  end

  // Granted marks move with their entries. Grants go to the oldest unmarked entry and a granted
  // entry leaves at its commit, so marks sit on the oldest entries only, at most one or two of
  // them, and only the first SEARCH entries carry one.
  localparam int SEARCH = 3;

  logic [SEARCH-1:0] entry_granted;
  logic [SEARCH:0]   marked;
  logic [SEARCH-1:0] marked_next;

  always_comb begin
    for (int i = 0; i < SEARCH; i++) begin
      marked[i] = entry_granted[i]
                  || (grant_valid && entry_valid[i] && (entry_index[i] == grant_index));
    end
    marked[SEARCH] = 1'b0;
    for (int i = 0; i < SEARCH; i++) begin
      marked_next[i] = shift[i] ? marked[i+1] : marked[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_granted <= '0;
    end else begin
      entry_granted <= marked_next & ~append_here[SEARCH-1:0];
    end
  end

  // unlisted bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlisted <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (park && (list_index == 7'(i))) begin
          unlisted[i] <= 1'b1;
        end else if (remove_valid && (remove_index == 7'(i))) begin
          unlisted[i] <= 1'b0;
        end else if (refill && (pick == 7'(i))) begin
          unlisted[i] <= 1'b0;
        end
      end
    end
  end

  // two-level search of the unlisted bitmap
  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [2:0]  group_low [16];
  logic [6:0]  search_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |unlisted[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (unlisted[8*g + b]) begin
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
      pick <= '0;
      pick_found <= 1'b0;
    end else begin
      pick <= search_index;
      pick_found <= |group_any;
    end
  end

  // Grants in flight, from the lookup stage to the commit. They count with the spare slots, so
  // the watermark is not overshot while a grant is on its way.
  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(grant_valid) - 2'(commit_valid);
    end
  end

  // oldest entry without a grant
  logic [SEARCH-1:0] open;
  logic              open_found;
  logic [6:0]        open_index;
  logic [7:0]        open_stamp;

  always_comb begin
    open = entry_valid[SEARCH-1:0] & ~entry_granted[SEARCH-1:0];
    open_found = |open;
    open_index = '0;
    open_stamp = '0;
    for (int i = SEARCH - 1; i >= 0; i--) begin
      if (open[i]) begin
        open_index = entry_index[i];
        open_stamp = entry_stamp[i];
      end
    end
  end

  // eviction condition
  logic [8:0] spare;
  logic [7:0] age;
  logic       below_watermark;
  logic       too_old;
  logic       condition;

  assign spare = {1'b0, free_count} + {1'b0, evicted_count} + 9'(outstanding);
  assign age = time_now - open_stamp;
  assign below_watermark = spare < {1'b0, watermark};
  assign too_old = (age_limit != 8'd0) && (age >= age_limit);
  assign condition = open_found && (below_watermark || too_old);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_req <= 1'b0;
      evict_index <= '0;
    end else begin
      evict_req <= condition;
      if (open_found) begin
        evict_index <= open_index;
      end
    end
  end

endmodule
