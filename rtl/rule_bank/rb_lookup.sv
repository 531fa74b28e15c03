module rb_lookup
  import upf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // request at the input register
  input  logic                  req_start,
  input  logic                  req_lookup,
  input  logic                  req_write,
  input  logic [2:0]            req_target,
  input  logic [1:0]            req_src,
  input  logic [ROW_BITS-1:0]   req_addr,
  input  logic [WORD_BITS-1:0]  req_data,

  // action read for the sweep
  input  logic                  sweep_start,
  input  logic [ROW_BITS-1:0]   sweep_row,
  output logic                  sweep_capture,

  // answer, loaded into the bank output register
  output logic                  rsp_valid,
  output logic [1:0]            rsp_src,
  output logic                  rsp_hit,
  output logic                  rsp_slot,
  output logic [PREC_BITS-1:0]  rsp_prec,
  output logic [WORD_BITS-1:0]  rsp_data,

  // key, tag and action memories
  output logic [ROW_BITS-1:0]   mem_addr,
  output logic [WORD_BITS-1:0]  mem_wdata,
  output logic                  k0_ce,
  output logic                  k1_ce,
  output logic                  t_ce,
  output logic                  a0_ce,
  output logic                  a1_ce,
  output logic                  k0_we,
  output logic                  k1_we,
  output logic                  t_we,
  output logic                  a0_we,
  output logic                  a1_we,
  input  logic [WORD_BITS-1:0]  k0_rdata,
  input  logic [WORD_BITS-1:0]  k1_rdata,
  input  logic [WORD_BITS-1:0]  t_rdata,
  input  logic [WORD_BITS-1:0]  a0_rdata,
  input  logic [WORD_BITS-1:0]  a1_rdata
);

  localparam int HALF_BITS = WORD_BITS / 2;

  // requests enter in even cycles only, so the address stage holds the
  // request for two cycles, across the memory access and the compare
  logic [3:1] age_valid;
  logic       start;

  assign start = req_start || sweep_start;

  always_ff @(posedge clk) begin
    if (rst)
      age_valid <= '0;
    else
      age_valid <= {age_valid[2:1], start};
  end

  logic                 s1_lookup;
  logic                 s1_write;
  logic                 s1_sweep;
  logic [2:0]           s1_target;
  logic [1:0]           s1_src;
  logic [ROW_BITS-1:0]  s1_addr;
  logic [WORD_BITS-1:0] s1_data;

  logic clk_s1;

  upf_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_lookup <= req_lookup && !sweep_start;
    s1_write <= req_write && !sweep_start;
    s1_sweep <= sweep_start;
    s1_target <= req_target;
    s1_src <= req_src;
    s1_addr <= sweep_start ? sweep_row : req_addr;
    s1_data <= req_data;
  end

  // memory access
  logic access;
  logic config_access;

  assign access = age_valid[1];
  assign config_access = access && !s1_lookup && !s1_sweep;
  assign mem_addr = s1_addr;
  assign mem_wdata = s1_data;

  assign k0_ce = access && s1_lookup || config_access && s1_target == TGT_K0;
  assign k1_ce = access && s1_lookup || config_access && s1_target == TGT_K1;
  assign t_ce = access && s1_lookup || config_access && s1_target == TGT_T;
  assign a0_ce = access && (s1_lookup || s1_sweep) || config_access && s1_target == TGT_A0;
  assign a1_ce = access && (s1_lookup || s1_sweep) || config_access && s1_target == TGT_A1;
  assign k0_we = config_access && s1_write && s1_target == TGT_K0;
  assign k1_we = config_access && s1_write && s1_target == TGT_K1;
  assign t_we = config_access && s1_write && s1_target == TGT_T;
  assign a0_we = config_access && s1_write && s1_target == TGT_A0;
  assign a1_we = config_access && s1_write && s1_target == TGT_A1;

  // compare
  logic [TAG_BITS-1:0]   key_tag;
  logic [VALUE_BITS-1:0] key_value;
  logic [1:0]            match;
  logic [WORD_BITS-1:0]  word;

  assign key_tag = s1_data[VALUE_BITS +: TAG_BITS];
  assign key_value = s1_data[0 +: VALUE_BITS];

  rb_key_match u_match0 (
    .key_tag   (key_tag),
    .key_value (key_value),
    .key_word  (k0_rdata),
    .tag_half  (t_rdata[0 +: HALF_BITS]),
    .match     (match[0])
  );

  rb_key_match u_match1 (
    .key_tag   (key_tag),
    .key_value (key_value),
    .key_word  (k1_rdata),
    .tag_half  (t_rdata[HALF_BITS +: HALF_BITS]),
    .match     (match[1])
  );

  always_comb begin
    case (s1_target)
      TGT_K0:  word = k0_rdata;
      TGT_K1:  word = k1_rdata;
      TGT_T:   word = t_rdata;
      TGT_A1:  word = a1_rdata;
      default: word = a0_rdata;
    endcase
    if (s1_lookup)
      word = a0_rdata;
  end

  assign sweep_capture = age_valid[2] && s1_sweep;

  logic                      s2_lookup;
  logic                      s2_respond;
  logic [1:0]                s2_src;
  logic [1:0]                s2_match;
  logic [1:0][PREC_BITS-1:0] s2_prec;
  logic [WORD_BITS-1:0]      s2_word0;
  logic [WORD_BITS-1:0]      s2_word1;

  logic clk_s2;

  upf_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (age_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    s2_lookup <= s1_lookup;
    s2_respond <= !s1_sweep;
    s2_src <= s1_src;
    s2_match <= match;
    s2_prec[0] <= t_rdata[T_PREC_LO +: PREC_BITS];
    s2_prec[1] <= t_rdata[HALF_BITS+T_PREC_LO +: PREC_BITS];
    s2_word0 <= word;
    s2_word1 <= a1_rdata;
  end

  // lowest precedence wins, ties to slot 0
  logic win1;

  assign win1 = s2_lookup && s2_match[1] && (!s2_match[0] || s2_prec[1] < s2_prec[0]);

  assign rsp_valid = age_valid[3] && s2_respond;
  assign rsp_src = s2_src;
  assign rsp_hit = s2_match != '0;
  assign rsp_slot = win1;
  assign rsp_prec = win1 ? s2_prec[1] : s2_prec[0];
  assign rsp_data = win1 ? s2_word1 : s2_word0;

endmodule
