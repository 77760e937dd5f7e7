// One 512x32 single-port macro with its MBIST port mux and read data register.
module sram_wrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mbist_active,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [8:0]  mbist_addr,
  input  logic [31:0] mbist_wdata,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [8:0]  macro_addr;
  logic [31:0] macro_din;
  logic [31:0] macro_dout;

  // PORT SELECT
  assign macro_men = mbist_active ? mbist_men : men;
  assign macro_wen = mbist_active ? mbist_wen : wen;
  assign macro_ren = mbist_active ? mbist_ren : ren;
  assign macro_addr = mbist_active ? mbist_addr : addr;
  assign macro_din = mbist_active ? mbist_wdata : wdata;

  // MACRO
  // The built-in BIST port is unused, because the march runs over the functional pins.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  // A_DOUT changes only at a read, so the register is clocked only on the edge after one, the MBIST
  // reads included. Nothing may sit between A_DOUT and this register: clock to A_DOUT uses most of
  // the cycle.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_men && macro_ren;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
