module rb_sweep
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int BURST_BITS = A_CBS_HI - A_CBS_LO + 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       even,
  input  logic                       ready,
  input  logic [4:0]                 sweep_limit,

  // free slots
  input  logic                       lookup_busy,
  input  logic                       update_busy,

  // action read
  output logic                       read_start,
  input  logic [WORD_BITS-1:0]       a0_word,
  input  logic [WORD_BITS-1:0]       a1_word,

  // refill step
  output logic                       step_start,
  output logic [ROW_BITS-1:0]        row,
  output logic [1:0]                 meter,
  output logic [1:0][RATE_BITS-1:0]  cir,
  output logic [1:0][RATE_BITS-1:0]  pir,
  output logic [1:0][BURST_BITS-1:0] cbs,
  output logic [1:0][BURST_BITS-1:0] pbs,
  input  logic                       step_done,

  output logic                       sweep_due
);

  localparam int LEAST_LIMIT = 4;
  localparam int MOST_LIMIT = 19;
  localparam int COUNT_BITS = MOST_LIMIT + 1;

  // the rates arrive the cycle after the read, in the update slot
  logic capture;
  logic held;

  assign read_start = even && ready && !lookup_busy && !held;
  assign step_start = !even && ready && !update_busy && held;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      held <= 1'b0;
      row <= '0;
    end
    else begin
      capture <= read_start;

      if (capture)
        held <= 1'b1;
      else if (step_start)
        held <= 1'b0;

      if (step_start)
        row <= row + ROW_BITS'(1);
    end
  end

  // rates of both halves, held until the refill step starts
  logic clk_held;

  upf_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    meter[0] <= a0_word[A_METER_EN];
    meter[1] <= a1_word[A_METER_EN];
    cir[0] <= a0_word[A_CIR_HI:A_CIR_LO];
    cir[1] <= a1_word[A_CIR_HI:A_CIR_LO];
    pir[0] <= a0_word[A_PIR_HI:A_PIR_LO];
    pir[1] <= a1_word[A_PIR_HI:A_PIR_LO];
    cbs[0] <= a0_word[A_CBS_HI:A_CBS_LO];
    cbs[1] <= a1_word[A_CBS_HI:A_CBS_LO];
    pbs[0] <= a0_word[A_PBS_HI:A_PBS_LO];
    pbs[1] <= a1_word[A_PBS_HI:A_PBS_LO];
  end

  // header slots since the last completed step
  logic [COUNT_BITS-1:0] slots;
  logic [COUNT_BITS-1:0] limit_mask;
  logic                  reached;

  always_comb begin
    for (int i = 0; i < COUNT_BITS; i++)
      limit_mask[i] = (i >= int'(sweep_limit) || i == MOST_LIMIT) && i >= LEAST_LIMIT;
  end

  assign reached = (slots & limit_mask) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots <= '0;
      sweep_due <= 1'b0;
    end
    else if (step_done) begin
      slots <= '0;
      sweep_due <= 1'b0;
    end
    else begin
      // counting stops one slot after the limit, which keeps the compare out
      // of the increment path
      if (even && !sweep_due)
        slots <= slots + COUNT_BITS'(1);
      if (reached)
        sweep_due <= 1'b1;
    end
  end

endmodule
