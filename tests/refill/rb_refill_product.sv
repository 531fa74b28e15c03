// release 2.1's rb_refill, the product as one multiplication
module rb_refill_product
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int TOKEN_BITS = M_TC_HI - M_TC_LO + 1
) (
  input  logic [RATE_BITS-1:0]  rate,
  input  logic [TOKEN_BITS-1:0] ticks,
  input  logic                  ticks_over,
  output logic [TOKEN_BITS:0]   refill
);

  localparam int INDEX_BITS = $clog2(TOKEN_BITS);
  localparam logic [TOKEN_BITS:0] FULL = {1'b1, {TOKEN_BITS{1'b0}}};

  function automatic logic [INDEX_BITS-1:0] leading_one(input logic [TOKEN_BITS-1:0] value);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < TOKEN_BITS; i++)
      if (value[i])
        index = INDEX_BITS'(i);
    return index;
  endfunction

  // a refill of 2^TOKEN_BITS or more fills every burst, so only the low
  // TOKEN_BITS+1 product bits are built. With leading ones at a and b the
  // product lies in [2^(a+b), 2^(a+b+2)), so it saturates for a+b of
  // TOKEN_BITS or more and is exact in the built bits below that. The top
  // built bit also saturates, which keeps the refill at 2^TOKEN_BITS or less
  // for the token sum.
  logic [TOKEN_BITS:0]   product;
  logic [INDEX_BITS:0]   magnitude;
  logic                  operands;
  logic                  saturated;

  assign product = (TOKEN_BITS+1)'(rate) * (TOKEN_BITS+1)'(ticks);
  assign magnitude = {1'b0, leading_one(TOKEN_BITS'(rate))} + {1'b0, leading_one(ticks)};
  assign operands = rate != '0 && ticks != '0;
  assign saturated = rate != '0 && ticks_over || operands && int'(magnitude) >= TOKEN_BITS || product[TOKEN_BITS];
  assign refill = saturated ? FULL : product;

endmodule
