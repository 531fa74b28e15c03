module hp_result
  import upf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        even_cycle,

  // resolved record, s+9 and s+10
  input  logic        res_valid,
  input  logic        res_hit,
  input  logic [2:0]  res_reason,
  input  logic        res_mismatch,
  input  logic [1:0]  res_op,
  input  logic        res_meter,
  input  logic        res_drop_red,
  input  logic        res_mark,
  input  logic [5:0]  res_dscp_green,
  input  logic [5:0]  res_dscp_excess,
  input  logic        res_word_pending,
  input  logic        res_refused,
  input  logic        res_read,
  input  logic [7:0]  res_tos,
  input  logic [15:0] res_checksum,
  input  logic [31:0] res_source,
  input  logic [31:0] res_peer,
  input  logic [15:0] res_outer_length,

  // counter and meter answer in response register A, s+17
  input  logic        answer_valid,

  // colour, raw from the port
  input  logic        rsp_u_valid,
  input  logic [1:0]  rsp_u_color,

  // outcome, written to the result queue at s+18
  output logic        result_we,
  output logic [2:0]  result_reason,
  output logic [1:0]  result_colour,
  output logic        result_decap,
  output logic        result_encap,
  output logic        result_marked,
  output logic [7:0]  result_tos,
  output logic [15:0] result_checksum,
  output logic [15:0] result_outer_checksum,
  output logic        result_refused,
  output logic        result_read,

  output logic        word_we,
  output logic        done
);

  localparam logic [7:0]  VERSION_IHL = 8'h45;
  localparam logic [15:0] TTL_PROTOCOL = 16'h4011;

  typedef struct packed {
    logic        hit;
    logic [2:0]  reason;
    logic        mismatch;
    logic [1:0]  op;
    logic        meter;
    logic        drop_red;
    logic        mark;
    logic [5:0]  dscp_green;
    logic [5:0]  dscp_excess;
    logic        word_pending;
    logic        refused;
    logic        read;
    logic [7:0]  tos;
    logic [15:0] partial;
    logic [15:0] outer_partial;
  } result_stage_t;

  function automatic logic [15:0] fold(input logic [16:0] sum);
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic logic [18:0] row_sum(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [18:0] row_carry(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    return {a[17:0] & b[17:0] | a[17:0] & c[17:0] | b[17:0] & c[17:0], 1'b0};
  endfunction

  // outer header sum without its first word, s+9. The first carry-save
  // levels are written out so that synthesis keeps them. As one sum it moved
  // the constant into its own tree, which the equivalence proof could not
  // follow at bits 14 and 16.
  logic [18:0] outer_rows [6];
  logic [18:0] outer_level1 [4];
  logic [18:0] outer_level2 [3];
  logic [18:0] outer_sum;

  assign outer_rows[0] = 19'(res_outer_length);
  assign outer_rows[1] = 19'(res_source[31:16]);
  assign outer_rows[2] = 19'(res_source[15:0]);
  assign outer_rows[3] = 19'(res_peer[31:16]);
  assign outer_rows[4] = 19'(res_peer[15:0]);
  assign outer_rows[5] = 19'(TTL_PROTOCOL);

  assign outer_level1[0] = row_sum(outer_rows[0], outer_rows[1], outer_rows[2]);
  assign outer_level1[1] = row_carry(outer_rows[0], outer_rows[1], outer_rows[2]);
  assign outer_level1[2] = row_sum(outer_rows[3], outer_rows[4], outer_rows[5]);
  assign outer_level1[3] = row_carry(outer_rows[3], outer_rows[4], outer_rows[5]);

  assign outer_level2[0] = row_sum(outer_level1[0], outer_level1[1], outer_level1[2]);
  assign outer_level2[1] = row_carry(outer_level1[0], outer_level1[1], outer_level1[2]);
  assign outer_level2[2] = outer_level1[3];

  always_ff @(posedge clk) begin
    if (!even_cycle && res_valid)
      outer_sum <= outer_level2[0] + outer_level2[1] + outer_level2[2];
  end

  // partial sums, s+10
  result_stage_t result_in;
  logic [16:0]   outer_fold;

  assign outer_fold = {1'b0, outer_sum[15:0]} + 17'(outer_sum[18:16]);

  assign result_in.hit = res_hit;
  assign result_in.reason = res_reason;
  assign result_in.mismatch = res_mismatch;
  assign result_in.op = res_op;
  assign result_in.meter = res_meter;
  assign result_in.drop_red = res_drop_red;
  assign result_in.mark = res_mark;
  assign result_in.dscp_green = res_dscp_green;
  assign result_in.dscp_excess = res_dscp_excess;
  assign result_in.word_pending = res_word_pending;
  assign result_in.refused = res_refused;
  assign result_in.read = res_read;
  assign result_in.tos = res_tos;
  assign result_in.partial = fold(17'(~res_checksum) + 17'(~{VERSION_IHL, res_tos}));
  assign result_in.outer_partial = fold(outer_fold);

  // stage k holds a record in s+2k+11 and s+2k+12
  logic [3:0]    result_valid;
  result_stage_t result_q [4];

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= '0;
    else if (even_cycle)
      result_valid <= {result_valid[2:0], res_valid};
  end

  for (genvar k = 0; k < 4; k++) begin : g_result
    result_stage_t result_d;
    result_stage_t result_r;
    logic          result_fill;
    logic          result_clk;

    if (k == 0) begin : g_first
      assign result_d = result_in;
      assign result_fill = res_valid;
    end
    else begin : g_next
      assign result_d = result_q[k-1];
      assign result_fill = result_valid[k-1];
    end

    upf_clock_gate u_gate (
      .clk         (clk),
      .enable      (even_cycle & result_fill),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk)
      result_r <= result_d;

    assign result_q[k] = result_r;
  end

  // colour register, s+17
  logic [1:0] colour_q;

  always_ff @(posedge clk) begin
    if (rsp_u_valid)
      colour_q <= rsp_u_color;
  end

  // outcome, s+17
  result_stage_t last;
  logic          decide;
  logic [1:0]    colour;
  logic [2:0]    reason;
  logic          edited;
  logic [1:0]    outcome_colour;
  logic [2:0]    outcome_reason;
  logic          outcome_decap;
  logic          outcome_encap;
  logic          outcome_marked;
  logic [7:0]    outcome_tos;

  assign last = result_q[3];
  assign decide = ~even_cycle & result_valid[3];
  assign colour = !last.hit ? COLOR_NONE : !last.meter ? COLOR_GREEN : colour_q;

  always_comb begin
    if (!last.hit)
      reason = last.reason;
    else if (last.op == OP_DROP)
      reason = REASON_ACTION_DROP;
    else if (colour == COLOR_RED && last.drop_red)
      reason = REASON_RED_DROP;
    else if (last.mismatch)
      reason = REASON_MISMATCH;
    else
      reason = REASON_FORWARD;
  end

  assign edited = last.hit & reason == REASON_FORWARD;

  always_ff @(posedge clk) begin
    if (decide) begin
      outcome_colour <= colour;
      outcome_reason <= reason;
      outcome_decap <= edited & last.op == OP_DECAP;
      outcome_encap <= edited & last.op == OP_ENCAP;
      outcome_marked <= edited & last.mark;
      if (edited && last.mark)
        outcome_tos <= {colour == COLOR_GREEN ? last.dscp_green : last.dscp_excess, last.tos[1:0]};
      else
        outcome_tos <= last.tos;
    end
  end

  // checksums and result write, s+18
  logic [15:0] tos_word;

  assign tos_word = {VERSION_IHL, outcome_tos};

  assign result_we = even_cycle & result_valid[3];
  assign result_reason = outcome_reason;
  assign result_colour = outcome_colour;
  assign result_decap = outcome_decap;
  assign result_encap = outcome_encap;
  assign result_marked = outcome_marked;
  assign result_tos = outcome_tos;
  assign result_checksum = ~fold(17'(last.partial) + 17'(tos_word));
  assign result_outer_checksum = ~fold(17'(last.outer_partial) + 17'(tos_word));
  assign result_refused = last.refused;
  assign result_read = last.read;

  assign word_we = ~even_cycle & result_valid[3] & last.word_pending & answer_valid;

  // an entry becomes visible at s+20, so its first delay read is at s+21 and beat 0 leaves at s+24
  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= result_we;
  end

endmodule
