// Four macros addressed as one 2048-word ring, with write-first arbitration per macro.
module sram_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            read_flush,       // drops reads in flight, synchronous
  // writer
  input  logic            write_enable,
  input  logic [10:0]     write_address,
  input  logic [31:0]     write_data,
  // reader
  input  logic            read_request,
  input  logic [10:0]     read_address,
  output logic            read_grant,
  output logic            read_valid,       // two cycles after the grant
  output logic [31:0]     read_data,
  // MBIST
  input  logic            mbist_active,
  input  logic            mbist_men,
  input  logic            mbist_wen,
  input  logic            mbist_ren,
  input  logic [8:0]      mbist_addr,
  input  logic [31:0]     mbist_wdata,
  output logic [3:0][31:0] mbist_rdata
);

  logic [3:0]       write_select;
  logic [3:0]       read_select;
  logic             read_conflict;
  logic [3:0]       macro_men;
  logic [3:0]       macro_wen;
  logic [3:0]       macro_ren;
  logic [3:0][8:0]  macro_addr;
  logic [3:0][31:0] macro_rdata;
  logic [1:0]       read_macro_d1;
  logic [1:0]       read_macro_d2;
  logic             read_valid_d1;
  logic             read_valid_d2;

  // ARBITRATION
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_select[m] = write_enable && (write_address[10:9] == 2'(m));
      read_select[m] = read_request && (read_address[10:9] == 2'(m));
    end
  end

  assign read_conflict = |(write_select & read_select);
  assign read_grant = read_request && !read_conflict && !mbist_active;

  // MACRO CONTROLS
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_wen[m] = write_select[m];
      macro_ren[m] = read_select[m] && read_grant;
      macro_men[m] = macro_wen[m] || macro_ren[m];
      macro_addr[m] = write_select[m] ? write_address[8:0] : read_address[8:0];
    end
  end

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_wrap u_wrap (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .mbist_active (mbist_active),
      .mbist_men    (mbist_men),
      .mbist_wen    (mbist_wen),
      .mbist_ren    (mbist_ren),
      .mbist_addr   (mbist_addr),
      .mbist_wdata  (mbist_wdata),
      .men          (macro_men[m]),
      .wen          (macro_wen[m]),
      .ren          (macro_ren[m]),
      .addr         (macro_addr[m]),
      .wdata        (write_data),
      .rdata        (macro_rdata[m])
    );
  end

  assign mbist_rdata = macro_rdata;

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      read_macro_d1 <= '0;
      read_macro_d2 <= '0;
    end else if (read_flush) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      read_macro_d1 <= '0;
      read_macro_d2 <= '0;
    end else begin
      read_valid_d1 <= read_grant;
      read_valid_d2 <= read_valid_d1;
      read_macro_d1 <= read_address[10:9];
      read_macro_d2 <= read_macro_d1;
    end
  end

  assign read_valid = read_valid_d2;
  assign read_data = macro_rdata[read_macro_d2];

endmodule
