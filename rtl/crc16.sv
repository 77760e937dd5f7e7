// CRC-16/CCITT-FALSE update over one 32-bit word, most significant bit first.
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [15:0] state;
  logic        feedback;

  always_comb begin
    state = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
    crc_out = state;
  end

endmodule
