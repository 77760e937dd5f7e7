// March C- memory test over all twelve bank macros at once through their functional ports.
module mbist #(
  parameter int READ_LATENCY = 2      // clk edges from an issued read to its data in the read register
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,              // one cycle, START written as 1
  input  logic                  resets_held,        // LINK_RESET and all PANEL_RESET bits set

  // status
  output logic                  running,            // the MBIST mode case-analysis net
  output logic                  done,
  output logic                  refused,
  output logic [11:0]           fail,               // A0..A3, B0..B3, C0..C3
  output logic                  done_event,
  output logic                  refused_event,

  // memory port, shared by the three banks
  output logic                  mem_enable,
  output logic                  write_enable,
  output logic                  read_enable,
  output logic [8:0]            mem_address,
  output logic                  write_value,        // replicated over the 32 data bits
  input  logic [2:0][3:0][31:0] read_data
);

  logic accept;
  logic refuse;

  assign accept = start && !running && resets_held;
  assign refuse = start && !running && !resets_held;

  // CLOCK GATE
  // The controller idles except for one test per power-up, so its state runs on a gated clock.
  // The gate stays open during reset, so the reset values also load on a clock edge.
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (running | start),
    .test_enable (test_enable | !rst_n),
    .gated_clk   (gated_clk)
  );

  // MARCH SEQUENCE
  // element 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic       issuing;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;                  // write half of a read-write element
  logic [2:0] drain;

  logic       op_write;
  logic       op_value;
  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic       address_end;

  always_comb begin
    two_ops    = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    op_write   = (element == 3'd0) || second;
    case (element)
      3'd1:    op_value = second;
      3'd2:    op_value = !second;
      3'd3:    op_value = second;
      3'd4:    op_value = !second;
      default: op_value = 1'b0;
    endcase
    address_end = descending ? (address == 9'd0) : (address == 9'd511);
    element_end = address_end && (second || !two_ops);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      issuing      <= 1'b0;
      element      <= '0;
      address      <= '0;
      second       <= 1'b0;
      drain        <= '0;
      done         <= 1'b0;
      refused      <= 1'b0;
      mem_enable   <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      mem_address  <= '0;
      write_value  <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      issuing <= 1'b1;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
      drain   <= '0;
      done    <= 1'b0;
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (issuing) begin
      mem_enable   <= 1'b1;
      write_enable <= op_write;
      read_enable  <= !op_write;
      mem_address  <= address;
      write_value  <= op_value;
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          if (element == 3'd5) begin
            issuing <= 1'b0;
          end
        end else begin
          address <= descending ? (address - 1'b1) : (address + 1'b1);
        end
      end
    end else if (running) begin
      // Let the last reads reach the compare before the banks are handed back
      mem_enable   <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      drain        <= drain + 1'b1;
      if (drain == 3'(READ_LATENCY + 1)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // READ COMPARE
  // Expected value and strobe travel with each read until its data sits in the read registers.
  logic [READ_LATENCY:0] check;
  logic [READ_LATENCY:0] expect_one;
  logic [11:0]           mismatch;

  for (genvar m = 0; m < 12; m++) begin : g_compare
    assign mismatch[m] = (read_data[m / 4][m % 4] != {32{expect_one[READ_LATENCY]}});
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= '0;
      expect_one <= '0;
      fail       <= '0;
    end else if (accept) begin
      check      <= '0;
      expect_one <= '0;
      fail       <= '0;
    end else begin
      check      <= {check[READ_LATENCY-1:0], issuing && !op_write};
      expect_one <= {expect_one[READ_LATENCY-1:0], op_value};
      if (check[READ_LATENCY]) begin
        fail <= fail | mismatch;
      end
    end
  end

  // EVENTS
  // On the free-running clock, so each pulse ends although the gate closes behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event    <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      done_event    <= running && !issuing && (drain == 3'(READ_LATENCY + 1));
      refused_event <= refuse;
    end
  end

endmodule
