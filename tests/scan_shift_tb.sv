// Scan shift through every chain of a layout netlist, from an unknown start state
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 8192;

  logic               clock = 0;
  logic               scan_en = 1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

`ifdef SCAN_TOP
  eba_top dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  eba_pool dut (
    .core_clk (clock),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int length [CHAINS];
  bit pushed [CHAINS][2 * MAX_LENGTH + PATTERN_BITS];
  logic seen [CHAINS][2 * MAX_LENGTH + PATTERN_BITS];
  int edges;
  int longest;
  int passed;
  int failed;

  // Bit t, taken at edge t, leaves the last of n flops at edge t + n - 1. Each SDFH flop has
  // only QN, so the bit arrives inverted after an odd count. The shift runs twice as long as
  // the longest chain given, so that a chain longer than its report is measured too.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("FAIL  chain %0d: no length given", chain);
        $fatal(1);
      end
      longest = longest > length[chain] ? longest : length[chain];
    end
    edges = 2 * longest + PATTERN_BITS;

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pushed[chain][edge_index] = $urandom_range(1);
        scan_in[chain] = pushed[chain][edge_index];
      end
      #5 clock = 1;
      #5 clock = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
      end
    end

    // the number of flops that the first PATTERN_BITS bits came through
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = 0;
      for (int flops = 1; flops + PATTERN_BITS <= edges && measured == 0; flops++) begin
        automatic bit match = 1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && match; bit_index++) begin
          match = seen[chain][bit_index + flops - 1] === (pushed[chain][bit_index] ^ flops[0]);
        end
        if (match) begin
          measured = flops;
        end
      end
      if (measured == length[chain]) begin
        passed++;
        $display("ok    chain %0d: %0d bits through %0d flops, %s at scan_out[%0d]", chain, PATTERN_BITS,
                 measured, measured[0] ? "inverted" : "as sent", chain);
      end else if (measured > 0) begin
        failed++;
        $display("FAIL  chain %0d: %0d bits through %0d flops, the chain report gives %0d", chain,
                 PATTERN_BITS, measured, length[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: the pattern never reached scan_out[%0d] within %0d edges (last bit %b)",
                 chain, chain, edges, seen[chain][edges - 1]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
