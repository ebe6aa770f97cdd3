// Asynchronous FIFO of decimated samples with their live counts.
module sample_fifo (
  input  logic        write_clk,       // front-end gated sample_clk
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        push,
  input  logic [31:0] push_count,
  input  logic [3:0]  push_i,
  input  logic [3:0]  push_q,
  input  logic        read_clk,        // read-side gated clk
  input  logic        monitor_clk,     // ungated clk of the same tree
  input  logic        read_rst_n,
  input  logic        read_clear,      // fe_reset_active
  output logic        smp_valid,
  output logic [31:0] smp_count,
  output logic [3:0]  smp_i,
  output logic [3:0]  smp_q,
  output logic        read_pending     // opens the read gate
);

  localparam int SPACING = 40;

  logic [39:0] storage [8];

  // WRITE SIDE
  // A sample that meets a full FIFO is dropped.
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic full;

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (push && !full) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  // Storage is written only behind the write pointer, so it needs no reset.
  always_ff @(posedge write_clk) begin
    if (push && !full) begin
      storage[write_binary[2:0]] <= {push_count, push_i, push_q};
    end
  end

  // POINTER CROSSINGS
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;

  // The write pointer is synchronized on the ungated clock, so that an entry is seen, and
  // the read gate opened, while the read side is stopped.
  for (genvar b = 0; b < 4; b++) begin : g_sync
    sync_2ff u_sync_read (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[b]), .q(read_gray_sync[b]));
    sync_2ff u_sync_write (.clk(monitor_clk), .rst_n(read_rst_n), .d(write_gray[b]), .q(write_gray_sync[b]));
  end

  // READ SIDE
  // Entries leave at least SPACING cycles apart, so a backlog after the gate reopens keeps the
  // sample spacing that every consumer relies on.
  logic empty;
  logic [5:0] spacing_count;
  logic pop;

  assign empty = (read_gray == write_gray_sync);
  assign pop = !empty && (spacing_count == 6'd0) && !read_clear;

  // The gate stays open for one cycle after a pop, so that smp_valid never stays high on
  // a stopped clock.
  assign read_pending = ~empty | smp_valid;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      spacing_count <= 6'd0;
      smp_valid <= 1'b0;
      smp_count <= 32'd0;
      smp_i <= 4'd0;
      smp_q <= 4'd0;
    end else begin
      smp_valid <= pop;
      if (read_clear) begin
        read_binary <= 4'd0;
        read_gray <= 4'd0;
      end else if (pop) begin
        read_binary <= read_binary + 4'd1;
        read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
      end
      // the spacing also holds across a front-end reset
      if (pop) begin
        spacing_count <= 6'(SPACING - 1);
      end else if (spacing_count != 6'd0) begin
        spacing_count <= spacing_count - 6'd1;
      end
      if (pop) begin
        {smp_count, smp_i, smp_q} <= storage[read_binary[2:0]];
      end
    end
  end

endmodule
