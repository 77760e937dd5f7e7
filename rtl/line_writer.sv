// Places each received line in the ring by frame and line number, and keeps the line tags.
module line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        panel_reset,
  input  logic        link_reset,
  input  logic [9:0]  words_per_line,     // H_ACTIVE / 2
  input  logic [11:0] v_active,
  // parser
  input  logic        line_start,
  input  logic [11:0] line_number,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        line_commit,
  input  logic        line_good,
  input  logic        line_abort,
  // reader
  input  logic [23:0] read_position,
  input  logic [2:0]  tag_index,
  output logic        tag_valid,
  output logic        tag_good,
  output logic [11:0] tag_line,
  output logic [1:0]  tag_frame,
  output logic [23:0] frame_base,
  output logic [1:0]  frame_id,
  output logic [2:0]  tag_offset,           // tag slot of line 0 of the newest frame
  output logic [11:0] newest_end,           // end of the newest good line
  // bank
  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [31:0] write_data,
  // events
  output logic        frame_start,
  output logic        last_line_commit,
  output logic        dropped
);

  logic        clear;
  logic [23:0] frame_size;                  // V_ACTIVE * words per line
  logic [23:0] next_base;
  logic [23:0] space_limit;                 // 2048 - words per line
  logic        started;
  logic [11:0] last_line;
  logic        new_frame;
  logic [23:0] line_base;
  logic [11:0] multiplier;
  logic [23:0] position_sum;
  logic [23:0] position_carry;
  logic        header_q;
  logic [11:0] line_q;
  logic [2:0]  line_slot;
  logic [2:0]  next_offset;
  logic [23:0] position_sum_q;
  logic [23:0] position_carry_q;
  logic [23:0] line_position;
  logic [23:0] read_distance;
  logic        space_ok;
  logic        line_open;
  logic [1:0]  line_frame;
  logic [11:0] write_position;
  logic [9:0]  words_left;
  logic        word_valid_q;
  logic        commit_q;
  logic        good_q;
  logic        abort_q;
  logic        commit_accepted;
  logic [7:0]  valid_table;
  logic        good_table [8];
  logic [11:0] line_table [8];
  logic [1:0]  frame_table [8];

  assign clear = panel_reset || link_reset;

  // 3:2 COMPRESSOR ROW
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {sum, carry, 1'b0};
  endfunction

  // LINE POSITION PRODUCT
  // One array computes line * words per line + base on header cycles and
  // V_ACTIVE * words per line on every other cycle, which refreshes frame_size.
  // Positions carry twelve bits more than the ring address, so the space check
  // sees the true distance even when the reader stands still for a whole frame.
  assign new_frame = !started || (line_number < last_line) || (line_number == 12'd0);
  assign line_base = !line_start ? 24'd0 : (new_frame && started) ? next_base : frame_base;
  assign multiplier = line_start ? line_number : v_active;

  always_comb begin
    logic [23:0] rows [12];
    logic [23:0] level1 [8];
    logic [23:0] level2 [6];
    logic [23:0] level3 [4];
    logic [23:0] level4 [2];
    logic [23:0] level5 [2];
    for (int j = 0; j < 12; j++) begin
      rows[j] = multiplier[j] ? ({14'd0, words_per_line} << j) : 24'd0;
    end
    for (int g = 0; g < 4; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    {level5[0], level5[1]} = compress(level4[0], level4[1], level3[3]);
    {position_sum, position_carry} = compress(level5[0], level5[1], line_base);
  end

  // TAG SLOT
  // Tags are indexed by the line's place in the line sequence, not by its
  // line number, so that the first lines of a frame never take the tags of
  // the previous frame's last lines when V_ACTIVE is not a multiple of 8.
  assign next_offset = (new_frame && started) ? tag_offset + v_active[2:0] : tag_offset;

  // SPACE CHECK
  assign line_position = position_sum_q + position_carry_q;
  assign read_distance = line_position - read_position;
  assign space_ok = read_distance <= space_limit;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      header_q <= 1'b0;
      position_sum_q <= '0;
      position_carry_q <= '0;
    end else if (clear) begin
      frame_start <= 1'b0;
      header_q <= 1'b0;
      position_sum_q <= '0;
      position_carry_q <= '0;
    end else begin
      frame_start <= line_start && new_frame;
      header_q <= line_start;
      position_sum_q <= position_sum;
      position_carry_q <= position_carry;
    end
  end

  // LINE HEADER
  // The frame registers share the header gate, because the new-frame compare is too deep for a
  // gate enable.
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (clear || line_start),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      last_line <= '0;
      line_q <= '0;
      line_slot <= '0;
      frame_base <= '0;
      frame_id <= '0;
      tag_offset <= '0;
    end else if (clear) begin
      started <= 1'b0;
      last_line <= '0;
      line_q <= '0;
      line_slot <= '0;
      frame_base <= '0;
      frame_id <= '0;
      tag_offset <= '0;
    end else begin
      started <= 1'b1;
      last_line <= line_number;
      line_q <= line_number;
      line_slot <= line_number[2:0] + next_offset;
      if (new_frame && started) begin
        frame_base <= next_base;
        frame_id <= frame_id + 2'd1;
        tag_offset <= next_offset;
      end
    end
  end

  // STATIC SIZES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_size <= '0;
      next_base <= '0;
      space_limit <= '0;
    end else begin
      if (!header_q) begin
        frame_size <= line_position;
      end
      next_base <= frame_base + frame_size;
      space_limit <= 24'd2048 - {14'd0, words_per_line};
    end
  end

  // OPEN LINE
  assign commit_accepted = commit_q && line_open;
  assign write_enable = word_valid_q && line_open && (words_left != 10'd0);
  assign write_address = write_position[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      commit_q <= 1'b0;
      good_q <= 1'b0;
      abort_q <= 1'b0;
    end else if (clear) begin
      word_valid_q <= 1'b0;
      commit_q <= 1'b0;
      good_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      word_valid_q <= word_valid;
      commit_q <= line_commit;
      good_q <= line_good;
      abort_q <= line_abort;
    end
  end

  // The shared word bus also carries the other panels' words, which this register skips. The macro
  // takes write_data only with write_enable, one cycle after this panel's word_valid.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (clear || word_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (clear) begin
      write_data <= '0;
    end else begin
      write_data <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_frame <= '0;
      dropped <= 1'b0;
    end else if (clear) begin
      line_open <= 1'b0;
      line_frame <= '0;
      dropped <= 1'b0;
    end else begin
      dropped <= header_q && !space_ok;
      if (header_q) begin
        line_open <= space_ok;
        line_frame <= frame_id;
      end else if (line_start || commit_q || abort_q) begin
        line_open <= 1'b0;
      end
    end
  end

  // WRITE POSITION
  // A header, a line end and a write cannot meet, but the priority is kept as the line state has it.
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (clear || header_q || write_enable),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      words_left <= '0;
    end else if (clear) begin
      write_position <= '0;
      words_left <= '0;
    end else if (header_q) begin
      write_position <= line_position[11:0];
      words_left <= words_per_line;
    end else if (!(line_start || commit_q || abort_q)) begin
      write_position <= write_position + 12'd1;
      words_left <= words_left - 10'd1;
    end
  end

  logic newest_clk;

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (clear || (commit_accepted && good_q)),
    .test_enable (test_enable),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_end <= '0;
    end else if (clear) begin
      newest_end <= '0;
    end else begin
      newest_end <= write_position;
    end
  end

  // COMMIT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line_commit <= 1'b0;
    end else if (clear) begin
      last_line_commit <= 1'b0;
    end else begin
      last_line_commit <= commit_accepted && (line_q + 12'd1 == v_active);
    end
  end

  // TAGS
  // The valid flags open their gate at every header, since the space check is too deep for a gate
  // enable. Each slot's line, frame and good flag load on their own gate, at a commit into the slot.
  // A frame start drops every tag of the frame four back, whose frame_id the new frame takes over,
  // so a slot that the new frame leaves unwritten never matches it.
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (clear || commit_accepted || header_q),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_table <= '0;
    end else if (clear) begin
      valid_table <= '0;
    end else if (commit_accepted) begin
      valid_table[line_slot] <= 1'b1;
    end else if (header_q) begin
      for (int k = 0; k < 8; k++) begin
        if ((frame_start && (frame_table[k] == frame_id)) || (space_ok && (line_slot == 3'(k)))) begin
          valid_table[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_tag
    logic tag_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (commit_accepted && (line_slot == 3'(k)))),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        good_table[k] <= 1'b0;
        line_table[k] <= '0;
        frame_table[k] <= '0;
      end else if (clear) begin
        good_table[k] <= 1'b0;
        line_table[k] <= '0;
        frame_table[k] <= '0;
      end else begin
        good_table[k] <= good_q;
        line_table[k] <= line_q;
        frame_table[k] <= line_frame;
      end
    end
  end

  assign tag_valid = valid_table[tag_index];
  assign tag_good = good_table[tag_index];
  assign tag_line = line_table[tag_index];
  assign tag_frame = frame_table[tag_index];

endmodule
