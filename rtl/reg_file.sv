// Register file behind the SPI port: control, status, counters, interrupt and panel settings.
module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,      // clock gate test enable

  // SPI requests, launched in the spi_sclk domain
  input  logic             write_toggle,
  input  logic             read_toggle,
  input  logic [6:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_value,
  output logic             read_ack,

  // control
  output logic             control_link_reset,   // register values, for the MBIST start rule
  output logic [2:0]       control_panel_reset,
  output logic             link_reset,           // effective soft resets
  output logic [2:0]       panel_reset,
  output logic             mbist_start,

  // MBIST
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_refused,
  input  logic [11:0]      mbist_fail,
  input  logic             mbist_done_event,
  input  logic             mbist_refused_event,

  // framelock
  input  logic             vsync,
  input  logic [2:0]       skew_fault,
  input  logic [2:0]       last_set,
  input  logic [15:0]      frame_count,

  // link
  input  logic             ev_crc_error,
  input  logic             ev_header_error,
  input  logic             ev_framing_error,
  input  logic             ev_vc3_packet,
  input  logic             ev_line_accepted,
  input  logic             fifo_overflow,        // link_clk domain

  // panels
  input  logic [2:0]       ev_dropped,
  input  logic [2:0]       ev_black,
  input  logic [2:0]       ev_underrun,
  input  logic [2:0]       ev_restart,
  input  logic [2:0][31:0] increment_now,
  input  logic [2:0][11:0] fill_now,
  input  logic [2:0][11:0] ref_now,

  output logic [2:0][10:0] h_active,
  output logic [2:0][11:0] h_blank,
  output logic [2:0][11:0] v_active,
  output logic [2:0][11:0] v_blank,
  output logic [2:0][31:0] nominal_inc,
  output logic [2:0][15:0] kp,
  output logic [2:0][15:0] ki,
  output logic [2:0][30:0] i_limit,
  output logic [2:0][31:0] inc_min,
  output logic [2:0][31:0] inc_max,

  output logic             irq
);

  localparam logic [31:0] DESIGN_ID = 32'h4448_0204;  // [15:8] revision

  // REQUEST SYNCHRONISERS
  logic write_synced;
  logic read_synced;
  logic write_seen;
  logic read_seen;
  logic write_strobe;
  logic overflow_synced;

  sync2 u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_synced)
  );

  sync2 u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_synced)
  );

  sync2 u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_overflow),
    .q     (overflow_synced)
  );

  // Address and data are stable from the toggle until the next frame, many clk cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen   <= 1'b0;
      read_seen    <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      write_seen   <= write_synced;
      read_seen    <= read_synced;
      write_strobe <= write_synced ^ write_seen;
    end
  end

  logic read_strobe;

  assign read_strobe = read_synced ^ read_seen;

  // ADDRESS DECODE
  logic       write_control;
  logic       write_mbist;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_framelock;
  logic [4:0] write_link_count;
  logic [2:0] write_panel;

  assign write_control    = write_strobe && (address == 7'h01);
  assign write_mbist      = write_strobe && (address == 7'h02);
  assign write_irq_status = write_strobe && (address == 7'h04);
  assign write_irq_enable = write_strobe && (address == 7'h05);
  assign write_framelock  = write_strobe && (address == 7'h06);

  for (genvar i = 0; i < 5; i++) begin : g_link_write
    assign write_link_count[i] = write_strobe && (address == 7'(8 + i));
  end

  for (genvar p = 0; p < 3; p++) begin : g_panel_write
    assign write_panel[p] = write_strobe && (address[6:4] == 3'(p + 1));
  end

  // CONTROL AND EFFECTIVE RESETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_link_reset  <= 1'b1;
      control_panel_reset <= 3'b111;
      link_reset          <= 1'b1;
      panel_reset         <= 3'b111;
      mbist_start         <= 1'b0;
    end else begin
      if (write_control) begin
        control_link_reset  <= write_data[0];
        control_panel_reset <= write_data[3:1];
      end
      link_reset  <= control_link_reset | mbist_busy;
      panel_reset <= control_panel_reset | {3{mbist_busy}};
      mbist_start <= write_mbist && write_data[0];
    end
  end

  // INTERRUPT
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_set;
  logic [5:0] irq_clear;

  assign irq_set[0] = vsync;
  assign irq_set[1] = |skew_fault;
  assign irq_set[2] = mbist_done_event;
  assign irq_set[3] = ev_crc_error | ev_header_error | ev_framing_error;
  assign irq_set[4] = |{ev_dropped, ev_black, ev_underrun, ev_restart};
  assign irq_set[5] = mbist_refused_event;
  assign irq_clear  = write_irq_status ? write_data[5:0] : 6'b000000;

  // A hardware set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_irq_enable) begin
        irq_enable <= write_data[5:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // FRAMELOCK STATUS
  logic [2:0] skew_status;
  logic [2:0] skew_clear;

  assign skew_clear = write_framelock ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_status <= '0;
    end else begin
      skew_status <= (skew_status & ~skew_clear) | skew_fault;
    end
  end

  // REFUSED SETTINGS
  // A settings write (k = 0 to 9) to a panel out of PANEL_RESET is dropped and flagged.
  logic [2:0] config_refused;
  logic [2:0] refused_set;
  logic [2:0] refused_clear;

  for (genvar p = 0; p < 3; p++) begin : g_refused
    assign refused_set[p] = write_panel[p] && (address[3:0] <= 4'd9) && !control_panel_reset[p];
  end

  assign refused_clear = write_framelock ? write_data[6:4] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_refused <= '0;
    end else begin
      config_refused <= (config_refused & ~refused_clear) | refused_set;
    end
  end

  // COUNTERS
  // Any write clears a counter, and the clear wins over an increment in the same cycle. Each counter
  // has its own gate, opened by its event or its clear, and saturates at 0xFFFF.
  logic [4:0]  link_event;
  logic [15:0] link_count [5];
  logic [15:0] panel_count [3][4];

  assign link_event = {ev_line_accepted, ev_vc3_packet, ev_framing_error, ev_header_error, ev_crc_error};

  for (genvar i = 0; i < 5; i++) begin : g_link_count
    logic count_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_link_count[i] || link_event[i]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_count[i] <= '0;
      end else if (write_link_count[i]) begin
        link_count[i] <= '0;
      end else begin
        link_count[i] <= link_count[i] + 16'(link_count[i] != 16'hFFFF);
      end
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_panel_count
    logic [3:0] panel_event;
    logic [3:0] panel_clear;

    assign panel_event = {ev_restart[p], ev_underrun[p], ev_black[p], ev_dropped[p]};

    for (genvar j = 0; j < 4; j++) begin : g_counter
      logic count_clk;

      assign panel_clear[j] = write_panel[p] && (address[3:0] == 4'(12 + j));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (panel_clear[j] || panel_event[j]),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          panel_count[p][j] <= '0;
        end else if (panel_clear[j]) begin
          panel_count[p][j] <= '0;
        end else begin
          panel_count[p][j] <= panel_count[p][j] + 16'(panel_count[p][j] != 16'hFFFF);
        end
      end
    end
  end

  // PANEL SETTINGS
  // Each register has its own clock gate, opened by an SPI write to its address. The gates also
  // open during reset, so the reset values load on a clock edge even where no reset edge is seen.
  logic gate_force;

  assign gate_force = test_enable | !rst_n;

  for (genvar p = 0; p < 3; p++) begin : g_settings
    logic [9:0] load;
    logic [9:0] load_clk;
    logic [10:0] h_active_q;
    logic [11:0] h_blank_q;
    logic [11:0] v_active_q;
    logic [11:0] v_blank_q;
    logic [31:0] nominal_inc_q;
    logic [15:0] kp_q;
    logic [15:0] ki_q;
    logic [30:0] i_limit_q;
    logic [31:0] inc_min_q;
    logic [31:0] inc_max_q;

    for (genvar k = 0; k < 10; k++) begin : g_gate
      assign load[k] = write_panel[p] && control_panel_reset[p] && (address[3:0] == 4'(k));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[k]),
        .test_enable (gate_force),
        .gated_clk   (load_clk[k])
      );
    end

    always_ff @(posedge load_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        h_active_q <= 11'd800;
      end else begin
        h_active_q <= write_data[10:0];
      end
    end

    always_ff @(posedge load_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        h_blank_q <= 12'd160;
      end else begin
        h_blank_q <= write_data[11:0];
      end
    end

    always_ff @(posedge load_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        v_active_q <= 12'd480;
      end else begin
        v_active_q <= write_data[11:0];
      end
    end

    always_ff @(posedge load_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        v_blank_q <= 12'd20;
      end else begin
        v_blank_q <= write_data[11:0];
      end
    end

    always_ff @(posedge load_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        nominal_inc_q <= 32'h8000_0000;
      end else begin
        nominal_inc_q <= write_data;
      end
    end

    always_ff @(posedge load_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        kp_q <= 16'd0;
      end else begin
        kp_q <= write_data[15:0];
      end
    end

    always_ff @(posedge load_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        ki_q <= 16'd0;
      end else begin
        ki_q <= write_data[15:0];
      end
    end

    always_ff @(posedge load_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        i_limit_q <= 31'h0100_0000;
      end else begin
        i_limit_q <= write_data[30:0];
      end
    end

    always_ff @(posedge load_clk[8] or negedge rst_n) begin
      if (!rst_n) begin
        inc_min_q <= 32'h4000_0000;
      end else begin
        inc_min_q <= write_data;
      end
    end

    always_ff @(posedge load_clk[9] or negedge rst_n) begin
      if (!rst_n) begin
        inc_max_q <= 32'hFFFF_FFFF;
      end else begin
        inc_max_q <= write_data;
      end
    end

    assign h_active[p] = h_active_q;
    assign h_blank[p] = h_blank_q;
    assign v_active[p] = v_active_q;
    assign v_blank[p] = v_blank_q;
    assign nominal_inc[p] = nominal_inc_q;
    assign kp[p] = kp_q;
    assign ki[p] = ki_q;
    assign i_limit[p] = i_limit_q;
    assign inc_min[p] = inc_min_q;
    assign inc_max[p] = inc_max_q;
  end

  // READ MULTIPLEXER
  logic [31:0] read_mux;
  logic [31:0] panel_read [3];

  for (genvar p = 0; p < 3; p++) begin : g_panel_read
    always_comb begin
      case (address[3:0])
        4'd0:    panel_read[p] = {21'd0, h_active[p]};
        4'd1:    panel_read[p] = {20'd0, h_blank[p]};
        4'd2:    panel_read[p] = {20'd0, v_active[p]};
        4'd3:    panel_read[p] = {20'd0, v_blank[p]};
        4'd4:    panel_read[p] = nominal_inc[p];
        4'd5:    panel_read[p] = {16'd0, kp[p]};
        4'd6:    panel_read[p] = {16'd0, ki[p]};
        4'd7:    panel_read[p] = {1'b0, i_limit[p]};
        4'd8:    panel_read[p] = inc_min[p];
        4'd9:    panel_read[p] = inc_max[p];
        4'd10:   panel_read[p] = increment_now[p];
        4'd11:   panel_read[p] = {4'd0, ref_now[p], 4'd0, fill_now[p]};
        4'd12:   panel_read[p] = {16'd0, panel_count[p][0]};
        4'd13:   panel_read[p] = {16'd0, panel_count[p][1]};
        4'd14:   panel_read[p] = {16'd0, panel_count[p][2]};
        default: panel_read[p] = {16'd0, panel_count[p][3]};
      endcase
    end
  end

  always_comb begin
    case (address)
      7'h00:   read_mux = DESIGN_ID;
      7'h01:   read_mux = {28'd0, control_panel_reset, control_link_reset};
      7'h03:   read_mux = {4'd0, mbist_fail, {12{mbist_done}}, 1'b0, mbist_refused, mbist_done, mbist_busy};
      7'h04:   read_mux = {26'd0, irq_status};
      7'h05:   read_mux = {26'd0, irq_enable};
      7'h06:   read_mux = {13'd0, last_set, 9'd0, config_refused, 1'b0, skew_status};
      7'h07:   read_mux = {16'd0, frame_count};
      7'h08:   read_mux = {16'd0, link_count[0]};
      7'h09:   read_mux = {16'd0, link_count[1]};
      7'h0A:   read_mux = {16'd0, link_count[2]};
      7'h0B:   read_mux = {16'd0, link_count[3]};
      7'h0C:   read_mux = {16'd0, link_count[4]};
      7'h0D:   read_mux = {31'd0, overflow_synced};
      default: read_mux = 32'd0;
    endcase
    if (address[6:4] == 3'd1) begin
      read_mux = panel_read[0];
    end else if (address[6:4] == 3'd2) begin
      read_mux = panel_read[1];
    end else if (address[6:4] == 3'd3) begin
      read_mux = panel_read[2];
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
      read_ack   <= 1'b0;
    end else begin
      read_value <= read_mux;
      read_ack   <= read_synced;
    end
  end

endmodule
