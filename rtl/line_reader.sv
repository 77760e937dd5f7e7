// Fetches the displayed line through a four-word prefetch buffer and unpacks it into pixels.
module line_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,                // panel reset, synchronous
  input  logic        link_reset,
  input  logic        step,
  input  logic        vsync,
  input  logic [9:0]  words_per_line,     // H_ACTIVE / 2
  // timing generator
  input  logic        pixel_de,
  input  logic        pixel_first,
  input  logic        line_begin,
  input  logic        line_end,
  input  logic [11:0] line_number,
  // writer
  input  logic [23:0] frame_base,
  input  logic [1:0]  frame_id,
  input  logic [2:0]  tag_offset,
  output logic [2:0]  tag_index,
  input  logic        tag_valid,
  input  logic        tag_good,
  input  logic [11:0] tag_line,
  input  logic [1:0]  tag_frame,
  output logic [23:0] read_position,
  // bank
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        read_flush,
  // line check, one clk cycle after line_begin
  output logic        check_strobe,
  output logic        check_good,
  output logic        check_missing,
  // port
  output logic        pix_de,
  output logic [15:0] pix_data,
  // events
  output logic        black_event,
  output logic        underrun_event
);

  localparam int DELAY = 3;                 // panel cycles from pixel_de to the output stage

  logic [1:0]  frame_latched;
  logic        frame_consumed;             // a line of the latched frame has begun
  logic        frame_repeat;
  logic        frame_stale;                // latched frame was already shown
  logic        link_blind;                 // from LINK_RESET to the next vsync
  logic [2:0]  display_slot;               // tag slot of the displayed line
  logic        tag_present;
  logic        tag_match;
  logic        line_ok;
  logic [10:0] words_to_fetch;
  logic        black_skip;
  logic [1:0]  in_flight;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [31:0] fifo_word [4];
  logic [2:0]  debt;
  logic [DELAY-1:0] delay_de;
  logic [DELAY-1:0] delay_first;
  logic [DELAY-1:0] delay_black;
  logic        high_half;
  logic        half_select;
  logic        pixel_due;
  logic        fifo_empty;
  logic        pop_word;
  logic        owed_word;
  logic        discard_word;
  logic        push_word;
  logic        pixel_underrun;
  logic [15:0] fifo_pixel;


  // TAG CHECK
  // The slot starts at the writer's tag offset and steps at every line end,
  // so the tag select comes straight from a register and not from an adder.
  assign tag_index = display_slot;
  assign tag_present = tag_valid && (tag_line == line_number) && (tag_frame == frame_latched) && !frame_stale
                       && !link_blind;
  assign tag_match = tag_present && tag_good;

  // STALE FRAME
  // A source that has not started a new frame since the last vsync still
  // offers the frame already shown, whose first lines its own last lines may
  // have overwritten once the reader had passed them. That frame is shown
  // black and the read position is kept, so it never moves back over words
  // the writer has been given.
  assign frame_repeat = frame_consumed && (frame_id == frame_latched);

  // LINK RESET
  // The writers restart at frame_id 0 and base 0, which the latched frame may
  // also hold. Until the next vsync no tag matches and no line marks the frame
  // as begun, so that vsync takes the writer's newest frame. The stale flag is
  // kept, so a stale frame's black lines still leave the read position alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_consumed <= 1'b0;
      frame_stale <= 1'b0;
      link_blind <= 1'b0;
    end else if (clear) begin
      frame_consumed <= 1'b0;
      frame_stale <= 1'b0;
      link_blind <= 1'b0;
    end else if (link_reset) begin
      frame_consumed <= 1'b0;
      link_blind <= 1'b1;
    end else if (vsync) begin
      frame_consumed <= frame_repeat;
      frame_stale <= frame_repeat;
      link_blind <= 1'b0;
    end else if (line_begin && !link_blind) begin
      frame_consumed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ok <= 1'b0;
      check_strobe <= 1'b0;
      check_good <= 1'b0;
      check_missing <= 1'b0;
      black_event <= 1'b0;
      frame_latched <= '0;
      display_slot <= '0;
    end else if (clear) begin
      line_ok <= 1'b0;
      check_strobe <= 1'b0;
      check_good <= 1'b0;
      check_missing <= 1'b0;
      black_event <= 1'b0;
      frame_latched <= '0;
      display_slot <= '0;
    end else begin
      check_strobe <= line_begin && !vsync;
      check_good <= tag_match;
      check_missing <= !tag_present;
      black_event <= line_begin && !vsync && !tag_match;
      if (vsync) begin
        line_ok <= 1'b0;
        frame_latched <= frame_id;
        display_slot <= tag_offset;
      end else begin
        if (line_begin) begin
          line_ok <= tag_match;
        end
        if (line_end) begin
          display_slot <= display_slot + 3'd1;
        end
      end
    end
  end

  // FETCH
  // The read position moves by one word per granted read and by a whole
  // line at the end of a black line, so it always points at the next word
  // of the frame in display order. LINK_RESET clears its upper twelve bits,
  // because the writers count their positions from 0 again.
  assign black_skip = line_end && !line_ok && !frame_stale;
  assign read_request = (words_to_fetch != 11'd0) && ({1'b0, fifo_count} + {2'b00, in_flight} < 4'd4);
  assign read_address = read_position[10:0];
  assign read_flush = vsync;

  // The gate opens on every request, line start, line end and LINK_RESET. The grant and the tag match come
  // too late in the cycle for a gate enable, so the fetch state still waits for them.
  logic [23:0] position_step;
  logic        fetch_clk;

  always_comb begin
    position_step = read_position;
    if (black_skip) begin
      position_step = read_position + {14'd0, words_per_line};
    end else if (read_grant) begin
      position_step = read_position + 24'd1;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (clear || link_reset || vsync || line_begin || line_end || read_request),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
      words_to_fetch <= '0;
    end else if (clear) begin
      read_position <= '0;
      words_to_fetch <= '0;
    end else if (vsync) begin
      if (!frame_repeat) begin
        read_position <= frame_base;
      end
      words_to_fetch <= '0;
    end else begin
      read_position <= link_reset ? {12'd0, position_step[11:0]} : position_step;
      if (line_begin && tag_match) begin
        words_to_fetch <= words_to_fetch + {1'b0, words_per_line} - {10'd0, read_grant};
      end else if (read_grant) begin
        words_to_fetch <= words_to_fetch - 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (clear || vsync) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, read_grant} - {1'b0, read_valid};
    end
  end

  // OUTPUT DELAY
  // Pixels leave three panel cycles after the timing generator shows them,
  // which gives the first word of a line time to arrive. H_BLANK is at least
  // four ticks, so two lines never share the delay stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_de <= '0;
      delay_first <= '0;
      delay_black <= '0;
    end else if (clear) begin
      delay_de <= '0;
      delay_first <= '0;
      delay_black <= '0;
    end else if (step) begin
      delay_de <= {delay_de[DELAY-2:0], pixel_de};
      delay_first <= {delay_first[DELAY-2:0], pixel_first};
      delay_black <= {delay_black[DELAY-2:0], !line_ok} | {DELAY{vsync}};
    end else if (vsync) begin
      delay_black <= '1;
    end
  end

  // PREFETCH BUFFER
  // A word that was due while the buffer was empty is owed: the next word
  // to arrive is dropped, so later pixels keep their place in the line.
  assign half_select = delay_first[DELAY-1] ? 1'b0 : high_half;
  assign pixel_due = step && delay_de[DELAY-1] && !delay_black[DELAY-1];
  assign fifo_empty = fifo_count == 3'd0;
  assign pop_word = pixel_due && half_select && !fifo_empty;
  assign owed_word = pixel_due && half_select && fifo_empty;
  assign discard_word = read_valid && ((debt != 3'd0) || owed_word);
  assign push_word = read_valid && !discard_word;
  assign pixel_underrun = pixel_due && fifo_empty;
  assign fifo_pixel = half_select ? fifo_word[fifo_read][31:16] : fifo_word[fifo_read][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      debt <= '0;
    end else if (clear || vsync) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      debt <= '0;
    end else begin
      if (push_word) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop_word) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push_word} - {2'b00, pop_word};
      if (read_valid && (debt != 3'd0) && !owed_word) begin
        debt <= debt - 3'd1;
      end else if (owed_word && !read_valid && (debt != 3'd7)) begin
        debt <= debt + 3'd1;
      end
    end
  end

  // Each buffer word has its own gate, opened by a push into it.
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_word && !clear && !vsync && (fifo_write == 2'(k))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_word[k] <= '0;
      end else begin
        fifo_word[k] <= read_data;
      end
    end
  end

  // PIXEL OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_de <= 1'b0;
      pix_data <= '0;
      high_half <= 1'b0;
      underrun_event <= 1'b0;
    end else if (clear) begin
      pix_de <= 1'b0;
      pix_data <= '0;
      high_half <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      underrun_event <= pixel_underrun || (line_begin && !vsync && !tag_present);
      if (step) begin
        pix_de <= delay_de[DELAY-1];
        if (pixel_due && !fifo_empty) begin
          pix_data <= fifo_pixel;
        end else begin
          pix_data <= '0;
        end
        if (delay_de[DELAY-1]) begin
          high_half <= !half_select;
        end
      end
    end
  end

endmodule
