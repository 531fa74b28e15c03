module refill_pair
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int TOKEN_BITS = M_TC_HI - M_TC_LO + 1,
  parameter int DIGITS = RATE_BITS / 2
) (
  input  logic [RATE_BITS-1:0]  rate,
  input  logic [TOKEN_BITS-1:0] ticks,
  input  logic                  ticks_over,
  output logic [TOKEN_BITS:0]   written,
  output logic [TOKEN_BITS:0]   product,
  output logic [7:0]            rate_width,
  output logic [7:0]            token_width
);

  // widths for the testbench loops
  assign rate_width = 8'(RATE_BITS);
  assign token_width = 8'(TOKEN_BITS);

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  rb_rate_digits u_digits (
    .rate     (rate),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  rb_refill u_written (
    .rate       (rate),
    .one        (one),
    .two        (two),
    .negative   (negative),
    .ticks      (ticks),
    .ticks_over (ticks_over),
    .refill     (written)
  );

  rb_refill_product u_product (
    .rate       (rate),
    .ticks      (ticks),
    .ticks_over (ticks_over),
    .refill     (product)
  );

endmodule
