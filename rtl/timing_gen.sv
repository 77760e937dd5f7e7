// Line and frame timing counted in pixel ticks, restarted by the shared vsync.
module timing_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,                // panel reset, synchronous
  input  logic        step,
  input  logic        tick,
  input  logic        vsync,
  input  logic [10:0] h_active,
  input  logic [11:0] h_blank,
  input  logic [11:0] v_active,
  input  logic [11:0] v_blank,
  output logic        pixel_de,             // one panel cycle per active tick
  output logic        pixel_first,          // with pixel_de, first pixel of the line
  output logic        line_begin,           // one clk cycle, first active tick
  output logic        line_end,             // one clk cycle, last active tick
  output logic [11:0] line_number,
  output logic        restart               // one clk cycle, vsync during active lines
);

  typedef enum logic [1:0] {
    WAIT_VSYNC     = 2'd0,
    ACTIVE_LINES   = 2'd1,
    VERTICAL_BLANK = 2'd2,
    LEADING_BLANK  = 2'd3             // one line, so line 0 can commit first
  } frame_state_t;

  frame_state_t frame_state;
  logic         horizontal_blank;
  logic [11:0]  h_count;
  logic [11:0]  v_count;
  logic [11:0]  h_count_next;
  logic [11:0]  v_count_next;
  logic         active_tick;
  logic         active_pixel;
  logic         active_end;
  logic         blank_end;
  logic         last_active_line;
  logic         last_blank_line;

  // SEGMENT ENDS
  assign h_count_next = h_count + 12'd1;
  assign v_count_next = v_count + 12'd1;
  assign active_tick = tick && (frame_state != WAIT_VSYNC) && !horizontal_blank;
  assign active_pixel = active_tick && (frame_state == ACTIVE_LINES) && !vsync;
  assign active_end = h_count_next == {1'b0, h_active};
  assign blank_end = h_count_next == h_blank;
  assign last_active_line = v_count_next == v_active;
  assign last_blank_line = v_count_next == v_blank;

  // COUNTERS
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || vsync || (step && tick && (frame_state != WAIT_VSYNC))),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= WAIT_VSYNC;
      horizontal_blank <= 1'b0;
      h_count <= '0;
      v_count <= '0;
    end else if (clear) begin
      frame_state <= WAIT_VSYNC;
      horizontal_blank <= 1'b0;
      h_count <= '0;
      v_count <= '0;
    end else if (vsync) begin
      frame_state <= LEADING_BLANK;
      horizontal_blank <= 1'b0;
      h_count <= '0;
      v_count <= '0;
    end else begin
      if (!horizontal_blank) begin
        if (active_end) begin
          horizontal_blank <= 1'b1;
          h_count <= '0;
        end else begin
          h_count <= h_count_next;
        end
      end else if (!blank_end) begin
        h_count <= h_count_next;
      end else begin
        horizontal_blank <= 1'b0;
        h_count <= '0;
        if (frame_state == LEADING_BLANK) begin
          frame_state <= ACTIVE_LINES;
        end else if (frame_state == ACTIVE_LINES) begin
          if (!last_active_line) begin
            v_count <= v_count_next;
          end else if (v_blank == 12'd0) begin
            frame_state <= WAIT_VSYNC;
            v_count <= '0;
          end else begin
            frame_state <= VERTICAL_BLANK;
            v_count <= '0;
          end
        end else if (!last_blank_line) begin
          v_count <= v_count_next;
        end else begin
          frame_state <= WAIT_VSYNC;
          v_count <= '0;
        end
      end
    end
  end

  // PIXEL OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_de <= 1'b0;
      pixel_first <= 1'b0;
      line_begin <= 1'b0;
      line_end <= 1'b0;
      line_number <= '0;
      restart <= 1'b0;
    end else if (clear) begin
      pixel_de <= 1'b0;
      pixel_first <= 1'b0;
      line_begin <= 1'b0;
      line_end <= 1'b0;
      line_number <= '0;
      restart <= 1'b0;
    end else begin
      line_begin <= 1'b0;
      line_end <= 1'b0;
      restart <= vsync && (frame_state == ACTIVE_LINES);
      if (step) begin
        pixel_de <= active_pixel;
        pixel_first <= active_pixel && (h_count == 12'd0);
        line_begin <= active_pixel && (h_count == 12'd0);
        line_end <= active_pixel && active_end;
        line_number <= v_count;
      end
    end
  end

endmodule
