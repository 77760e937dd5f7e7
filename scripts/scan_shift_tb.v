`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = 16;
  localparam PATTERN = 320;           // bits compared on every chain
  localparam MAX_CYCLES = 8192;

  reg         clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] pa_data;
  wire [15:0] pb_data;
  wire [15:0] pc_data;
  wire        irq, pa_clk, pa_de, pb_clk, pb_de, pc_clk, pc_de, spi_miso;

  // Test mode with scan enable on link_ctl and the chains' inputs on
  // link_data; every other input is idle.

  dhub dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .irq       (irq),
    .link_clk  (1'b0),
    .link_ctl  (1'b1),
    .link_data (scan_in),
    .pa_clk    (pa_clk),
    .pa_de     (pa_de),
    .pa_data   (pa_data),
    .pb_clk    (pb_clk),
    .pb_de     (pb_de),
    .pb_data   (pb_data),
    .pc_clk    (pc_clk),
    .pc_de     (pc_de),
    .pc_data   (pc_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso)
  );

  reg [31:0]  expected [0:CHAINS-1];
  reg [15:0]  sent [0:MAX_CYCLES-1];
  reg [15:0]  seen [0:MAX_CYCLES-1];
  reg [1023:0] expected_file;
  integer cycles, cycle, chain, delay, errors, failures, found, trial, misses;

  initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("SCAN FAIL: no +expected file");
      $finish;
    end
    $readmemh(expected_file, expected);
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected[chain] + PATTERN > cycles)
        cycles = expected[chain] + PATTERN;
    end

    // SHIFT
    // Clock rises at the start of each 40 ns cycle; inputs change 4 ns after
    // it and outputs are strobed 4 ns before the next rise.
    #40;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      clk = 1'b1;
      #4 scan_in = $random;
      sent[cycle] = scan_in;
      #16 clk = 1'b0;
      #16 seen[cycle] = pc_data;
      #4;
    end

    // COMPARE
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      delay = expected[chain];
      errors = 0;
      for (cycle = delay; cycle < cycles; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain])
          errors = errors + 1;
      end
      if (errors == 0) begin
        $display("chain %0d: shifts in %0d cycles, %0d bits intact", chain, delay, cycles - delay);
      end else begin
        failures = failures + 1;
        found = -1;
        for (trial = 0; trial < cycles - 32 && found < 0; trial = trial + 1) begin
          misses = 0;
          for (cycle = trial; cycle < cycles && misses == 0; cycle = cycle + 1) begin
            if (seen[cycle][chain] !== sent[cycle - trial][chain])
              misses = misses + 1;
          end
          if (misses == 0)
            found = trial;
        end
        if (found >= 0)
          $display("FAIL: chain %0d shifts in %0d cycles, expected %0d", chain, found, delay);
        else
          $display("FAIL: chain %0d: %0d of %0d bits wrong, and no shift length fits (last bit seen %b)",
                   chain, errors, cycles - delay, seen[cycles - 1][chain]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end
endmodule
