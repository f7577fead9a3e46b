// Payload and check-bit macros of one pool, with the encoder and the write buffer.
// Eight 128x64 macros form two banks of four 64-bit lanes (bank = slot index bit 6) and one
// 256x32 macro holds the check bits. Reads take the macros whenever they ask. An incoming beat is
// encoded into a two-entry write buffer and goes into the macros at the next cycle without a
// read. A read beat passes the bank mux and is registered before correction.
module eba_pool_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat from the pool input register
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [6:0]   beat_index,
  input  logic [255:0] beat_data,
  input  logic [1:0]   flip_enable,
  input  logic [1:0]   flip_word,
  input  logic [6:0]   flip_bit0,
  input  logic [6:0]   flip_bit1,

  // beat read, the first from the lookup stage and the second from the verdict stage
  input  logic         read_valid,
  input  logic         read_last,
  input  logic [6:0]   read_index,

  // read beat after the bank mux
  output logic [255:0] raw_data,
  output logic [31:0]  raw_check,

  // second beat of a message written this cycle
  output logic         write_done,
  output logic [6:0]   write_done_index
);

  // encoder
  logic [31:0] code_check;

  for (genvar w = 0; w < 4; w++) begin : g_encode
    eba_ecc_encode u_encode (
      .data  (beat_data[64*w +: 64]),
      .check (code_check[8*w +: 8])
    );
  end

  // Error injection flips up to two bits of one codeword of a first beat: positions 0 to 63 are
  // data bits and 64 to 71 check bits.
  logic [71:0]  flip_mask;
  logic [255:0] flipped_data;
  logic [31:0]  flipped_check;

  always_comb begin
    for (int p = 0; p < 72; p++) begin
      flip_mask[p] = (flip_enable[0] && (flip_bit0 == 7'(p)))
                     || (flip_enable[1] && (flip_bit1 == 7'(p)));
    end
  end

  always_comb begin
    flipped_data = beat_data;
    flipped_check = code_check;
    for (int w = 0; w < 4; w++) begin
      if (!beat_last && (flip_word == 2'(w))) begin
        flipped_data[64*w +: 64] = beat_data[64*w +: 64] ^ flip_mask[63:0];
        flipped_check[8*w +: 8] = code_check[8*w +: 8] ^ flip_mask[71:64];
      end
    end
  end

  // Write buffer of two entries. The head entry drives the macro write pins straight from its
  // flops, and the tail entry moves down into it when the head is written.
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_check;
  logic [6:0]   head_index;
  logic         head_last;
  logic         tail_valid;
  logic [255:0] tail_data;
  logic [31:0]  tail_check;
  logic [6:0]   tail_index;
  logic         tail_last;
  logic         write;
  logic         move;
  logic         load_head;
  logic         load_tail;

  assign write = head_valid && !read_valid;
  assign move = write && tail_valid;
  assign load_head = beat_valid && (!head_valid || (write && !tail_valid));
  assign load_tail = beat_valid && !load_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= load_head || move || (head_valid && !write);
      tail_valid <= load_tail || (tail_valid && !move);
    end
  end

  logic head_clk;
  logic tail_clk;

  eba_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head || move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  eba_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (move) begin
      head_data <= tail_data;
      head_check <= tail_check;
      head_index <= tail_index;
      head_last <= tail_last;
    end else begin
      head_data <= flipped_data;
      head_check <= flipped_check;
      head_index <= beat_index;
      head_last <= beat_last;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= flipped_data;
    tail_check <= flipped_check;
    tail_index <= beat_index;
    tail_last <= beat_last;
  end

  assign write_done = write && head_last;
  assign write_done_index = head_index;

  // macro access
  logic [6:0] access_index;
  logic       access_last;
  logic [1:0] bank_enable;

  assign access_index = read_valid ? read_index : head_index;
  assign access_last = read_valid ? read_last : head_last;

  for (genvar b = 0; b < 2; b++) begin : g_bank_enable
    assign bank_enable[b] = (read_valid || write) && (access_index[6] == 1'(b));
  end

  logic [63:0] bank_read [2][4];
  logic [31:0] check_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar l = 0; l < 4; l++) begin : g_lane
      eba_sram_128x64 u_sram (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (write),
        .address    ({access_index[5:0], access_last}),
        .write_data (head_data[64*l +: 64]),
        .read_data  (bank_read[b][l])
      );
    end
  end

  eba_sram_256x32 u_check (
    .clk        (clk),
    .enable     (read_valid || write),
    .write      (write),
    .address    ({access_index, access_last}),
    .write_data (head_check),
    .read_data  (check_read)
  );

  // read data register
  logic       read_pending;
  logic [3:0] lane_bank;
  logic       raw_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  // One bank select flop per lane keeps each select next to its own lane's mux.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      lane_bank <= {4{read_index[6]}};
    end
  end

  eba_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    for (int l = 0; l < 4; l++) begin
      raw_data[64*l +: 64] <= lane_bank[l] ? bank_read[1][l] : bank_read[0][l];
    end
    raw_check <= check_read;
  end

endmodule
