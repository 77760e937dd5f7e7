// PI filter from the bank fill level to the phase increment, clamped at every stage that can wind up.
module fill_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,                // panel reset, synchronous
  input  logic        link_reset,
  input  logic        vsync,
  input  logic [11:0] newest_end,
  input  logic [11:0] read_position,
  input  logic        sample,               // line check strobe
  input  logic        sample_good,
  input  logic        sample_missing,
  input  logic        last_line_commit,
  input  logic [31:0] nominal_inc,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [30:0] i_limit,
  input  logic [31:0] inc_min,
  input  logic [31:0] inc_max,
  output logic [31:0] increment,
  output logic [11:0] fill_sample,
  output logic [11:0] fill_ref
);

  // Latency: fill_sample is loaded at edge 0, the increment at edge 5.

  logic [11:0] fill_distance;
  logic [11:0] fill_level;
  logic        frozen;
  logic        vsync_seen;
  logic        resume;
  logic [5:1]  update;
  logic [3:1]  hold;
  logic [4:1]  stage_load;                  // stage inputs changed at the last edge
  logic [4:1]  stage_clk;
  logic        sample_clk;
  logic        reference_clk;
  logic        integral_clk;
  logic        increment_clk;
  logic        sample_update;
  logic        sample_hold;
  logic [12:0] error_wide;
  logic [12:0] error_q;
  logic [33:0] p_rows [8];
  logic [33:0] i_rows [8];
  logic [33:0] p_sum;
  logic [33:0] p_carry;
  logic [33:0] i_sum;
  logic [33:0] i_carry;
  logic [9:0]  unused_product_bits;
  logic [28:0] p_sum_q;
  logic [28:0] p_carry_q;
  logic [33:0] i_sum_q;
  logic [33:0] i_carry_q;
  logic [33:0] integral_sum;
  logic [33:0] integral_carry;
  logic [33:0] integral_next;
  logic        integral_above;
  logic        integral_below;
  logic [67:0] unused_total_bits;
  logic [31:0] integral_floor;
  logic [31:0] integral;
  logic [28:0] proportional_wide;
  logic [31:0] proportional;
  logic [31:0] proportional_q;
  logic [33:0] total_sum;
  logic [33:0] total_carry;
  logic [33:0] total_q;
  logic [2:0]  check_latency;               // assertions only
  logic        check_updated;               // assertions only

  // 3:2 COMPRESSOR ROW
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = (a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]);
    return {sum, carry, 1'b0};
  endfunction

  // RADIX-4 BOOTH ROWS
  // Seven rows of an unsigned gain times the signed error, each sign-extended
  // to 34 bits, and an eighth row that carries the +1 of every negative row.
  function automatic logic [8*34-1:0] booth_rows(input logic [15:0] gain, input logic [12:0] error);
    logic [14:0] bits;
    logic [33:0] magnitude;
    logic [33:0] negate_row;
    logic [8*34-1:0] rows;
    logic        one;
    logic        two;
    logic        negative;
    bits = {error[12], error, 1'b0};
    negate_row = '0;
    for (int i = 0; i < 7; i++) begin
      one = bits[2 * i + 1] ^ bits[2 * i];
      two = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i]) || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
      negative = bits[2 * i + 2];
      magnitude = one ? {18'd0, gain} : two ? {17'd0, gain, 1'b0} : 34'd0;
      rows[34 * i +: 34] = (negative ? ~magnitude : magnitude) << (2 * i);
      negate_row[2 * i] = negative;
    end
    rows[34 * 7 +: 34] = negate_row;
    return rows;
  endfunction

  // FILL LEVEL
  assign fill_distance = newest_end - read_position;
  // A ring that is exactly full reads 2048, which twelve bits still hold.
  assign fill_level = (fill_distance <= 12'd2048) ? fill_distance : 12'd0;

  // FREEZE AND REFERENCE
  // The loop stops at the last line of a source frame, and every vsync stops
  // it as well. The first good output line after the vsync loads the
  // reference and makes no update, because its error is zero by definition.
  // Updates resume with the next sample. Reset enters the same state.
  assign resume = frozen && vsync_seen && sample_good && !vsync;
  assign sample_update = sample && !frozen;
  assign sample_hold = sample_missing || link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      vsync_seen <= 1'b0;
    end else if (clear) begin
      frozen <= 1'b1;
      vsync_seen <= 1'b0;
    end else if (last_line_commit) begin
      frozen <= 1'b1;
      vsync_seen <= 1'b0;
    end else if (vsync) begin
      frozen <= 1'b1;
      vsync_seen <= 1'b1;
    end else if (sample && resume) begin
      frozen <= 1'b0;
      vsync_seen <= 1'b0;
    end
  end

  // STAGE GATES
  // The filter registers hold between samples. A stage is clocked on the edge after its inputs
  // changed, which a sample or a clear starts and the pipeline carries on. Settings change only
  // while PANEL_RESET is set, so the clear also takes them through every stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= '0;
    end else begin
      stage_load <= {stage_load[3:1], sample} | {4{clear}};
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || stage_load[k]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (clear || sample),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (clear || (sample && resume)),
    .test_enable (test_enable),
    .gated_clk   (reference_clk)
  );

  clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (clear || (update[3] && !hold[3])),
    .test_enable (test_enable),
    .gated_clk   (integral_clk)
  );

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (clear || update[5]),
    .test_enable (test_enable),
    .gated_clk   (increment_clk)
  );

  // STAGE 0, SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[1] <= 1'b0;
      hold[1] <= 1'b0;
    end else if (clear) begin
      update[1] <= 1'b0;
      hold[1] <= 1'b0;
    end else begin
      update[1] <= sample_update;
      hold[1] <= sample_hold;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sample <= '0;
    end else if (clear) begin
      fill_sample <= '0;
    end else begin
      fill_sample <= fill_level;
    end
  end

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ref <= '0;
    end else if (clear) begin
      fill_ref <= '0;
    end else begin
      fill_ref <= fill_level;
    end
  end

  // STAGE 1, ERROR
  // Both levels lie in 0..2048, so the 13-bit difference is exact and needs no clamp.
  assign error_wide = {1'b0, fill_sample} - {1'b0, fill_ref};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[2] <= 1'b0;
      hold[2] <= 1'b0;
    end else if (clear) begin
      update[2] <= 1'b0;
      hold[2] <= 1'b0;
    end else begin
      update[2] <= update[1];
      hold[2] <= hold[1];
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (clear) begin
      error_q <= '0;
    end else begin
      error_q <= error_wide;
    end
  end

  // STAGE 2, PRODUCTS IN CARRY-SAVE FORM
  always_comb begin
    logic [33:0] level1 [6];
    logic [33:0] level2 [4];
    logic [33:0] level3 [3];
    {p_rows[0], p_rows[1], p_rows[2], p_rows[3], p_rows[4], p_rows[5], p_rows[6], p_rows[7]} = booth_rows(kp, error_q);
    {level1[0], level1[1]} = compress(p_rows[7], p_rows[6], p_rows[5]);
    {level1[2], level1[3]} = compress(p_rows[4], p_rows[3], p_rows[2]);
    level1[4] = p_rows[1];
    level1[5] = p_rows[0];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {p_sum, p_carry} = compress(level3[0], level3[1], level3[2]);
  end

  always_comb begin
    logic [33:0] level1 [6];
    logic [33:0] level2 [4];
    logic [33:0] level3 [3];
    {i_rows[0], i_rows[1], i_rows[2], i_rows[3], i_rows[4], i_rows[5], i_rows[6], i_rows[7]} = booth_rows(ki, error_q);
    {level1[0], level1[1]} = compress(i_rows[7], i_rows[6], i_rows[5]);
    {level1[2], level1[3]} = compress(i_rows[4], i_rows[3], i_rows[2]);
    level1[4] = i_rows[1];
    level1[5] = i_rows[0];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {i_sum, i_carry} = compress(level3[0], level3[1], level3[2]);
  end

  // Only 29 bits of the P product carry information.
  assign unused_product_bits = {p_sum[33:29], p_carry[33:29]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[3] <= 1'b0;
      hold[3] <= 1'b0;
    end else if (clear) begin
      update[3] <= 1'b0;
      hold[3] <= 1'b0;
    end else begin
      update[3] <= update[2];
      hold[3] <= hold[2];
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      p_sum_q <= '0;
      p_carry_q <= '0;
      i_sum_q <= '0;
      i_carry_q <= '0;
    end else if (clear) begin
      p_sum_q <= '0;
      p_carry_q <= '0;
      i_sum_q <= '0;
      i_carry_q <= '0;
    end else begin
      p_sum_q <= p_sum[28:0];
      p_carry_q <= p_carry[28:0];
      i_sum_q <= i_sum;
      i_carry_q <= i_carry;
    end
  end

  // STAGE 3, INTEGRATOR AND PROPORTIONAL TERM
  // The Ki product stays in carry-save form and is merged with the integrator
  // by one 3:2 row. Both clamp tests take the signs of the same sum plus the
  // limit or its complement, so they run beside the carry-propagate add
  // instead of after it. The integrator is the only loop in the filter.
  always_comb begin
    logic [33:0] above_sum;
    logic [33:0] above_carry;
    logic [33:0] below_sum;
    logic [33:0] below_carry;
    logic [33:0] above_total;
    logic [33:0] below_total;
    {integral_sum, integral_carry} = compress({{2{integral[31]}}, integral}, i_sum_q, i_carry_q);
    {above_sum, above_carry} = compress(integral_sum, integral_carry, ~{3'b000, i_limit});
    {below_sum, below_carry} = compress(integral_sum, integral_carry, {3'b000, i_limit});
    above_total = above_sum + above_carry;
    below_total = below_sum + below_carry;
    integral_next = integral_sum + integral_carry;
    integral_above = !above_total[33];
    integral_below = below_total[33];
    unused_total_bits = {above_total[32:0], below_total[32:0], integral_next[33:32]};
  end

  assign integral_floor = -{1'b0, i_limit};

  assign proportional_wide = p_sum_q + p_carry_q;
  assign proportional = {{3{proportional_wide[28]}}, proportional_wide};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[4] <= 1'b0;
    end else if (clear) begin
      update[4] <= 1'b0;
    end else begin
      update[4] <= update[3];
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      proportional_q <= '0;
    end else if (clear) begin
      proportional_q <= '0;
    end else begin
      proportional_q <= proportional;
    end
  end

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (clear) begin
      integral <= '0;
    end else if (integral_above) begin
      integral <= {1'b0, i_limit};
    end else if (integral_below) begin
      integral <= integral_floor;
    end else begin
      integral <= integral_next[31:0];
    end
  end

  // STAGE 4, NOMINAL PLUS P PLUS I
  always_comb begin
    logic [33:0] proportional_register;
    proportional_register = {{2{proportional_q[31]}}, proportional_q};
    {total_sum, total_carry} = compress({2'b00, nominal_inc}, proportional_register, {{2{integral[31]}}, integral});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[5] <= 1'b0;
    end else if (clear) begin
      update[5] <= 1'b0;
    end else begin
      update[5] <= update[4];
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
    end else if (clear) begin
      total_q <= '0;
    end else begin
      total_q <= total_sum + total_carry;
    end
  end

  // STAGE 5, INCREMENT
  always_ff @(posedge increment_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= 32'h8000_0000;
    end else if (clear) begin
      increment <= nominal_inc;
    end else begin
      if ($signed(total_q) < $signed({2'b00, inc_min})) begin
        increment <= inc_min;
      end else if ($signed(total_q) > $signed({2'b00, inc_max})) begin
        increment <= inc_max;
      end else begin
        increment <= total_q[31:0];
      end
    end
  end

  // LOOP CHECKS
  // These registers feed only the assertions, so synthesis removes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_latency <= '0;
      check_updated <= 1'b0;
    end else if (clear) begin
      check_latency <= '0;
      check_updated <= 1'b0;
    end else begin
      if (sample_update) begin
        check_latency <= 3'd1;
      end else if ((check_latency != 3'd0) && (check_latency != 3'd7)) begin
        check_latency <= check_latency + 3'd1;
      end
      if (update[5]) begin
        check_updated <= 1'b1;
      end
      assert (update[5] == (check_latency == 3'd5))
        else $error("fill loop: increment update not exactly 5 cycles after its fill sample");
      assert (!check_updated || ((increment >= inc_min) && (increment <= inc_max)))
        else $error("fill loop: increment outside INC_MIN..INC_MAX");
      assert (($signed(integral) <= $signed({1'b0, i_limit})) && ($signed(integral) >= $signed(integral_floor)))
        else $error("fill loop: integrator outside -I_LIMIT..+I_LIMIT");
    end
  end

endmodule
