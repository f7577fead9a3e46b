// One pool partition: 128 payload slots with SEC-DED, slot states, offers and eviction candidates.
// A read request is registered in the lookup stage (E1), where it reads the first beat and looks
// up its slot. Its verdict is registered at E2, the peer check joins it at E3 and the slot's new
// state is committed from there, while the two corrected beats leave at E4 and E5. Every port but
// the clock and scan_en is registered at the boundary.
module eba_pool #(
  parameter int EVICT_ENTRIES = 48
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // allocation and write beats
  input  logic         wr_valid,
  input  logic         wr_last,
  input  logic [6:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic [1:0]   wr_flip,
  input  logic [1:0]   wr_flip_word,
  input  logic [6:0]   wr_flip_bit0,
  input  logic [6:0]   wr_flip_bit1,
  input  logic         wr_list_valid,
  input  logic [6:0]   wr_list_index,

  // read requests and the peer check
  input  logic         rd_valid,
  input  logic         rd_evict,
  input  logic [6:0]   rd_index,
  input  logic         rd_peer_ok,

  // responses
  output logic         rsp_verdict_valid,
  output logic [1:0]   rsp_verdict,
  output logic         rsp_valid,
  output logic         rsp_last,
  output logic         rsp_keep,
  output logic         rsp_evict,
  output logic         rsp_ecc_err,
  output logic [2:0]   rsp_corr_count,
  output logic [2:0]   rsp_uncorr_count,
  output logic [6:0]   rsp_index,
  output logic [255:0] rsp_data,

  // status
  output logic [6:0]   st_offer0,
  output logic [6:0]   st_offer1,
  output logic [1:0]   st_offer_valid,
  output logic         st_alloc_ack,
  output logic [7:0]   st_free_count,
  output logic [7:0]   st_evicted_count,
  output logic         st_wdone_valid,
  output logic [6:0]   st_wdone_index,
  output logic         st_evict_req,
  output logic [6:0]   st_evict_index,

  // configuration
  input  logic [7:0]   cfg_watermark,
  input  logic [7:0]   cfg_age_limit,
  input  logic [7:0]   cfg_time
);

  // scan chains are stitched into the netlist
  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic         beat_valid;
  logic         beat_last;
  logic [6:0]   beat_index;
  logic [255:0] beat_data;
  logic [1:0]   flip_enable;
  logic [1:0]   flip_word;
  logic [6:0]   flip_bit0;
  logic [6:0]   flip_bit1;
  logic         list_valid;
  logic [6:0]   list_index;
  logic         peer_ok;
  logic [7:0]   watermark;
  logic [7:0]   age_limit;
  logic [7:0]   time_now;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= '0;
      flip_enable <= '0;
      flip_word <= '0;
      flip_bit0 <= '0;
      flip_bit1 <= '0;
      list_valid <= 1'b0;
      list_index <= '0;
      peer_ok <= 1'b0;
      watermark <= '0;
      age_limit <= '0;
      time_now <= '0;
    end else begin
      beat_valid <= wr_valid;
      beat_last <= wr_last;
      beat_index <= wr_index;
      flip_enable <= wr_flip;
      flip_word <= wr_flip_word;
      flip_bit0 <= wr_flip_bit0;
      flip_bit1 <= wr_flip_bit1;
      list_valid <= wr_list_valid;
      list_index <= wr_list_index;
      peer_ok <= rd_peer_ok;
      watermark <= cfg_watermark;
      age_limit <= cfg_age_limit;
      time_now <= cfg_time;
    end
  end

  logic beat_clk;

  eba_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wr_data;
  end

  // request pipeline: lookup (E1), verdict (E2), commit (E3), second beat (E4)
  logic       lookup_valid;
  logic       lookup_evict;
  logic [6:0] lookup_index;
  logic [1:0] lookup_state;
  logic       verdict_valid;
  logic       verdict_evict;
  logic [6:0] verdict_index;
  logic [1:0] verdict_state;
  logic       verdict_read;
  logic       commit_valid;
  logic       commit_evict;
  logic [6:0] commit_index;
  logic [1:0] commit_state;
  logic       commit_keep;
  logic       commit_change;
  logic       second_valid;
  logic       second_evict;
  logic [6:0] second_index;
  logic       second_keep;
  logic       list_accept;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_evict <= 1'b0;
      lookup_index <= '0;
      verdict_valid <= 1'b0;
      verdict_evict <= 1'b0;
      verdict_index <= '0;
      verdict_state <= '0;
      verdict_read <= 1'b0;
      rsp_verdict <= '0;
      commit_valid <= 1'b0;
      commit_evict <= 1'b0;
      commit_index <= '0;
      commit_state <= '0;
      second_valid <= 1'b0;
      second_evict <= 1'b0;
      second_index <= '0;
      second_keep <= 1'b0;
    end else begin
      lookup_valid <= rd_valid;
      lookup_evict <= rd_evict;
      lookup_index <= rd_index;
      verdict_valid <= lookup_valid;
      verdict_evict <= lookup_evict;
      verdict_index <= lookup_index;
      verdict_state <= lookup_state;
      verdict_read <= lookup_valid && (lookup_evict ? (&lookup_state) : lookup_state[0]);
      rsp_verdict <= {lookup_state[1] && !lookup_state[0], lookup_state[0]};
      commit_valid <= verdict_valid;
      commit_evict <= verdict_evict;
      commit_index <= verdict_index;
      commit_state <= verdict_state;
      second_valid <= commit_valid;
      second_evict <= commit_evict;
      second_index <= commit_index;
      second_keep <= commit_keep;
    end
  end

  assign rsp_verdict_valid = verdict_valid;

  // slot states and offers
  eba_slot_alloc u_slot_alloc (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .alloc_valid    (beat_valid && !beat_last),
    .alloc_index    (beat_index),
    .list_valid     (list_valid),
    .list_index     (list_index),
    .list_accept    (list_accept),
    .lookup_index   (lookup_index),
    .lookup_state   (lookup_state),
    .commit_valid   (commit_valid),
    .commit_evict   (commit_evict),
    .commit_index   (commit_index),
    .commit_state   (commit_state),
    .commit_peer_ok (peer_ok),
    .commit_keep    (commit_keep),
    .commit_change  (commit_change),
    .offer0         (st_offer0),
    .offer1         (st_offer1),
    .offer_valid    (st_offer_valid),
    .alloc_ack      (st_alloc_ack),
    .free_count     (st_free_count),
    .evicted_count  (st_evicted_count)
  );

  // eviction candidates
  eba_evict_list #(
    .ENTRIES (EVICT_ENTRIES)
  ) u_evict_list (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .list_valid    (list_accept),
    .list_index    (list_index),
    .remove_valid  (commit_change),
    .remove_index  (commit_index),
    .grant_valid   (lookup_valid && lookup_evict),
    .grant_index   (lookup_index),
    .commit_valid  (commit_valid && commit_evict),
    .free_count    (st_free_count),
    .evicted_count (st_evicted_count),
    .watermark     (watermark),
    .age_limit     (age_limit),
    .time_now      (time_now),
    .evict_req     (st_evict_req),
    .evict_index   (st_evict_index)
  );

  // macros and write buffer
  logic         second_read;
  logic [255:0] raw_data;
  logic [31:0]  raw_check;
  logic         write_done;
  logic [6:0]   write_done_index;

  // The second beat is read only if the verdict leaves the request something to keep. A release
  // of a free or evicted slot, or a grant whose slot is not listed, leaves the cycle to the write
  // buffer, and its second response beat goes out with rsp_keep low as usual.
  assign second_read = verdict_valid && verdict_read;

  eba_pool_store u_store (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .flip_enable      (flip_enable),
    .flip_word        (flip_word),
    .flip_bit0        (flip_bit0),
    .flip_bit1        (flip_bit1),
    .read_valid       (lookup_valid || second_read),
    .read_last        (!lookup_valid),
    .read_index       (lookup_valid ? lookup_index : verdict_index),
    .raw_data         (raw_data),
    .raw_check        (raw_check),
    .write_done       (write_done),
    .write_done_index (write_done_index)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      st_wdone_valid <= 1'b0;
      st_wdone_index <= '0;
    end else begin
      st_wdone_valid <= write_done;
      if (write_done) begin
        st_wdone_index <= write_done_index;
      end
    end
  end

  // correction
  logic [255:0] corrected;
  logic [3:0]   single_error;
  logic [3:0]   uncorrectable;

  for (genvar w = 0; w < 4; w++) begin : g_decode
    eba_ecc_decode u_decode (
      .data          (raw_data[64*w +: 64]),
      .check         (raw_check[8*w +: 8]),
      .corrected     (corrected[64*w +: 64]),
      .single_error  (single_error[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  // response registers
  logic beat_out;
  logic rsp_clk;

  assign beat_out = commit_valid || second_valid;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      rsp_keep <= 1'b0;
      rsp_evict <= 1'b0;
      rsp_index <= '0;
      rsp_ecc_err <= 1'b0;
      rsp_corr_count <= '0;
      rsp_uncorr_count <= '0;
    end else begin
      rsp_valid <= beat_out;
      rsp_last <= second_valid;
      if (beat_out) begin
        rsp_keep <= commit_valid ? commit_keep : second_keep;
        rsp_evict <= commit_valid ? commit_evict : second_evict;
        rsp_index <= commit_valid ? commit_index : second_index;
        rsp_ecc_err <= |uncorrectable;
        rsp_corr_count <= 3'(single_error[0]) + 3'(single_error[1])
                          + 3'(single_error[2]) + 3'(single_error[3]);
        rsp_uncorr_count <= 3'(uncorrectable[0]) + 3'(uncorrectable[1])
                            + 3'(uncorrectable[2]) + 3'(uncorrectable[3]);
      end
    end
  end

  eba_clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (beat_out),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= corrected;
  end

endmodule
