`timescale 1ns/1ps
module reset_x_tb;
  localparam real CLK_HALF = 4.255;
  localparam real LINK_HALF = 10.0;
  localparam real SCLK_HALF = 50.0;

  reg         clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         checking = 1'b0;
  wire        irq, pa_clk, pa_de, pb_clk, pb_de, pc_clk, pc_de, spi_miso;
  wire [15:0] pa_data, pb_data, pc_data;

  always #(CLK_HALF) clk = ~clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  dhub dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .irq       (irq),
    .link_clk  (link_clk),
    .link_ctl  (1'b0),
    .link_data (16'd0),
    .pa_clk    (pa_clk),
    .pa_de     (pa_de),
    .pa_data   (pa_data),
    .pb_clk    (pb_clk),
    .pb_de     (pb_de),
    .pb_data   (pb_data),
    .pc_clk    (pc_clk),
    .pc_de     (pc_de),
    .pc_data   (pc_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // OUTPUT WATCH
  // Every nanosecond from the release of rst_n. spi_miso may float while
  // spi_cs_n is high, and must be driven while it is low.
  wire [56:0] controls = {irq, pa_clk, pb_clk, pc_clk, pa_de, pb_de, pc_de, pa_data, pb_data, pc_data};
  integer unknowns = 0;
  always #1 begin
    if (checking) begin
      if (^controls === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("FAIL at %0t ps: irq %b, clocks %b%b%b, de %b%b%b, pa_data %h, pb_data %h, pc_data %h",
                   $time, irq, pa_clk, pb_clk, pc_clk, pa_de, pb_de, pc_de, pa_data, pb_data, pc_data);
      end
      if (spi_miso === 1'bx || (spi_cs_n === 1'b0 && spi_miso === 1'bz)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("FAIL at %0t ps: spi_miso %b with spi_cs_n %b", $time, spi_miso, spi_cs_n);
      end
    end
  end

  // RESET, THEN ONE SPI READ OF THE ID REGISTER
  // rst_n falls after time 0, so that every asynchronous reset sees an edge.
  // Inputs change half-way between the output samples.
  integer bit_index;
  reg [47:0] frame;
  initial begin
    #0.5 rst_n = 1'b0;
    #200 rst_n = 1'b1;
    checking = 1'b1;
    #500;
    frame = {1'b1, 7'h00, 8'h00, 32'h0};
    spi_cs_n = 1'b0;
    for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
      spi_mosi = frame[bit_index];
      #(SCLK_HALF) spi_sclk = 1'b1;
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    #(SCLK_HALF) spi_cs_n = 1'b1;
    #1000;
    if (unknowns == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d unknown samples", unknowns);
    $finish;
  end
endmodule
