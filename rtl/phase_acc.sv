// Phase accumulator whose carry out is the pixel tick.
module phase_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,                // panel reset, synchronous
  input  logic        step,                 // one panel cycle
  input  logic [31:0] increment,
  output logic        tick                  // held for one panel cycle
);

  logic [31:0] phase;
  logic [32:0] phase_sum;

  // Sklansky prefix adder. The accumulator is a one-cycle loop, so the
  // carry tree is written out rather than left to the adder mapping.
  function automatic logic [32:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [32:0] result;
    logic [4:0]  lower;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          lower = 5'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[lower]);
          group_propagate[i] = group_propagate[i] & group_propagate[lower];
        end
      end
    end
    result[0] = propagate_bits[0];
    for (int i = 1; i < 32; i++) begin
      result[i] = propagate_bits[i] ^ group_generate[i - 1];
    end
    result[32] = group_generate[31];
    return result;
  endfunction

  assign phase_sum = prefix_add(phase, increment);

  // ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      tick <= 1'b0;
    end else if (clear) begin
      phase <= '0;
      tick <= 1'b0;
    end else if (step) begin
      phase <= phase_sum[31:0];
      tick <= phase_sum[32];
    end
  end

endmodule
