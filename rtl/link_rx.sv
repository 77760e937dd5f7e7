// DDR link capture and pairing of the rise and fall words into one FIFO entry per link cycle.
module link_rx (
  input  logic        link_clk,
  input  logic        rst_n,          // link domain reset, asynchronous assert
  input  logic        link_ctl,
  input  logic [15:0] link_data,
  output logic [33:0] entry           // {ctl_first, word_first, ctl_second, word_second}
);

  // FALLING EDGE CAPTURE
  // Holds the word launched on the rising edge. These are the only negative-edge
  // flops of the link domain and need a lockup latch or a chain end in scan.
  // The control captures reset high, so the entries written before the pins
  // reach them are never idle and the parser cannot frame a packet from its middle.
  logic        fall_ctl;
  logic [15:0] fall_data;

  always_ff @(negedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_ctl  <= 1'b1;
      fall_data <= '0;
    end else begin
      fall_ctl  <= link_ctl;
      fall_data <= link_data;
    end
  end

  // RISING EDGE CAPTURE AND PAIRING
  logic        rise_ctl;
  logic [15:0] rise_data;
  logic        first_ctl;
  logic [15:0] first_data;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_ctl   <= 1'b1;
      rise_data  <= '0;
      first_ctl  <= 1'b1;
      first_data <= '0;
    end else begin
      rise_ctl   <= link_ctl;
      rise_data  <= link_data;
      first_ctl  <= fall_ctl;
      first_data <= fall_data;
    end
  end

  assign entry = {first_ctl, first_data, rise_ctl, rise_data};

endmodule
