// Asynchronous reset level brought into one clock domain as a synchronous active-low reset
module eba_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The kit's scan flops have no asynchronous reset, so the level is sampled like any other
  // crossing and assertion also takes STAGES edges.
  eba_sync #(
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (async_rst_n),
    .q   (rst_n)
  );

endmodule
