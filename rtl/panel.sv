// One panel channel: writer, bank, reader, fill loop, phase accumulator and timing generator.
module panel #(
  // verilator lint_off UNUSEDPARAM
  parameter int PANEL = 0                   // panel index, kept for the instance names
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        panel_reset,
  input  logic        link_reset,
  input  logic        test_enable,      // clock gate test enable
  // configuration
  input  logic [10:0] h_active,
  input  logic [11:0] h_blank,
  input  logic [11:0] v_active,
  input  logic [11:0] v_blank,
  input  logic [31:0] nominal_inc,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [30:0] i_limit,
  input  logic [31:0] inc_min,
  input  logic [31:0] inc_max,
  // parser
  input  logic        line_start,
  input  logic [11:0] line_number,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        line_commit,
  input  logic        line_good,
  input  logic        line_abort,
  // framelock
  output logic        frame_start,
  output logic        vsync_local,      // the vsync that this panel's timing generator sees
  input  logic        vsync,
  // port
  input  logic        panel_step,
  output logic        pixel_tick,       // one clk cycle per pixel tick
  output logic        pix_de,
  output logic [15:0] pix_data,
  // MBIST
  input  logic        mbist_active,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [8:0]  mbist_addr,
  input  logic [31:0] mbist_wdata,
  output logic [3:0][31:0] mbist_rdata,
  // status and events
  output logic        ev_dropped,
  output logic        ev_black,
  output logic        ev_underrun,
  output logic        ev_restart,
  output logic [31:0] increment_now,
  output logic [11:0] fill_now,
  output logic [11:0] ref_now
);

  logic        vsync_stage1;                // placed near the timing generator
  logic        vsync_stage2;
  logic [9:0]  words_per_line;
  logic        tick;
  logic        pixel_de;
  logic        pixel_first;
  logic        line_begin;
  logic        line_end;
  logic [11:0] display_line;
  logic [2:0]  tag_index;
  logic        tag_valid;
  logic        tag_good;
  logic [11:0] tag_line;
  logic [1:0]  tag_frame;
  logic [23:0] frame_base;
  logic [1:0]  frame_id;
  logic [2:0]  tag_offset;
  logic [11:0] newest_end;
  logic [23:0] read_position;
  logic        reader_blind;
  logic        last_line_commit;
  logic        write_enable;
  logic [10:0] write_address;
  logic [31:0] write_data;
  logic        read_request;
  logic [10:0] read_address;
  logic        read_grant;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_flush;
  logic        check_strobe;
  logic        check_good;
  logic        check_missing;

  assign words_per_line = h_active[10:1];

  // VSYNC STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_stage1 <= 1'b0;
      vsync_stage2 <= 1'b0;
    end else if (panel_reset) begin
      vsync_stage1 <= 1'b0;
      vsync_stage2 <= 1'b0;
    end else begin
      vsync_stage1 <= vsync;
      vsync_stage2 <= vsync_stage1;
    end
  end

  assign vsync_local = vsync_stage2;

  // WRITER
  line_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .panel_reset      (panel_reset),
    .link_reset       (link_reset),
    .words_per_line   (words_per_line),
    .v_active         (v_active),
    .line_start       (line_start),
    .line_number      (line_number),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .line_commit      (line_commit),
    .line_good        (line_good),
    .line_abort       (line_abort),
    .read_position    (read_position),
    .reader_blind     (reader_blind),
    .tag_index        (tag_index),
    .tag_valid        (tag_valid),
    .tag_good         (tag_good),
    .tag_line         (tag_line),
    .tag_frame        (tag_frame),
    .frame_base       (frame_base),
    .frame_id         (frame_id),
    .tag_offset       (tag_offset),
    .newest_end       (newest_end),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .frame_start      (frame_start),
    .last_line_commit (last_line_commit),
    .dropped          (ev_dropped)
  );

  // BANK
  sram_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_flush    (read_flush),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .mbist_active  (mbist_active),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_rdata   (mbist_rdata)
  );

  // READER
  line_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear          (panel_reset),
    .link_reset     (link_reset),
    .step           (panel_step),
    .vsync          (vsync_stage2),
    .words_per_line (words_per_line),
    .pixel_de       (pixel_de),
    .pixel_first    (pixel_first),
    .line_begin     (line_begin),
    .line_end       (line_end),
    .line_number    (display_line),
    .frame_base     (frame_base),
    .frame_id       (frame_id),
    .tag_offset     (tag_offset),
    .tag_index      (tag_index),
    .tag_valid      (tag_valid),
    .tag_good       (tag_good),
    .tag_line       (tag_line),
    .tag_frame      (tag_frame),
    .read_position  (read_position),
    .blind          (reader_blind),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_flush     (read_flush),
    .check_strobe   (check_strobe),
    .check_good     (check_good),
    .check_missing  (check_missing),
    .pix_de         (pix_de),
    .pix_data       (pix_data),
    .black_event    (ev_black),
    .underrun_event (ev_underrun)
  );

  // FILL LOOP
  fill_loop u_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .clear            (panel_reset),
    .link_reset       (link_reset),
    .vsync            (vsync_stage2),
    .newest_end       (newest_end),
    .read_position    (read_position[11:0]),
    .sample           (check_strobe),
    .sample_good      (check_good),
    .sample_missing   (check_missing),
    .last_line_commit (last_line_commit),
    .nominal_inc      (nominal_inc),
    .kp               (kp),
    .ki               (ki),
    .i_limit          (i_limit),
    .inc_min          (inc_min),
    .inc_max          (inc_max),
    .increment        (increment_now),
    .fill_sample      (fill_now),
    .fill_ref         (ref_now)
  );

  // PHASE ACCUMULATOR
  phase_acc u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (panel_reset),
    .step      (panel_step),
    .increment (increment_now),
    .tick      (tick)
  );

  assign pixel_tick = panel_step && tick;

  // TIMING GENERATOR
  timing_gen u_timing (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (panel_reset),
    .step        (panel_step),
    .tick        (tick),
    .vsync       (vsync_stage2),
    .h_active    (h_active),
    .h_blank     (h_blank),
    .v_active    (v_active),
    .v_blank     (v_blank),
    .pixel_de    (pixel_de),
    .pixel_first (pixel_first),
    .line_begin  (line_begin),
    .line_end    (line_end),
    .line_number (display_line),
    .restart     (ev_restart)
  );

endmodule
