  // RUN SETTINGS
  localparam int    LINES        = 4;
  localparam int    RING_WORDS   = LINES * 512;
  localparam real   LINK_PERIOD  = 20.0;
  localparam real   SPI_PERIOD   = 100.0;
  localparam real   RESET_MIN    = 100.0;   // rst_n low time and gap to the first spi_cs_n fall
  localparam longint TWO_POW_32  = 64'h1_0000_0000;

  string  test_name = "workload";
  real    clk_period = 8.510;
  int     seed = 1;
  real    link_delay = 2.5;
  real    watchdog_us = 6000.0;
  int     errors = 0;
  bit     finished = 0;
  bit     trace = 0;

  function automatic void phase(string text);
    $display("%0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // REGISTER MAP
  localparam logic [6:0] REG_ID              = 7'h00;
  localparam logic [6:0] REG_CONTROL         = 7'h01;
  localparam logic [6:0] REG_MBIST_CTRL      = 7'h02;
  localparam logic [6:0] REG_MBIST_STATUS    = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS      = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE      = 7'h05;
  localparam logic [6:0] REG_FRAMELOCK       = 7'h06;
  localparam logic [6:0] REG_FRAME_COUNT     = 7'h07;
  localparam logic [6:0] REG_CRC_ERRORS      = 7'h08;
  localparam logic [6:0] REG_HEADER_ERRORS   = 7'h09;
  localparam logic [6:0] REG_FRAMING_ERRORS  = 7'h0A;
  localparam logic [6:0] REG_VC3_PACKETS     = 7'h0B;
  localparam logic [6:0] REG_LINES_ACCEPTED  = 7'h0C;
  localparam logic [6:0] REG_LINK_STATUS     = 7'h0D;

  localparam int P_H_ACTIVE     = 0;
  localparam int P_H_BLANK      = 1;
  localparam int P_V_ACTIVE     = 2;
  localparam int P_V_BLANK      = 3;
  localparam int P_NOMINAL_INC  = 4;
  localparam int P_KP           = 5;
  localparam int P_KI           = 6;
  localparam int P_I_LIMIT      = 7;
  localparam int P_INC_MIN      = 8;
  localparam int P_INC_MAX      = 9;
  localparam int P_INCREMENT    = 10;
  localparam int P_FILL         = 11;
  localparam int P_DROPPED      = 12;
  localparam int P_BLACK        = 13;
  localparam int P_UNDERRUNS    = 14;
  localparam int P_RESTARTS     = 15;

  localparam logic [31:0] DESIGN_ID = 32'h4448_0204;   // [15:8] revision, [7:0] LINES
  localparam int          REFUSED_LOW = 4;               // CONFIG_REFUSED[p] is FRAMELOCK_STATUS bit 4 + p

  function automatic logic [6:0] panel_reg(int panel, int k);
    return 7'(16 + 16 * panel + k);
  endfunction

  // ERROR REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f us ERROR %s", $realtime / 1000.0, message);
    if (errors == 40)
      $display("%0.3f us further errors not printed", $realtime / 1000.0);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  // CLOCKS
  bit link_run = 1;
  bit clk_run = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    link_delay = 1.0 + 3.0 * real'($urandom_range(1000)) / 1000.0;
  end

  initial begin
    clk = 1'b0;
    #(0.1 + real'($urandom_range(4000)) / 1000.0);
    forever begin
      #(clk_period / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  // The link clock stops low, so a stopped clock leaves the last rising-edge word captured.
  initial begin
    link_clk = 1'b0;
    #(0.3 + real'($urandom_range(9000)) / 1000.0);
    forever begin
      #(LINK_PERIOD / 2.0);
      if (link_run || link_clk)
        link_clk = ~link_clk;
    end
  end

  // WATCHDOG
  // A test that runs longer than the default gives itself time from its own start.
  function automatic void watchdog_allow(real test_us);
    if ($realtime / 1000.0 + test_us > watchdog_us)
      watchdog_us = $realtime / 1000.0 + test_us;
  endfunction

  initial begin
    #1;
    while (1.0 + watchdog_us * 1000.0 - $realtime > 1.0)
      #(1.0 + watchdog_us * 1000.0 - $realtime);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // PIXEL CONTENT
  // Never zero, so a black line cannot be mistaken for content.
  function automatic logic [15:0] pixel_value(int vc, int frame, int line, int x);
    logic [31:0] h;
    h = 32'h9E37_79B9 * 32'(vc + 1);
    h = h ^ (32'(frame) * 32'h85EB_CA6B);
    h = h ^ (32'(line) * 32'hC2B2_AE35);
    h = h ^ (32'(x + 1) * 32'h27D4_EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return (h[15:0] == 16'h0000) ? 16'h5A5A : h[15:0];
  endfunction

  // LINK CHECKS
  function automatic logic [4:0] header_check(logic [15:0] word0, logic [10:0] upper);
    logic [26:0] bits;
    logic [4:0]  crc;
    logic        feedback;
    bits = {word0, upper};
    crc = 5'h1F;
    for (int i = 26; i >= 0; i--) begin
      feedback = crc[4] ^ bits[i];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'h05;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] word);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // FILL LOOP STEP
  function automatic void loop_step(input logic [11:0] fill, input logic [11:0] reference,
                                    input logic [15:0] kp, input logic [15:0] ki,
                                    input logic [31:0] nominal, input logic [31:0] integrator,
                                    input logic [30:0] i_limit, input logic [31:0] inc_min,
                                    input logic [31:0] inc_max, input bit hold,
                                    output logic [31:0] i_next, output logic [31:0] inc_next);
    longint error;
    longint integral;
    longint total;
    error = longint'(fill) - longint'(reference);
    if (error > 32767)
      error = 32767;
    if (error < -32768)
      error = -32768;
    integral = longint'(signed'(integrator));
    if (!hold) begin
      integral = integral + longint'(ki) * error;
      if (integral > longint'(i_limit))
        integral = longint'(i_limit);
      if (integral < -longint'(i_limit))
        integral = -longint'(i_limit);
    end
    total = longint'(nominal) + longint'(kp) * error + integral;
    if (total < longint'(inc_min))
      total = longint'(inc_min);
    if (total > longint'(inc_max))
      total = longint'(inc_max);
    i_next = integral[31:0];
    inc_next = total[31:0];
  endfunction

  // REFERENCE VECTORS
  logic [15:0]  crc_vectors  [0:1087];
  logic [31:0]  hdr_vectors  [0:255];
  logic [283:0] loop_vectors [0:127];

  initial begin
    logic [15:0] crc;
    logic [31:0] i_next;
    logic [31:0] inc_next;
    int bad;

    for (int i = 0; i < 1088; i++)
      crc_vectors[i] = 'x;
    for (int i = 0; i < 256; i++)
      hdr_vectors[i] = 'x;
    for (int i = 0; i < 128; i++)
      loop_vectors[i] = 'x;
    $readmemh("tests/cases/crc16_vectors.hex", crc_vectors);
    $readmemh("tests/cases/hdr_vectors.hex", hdr_vectors);
    $readmemh("tests/cases/loop_vectors.hex", loop_vectors);

    bad = 0;
    for (int v = 0; v < 64; v++) begin
      crc = 16'hFFFF;
      for (int i = 0; i < 16; i++)
        crc = crc16_word(crc, crc_vectors[17 * v + i]);
      if ($isunknown(crc_vectors[17 * v + 16]) || crc !== crc_vectors[17 * v + 16])
        bad++;
    end
    if (bad != 0)
      fail($sformatf("CRC-16 function disagrees with %0d of 64 reference vectors", bad));

    bad = 0;
    for (int v = 0; v < 256; v++)
      if ($isunknown(hdr_vectors[v]) ||
          header_check(hdr_vectors[v][31:16], hdr_vectors[v][15:5]) !== hdr_vectors[v][4:0])
        bad++;
    if (bad != 0)
      fail($sformatf("header check function disagrees with %0d of 256 reference vectors", bad));

    bad = 0;
    for (int v = 0; v < 128; v++) begin
      if ($isunknown(loop_vectors[v])) begin
        bad++;
        continue;
      end
      loop_step(loop_vectors[v][283:272], loop_vectors[v][271:260], loop_vectors[v][259:244],
                loop_vectors[v][243:228], loop_vectors[v][227:196], loop_vectors[v][195:164],
                loop_vectors[v][162:132], loop_vectors[v][131:100], loop_vectors[v][99:68],
                loop_vectors[v][64], i_next, inc_next);
      if (i_next !== loop_vectors[v][63:32] || inc_next !== loop_vectors[v][31:0])
        bad++;
    end
    if (bad != 0)
      fail($sformatf("fill loop step disagrees with %0d of 128 reference vectors", bad));
  end
