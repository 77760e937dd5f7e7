// Scan test control: reset bypass, test clock selection, scan enable and clock-gate test enable.
module test_ctrl (
  input  logic test_mode,
  input  logic rst_n,                  // pin, asynchronous
  input  logic scan_enable_pin,        // link_ctl pad input
  input  logic spi_cs_n,
  input  logic link_reset,             // effective link soft reset, clk domain

  // synchronised resets from the reset synchronisers
  input  logic core_rst_sync_n,
  input  logic link_rst_sync_n,

  output logic link_rst_request_n,     // into the link reset synchroniser
  output logic core_rst_n,
  output logic link_rst_n,
  output logic spi_frame_rst_n,
  output logic test_clock_select,
  output logic scan_en,
  output logic clock_gate_test_enable
);

  // RESET BYPASS
  // In scan every asynchronous reset comes straight from the pin so the tester controls it.
  assign link_rst_request_n = test_mode ? rst_n : (rst_n & !link_reset);
  assign core_rst_n         = test_mode ? rst_n : core_rst_sync_n;
  assign link_rst_n         = test_mode ? rst_n : link_rst_sync_n;
  assign spi_frame_rst_n    = test_mode ? rst_n : (rst_n & !spi_cs_n);

  // TEST CLOCKS AND SCAN ENABLE
  // link_ctl frames packets outside test mode, so it enables scan only with test_mode high.
  assign test_clock_select      = test_mode;
  assign scan_en                = test_mode & scan_enable_pin;
  assign clock_gate_test_enable = scan_en;

endmodule
