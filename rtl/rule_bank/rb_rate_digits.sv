module rb_rate_digits
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int DIGITS = RATE_BITS / 2
) (
  input  logic [RATE_BITS-1:0] rate,
  output logic [DIGITS-1:0]    one,
  output logic [DIGITS-1:0]    two,
  output logic [DIGITS-1:0]    negative
);

  // radix-4 digits of the rate, as selects of one and two times the ticks
  // and a sign, which is clear for a digit of 0
  logic [RATE_BITS:0] bits;

  assign bits = {rate, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] group;

    assign group = bits[2*k +: 3];
    assign one[k] = group[1] ^ group[0];
    assign two[k] = group == 3'b011 || group == 3'b100;
    assign negative[k] = group[2] && group[1:0] != 2'b11;
  end

endmodule
