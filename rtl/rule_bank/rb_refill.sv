module rb_refill
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int TOKEN_BITS = M_TC_HI - M_TC_LO + 1,
  parameter int DIGITS = RATE_BITS / 2
) (
  input  logic [RATE_BITS-1:0]  rate,
  input  logic [DIGITS-1:0]     one,
  input  logic [DIGITS-1:0]     two,
  input  logic [DIGITS-1:0]     negative,
  input  logic [TOKEN_BITS-1:0] ticks,
  input  logic                  ticks_over,
  output logic [TOKEN_BITS:0]   refill
);

  localparam int INDEX_BITS = $clog2(TOKEN_BITS);
  localparam int WIDTH = TOKEN_BITS + 1;
  localparam logic [TOKEN_BITS:0] FULL = {1'b1, {TOKEN_BITS{1'b0}}};

  function automatic logic [INDEX_BITS-1:0] leading_one(input logic [TOKEN_BITS-1:0] value);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < TOKEN_BITS; i++)
      if (value[i])
        index = INDEX_BITS'(i);
    return index;
  endfunction

  function automatic logic [WIDTH-1:0] row_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] row_carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    return {a[WIDTH-2:0] & b[WIDTH-2:0] | a[WIDTH-2:0] & c[WIDTH-2:0] | b[WIDTH-2:0] & c[WIDTH-2:0], 1'b0};
  endfunction

  // product rows, one per radix-4 digit of the rate and the rate's top bit
  // on its own. A negative digit takes the inverted multiple, and the one
  // that it lacks goes into the top row, whose bits below RATE_BITS are free.
  // The rows and the carry-save levels are written out so that synthesis
  // keeps them and the equivalence proof can pair its nodes with the RTL.
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] rows [DIGITS+1];

  assign single = WIDTH'(ticks);
  assign double = WIDTH'({ticks, 1'b0});

  always_comb begin
    rows[DIGITS] = rate[RATE_BITS-1] ? WIDTH'({ticks, RATE_BITS'(0)}) : '0;
    for (int k = 0; k < DIGITS; k++) begin
      rows[k] = (({WIDTH{one[k]}} & single | {WIDTH{two[k]}} & double) ^ {WIDTH{negative[k]}}) << 2*k;
      rows[DIGITS][2*k] = negative[k];
    end
  end

  // carry-save levels, seven rows down to three
  logic [WIDTH-1:0] level1 [5];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];

  assign level1[0] = row_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = row_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = row_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = row_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = rows[6];

  assign level2[0] = row_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = row_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];
  assign level2[3] = level1[4];

  assign level3[0] = row_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = row_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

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

  assign product = level3[0] + level3[1] + level3[2];
  assign magnitude = {1'b0, leading_one(TOKEN_BITS'(rate))} + {1'b0, leading_one(ticks)};
  assign operands = rate != '0 && ticks != '0;
  assign saturated = rate != '0 && ticks_over || operands && int'(magnitude) >= TOKEN_BITS || product[TOKEN_BITS];
  assign refill = saturated ? FULL : product;

endmodule
