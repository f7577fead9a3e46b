// Slot descriptor table: two 256x34 macros, slot bit 8 picking the macro and bits 7:0 the row.
// A read takes its macro in the cycle it is issued and its data is registered a cycle later
// (E2). Arrival writes wait in a two-entry holding FIFO for each macro and go in at the next
// cycle without a read; each macro reports its writes done in order. A read of a slot whose
// write is still waiting returns the waiting descriptor, which is the newest one.
module eba_desc (
  input  logic             clk,
  input  logic             rst_n,

  // read from the release scheduler
  input  logic             read,
  input  logic [8:0]       read_slot,
  output logic [7:0]       read_peer,
  output logic [15:0]      read_tag,
  output logic [6:0]       read_len,
  output logic [2:0]       read_epoch,

  // arrival descriptor from the ingress launch
  input  logic             write,
  input  logic [8:0]       write_slot,
  input  logic [7:0]       write_peer,
  input  logic [15:0]      write_tag,
  input  logic [6:0]       write_len,
  input  logic [2:0]       write_epoch,

  // write done, one pulse per macro
  output logic [1:0]       done
);

  logic [1:0][33:0] macro_read_data;
  logic [1:0]       waiting_hit;
  logic [1:0][33:0] waiting_data;
  logic             read_macro;
  logic [7:0]       read_row;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    // holding FIFO
    logic [1:0][7:0]  hold_row;
    logic [1:0][33:0] hold_data;
    logic [1:0]       hold_count;
    logic             hold_write_pointer;
    logic             hold_read_pointer;
    logic             push;
    logic             read_here;
    logic             pop;

    assign push = write && (write_slot[8] == 1'(m));
    assign read_here = read && (read_slot[8] == 1'(m));
    assign pop = (hold_count != 2'd0) && !read_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= '0;
        hold_write_pointer <= 1'b0;
        hold_read_pointer <= 1'b0;
      end else begin
        hold_count <= hold_count + 2'(push) - 2'(pop);
        if (push) begin
          hold_write_pointer <= !hold_write_pointer;
        end
        if (pop) begin
          hold_read_pointer <= !hold_read_pointer;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        hold_row[hold_write_pointer] <= write_slot[7:0];
        hold_data[hold_write_pointer] <= {write_peer, write_tag, write_len, write_epoch};
      end
    end

    eba_sram_256x34 u_table (
      .clk        (clk),
      .enable     (read_here || pop),
      .write      (pop),
      .address    (read_here ? read_slot[7:0] : hold_row[hold_read_pointer]),
      .write_data (hold_data[hold_read_pointer]),
      .read_data  (macro_read_data[m])
    );

    // Waiting write of the row read in the cycle before. An entry popped in this cycle is still
    // newer than what the macro returned, and of two waiting writes the later one wins.
    logic older_hit;
    logic newer_hit;

    assign older_hit = (hold_count != 2'd0) && (hold_row[hold_read_pointer] == read_row);
    assign newer_hit = (hold_count == 2'd2) && (hold_row[!hold_read_pointer] == read_row);
    assign waiting_hit[m] = older_hit || newer_hit;
    assign waiting_data[m] = newer_hit ? hold_data[!hold_read_pointer] : hold_data[hold_read_pointer];

    // write done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[m] <= 1'b0;
      end else begin
        done[m] <= pop;
      end
    end
  end

  // read data registered at E2
  always_ff @(posedge clk) begin
    read_macro <= read_slot[8];
    read_row <= read_slot[7:0];
  end

  always_ff @(posedge clk) begin
    if (waiting_hit[read_macro]) begin
      {read_peer, read_tag, read_len, read_epoch} <= waiting_data[read_macro];
    end else begin
      {read_peer, read_tag, read_len, read_epoch} <= macro_read_data[read_macro];
    end
  end

endmodule
