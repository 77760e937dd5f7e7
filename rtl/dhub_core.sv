// Core of the display hub: link receiver, parser, three panels, framelock, ports, SPI, registers and test.
module dhub_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        irq,

  // link
  input  logic        link_clk,
  input  logic        link_ctl,
  input  logic [15:0] link_data,

  // panel ports
  output logic        pa_clk,
  output logic        pa_de,
  output logic [15:0] pa_data,
  output logic        pb_clk,
  output logic        pb_de,
  output logic [15:0] pb_data,
  output logic        pc_clk,
  output logic        pc_de,
  output logic [15:0] pc_data,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // scan access on the link pads: scan_en on link_ctl, scan_in on link_data
  input  logic        scan_en_pin,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in          // unused in RTL, scan insertion connects the chain heads
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LINES = 4;

  // TEST CONTROL
  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic link_rst_request_n;
  logic core_rst_n;
  logic link_rst_n;
  logic spi_frame_rst_n;
  logic test_clock_select;
  logic scan_en;
  logic gate_test_enable;
  logic link_reset;

  test_ctrl u_test_ctrl (
    .test_mode              (test_mode),
    .rst_n                  (rst_n),
    .scan_enable_pin        (scan_en_pin),
    .spi_cs_n               (spi_cs_n),
    .link_reset             (link_reset),
    .core_rst_sync_n        (core_rst_sync_n),
    .link_rst_sync_n        (link_rst_sync_n),
    .link_rst_request_n     (link_rst_request_n),
    .core_rst_n             (core_rst_n),
    .link_rst_n             (link_rst_n),
    .spi_frame_rst_n        (spi_frame_rst_n),
    .test_clock_select      (test_clock_select),
    .scan_en                (scan_en),
    .clock_gate_test_enable (gate_test_enable)
  );

  assign spi_miso_enable  = !spi_cs_n;

  // CLOCKS AND RESETS
  logic link_clock;
  logic spi_clock;

  clock_mux u_link_clock_mux (
    .clk0    (link_clk),
    .clk1    (clk),
    .select  (test_clock_select),
    .clk_out (link_clock)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_clock_select),
    .clk_out (spi_clock)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_link_reset_sync (
    .clk        (link_clock),
    .rst_n      (link_rst_request_n),
    .rst_sync_n (link_rst_sync_n)
  );

  // LINK RECEIVER AND FIFO
  logic [33:0] link_entry;
  logic        fifo_overflow;
  logic        entry_valid;
  logic [33:0] entry;

  link_rx u_link_rx (
    .link_clk  (link_clock),
    .rst_n     (link_rst_n),
    .link_ctl  (link_ctl),
    .link_data (link_data),
    .entry     (link_entry)
  );

  cdc_fifo #(
    .WIDTH      (34),
    .DEPTH_BITS (3)
  ) u_cdc_fifo (
    .test_enable (gate_test_enable),
    .write_clk   (link_clock),
    .write_rst_n (link_rst_n),
    .write_data  (link_entry),
    .overflow    (fifo_overflow),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .read_reset  (link_reset),
    .read_valid  (entry_valid),
    .read_data   (entry)
  );

  // PACKET PARSER
  logic [2:0][10:0] h_active;
  logic [2:0][11:0] h_blank;
  logic [2:0][11:0] v_active;
  logic [2:0][11:0] v_blank;
  logic [2:0][31:0] nominal_inc;
  logic [2:0][15:0] kp;
  logic [2:0][15:0] ki;
  logic [2:0][30:0] i_limit;
  logic [2:0][31:0] inc_min;
  logic [2:0][31:0] inc_max;

  logic [2:0]  line_start;
  logic [11:0] line_number;
  logic [2:0]  word_valid;
  logic [31:0] word_data;
  logic [2:0]  line_commit;
  logic        line_good;
  logic [2:0]  line_abort;
  logic        ev_crc_error;
  logic        ev_header_error;
  logic        ev_framing_error;
  logic        ev_vc3_packet;
  logic        ev_line_accepted;

  pkt_parser u_pkt_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (gate_test_enable),
    .link_reset       (link_reset),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .h_active         (h_active),
    .v_active         (v_active),
    .line_start       (line_start),
    .line_number      (line_number),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .line_commit      (line_commit),
    .line_good        (line_good),
    .line_abort       (line_abort),
    .ev_crc_error     (ev_crc_error),
    .ev_header_error  (ev_header_error),
    .ev_framing_error (ev_framing_error),
    .ev_vc3_packet    (ev_vc3_packet),
    .ev_line_accepted (ev_line_accepted)
  );

  // PANELS
  logic [2:0]       panel_reset;
  logic [2:0]       frame_start;
  logic [2:0]       vsync_local;
  logic             vsync;
  logic [2:0]       panel_step;
  logic [2:0]       pixel_tick;
  logic [2:0]       pix_de;
  logic [2:0][15:0] pix_data;
  logic [2:0]       ev_dropped;
  logic [2:0]       ev_black;
  logic [2:0]       ev_underrun;
  logic [2:0]       ev_restart;
  logic [2:0][31:0] increment_now;
  logic [2:0][11:0] fill_now;
  logic [2:0][11:0] ref_now;

  logic                  mbist_running;
  logic                  mbist_mem_enable;
  logic                  mbist_write_enable;
  logic                  mbist_read_enable;
  logic [8:0]            mbist_address;
  logic                  mbist_write_value;
  logic [2:0][3:0][31:0] mbist_read_data;

  for (genvar p = 0; p < 3; p++) begin : g_panel
    panel #(
      .PANEL (p)
    ) u_panel (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .panel_reset   (panel_reset[p]),
      .link_reset    (link_reset),
      .test_enable   (gate_test_enable),
      .h_active      (h_active[p]),
      .h_blank       (h_blank[p]),
      .v_active      (v_active[p]),
      .v_blank       (v_blank[p]),
      .nominal_inc   (nominal_inc[p]),
      .kp            (kp[p]),
      .ki            (ki[p]),
      .i_limit       (i_limit[p]),
      .inc_min       (inc_min[p]),
      .inc_max       (inc_max[p]),
      .line_start    (line_start[p]),
      .line_number   (line_number),
      .word_valid    (word_valid[p]),
      .word_data     (word_data),
      .line_commit   (line_commit[p]),
      .line_good     (line_good),
      .line_abort    (line_abort[p]),
      .frame_start   (frame_start[p]),
      .vsync_local   (vsync_local[p]),
      .vsync         (vsync),
      .panel_step    (panel_step[p]),
      .pixel_tick    (pixel_tick[p]),
      .pix_de        (pix_de[p]),
      .pix_data      (pix_data[p]),
      .mbist_active  (mbist_running),
      .mbist_men     (mbist_mem_enable),
      .mbist_wen     (mbist_write_enable),
      .mbist_ren     (mbist_read_enable),
      .mbist_addr    (mbist_address),
      .mbist_wdata   ({32{mbist_write_value}}),
      .mbist_rdata   (mbist_read_data[p]),
      .ev_dropped    (ev_dropped[p]),
      .ev_black      (ev_black[p]),
      .ev_underrun   (ev_underrun[p]),
      .ev_restart    (ev_restart[p]),
      .increment_now (increment_now[p]),
      .fill_now      (fill_now[p]),
      .ref_now       (ref_now[p])
    );
  end

  // FRAMELOCK
  logic [2:0]  skew_fault;
  logic [2:0]  last_set;
  logic [15:0] frame_count;

  framelock #(
    .LINES (LINES)
  ) u_framelock (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (gate_test_enable),
    .link_reset   (link_reset),
    .live         (~panel_reset),
    .frame_start  (frame_start),
    .header_pulse (line_start),
    .header_line  (line_number),
    .v_active     (v_active),
    .v_blank      (v_blank),
    .h_active     (h_active),
    .h_blank      (h_blank),
    .pixel_tick   (pixel_tick),
    .vsync        (vsync),
    .skew_fault   (skew_fault),
    .last_set     (last_set),
    .frame_count  (frame_count)
  );

  // SHARED VSYNC CHECK
  // Every panel that has been out of reset for the last three cycles must see the shared vsync in
  // the same cycle. The registers below feed only the assertion, so synthesis removes them.
  logic [2:0] live_history_1;
  logic [2:0] live_history_2;
  logic [2:0] steady;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_history_1 <= '0;
      live_history_2 <= '0;
    end else begin
      live_history_1 <= ~panel_reset;
      live_history_2 <= live_history_1;
    end
  end

  assign steady = ~panel_reset & live_history_1 & live_history_2;

  always_ff @(posedge clk) begin
    if (steady[0] && steady[1]) begin
      assert (vsync_local[0] == vsync_local[1]) else $error("shared vsync reaches panels A and B in different cycles");
    end
    if (steady[1] && steady[2]) begin
      assert (vsync_local[1] == vsync_local[2]) else $error("shared vsync reaches panels B and C in different cycles");
    end
    if (steady[0] && steady[2]) begin
      assert (vsync_local[0] == vsync_local[2]) else $error("shared vsync reaches panels A and C in different cycles");
    end
  end

  // PANEL PORTS
  logic [2:0]       port_clk;
  logic [2:0]       port_de;
  logic [2:0][15:0] port_data;

  for (genvar p = 0; p < 3; p++) begin : g_port
    port_out u_port_out (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_clock_select),
      .panel_reset (panel_reset[p]),
      .pix_de      (pix_de[p]),
      .pix_data    (pix_data[p]),
      .panel_step  (panel_step[p]),
      .port_clk    (port_clk[p]),
      .port_de     (port_de[p]),
      .port_data   (port_data[p])
    );
  end

  assign pa_clk  = port_clk[0];
  assign pa_de   = port_de[0];
  assign pa_data = port_data[0];
  assign pb_clk  = port_clk[1];
  assign pb_de   = port_de[1];
  assign pb_data = port_data[1];
  assign pc_clk  = port_clk[2];
  assign pc_de   = port_de[2];
  assign pc_data = port_data[2];

  // SPI AND REGISTERS
  logic        write_toggle;
  logic        read_toggle;
  logic [6:0]  spi_address;
  logic [31:0] spi_write_data;
  logic [31:0] read_value;
  logic        read_ack;

  spi_slave u_spi_slave (
    .sclk         (spi_clock),
    .rst_n        (rst_n),
    .test_enable  (gate_test_enable),
    .frame_rst_n  (spi_frame_rst_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .write_toggle (write_toggle),
    .read_toggle  (read_toggle),
    .address      (spi_address),
    .write_data   (spi_write_data),
    .read_value   (read_value),
    .read_ack     (read_ack)
  );

  logic        control_link_reset;
  logic [2:0]  control_panel_reset;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_refused;
  logic [11:0] mbist_fail;
  logic        mbist_done_event;
  logic        mbist_refused_event;

  reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (gate_test_enable),
    .write_toggle        (write_toggle),
    .read_toggle         (read_toggle),
    .address             (spi_address),
    .write_data          (spi_write_data),
    .read_value          (read_value),
    .read_ack            (read_ack),
    .control_link_reset  (control_link_reset),
    .control_panel_reset (control_panel_reset),
    .link_reset          (link_reset),
    .panel_reset         (panel_reset),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_running),
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_fail          (mbist_fail),
    .mbist_done_event    (mbist_done_event),
    .mbist_refused_event (mbist_refused_event),
    .vsync               (vsync),
    .skew_fault          (skew_fault),
    .last_set            (last_set),
    .frame_count         (frame_count),
    .ev_crc_error        (ev_crc_error),
    .ev_header_error     (ev_header_error),
    .ev_framing_error    (ev_framing_error),
    .ev_vc3_packet       (ev_vc3_packet),
    .ev_line_accepted    (ev_line_accepted),
    .fifo_overflow       (fifo_overflow),
    .ev_dropped          (ev_dropped),
    .ev_black            (ev_black),
    .ev_underrun         (ev_underrun),
    .ev_restart          (ev_restart),
    .increment_now       (increment_now),
    .fill_now            (fill_now),
    .ref_now             (ref_now),
    .h_active            (h_active),
    .h_blank             (h_blank),
    .v_active            (v_active),
    .v_blank             (v_blank),
    .nominal_inc         (nominal_inc),
    .kp                  (kp),
    .ki                  (ki),
    .i_limit             (i_limit),
    .inc_min             (inc_min),
    .inc_max             (inc_max),
    .irq                 (irq)
  );

  // MEMORY BIST
  mbist #(
    .READ_LATENCY (2)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (gate_test_enable),
    .start         (mbist_start),
    .resets_held   (control_link_reset && (control_panel_reset == 3'b111)),
    .running       (mbist_running),
    .done          (mbist_done),
    .refused       (mbist_refused),
    .fail          (mbist_fail),
    .done_event    (mbist_done_event),
    .refused_event (mbist_refused_event),
    .mem_enable    (mbist_mem_enable),
    .write_enable  (mbist_write_enable),
    .read_enable   (mbist_read_enable),
    .mem_address   (mbist_address),
    .write_value   (mbist_write_value),
    .read_data     (mbist_read_data)
  );

endmodule
