// Packet framing, header and CRC checks, and steering of payload words to the panel writers.
module pkt_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,        // clock gate test enable
  input  logic        link_reset,         // effective link soft reset

  // from the FIFO
  input  logic        entry_valid,
  input  logic [33:0] entry,

  // panel geometry for the header checks
  input  logic [2:0][10:0] h_active,
  input  logic [2:0][11:0] v_active,

  // to the panels
  output logic [2:0]  line_start,
  output logic [11:0] line_number,
  output logic [2:0]  word_valid,
  output logic [31:0] word_data,          // {pixel odd, pixel even}
  output logic [2:0]  line_commit,
  output logic        line_good,
  output logic [2:0]  line_abort,

  // counter events
  output logic        ev_crc_error,
  output logic        ev_header_error,
  output logic        ev_framing_error,
  output logic        ev_vc3_packet,
  output logic        ev_line_accepted
);

  typedef enum logic [2:0] {
    WAIT_IDLE,      // discard until an idle entry
    IDLE,           // last entry was idle, a packet may start
    PAYLOAD,
    CRC_WORD,
    AFTER_CRC
  } state_t;

  state_t      state;
  logic [1:0]  channel;                   // VC of the open line
  logic [9:0]  words_left;
  logic [15:0] crc;
  logic        crc_match;

  // ENTRY FIELDS
  logic        ctl_first;
  logic [15:0] word_first;
  logic        ctl_second;
  logic [15:0] word_second;
  logic        all_high;
  logic        all_low;

  assign ctl_first   = entry[33];
  assign word_first  = entry[32:17];
  assign ctl_second  = entry[16];
  assign word_second = entry[15:0];
  assign all_high    = ctl_first & ctl_second;
  assign all_low     = !ctl_first & !ctl_second;

  // HEADER CHECKS
  logic [1:0]  header_channel;
  logic [1:0]  header_type;
  logic [11:0] header_line;
  logic [10:0] header_length;
  logic        check_ok;
  logic [10:0] expected_length;
  logic [11:0] expected_lines;
  logic        length_ok;
  logic        line_ok;
  logic        header_good;

  assign header_channel = word_first[15:14];
  assign header_type    = word_first[13:12];
  assign header_line    = word_first[11:0];
  assign header_length  = word_second[15:5];

  hdr_check u_hdr_check (
    .word0    (word_first),
    .word1    (word_second),
    .check_ok (check_ok)
  );

  always_comb begin
    case (header_channel)
      2'd1:    expected_length = h_active[1];
      2'd2:    expected_length = h_active[2];
      default: expected_length = h_active[0];
    endcase
    case (header_channel)
      2'd1:    expected_lines = v_active[1];
      2'd2:    expected_lines = v_active[2];
      default: expected_lines = v_active[0];
    endcase
  end

  // An even length of 2..1024 that equals H_ACTIVE, and a line below V_ACTIVE
  assign length_ok   = !header_length[0] && (header_length >= 11'd2) && (header_length <= 11'd1024) && (header_length == expected_length);
  assign line_ok     = (header_line < expected_lines);
  assign header_good = check_ok && (header_type == 2'd0) && length_ok && line_ok;

  // RUNNING CRC
  logic [15:0] crc_seed;
  logic [15:0] crc_next;

  assign crc_seed = (state == IDLE) ? 16'hFFFF : crc;

  crc16 u_crc16 (
    .crc_in  (crc_seed),
    .data    ({word_first, word_second}),
    .crc_out (crc_next)
  );

  // FRAMING STATE
  state_t      state_next;
  logic        start_line;
  logic        take_word;
  logic        commit_line;
  logic        abort_line;
  logic        crc_error;
  logic        header_error;
  logic        framing_error;
  logic        vc3_packet;

  always_comb begin
    state_next    = state;
    start_line    = 1'b0;
    take_word     = 1'b0;
    commit_line   = 1'b0;
    abort_line    = 1'b0;
    crc_error     = 1'b0;
    header_error  = 1'b0;
    framing_error = 1'b0;
    vc3_packet    = 1'b0;

    if (entry_valid) begin
      case (state)
        WAIT_IDLE: begin
          if (all_low) begin
            state_next = IDLE;
          end
        end

        IDLE: begin
          if (all_high) begin
            if (!check_ok) begin
              header_error = 1'b1;
              state_next   = WAIT_IDLE;
            end else if (header_channel == 2'd3) begin
              vc3_packet = 1'b1;
              state_next = WAIT_IDLE;
            end else if (!header_good) begin
              header_error = 1'b1;
              state_next   = WAIT_IDLE;
            end else begin
              start_line = 1'b1;
              state_next = PAYLOAD;
            end
          end else if (!all_low) begin
            framing_error = 1'b1;
            state_next    = WAIT_IDLE;
          end
        end

        PAYLOAD: begin
          if (all_high) begin
            take_word = 1'b1;
            if (words_left == 10'd1) begin
              state_next = CRC_WORD;
            end
          end else begin
            abort_line    = 1'b1;
            framing_error = 1'b1;
            if (all_low) begin
              state_next = IDLE;
            end else begin
              state_next = WAIT_IDLE;
            end
          end
        end

        CRC_WORD: begin
          if (all_high) begin
            crc_error  = (word_first != crc);
            state_next = AFTER_CRC;
          end else begin
            abort_line    = 1'b1;
            framing_error = 1'b1;
            if (all_low) begin
              state_next = IDLE;
            end else begin
              state_next = WAIT_IDLE;
            end
          end
        end

        AFTER_CRC: begin
          commit_line = 1'b1;
          if (all_low) begin
            state_next = IDLE;
          end else begin
            framing_error = 1'b1;
            state_next    = WAIT_IDLE;
          end
        end

        default: begin
          state_next = WAIT_IDLE;
        end
      endcase
    end
  end

  // STATE REGISTERS
  logic header_word;                      // an all-high entry where a packet may start

  assign header_word = entry_valid && (state == IDLE) && all_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_IDLE;
      channel    <= 2'd0;
      crc_match  <= 1'b0;
    end else if (link_reset) begin
      state      <= WAIT_IDLE;
    end else begin
      state <= state_next;
      if (start_line) begin
        channel <= header_channel;
      end
      if (state == CRC_WORD) begin
        crc_match <= (word_first == crc);
      end
    end
  end

  // The gates open on every header word, because the header checks behind start_line are too
  // deep for a gate enable. The registers still load only with start_line at a header.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (link_reset || header_word || take_word),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      crc        <= '0;
    end else if (link_reset) begin
      words_left <= '0;
    end else begin
      if (start_line) begin
        words_left <= header_length[10:1];
      end else if (take_word) begin
        words_left <= words_left - 1'b1;
      end
      if (start_line || take_word) begin
        crc <= crc_next;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [2:0] channel_select;
  logic [2:0] header_select;

  assign channel_select = 3'b001 << channel;
  assign header_select  = 3'b001 << header_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start       <= '0;
      word_valid       <= '0;
      line_commit      <= '0;
      line_abort       <= '0;
      line_good        <= 1'b0;
      ev_crc_error     <= 1'b0;
      ev_header_error  <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_vc3_packet    <= 1'b0;
      ev_line_accepted <= 1'b0;
    end else if (link_reset) begin
      line_start       <= '0;
      word_valid       <= '0;
      line_commit      <= '0;
      line_abort       <= '0;
      line_good        <= 1'b0;
      ev_crc_error     <= 1'b0;
      ev_header_error  <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_vc3_packet    <= 1'b0;
      ev_line_accepted <= 1'b0;
    end else begin
      line_start       <= start_line ? header_select : 3'b000;
      word_valid       <= take_word ? channel_select : 3'b000;
      line_commit      <= commit_line ? channel_select : 3'b000;
      line_abort       <= abort_line ? channel_select : 3'b000;
      line_good        <= commit_line && crc_match && all_low;
      ev_crc_error     <= crc_error;
      ev_header_error  <= header_error;
      ev_framing_error <= framing_error;
      ev_vc3_packet    <= vc3_packet;
      ev_line_accepted <= commit_line && crc_match && all_low;
    end
  end

  // SHARED BUSES
  // They load only with their strobe, so they hold between lines. The line number's gate opens on
  // every header word, as the count gate does.
  logic number_clk;
  logic word_clk;

  clock_gate u_number_gate (
    .clk         (clk),
    .enable      (header_word),
    .test_enable (test_enable),
    .gated_clk   (number_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge number_clk) begin
    if (start_line) begin
      line_number <= header_line;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data <= {word_second, word_first};
  end

endmodule
