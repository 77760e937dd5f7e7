  // SPI MASTER
  // Mode 0: MOSI changes while sclk is low, both sides sample on the rising edge.
  // A comparison with 'z is resolved by the simulator only in a continuous assignment, not inside a
  // task or function, so the pad state is taken from this net. It also needs a tristate driver on
  // the net, which the pad cell model provides.
  wire miso_floating = (spi_miso === 1'bz);
  real spi_gap = 200.0;
  bit  spi_busy = 0;

  task automatic spi_frame(input logic [47:0] tx, input int bits, output logic [47:0] rx);
    while (spi_busy)
      #(SPI_PERIOD);
    spi_busy = 1;
    rx = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = (i < 48) ? tx[47 - i] : 1'($urandom);
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b1;
      if (i < 48)
        rx[47 - i] = spi_miso;
      if (tx[47] && i >= 16 && i < 48 && miso_floating)
        fail($sformatf("SPI read of 0x%02h: spi_miso not driven at data bit %0d", tx[46:40], 47 - i));
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap);
    spi_busy = 0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [31:0] value);
    logic [47:0] rx;
    spi_frame({1'b0, address, 8'h00, value}, 48, rx);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] rx;
    spi_frame({1'b1, address, 8'h00, 32'h0000_0000}, 48, rx);
    if (rx[47:32] !== 16'h0000)
      fail($sformatf("SPI read of 0x%02h: MISO 0x%04h during the header bits, expected 0", address, rx[47:32]));
    if ($isunknown(rx[31:0]))
      fail($sformatf("SPI read of 0x%02h: MISO unknown in the data bits (0x%08h)", address, rx[31:0]));
    value = rx[31:0];
  endtask

  task automatic spi_expect(logic [6:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (register 0x%02h): expected 0x%08h, read 0x%08h", what, address, expected, value));
  endtask

  // MISO RELEASE
  // spi_miso must float whenever spi_cs_n is high. A floating net keeps the value 0 in simulation, so
  // a change of the pad enable alone may raise no event on spi_miso. The pad is therefore looked at
  // on every clk edge and 1 ns after each spi_cs_n rise.
  real miso_free_from = 0.0;
  int  miso_driven = 0;

  function automatic void check_miso_released();
    if (spi_cs_n === 1'b1 && $realtime >= miso_free_from && !miso_floating) begin
      miso_driven++;
      if (miso_driven <= 4)
        fail($sformatf("spi_miso driven (%b) while spi_cs_n is high", spi_miso));
    end
  endfunction

  always @(posedge spi_cs_n) begin
    miso_free_from = $realtime + 1.0;
    #1 check_miso_released();
  end

  always @(posedge clk)
    check_miso_released();

  // CONTROL MIRROR
  logic [3:0] control = 4'hF;

  task automatic write_control(bit link_reset, logic [2:0] panel_reset);
    spi_write(REG_CONTROL, {28'h0, panel_reset, link_reset});
    control = {panel_reset, link_reset};
    // a panel reset clears the accumulator
    for (int p = 0; p < 3; p++)
      if (panel_reset[p])
        track_reset(p);
  endtask
