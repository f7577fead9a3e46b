// Four-state run of the RTL top: resets, then idle inputs, and no unknown control output
`timescale 1ns/1ps
module reset_idle_tb;

  localparam real CORE_HALF = 0.5555;
  localparam real FABRIC_HALF = 1.25;
  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 400;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;

  wire ing_ready;
  wire crd_valid;
  wire egr_valid;
  wire rel_ready;
  wire ntf_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Every input idle: no valid, no ready, an idle AHB bus with hready high.
  eba_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_data      (256'd0),
    .ing_last      (1'b0),
    .ing_peer      (8'd0),
    .ing_tag       (16'd0),
    .ing_len       (7'd0),
    .crd_valid     (crd_valid),
    .crd_peer      (),
    .crd_count     (),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b0),
    .egr_data      (),
    .egr_last      (),
    .egr_evict     (),
    .egr_ecc_err   (),
    .egr_slot      (),
    .egr_peer      (),
    .egr_tag       (),
    .egr_len       (),
    .egr_epoch     (),
    .rel_valid     (1'b0),
    .rel_ready     (rel_ready),
    .rel_slot      (9'd0),
    .rel_peer      (8'd0),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (1'b0),
    .ntf_evicted   (),
    .ntf_slot      (),
    .ntf_peer      (),
    .ntf_tag       (),
    .ntf_len       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp)
  );

  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"ing_ready", "crd_valid", "egr_valid", "rel_ready", "ntf_valid",
                             "ahb_hreadyout", "ahb_hresp"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {ahb_hresp, ahb_hreadyout, ntf_valid, rel_ready, egr_valid, crd_valid, ing_ready};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples;
  bit watching;

  // Sampled on the falling core edge, from the last reset cycle on: the fabric outputs are
  // seen several times a fabric cycle, which does no harm.
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = samples;
          end
          unknown[index]++;
        end
      end
    end
  end

  int passed;
  int failed;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    watching = 1;
    @(posedge core_clk);
    core_rst_n = 1;
    fabric_rst_n = 1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("ok    %s known in all %0d samples from the last reset cycle on (now %b)", names[index], samples,
                 controls[index]);
      end else begin
        failed++;
        $display("FAIL  %s unknown in %0d of %0d samples, first in sample %0d (now %b)", names[index],
                 unknown[index], samples, first_unknown[index], controls[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
