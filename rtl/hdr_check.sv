// Header check bits: CRC-5 (x^5+x^2+1, preset all ones) over the 27 covered header bits.
module hdr_check (
  input  logic [15:0] word0,
  input  logic [15:0] word1,
  output logic        check_ok
);

  localparam logic [4:0] POLYNOMIAL = 5'h05;

  logic [26:0] covered;
  logic [4:0]  state;
  logic        feedback;

  assign covered = {word0, word1[15:5]};

  always_comb begin
    state = 5'h1F;
    for (int i = 26; i >= 0; i--) begin
      feedback = state[4] ^ covered[i];
      state = {state[3:0], 1'b0};
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
  end

  assign check_ok = (state == word1[4:0]);

endmodule
