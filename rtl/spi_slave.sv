// Oversampled SPI mode 0 slave with the frame format of the host interface.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bus_read,
  output logic        bus_write,
  output logic [2:0]  bus_space,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bist_active,
  input  logic        search_busy
);

  // SYNCHRONIZERS
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;

  sync_2ff u_sync_sck (.clk(clk), .rst_n(rst_n), .d(spi_sck), .q(sck_sync));
  sync_2ff u_sync_cs_n (.clk(clk), .rst_n(rst_n), .d(spi_cs_n), .q(cs_n_sync));
  sync_2ff u_sync_mosi (.clk(clk), .rst_n(rst_n), .d(spi_mosi), .q(mosi_sync));

  // EDGES
  // The falling edge acts one cycle late so that spi_miso moves 3 to 4 cycles after the pad edge.
  logic sck_previous;
  logic cs_n_previous;
  logic rise;
  logic fall;
  logic fall_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_previous <= 1'b0;
      cs_n_previous <= 1'b0;
      fall_delayed <= 1'b0;
    end else begin
      sck_previous <= sck_sync;
      cs_n_previous <= cs_n_sync;
      fall_delayed <= fall;
    end
  end

  // FRAME STATE
  // A frame counts only if chip select was seen high since reset.
  typedef enum logic [1:0] {
    HEADER,
    STATUS,
    WORD
  } field_t;

  logic armed;
  logic frame_active;
  field_t field;
  logic [4:0] bit_count;
  logic read_frame;
  logic [30:0] receive_shift;
  logic [31:0] transmit_shift;
  logic [7:0] status_byte;
  logic [15:0] header;

  assign rise = frame_active && sck_sync && !sck_previous;
  assign fall = frame_active && !sck_sync && sck_previous;
  assign header = {receive_shift[14:0], mosi_sync};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      frame_active <= 1'b0;
      field <= HEADER;
      bit_count <= 5'd0;
      read_frame <= 1'b0;
      receive_shift <= 31'd0;
      status_byte <= 8'd0;
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      bus_space <= 3'd0;
      bus_addr <= 12'd0;
      bus_wdata <= 32'd0;
    end else begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      if (cs_n_sync) begin
        armed <= 1'b1;
        frame_active <= 1'b0;
      end else if (cs_n_previous && armed) begin
        frame_active <= 1'b1;
        field <= HEADER;
        bit_count <= 5'd0;
        read_frame <= 1'b0;
      end

      if (rise) begin
        receive_shift <= {receive_shift[29:0], mosi_sync};
        bit_count <= bit_count + 5'd1;
        case (field)
          HEADER: begin
            if (bit_count == 5'd15) begin
              bit_count <= 5'd0;
              read_frame <= header[15];
              bus_space <= header[14:12];
              bus_addr <= header[11:0];
              status_byte <= {5'b10100, bist_active, search_busy,
                              bist_active && (header[14:12] == 3'd1 || header[14:12] == 3'd2)};
              if (header[15]) begin
                field <= STATUS;
                bus_read <= 1'b1;
              end else begin
                field <= WORD;
              end
            end
          end
          STATUS: begin
            if (bit_count == 5'd7) begin
              bit_count <= 5'd0;
              field <= WORD;
            end
          end
          default: begin
            if (bit_count == 5'd31 && !read_frame) begin
              bus_write <= 1'b1;
              bus_wdata <= {receive_shift[30:0], mosi_sync};
            end
          end
        endcase
      end

      // address moves after each written word and after each read word is loaded
      if (bus_write) begin
        bus_addr <= bus_addr + 12'd1;
      end
      if (fall_delayed && frame_active && read_frame && field == WORD && bit_count == 5'd0) begin
        bus_addr <= bus_addr + 12'd1;
        bus_read <= 1'b1;
      end
    end
  end

  // MISO
  logic [31:0] transmit_next;

  always_comb begin
    if (field == STATUS && bit_count == 5'd0) begin
      transmit_next = {status_byte, 24'd0};
    end else if (field == WORD && bit_count == 5'd0) begin
      transmit_next = bus_rdata;
    end else begin
      transmit_next = transmit_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_shift <= 32'd0;
      spi_miso <= 1'b0;
    end else if (!frame_active || !read_frame || field == HEADER) begin
      transmit_shift <= 32'd0;
      spi_miso <= 1'b0;
    end else if (fall_delayed) begin
      transmit_shift <= {transmit_next[30:0], 1'b0};
      spi_miso <= transmit_next[31];
    end
  end

endmodule
