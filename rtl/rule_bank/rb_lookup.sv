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

  // answer, loaded into the bank output register
  output logic                  rsp_valid,
  output logic [1:0]            rsp_src,
  output logic                  rsp_hit,
  output logic [SLOT_BITS-1:0]  rsp_slot,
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
  localparam int KEY_BITS = TAG_BITS + VALUE_BITS;

  // age_valid[k] marks a request that entered the input register k cycles ago
  logic [3:1] age_valid;

  always_ff @(posedge clk) begin
    if (rst)
      age_valid <= '0;
    else
      age_valid <= {age_valid[2:1], req_start};
  end

  // key and request, held across the reads of both rows
  logic                 s1_lookup;
  logic [2:0]           s1_target;
  logic [1:0]           s1_src;
  logic [KEY_BITS-1:0]  s1_key;

  logic clk_s1;

  upf_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (req_start),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_lookup <= req_lookup;
    s1_target <= req_target;
    s1_src <= req_src;
    s1_key <= req_data[KEY_BITS-1:0];
  end

  // first row, straight from the input register
  logic                first_lookup;
  logic                first_config;
  logic [ROW_BITS-1:0] first_addr;
  logic                second_read;
  logic [ROW_BITS-1:0] second_addr;

  assign first_lookup = req_start && req_lookup;
  assign first_config = req_start && !req_lookup;
  assign first_addr = sweep_start ? sweep_row : req_addr;

  // second row of a lookup, the cycle after the first
  if (BUCKET_ROWS > 1) begin : g_second_row
    logic [BUCKET_BITS-1:0] s1_bucket;

    always_ff @(posedge clk_s1) begin
      s1_bucket <= req_addr[ROW_BITS-1 -: BUCKET_BITS];
    end

    assign second_read = age_valid[1] && s1_lookup;
    assign second_addr = {s1_bucket, 1'b1};
  end
  else begin : g_one_row
    assign second_read = 1'b0;
    assign second_addr = '0;
  end

  // memory access
  logic read_keys;
  logic read_actions;

  assign read_keys = first_lookup || second_read;
  assign read_actions = read_keys || sweep_start;

  assign mem_addr = second_read ? second_addr : first_addr;
  assign mem_wdata = req_data;

  assign k0_ce = read_keys || first_config && req_target == TGT_K0;
  assign k1_ce = read_keys || first_config && req_target == TGT_K1;
  assign t_ce = read_keys || first_config && req_target == TGT_T;
  assign a0_ce = read_actions || first_config && req_target == TGT_A0;
  assign a1_ce = read_actions || first_config && req_target == TGT_A1;
  assign k0_we = first_config && req_write && req_target == TGT_K0;
  assign k1_we = first_config && req_write && req_target == TGT_K1;
  assign t_we = first_config && req_write && req_target == TGT_T;
  assign a0_we = first_config && req_write && req_target == TGT_A0;
  assign a1_we = first_config && req_write && req_target == TGT_A1;

  // compare both halves of the row that arrives, first row in age 1 and second in age 2
  logic [TAG_BITS-1:0]   key_tag;
  logic [VALUE_BITS-1:0] key_value;
  logic [HALVES-1:0]     half_match;
  logic [WORD_BITS-1:0]  first_word;

  assign key_tag = s1_key[VALUE_BITS +: TAG_BITS];
  assign key_value = s1_key[0 +: VALUE_BITS];

  rb_key_match u_match0 (
    .key_tag   (key_tag),
    .key_value (key_value),
    .key_word  (k0_rdata),
    .tag_half  (t_rdata[0 +: HALF_BITS]),
    .match     (half_match[0])
  );

  rb_key_match u_match1 (
    .key_tag   (key_tag),
    .key_value (key_value),
    .key_word  (k1_rdata),
    .tag_half  (t_rdata[HALF_BITS +: HALF_BITS]),
    .match     (half_match[1])
  );

  // a configuration read returns its word in the place of slot 0's action
  always_comb begin
    case (s1_target)
      TGT_K0:  first_word = k0_rdata;
      TGT_K1:  first_word = k1_rdata;
      TGT_T:   first_word = t_rdata;
      TGT_A1:  first_word = a1_rdata;
      default: first_word = a0_rdata;
    endcase
    if (s1_lookup)
      first_word = a0_rdata;
  end

  // per slot results, each row held until the select
  logic [SLOTS-1:0]                slot_match;
  logic [SLOTS-1:0][PREC_BITS-1:0] slot_prec;
  logic [SLOTS-1:0][WORD_BITS-1:0] slot_word;
  logic                            s2_lookup;
  logic [1:0]                      s2_src;

  for (genvar r = 0; r < BUCKET_ROWS; r++) begin : g_row
    logic                             load;
    logic                             clk_row;
    logic [HALVES-1:0]                match_q;
    logic [HALVES-1:0][PREC_BITS-1:0] prec_q;
    logic [HALVES-1:0][WORD_BITS-1:0] word_q;

    if (r == 0) begin : g_first
      assign load = age_valid[1];
    end
    else begin : g_next
      assign load = age_valid[r+1] && s1_lookup;
    end

    upf_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row) begin
      match_q <= half_match;
      prec_q[0] <= t_rdata[T_PREC_LO +: PREC_BITS];
      prec_q[1] <= t_rdata[HALF_BITS+T_PREC_LO +: PREC_BITS];
      word_q[0] <= r == 0 ? first_word : a0_rdata;
      word_q[1] <= a1_rdata;
    end

    assign slot_match[HALVES*r +: HALVES] = match_q;
    assign slot_prec[HALVES*r +: HALVES] = prec_q;
    assign slot_word[HALVES*r +: HALVES] = word_q;

    if (r == 0) begin : g_control
      always_ff @(posedge clk_row) begin
        s2_lookup <= s1_lookup;
        s2_src <= s1_src;
      end
    end
  end

  // lowest precedence wins, ties to the lower slot
  logic [SLOTS-1:0]            hit;
  logic [SLOTS-1:0][SLOTS-1:0] lower_first;
  logic [SLOTS-1:0]            win;
  logic [SLOTS-1:0]            pick;

  assign hit = s2_lookup ? slot_match : '0;

  // lower_first[i][j], for j below i, is set when slot j beats slot i
  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      for (int j = 0; j < SLOTS; j++)
        lower_first[i][j] = j < i && slot_prec[j] <= slot_prec[i];

    for (int i = 0; i < SLOTS; i++) begin
      win[i] = hit[i];
      for (int j = 0; j < i; j++)
        if (hit[j] && lower_first[i][j])
          win[i] = 1'b0;
      for (int j = i + 1; j < SLOTS; j++)
        if (hit[j] && !lower_first[j][i])
          win[i] = 1'b0;
    end
  end

  assign pick = s2_lookup ? win : SLOTS'(1);

  always_comb begin
    rsp_slot = '0;
    rsp_prec = '0;
    rsp_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      rsp_slot = rsp_slot | (win[i] ? SLOT_BITS'(i) : '0);
      rsp_prec = rsp_prec | ({PREC_BITS{win[i]}} & slot_prec[i]);
      rsp_data = rsp_data | ({WORD_BITS{pick[i]}} & slot_word[i]);
    end
  end

  assign rsp_valid = age_valid[3];
  assign rsp_src = s2_src;
  assign rsp_hit = hit != '0;

endmodule
