module hp_input
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_port,
  input  logic                      scan_en,
  input  logic                      even_cycle,

  input  logic                      hin_valid,
  output logic                      hin_ready,
  input  logic                      hin_last,
  input  logic [BEAT_BITS-1:0]      hin_data,
  input  logic [DESC_BITS-1:0]      hin_desc,

  input  logic                      bank_ready,
  input  logic                      sweep_due,
  input  logic                      credit_return,
  output logic                      banks_ready,

  output logic [BEAT_BITS-1:0]      beat0,
  output logic [BEAT_BITS-1:0]      beat1,
  output logic                      desc_config,
  output logic [15:0]               desc_length,
  output logic [31:0]               desc_handle,

  output logic                      beat0_write,
  output logic [DELAY_ROW_BITS-1:0] beat0_row,
  output logic                      beat1_write,
  output logic [DELAY_ROW_BITS-1:0] beat1_row
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // the bank lowers sweep_due only after its refill in the update slot that follows the empty
  // header slot, about 25 cycles later, so sweep_due is ignored for 32 cycles
  localparam int SWEEP_IGNORE = 32;
  localparam int SWEEP_BITS = $clog2(SWEEP_IGNORE + 1);

  logic                      ready_q;
  logic                      waiting_q;
  logic [CREDIT_BITS-1:0]    credits_used_q;
  logic [SWEEP_BITS-1:0]     sweep_ignore_q;
  logic                      bank_ready_q;
  logic                      sweep_due_q;
  logic [DELAY_ROW_BITS-1:0] sequence_q;
  logic                      beat0_write_q;
  logic                      beat1_write_q;

  logic                      take;
  logic                      take0;
  logic                      take1;
  logic                      start;
  logic                      waiting_next;
  logic [CREDIT_BITS-1:0]    credits_used_next;
  logic                      credit_free;
  logic                      sweep_take;
  logic                      ready_next;
  logic                      load0;
  logic                      load1;
  logic                      beat0_clk;
  logic                      beat1_clk;

  // port samples
  always_ff @(posedge clk) begin
    bank_ready_q <= bank_ready;
    sweep_due_q <= sweep_due;
  end

  assign banks_ready = bank_ready_q;

  // handshake
  assign hin_ready = ready_q & ~rst_port;
  assign take = hin_valid & hin_ready;
  assign take0 = take & ~waiting_q;
  assign take1 = take & waiting_q;
  assign start = take0 & ~hin_last;

  assign waiting_next = (waiting_q | start) & ~take1;

  always_comb begin
    credits_used_next = credits_used_q;
    if (start)
      credits_used_next = credits_used_next + 1'b1;
    if (credit_return)
      credits_used_next = credits_used_next - 1'b1;
  end

  assign credit_free = credits_used_next < CREDIT_BITS'(CREDITS);

  // sweep slot
  assign sweep_take = ~even_cycle & ~waiting_next & sweep_due_q & (sweep_ignore_q == '0);

  // ready for beat 0 is decided in odd cycles, ready for beat 1 in even cycles
  assign ready_next = even_cycle ? waiting_next : ~waiting_next & credit_free & bank_ready_q & ~sweep_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      waiting_q <= 1'b0;
      credits_used_q <= '0;
      sweep_ignore_q <= '0;
      sequence_q <= '0;
      beat0_write_q <= 1'b0;
      beat1_write_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      waiting_q <= waiting_next;
      credits_used_q <= credits_used_next;
      if (sweep_take)
        sweep_ignore_q <= SWEEP_BITS'(SWEEP_IGNORE);
      else if (sweep_ignore_q != '0)
        sweep_ignore_q <= sweep_ignore_q - 1'b1;
      if (take1)
        sequence_q <= sequence_q + 1'b1;
      beat0_write_q <= start;
      beat1_write_q <= take1;
    end
  end

  // beat registers
  // The gates open whenever the port is ready for that beat, valid or not,
  // because hin_valid arrives too late in the cycle for a clock gate's
  // enable. A beat is only read after its write strobe, which still takes
  // hin_valid.
  assign load0 = hin_ready & ~waiting_q;
  assign load1 = hin_ready & waiting_q;

  upf_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= hin_data;
    desc_config <= hin_desc[IDESC_CONFIG];
    desc_length <= hin_desc[IDESC_LEN_HI:IDESC_LEN_LO];
    desc_handle <= hin_desc[IDESC_HANDLE_HI:0];
  end

  upf_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1 <= hin_data;
    beat1_row <= sequence_q;
  end

  // delay memory writes
  assign beat0_write = beat0_write_q;
  assign beat0_row = sequence_q;
  assign beat1_write = beat1_write_q;

endmodule
