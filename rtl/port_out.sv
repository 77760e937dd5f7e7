// Panel output port: clock divider, port registers at the pads and the forwarded clock.
module port_out (
  input  logic        clk,
  input  logic        rst_n,          // core reset
  input  logic        test_mode,
  input  logic        panel_reset,    // effective soft reset of this panel
  input  logic        pix_de,
  input  logic [15:0] pix_data,
  output logic        panel_step,     // 1 in the clk cycle that ends with the pclk fall
  output logic        port_clk,       // forwarded clock
  output logic        port_de,
  output logic [15:0] port_data
);

  // DIVIDER
  // The divider drives the clock tree alone, and its twin gives the core a data copy of the phase.
  logic pclk_state;
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclk_state <= 1'b0;
      phase      <= 1'b0;
    end else begin
      pclk_state <= !pclk_state;
      phase      <= !phase;
    end
  end

  assign panel_step = phase;

  // TEST CLOCK MUX
  logic pclk;

  clock_mux u_pclk_mux (
    .clk0    (pclk_state),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (pclk)
  );

  // PORT HOLD
  // Sampled on the clk edges where pclk falls, so the path into the port registers is one clk cycle.
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (phase) begin
      hold <= panel_reset;
    end
  end

  // PORT REGISTERS
  // Nothing may sit between these flops and their pads.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      port_de   <= 1'b0;
      port_data <= '0;
    end else begin
      port_de   <= pix_de & !hold;
      port_data <= hold ? 16'h0000 : pix_data;
    end
  end

  // FORWARDED CLOCK
  // Launched on the falling clk edge so the receiver's rising edge lands 12.765 ns after the data.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_clk <= 1'b0;
    end else begin
      port_clk <= !pclk_state;
    end
  end

endmodule
