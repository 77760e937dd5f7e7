// Asynchronous FIFO of link entries from link_clk into clk, Gray-coded pointers.
module cdc_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH_BITS = 3
) (
  input  logic             test_enable,     // clock gate test enable

  // write side, link_clk
  input  logic             write_clk,
  input  logic             write_rst_n,     // link domain reset
  input  logic [WIDTH-1:0] write_data,      // written every cycle out of reset
  output logic             overflow,        // sticky until the link domain reset

  // read side, clk
  input  logic             read_clk,
  input  logic             read_rst_n,      // core reset
  input  logic             read_reset,      // link soft reset, synchronous
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] memory;   // packed, so each entry is plain flops on its own gate

  // WRITE SIDE
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_gray_synced;
  logic [DEPTH_BITS:0] write_pointer_next;
  logic                full;

  assign write_pointer_next = write_pointer + 1'b1;
  assign full = (write_gray == {~read_gray_synced[DEPTH_BITS:DEPTH_BITS-1], read_gray_synced[DEPTH_BITS-2:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      overflow      <= 1'b0;
    end else if (full) begin
      overflow <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // Storage has no reset: an entry is read only after its pointer has crossed.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (!full && (write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(k))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[k] <= write_data;
    end
  end

  // POINTER SYNCHRONISERS
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] write_gray_synced;

  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_sync
    sync2 u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );

    sync2 u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  // READ SIDE
  // The parser takes every entry, so the FIFO pops whenever it is not empty.
  logic [DEPTH_BITS:0] read_pointer;
  logic [DEPTH_BITS:0] read_pointer_next;
  logic                empty;

  assign read_pointer_next = read_pointer + 1'b1;
  assign empty = (read_gray == write_gray_synced);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray    <= to_gray(read_pointer_next);
      end
    end
  end

  logic pop_clk;

  clock_gate u_pop_gate (
    .clk         (read_clk),
    .enable      (!empty),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    read_data <= memory[read_pointer[DEPTH_BITS-1:0]];
  end

endmodule
