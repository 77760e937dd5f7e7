// SPI mode 0 slave for 48-bit register frames, with toggle requests towards the clk domain.
module spi_slave (
  input  logic        sclk,
  input  logic        rst_n,            // rst_n pin, holds the request registers
  input  logic        test_enable,      // clock gate test enable
  input  logic        frame_rst_n,      // low while rst_n is low or spi_cs_n is high
  input  logic        mosi,
  output logic        miso,

  // requests to the register file
  output logic        write_toggle,
  output logic        read_toggle,
  output logic [6:0]  address,
  output logic [31:0] write_data,

  // read return from the register file
  input  logic [31:0] read_value,
  input  logic        read_ack          // toggle, equals read_toggle once read_value holds the answer
);

  // FRAME RECEIVER
  logic [5:0]  bit_count;               // bits received, stops at 48
  logic [30:0] shift;
  logic        read_frame;
  logic [31:0] read_shift;
  logic        ack_synced;

  logic        address_done;
  logic        turnaround_done;
  logic        frame_done;

  assign address_done    = (bit_count == 6'd7);
  assign turnaround_done = (bit_count == 6'd15);
  assign frame_done      = (bit_count == 6'd47);

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= '0;
      shift      <= '0;
      read_frame <= 1'b0;
      read_shift <= '0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 1'b1;
      end
      shift <= {shift[29:0], mosi};
      if (address_done) begin
        read_frame <= shift[6];
      end
      // The answer is used only if the register file has acknowledged this request
      if (turnaround_done) begin
        read_shift <= (read_frame && (ack_synced == read_toggle)) ? read_value : 32'h0000_0000;
      end else begin
        read_shift <= {read_shift[30:0], 1'b0};
      end
    end
  end

  // REQUEST REGISTERS
  // Outside the frame reset, so the end of a frame or an abort never clears or repeats a request.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      address      <= '0;
      read_toggle  <= 1'b0;
    end else begin
      if (address_done) begin
        address <= {shift[5:0], mosi};
        if (shift[6]) begin
          read_toggle <= !read_toggle;
        end
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (sclk),
    .enable      (frame_done && !read_frame),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data   <= '0;
      write_toggle <= 1'b0;
    end else begin
      write_data   <= {shift[30:0], mosi};
      write_toggle <= !write_toggle;
    end
  end

  // READ ACKNOWLEDGE SYNCHRONISER
  sync2 u_ack_sync (
    .clk   (sclk),
    .rst_n (rst_n),
    .d     (read_ack),
    .q     (ack_synced)
  );

  // MISO
  // Changed on the falling edge, so the master samples it half a period later.
  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= read_shift[31];
    end
  end

endmodule
