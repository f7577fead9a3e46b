// Register block: the AHB-Lite slave on fabric_clk, the registers, event counters and tick count
// on core_clk and the crossing between them. The core side takes a request when its synchronized
// level rises, does the access (PEER and RECLAIM through the credit unit's table port) and holds
// its acknowledge with the answer until the request falls. An access whose request falls first,
// which only a fabric reset does, is done in full or not at all and never acknowledged, so its
// answer cannot reach the next access. After a core reset the core side waits for the request to
// be low, so a cut access is not done twice, and refuses every access with ERROR until just after
// the per-peer table is cleared.
module eba_regs (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             clk,
  input  logic             rst_n,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,

  // status
  input  logic             core_ready,
  input  logic             clear_ending,
  input  logic [9:0]       free_credits,
  input  logic [8:0]       weight_sum,
  input  logic [3:0][7:0]  st_free_count,
  input  logic [3:0][7:0]  st_evicted_count,

  // events
  input  logic             release_error,
  input  logic             no_credit,
  input  logic             frame_error,
  input  logic [2:0]       ecc_corrected,
  input  logic [2:0]       ecc_uncorrected,
  input  logic             evict_event,

  // PEER and RECLAIM access through the credit unit
  output logic             access_request,
  output logic             access_write,
  output logic             access_reclaim,
  output logic [7:0]       access_peer,
  output logic [7:0]       access_weight,
  input  logic             access_issued,
  input  logic             access_done,
  input  logic             access_refused,
  input  logic [27:0]      access_data,

  // configuration
  output logic [7:0]       cfg_watermark,
  output logic [7:0]       cfg_age_limit,
  output logic [7:0]       cfg_time,
  output logic             inject_arm,
  output logic             inject_double,
  output logic [1:0]       inject_word,
  output logic [6:0]       inject_bit0,
  output logic [6:0]       inject_bit1,
  input  logic             inject_used
);

  localparam logic [31:0] IDENTIFIER = 32'h45424101;

  // fabric side
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [17:0] request_data;
  logic        acknowledge;
  logic [32:0] response;
  logic        alive;

  eba_ahb_slave u_ahb (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .core_acknowledge (acknowledge),
    .core_data        (response),
    .core_alive       (alive)
  );

  // core side of the crossing
  logic       request_seen;
  logic       armed;
  logic       busy;
  logic       abandoned;
  logic       withdrawing;
  logic       start;
  logic       perform;
  logic [9:0] address;
  logic       write;
  logic [17:0] data;

  eba_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign start = request_seen && armed && !busy && !acknowledge;

  // The port opens 5 cycles after the per-peer table is cleared, and an access taken before then
  // gets ERROR and has no effect. The delay matches the request's synchronizer, so that every
  // access whose address phase falls in the clear gets ERROR and every one from the rise of
  // ing_ready on is served.
  logic [4:0] ready_delay;
  logic       closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[3:0], core_ready};
    end
  end

  // counters cleared by this write, decoded as the request is taken
  logic [6:0] clear;

  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
      closed <= !ready_delay[4];
      for (int k = 0; k < 7; k++) begin
        clear[k] <= request_write && (request_address == 10'(8 + k)) && ready_delay[4];
      end
    end
  end

  // decode
  logic peer_access;
  logic table_access;
  logic write_now;

  assign peer_access = address[9:8] == 2'b01;
  assign table_access = (peer_access || (write && (address == 10'h010))) && !closed;
  assign write_now = perform && write && !closed;

  // An abandoned access that still waits for its table cycle is withdrawn, and is done only if
  // the table has already taken it. The next access then waits for one table cycle, not two.
  logic withdraw;
  logic finish;
  logic answer;

  assign withdraw = abandoned && access_request && !access_done;
  assign finish = (perform && !table_access) || access_done || (withdrawing && !access_issued);
  assign answer = finish && request_seen && !abandoned;

  // registers
  logic [3:0][7:0] pool_free;
  logic [3:0][7:0] pool_evicted;
  logic [15:0]     count_release_error;
  logic [15:0]     count_no_credit;
  logic [15:0]     count_frame_error;
  logic [15:0]     count_corrected;
  logic [15:0]     count_uncorrected;
  logic [15:0]     count_evict;
  logic [15:0]     count_refused;
  logic            frame_event;
  logic [2:0]      corrected_event;
  logic [2:0]      uncorrected_event;
  logic [7:0]      prescale;

  always_ff @(posedge clk) begin
    pool_free <= st_free_count;
    pool_evicted <= st_evicted_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      corrected_event <= '0;
      uncorrected_event <= '0;
    end else begin
      frame_event <= frame_error;
      corrected_event <= ecc_corrected;
      uncorrected_event <= ecc_uncorrected;
    end
  end

  function automatic logic [15:0] count(input logic [15:0] value, input logic [2:0] increment,
                                        input logic zero);
    logic [16:0] sum;

    sum = (zero ? 17'd0 : {1'b0, value}) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_watermark <= '0;
      cfg_age_limit <= '0;
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_word <= '0;
      inject_bit0 <= '0;
      inject_bit1 <= '0;
      count_release_error <= '0;
      count_no_credit <= '0;
      count_frame_error <= '0;
      count_corrected <= '0;
      count_uncorrected <= '0;
      count_evict <= '0;
      count_refused <= '0;
      prescale <= '0;
      cfg_time <= '0;
    end else begin
      if (write_now && (address == 10'h002)) begin
        cfg_watermark <= data[7:0];
      end
      if (write_now && (address == 10'h003)) begin
        cfg_age_limit <= data[7:0];
      end
      if (write_now && (address == 10'h004)) begin
        inject_arm <= data[0];
        inject_double <= data[1];
        inject_word <= data[3:2];
        inject_bit0 <= data[10:4];
        inject_bit1 <= data[17:11];
      end else if (inject_used) begin
        inject_arm <= 1'b0;
      end
      count_release_error <= count(count_release_error, 3'(release_error), perform && clear[0]);
      count_no_credit <= count(count_no_credit, 3'(no_credit), perform && clear[1]);
      count_frame_error <= count(count_frame_error, 3'(frame_event), perform && clear[2]);
      count_corrected <= count(count_corrected, corrected_event, perform && clear[3]);
      count_uncorrected <= count(count_uncorrected, uncorrected_event, perform && clear[4]);
      count_evict <= count(count_evict, 3'(evict_event), perform && clear[5]);
      count_refused <= count(count_refused, 3'(access_done && access_refused), perform && clear[6]);
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF) begin
        cfg_time <= cfg_time + 8'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address)
      10'h000: read_value = IDENTIFIER;
      10'h001: read_value = {30'd0, inject_arm, core_ready};
      10'h002: read_value = {24'd0, cfg_watermark};
      10'h003: read_value = {24'd0, cfg_age_limit};
      10'h004: read_value = {14'd0, inject_bit1, inject_bit0, inject_word, inject_double,
                             inject_arm};
      10'h005: read_value = {22'd0, free_credits};
      10'h006: read_value = pool_free;
      10'h007: read_value = pool_evicted;
      10'h008: read_value = {16'd0, count_release_error};
      10'h009: read_value = {16'd0, count_no_credit};
      10'h00A: read_value = {16'd0, count_frame_error};
      10'h00B: read_value = {16'd0, count_corrected};
      10'h00C: read_value = {16'd0, count_uncorrected};
      10'h00D: read_value = {16'd0, count_evict};
      10'h00E: read_value = {16'd0, count_refused};
      10'h00F: read_value = {23'd0, weight_sum};
      default: read_value = 32'd0;
    endcase
  end

  // access sequence and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      perform <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      withdrawing <= 1'b0;
      acknowledge <= 1'b0;
      access_request <= 1'b0;
      alive <= 1'b0;
    end else begin
      alive <= clear_ending;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      perform <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        abandoned <= 1'b0;
      end else if (busy && !request_seen) begin
        abandoned <= 1'b1;
      end
      withdrawing <= withdraw;
      if (perform && table_access) begin
        access_request <= 1'b1;
      end else if (access_done || withdraw) begin
        access_request <= 1'b0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // answer, with ERROR in bit 32
  always_ff @(posedge clk) begin
    if (perform && !table_access) begin
      response <= closed ? {1'b1, 32'd0} : {1'b0, read_value};
    end else if (access_done) begin
      response <= {access_refused, 4'd0, access_data};
    end
  end

  assign access_write = write;
  assign access_reclaim = !peer_access;
  assign access_peer = peer_access ? address[7:0] : data[7:0];
  assign access_weight = data[7:0];

endmodule
