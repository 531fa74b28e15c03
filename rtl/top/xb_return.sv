module xb_return
  import upf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // bank output registers
  input  logic [BANKS-1:0]                     bank_valid,
  input  logic [BANKS-1:0][1:0]                bank_src,
  input  logic [BANKS-1:0]                     bank_hit,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]      bank_slot,
  input  logic [BANKS-1:0][PREC_BITS-1:0]      bank_prec,
  input  logic [BANKS-1:0][1:0]                bank_color,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      bank_data,

  // candidate a and configuration answers
  output logic                                 rsp_a_valid,
  output logic                                 rsp_a_hit,
  output logic [SLOT_BITS-1:0]                 rsp_a_slot,
  output logic [PREC_BITS-1:0]                 rsp_a_prec,
  output logic [WORD_BITS-1:0]                 rsp_a_data,

  // candidate b
  output logic                                 rsp_b_valid,
  output logic                                 rsp_b_hit,
  output logic [SLOT_BITS-1:0]                 rsp_b_slot,
  output logic [PREC_BITS-1:0]                 rsp_b_prec,
  output logic [WORD_BITS-1:0]                 rsp_b_data,

  // update colour
  output logic                                 rsp_u_valid,
  output logic [1:0]                           rsp_u_color
);

  logic [BANKS-1:0] to_a;
  logic [BANKS-1:0] to_b;
  logic [BANKS-1:0] to_u;

  logic a_hit;
  logic [SLOT_BITS-1:0] a_slot;
  logic [PREC_BITS-1:0] a_prec;
  logic [WORD_BITS-1:0] a_data;
  logic b_hit;
  logic [SLOT_BITS-1:0] b_slot;
  logic [PREC_BITS-1:0] b_prec;
  logic [WORD_BITS-1:0] b_data;
  logic [1:0] u_color;

  logic a_clk;
  logic b_clk;

  // route by source
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      to_a[bank] = bank_valid[bank] && (bank_src[bank] == SRC_A || bank_src[bank] == SRC_CONFIG);
      to_b[bank] = bank_valid[bank] && bank_src[bank] == SRC_B;
      to_u[bank] = bank_valid[bank] && bank_src[bank] == SRC_UPDATE;
    end
  end

  // at most one bank answers on a path, so the mux is an and-or
  always_comb begin
    a_hit = 1'b0;
    a_slot = '0;
    a_prec = '0;
    a_data = '0;
    b_hit = 1'b0;
    b_slot = '0;
    b_prec = '0;
    b_data = '0;
    u_color = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      a_hit = a_hit | (to_a[bank] & bank_hit[bank]);
      a_slot = a_slot | ({SLOT_BITS{to_a[bank]}} & bank_slot[bank]);
      a_prec = a_prec | ({PREC_BITS{to_a[bank]}} & bank_prec[bank]);
      a_data = a_data | ({WORD_BITS{to_a[bank]}} & bank_data[bank]);
      b_hit = b_hit | (to_b[bank] & bank_hit[bank]);
      b_slot = b_slot | ({SLOT_BITS{to_b[bank]}} & bank_slot[bank]);
      b_prec = b_prec | ({PREC_BITS{to_b[bank]}} & bank_prec[bank]);
      b_data = b_data | ({WORD_BITS{to_b[bank]}} & bank_data[bank]);
      u_color = u_color | ({2{to_u[bank]}} & bank_color[bank]);
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_a_valid <= 1'b0;
      rsp_b_valid <= 1'b0;
      rsp_u_valid <= 1'b0;
    end
    else begin
      rsp_a_valid <= |to_a;
      rsp_b_valid <= |to_b;
      rsp_u_valid <= |to_u;
    end
  end

  always_ff @(posedge clk) begin
    rsp_u_color <= u_color;
  end

  upf_clock_gate u_clock_gate_a (
    .clk         (clk),
    .enable      (|to_a),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    rsp_a_hit <= a_hit;
    rsp_a_slot <= a_slot;
    rsp_a_prec <= a_prec;
    rsp_a_data <= a_data;
  end

  upf_clock_gate u_clock_gate_b (
    .clk         (clk),
    .enable      (|to_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    rsp_b_hit <= b_hit;
    rsp_b_slot <= b_slot;
    rsp_b_prec <= b_prec;
    rsp_b_data <= b_data;
  end

endmodule
