module dhub_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  wire         irq;
  logic        link_clk;
  logic        link_ctl;
  logic [15:0] link_data;
  wire         pa_clk;
  wire         pa_de;
  wire  [15:0] pa_data;
  wire         pb_clk;
  wire         pb_de;
  wire  [15:0] pb_data;
  wire         pc_clk;
  wire         pc_de;
  wire  [15:0] pc_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;

  dhub dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .irq       (irq),
    .link_clk  (link_clk),
    .link_ctl  (link_ctl),
    .link_data (link_data),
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

  `include "dhub_tb_defs.svh"
  `include "dhub_tb_link.svh"
  `include "dhub_tb_spi.svh"
  `include "dhub_tb_monitor.svh"
  `include "dhub_tb_tests.svh"

endmodule
