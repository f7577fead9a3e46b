// AHB-Lite slave on fabric_clk and the fabric half of the register crossing.
// A word access raises a request level that holds its address and data steady until the core
// raises its acknowledge, which carries the answer, and the request then falls. Another size, a
// core that is in reset or clearing its table, or an answer with its error bit set gets a
// two-cycle ERROR response, and so does an access whose core goes into reset before it is
// acknowledged. A new request waits until the last acknowledge has fallen.
module eba_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  // No register uses the byte address, htrans bit 0 or write data above bit 17.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // crossing
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [17:0] request_data,
  input  logic        core_acknowledge,
  input  logic [32:0] core_data,
  input  logic        core_alive
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic acknowledge;
  logic alive;

  eba_sync u_acknowledge_sync (
    .clk (clk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  eba_sync u_alive_sync (
    .clk (clk),
    .d   (core_alive),
    .q   (alive)
  );

  logic [1:0] state;
  logic       accept;

  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= !accept;
          ahb_hresp <= accept && ((ahb_hsize != 3'd2) || !alive);
          if (accept && ((ahb_hsize != 3'd2) || !alive)) begin
            state <= ERROR;
          end else if (accept) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!alive) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge && core_data[32]) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (acknowledge) begin
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!alive) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Address phase and write data. Nothing is captured in reset, because the core may still be
  // taking the request that the reset cut.
  always_ff @(posedge clk) begin
    if (rst_n && (state == IDLE) && accept) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
    if ((state == ISSUE) && alive && !acknowledge) begin
      request_data <= ahb_hwdata[17:0];
    end
  end

  // read data, qualified by the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) && acknowledge) begin
      ahb_hrdata <= request_write ? 32'd0 : core_data[31:0];
    end else if (accept) begin
      ahb_hrdata <= '0;
    end
  end

endmodule
