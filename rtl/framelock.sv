// Frame-start tracking across the three panels and generation of the shared vsync.
module framelock #(
  parameter int LINES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,    // clock gate test enable
  input  logic             link_reset,     // effective link soft reset
  input  logic [2:0]       live,           // panels out of reset
  input  logic [2:0]       frame_start,
  input  logic [2:0]       header_pulse,   // header-valid line, before the space check
  input  logic [11:0]      header_line,
  input  logic [2:0][11:0] v_active,
  input  logic [2:0][11:0] v_blank,
  input  logic [2:0][10:0] h_active,
  input  logic [2:0][11:0] h_blank,
  input  logic [2:0]       pixel_tick,     // one cycle per pixel tick of each panel

  output logic             vsync,          // one cycle, registered
  output logic [2:0]       skew_fault,     // one cycle per flagged panel
  output logic [2:0]       last_set,
  output logic [15:0]      frame_count
);

  logic       active;                      // a round is open
  logic [2:0] round_set;
  logic [2:0] started;
  logic [2:0] ignore;                      // late frame starts of flagged panels
  logic [2:0] near_top;                    // the last header's line number is below LINES
  logic [2:0] at_top;                      // the last header's line number is 0
  logic [2:0] joined;                      // a frame start seen since the panel's reset
  logic [2:0][15:0] round_ticks;           // each started panel's pixel ticks since its frame start

  // ROUND EVALUATION
  logic [2:0] starts;
  logic       open_round;
  logic [2:0] set_now;
  logic [2:0] started_now;
  logic [2:0] leader_ahead;
  logic       all_started;
  logic       timeout;
  logic       fire;
  logic [2:0] short_frame;
  localparam int FW = $clog2(LINES + 1);
  logic [2:0][12:0] frame_lines;
  logic [2:0][FW-1:0] timer_lines;
  logic [2:0][15:0] line_ticks;
  logic [2:0][15:0] lines_ticks;
  logic [2:0] timer_done;
  logic       timer_expired;

  // A frame start counts only from a line below LINES. After its reset a panel's first frame start
  // counts only from line 0: a panel released mid-frame starts its writer's frame there, which must
  // not open a round for the other panels.
  assign starts = frame_start & live & ~ignore & ((joined & near_top) | at_top);
  assign open_round = !active && (starts != 3'b000);
  assign set_now = active ? (round_set & live) : live;
  assign started_now = ((active ? started : 3'b000) | starts) & set_now;

  // The leader has run LINES lines ahead of a panel that has not started. The header counts
  // whether or not the line fits the ring, so lines too long to fit still end the round.
  for (genvar p = 0; p < 3; p++) begin : g_ahead
    assign leader_ahead[p] = started[p] && header_pulse[p] && (header_line >= 12'(LINES));
  end

  // A frame of LINES lines or fewer has no line LINES: there the round also ends once a started
  // panel of the set with such frames has counted LINES line times of its H_ACTIVE + H_BLANK pixel
  // ticks since its own frame start. Each started panel has a timer of its own, so the round ends
  // whichever panels leave the set. The register table bounds V_ACTIVE + V_BLANK below by LINES, so
  // a panel's frame after a vsync, V_ACTIVE + V_BLANK + 1 lines, and the source frame period that
  // covers it are longer than the timer. Below that bound the timer runs V_ACTIVE + V_BLANK line
  // times instead, which still ends the round before that panel's next frame.
  for (genvar p = 0; p < 3; p++) begin : g_short
    assign short_frame[p] = v_active[p] <= 12'(LINES);
    assign frame_lines[p] = 13'(v_active[p]) + 13'(v_blank[p]);
    assign line_ticks[p] = 16'(h_active[p]) + 16'(h_blank[p]);
    assign timer_lines[p] = (frame_lines[p] >= 13'(LINES)) ? FW'(LINES) : FW'(frame_lines[p]);
    assign lines_ticks[p] = 16'(timer_lines[p]) * line_ticks[p];
    assign timer_done[p] = started[p] && set_now[p] && short_frame[p] && (round_ticks[p] >= lines_ticks[p]);
  end
  assign timer_expired = timer_done != 3'b000;

  assign all_started = (started_now == set_now) && (set_now != 3'b000);
  assign timeout = active && (((leader_ahead & set_now) != 3'b000) || timer_expired);
  assign fire = (active || open_round) && (all_started || timeout);

  // The writer signals a frame start one cycle after the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_top <= '0;
      at_top <= '0;
      joined <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (header_pulse[p]) begin
          near_top[p] <= header_line < 12'(LINES);
          at_top[p] <= header_line == 12'd0;
        end
        if (!live[p] || link_reset) begin
          joined[p] <= 1'b0;
        end else if (frame_start[p]) begin
          joined[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      round_set   <= '0;
      started     <= '0;
      ignore      <= '0;
      vsync       <= 1'b0;
      skew_fault  <= '0;
      last_set    <= '0;
    end else if (link_reset) begin
      active     <= 1'b0;
      round_set  <= '0;
      started    <= '0;
      ignore     <= '0;
      vsync      <= 1'b0;
      skew_fault <= '0;
    end else begin
      vsync      <= fire;
      skew_fault <= '0;
      if (fire) begin
        active      <= 1'b0;
        started     <= '0;
        last_set    <= set_now;
        ignore      <= all_started ? 3'b000 : (set_now & ~started_now);
        if (!all_started) begin
          skew_fault <= set_now & ~started_now;
        end
      end else if (open_round) begin
        active    <= 1'b1;
        round_set <= set_now;
        started   <= started_now;
        ignore    <= '0;
      end else if (active) begin
        round_set <= set_now;
        started   <= started_now;
        if (set_now == 3'b000) begin
          active <= 1'b0;
        end
      end else begin
        ignore <= ignore & ~frame_start;
      end
    end
  end

  // FRAME COUNT
  // The gate opens while a round is open or a frame start arrives, which covers every fire, every
  // round opening and every tick of the round timer. The round decision itself is too deep for a
  // gate enable, so the count still waits for fire.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!link_reset && (active || ((frame_start & live) != 3'b000))),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      round_ticks <= '0;
    end else begin
      if (fire) begin
        frame_count <= frame_count + 1'b1;
      end
      // A panel's round timer restarts at the frame start with which it starts in a round and stops
      // at its limit
      for (int p = 0; p < 3; p++) begin
        if (starts[p] && !(active && started[p])) begin
          round_ticks[p] <= '0;
        end else if (active && started[p] && pixel_tick[p] && (round_ticks[p] < lines_ticks[p])) begin
          round_ticks[p] <= round_ticks[p] + 16'd1;
        end
      end
    end
  end

endmodule
