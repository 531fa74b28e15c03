module rb_update
  import upf_pkg::*;
#(
  parameter int RATE_BITS = A_CIR_HI - A_CIR_LO + 1,
  parameter int BURST_BITS = A_CBS_HI - A_CBS_LO + 1
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // request at the input register
  input  logic                           req_start,
  input  logic                           req_update,
  input  logic                           req_write,
  input  logic                           req_slot,
  input  logic                           req_meter_word,
  input  logic [1:0]                     req_src,
  input  logic [ROW_BITS-1:0]            req_addr,
  input  logic [UPD_DATA_BITS-1:0]       req_data,
  input  logic [TIME_BITS-1:0]           req_time,

  // sweep step
  input  logic                           sweep_start,
  input  logic [ROW_BITS-1:0]            sweep_row,
  input  logic [1:0]                     sweep_meter,
  input  logic [1:0][RATE_BITS-1:0]      sweep_cir,
  input  logic [1:0][RATE_BITS-1:0]      sweep_pir,
  input  logic [1:0][BURST_BITS-1:0]     sweep_cbs,
  input  logic [1:0][BURST_BITS-1:0]     sweep_pbs,
  output logic                           sweep_done,

  // answer, loaded into the bank output register
  output logic                           rsp_valid,
  output logic [1:0]                     rsp_src,
  output logic [1:0]                     rsp_color,
  output logic [WORD_BITS-1:0]           rsp_data,

  // counter and meter memories
  output logic                           mem_ce,
  output logic                           mem_we,
  output logic [ROW_BITS-1:0]            mem_addr,
  output logic [WORD_BITS-1:0]           c_wdata,
  output logic [WORD_BITS-1:0]           m_wdata,
  input  logic [WORD_BITS-1:0]           c_rdata,
  input  logic [WORD_BITS-1:0]           m_rdata
);

  localparam int HALF_BITS = WORD_BITS / 2;
  localparam int TOKEN_BITS = M_TC_HI - M_TC_LO + 1;
  localparam int LEN_BITS = U_LEN_HI - U_LEN_LO + 1;
  localparam int PKT_BITS = C_PKTS_HI - C_PKTS_LO + 1;
  localparam int BYTE_BITS = C_BYTES_HI - C_BYTES_LO + 1;
  localparam int BURST_SCALE = 6;
  localparam int DIGITS = RATE_BITS / 2;

  function automatic logic [TOKEN_BITS-1:0] burst_bytes(input logic [BURST_BITS-1:0] code);
    if (int'(code) + BURST_SCALE >= TOKEN_BITS)
      return '1;
    return TOKEN_BITS'(1) << (int'(code) + BURST_SCALE);
  endfunction

  // requests enter in odd cycles only, so every stage register holds its
  // operation for two cycles. age_valid[k] marks an operation that started
  // k cycles ago.
  logic [5:1] age_valid;
  logic       start;

  assign start = req_start || sweep_start;

  always_ff @(posedge clk) begin
    if (rst)
      age_valid <= '0;
    else
      age_valid <= {age_valid[4:1], start};
  end

  logic                       s1_update;
  logic                       s1_write;
  logic                       s1_sweep;
  logic                       s1_slot;
  logic                       s1_meter_word;
  logic [1:0]                 s1_src;
  logic [ROW_BITS-1:0]        s1_row;
  logic [TIME_BITS-1:0]       s1_time;
  logic [UPD_DATA_BITS-1:0]   s1_data;
  logic [1:0]                 s1_meter;
  logic [1:0][RATE_BITS-1:0]  s1_cir;
  logic [1:0][RATE_BITS-1:0]  s1_pir;
  logic [1:0][BURST_BITS-1:0] s1_cbs;
  logic [1:0][BURST_BITS-1:0] s1_pbs;
  logic                       s1_near;
  logic                       s1_far;

  logic [WORD_BITS-1:0]       s2_base_c;
  logic [WORD_BITS-1:0]       s2_base_m;
  logic [1:0][TOKEN_BITS-1:0] s2_ticks;
  logic [1:0]                 s2_ticks_over;
  logic [1:0][TIME_BITS-1:0]  s2_last;
  logic [1:0][2:0][DIGITS-1:0] s2_digits_c;
  logic [1:0][2:0][DIGITS-1:0] s2_digits_p;

  logic                       s3_update;
  logic                       s3_write;
  logic                       s3_sweep;
  logic                       s3_slot;
  logic                       s3_meter_word;
  logic [1:0]                 s3_src;
  logic [ROW_BITS-1:0]        s3_row;
  logic [UPD_DATA_BITS-1:0]   s3_data;
  logic [1:0]                 s3_meter;
  logic                       s3_near;
  logic [1:0][TOKEN_BITS:0]   s3_refill_c;
  logic [1:0][TOKEN_BITS:0]   s3_refill_p;
  logic [1:0][BURST_BITS-1:0] s3_cbs;
  logic [1:0][BURST_BITS-1:0] s3_pbs;

  logic [WORD_BITS-1:0]       s4_m;
  logic [1:0]                 s4_take_c;
  logic [1:0]                 s4_take_p;

  logic [WORD_BITS-1:0]       result_c;
  logic [WORD_BITS-1:0]       result_m;
  logic [ROW_BITS-1:0]        result_row;

  // row compare against writes in flight
  logic [ROW_BITS-1:0]        row;
  logic                       near_match;
  logic                       far_match;
  logic [1:0]                 meter;
  logic [1:0][RATE_BITS-1:0]  cir;
  logic [1:0][RATE_BITS-1:0]  pir;
  logic [1:0][BURST_BITS-1:0] cbs;
  logic [1:0][BURST_BITS-1:0] pbs;

  assign row = sweep_start ? sweep_row : req_addr;
  assign near_match = age_valid[2] && s1_row == row;
  assign far_match = age_valid[4] && s3_row == row;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (sweep_start) begin
        meter[s] = sweep_meter[s];
        cir[s] = sweep_cir[s];
        pir[s] = sweep_pir[s];
        cbs[s] = sweep_cbs[s];
        pbs[s] = sweep_pbs[s];
      end
      else begin
        meter[s] = req_update && req_data[U_METER_EN] && req_slot == 1'(s);
        cir[s] = req_data[U_CIR_HI:U_CIR_LO];
        pir[s] = req_data[U_PIR_HI:U_PIR_LO];
        cbs[s] = req_data[U_CBS_HI:U_CBS_LO];
        pbs[s] = req_data[U_PBS_HI:U_PBS_LO];
      end
    end
  end

  logic clk_s1;

  upf_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_update <= req_update && !sweep_start;
    s1_write <= req_write && !sweep_start;
    s1_sweep <= sweep_start;
    s1_slot <= req_slot;
    s1_meter_word <= req_meter_word;
    s1_src <= req_src;
    s1_row <= row;
    s1_time <= req_time;
    s1_data <= req_data;
    s1_meter <= meter;
    s1_cir <= cir;
    s1_pir <= pir;
    s1_cbs <= cbs;
    s1_pbs <= pbs;
    s1_near <= near_match;
    s1_far <= far_match;
  end

  // newest copy of the row, where the result register still holds the
  // operation four cycles ahead because its write lands after this read
  logic [WORD_BITS-1:0]      base_c;
  logic [WORD_BITS-1:0]      base_m;
  logic [1:0][TIME_BITS-1:0] last_in;
  logic [1:0][TIME_BITS-1:0] last_out;
  logic [1:0][TIME_BITS-1:0] ticks;

  assign base_c = s1_far ? result_c : c_rdata;
  assign base_m = s1_far ? result_m : m_rdata;

  // the operation two cycles ahead has not produced its row yet, but its
  // meter times are known, so the tick count is taken from them
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (s1_near)
        last_in[s] = s2_last[s];
      else
        last_in[s] = base_m[s*HALF_BITS+M_LAST_LO +: TIME_BITS];

      ticks[s] = s1_time - last_in[s];

      if (s1_meter[s])
        last_out[s] = s1_time;
      else if (s1_write && s1_meter_word && s1_slot == 1'(s))
        last_out[s] = s1_data[M_LAST_HI:M_LAST_LO];
      else
        last_out[s] = last_in[s];
    end
  end

  logic clk_s2;

  upf_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (age_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    s2_base_c <= base_c;
    s2_base_m <= base_m;
    for (int s = 0; s < 2; s++) begin
      s2_ticks[s] <= ticks[s][TOKEN_BITS-1:0];
      s2_ticks_over[s] <= ticks[s][TIME_BITS-1:TOKEN_BITS] != '0;
    end
    s2_last <= last_out;
  end

  // the rates stand in s1 a cycle before the ticks, so their digits are
  // registered then and the refill product starts from them
  for (genvar s = 0; s < 2; s++) begin : g_digits
    logic [2:0][DIGITS-1:0] digits_c;
    logic [2:0][DIGITS-1:0] digits_p;

    rb_rate_digits u_digits_c (
      .rate     (s1_cir[s]),
      .one      (digits_c[0]),
      .two      (digits_c[1]),
      .negative (digits_c[2])
    );

    rb_rate_digits u_digits_p (
      .rate     (s1_pir[s]),
      .one      (digits_p[0]),
      .two      (digits_p[1]),
      .negative (digits_p[2])
    );

    always_ff @(posedge clk_s2) begin
      s2_digits_c[s] <= digits_c;
      s2_digits_p[s] <= digits_p;
    end
  end

  // refill and burst sizes
  logic [1:0][TOKEN_BITS:0] refill_c;
  logic [1:0][TOKEN_BITS:0] refill_p;

  for (genvar s = 0; s < 2; s++) begin : g_refill
    rb_refill u_refill_c (
      .rate       (s1_cir[s]),
      .one        (s2_digits_c[s][0]),
      .two        (s2_digits_c[s][1]),
      .negative   (s2_digits_c[s][2]),
      .ticks      (s2_ticks[s]),
      .ticks_over (s2_ticks_over[s]),
      .refill     (refill_c[s])
    );

    rb_refill u_refill_p (
      .rate       (s1_pir[s]),
      .one        (s2_digits_p[s][0]),
      .two        (s2_digits_p[s][1]),
      .negative   (s2_digits_p[s][2]),
      .ticks      (s2_ticks[s]),
      .ticks_over (s2_ticks_over[s]),
      .refill     (refill_p[s])
    );
  end

  logic clk_s3;

  upf_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (age_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    s3_update <= s1_update;
    s3_write <= s1_write;
    s3_sweep <= s1_sweep;
    s3_slot <= s1_slot;
    s3_meter_word <= s1_meter_word;
    s3_src <= s1_src;
    s3_row <= s1_row;
    s3_data <= s1_data;
    s3_meter <= s1_meter;
    s3_near <= s1_near;
    s3_refill_c <= refill_c;
    s3_refill_p <= refill_p;
    s3_cbs <= s1_cbs;
    s3_pbs <= s1_pbs;
  end

  // meter loop, refill and colour
  logic [WORD_BITS-1:0]       cur_c;
  logic [WORD_BITS-1:0]       cur_m;
  logic [LEN_BITS-1:0]        length;
  logic [1:0][TOKEN_BITS:0]   sum_c;
  logic [1:0][TOKEN_BITS:0]   sum_p;
  logic [1:0][TOKEN_BITS-1:0] burst_c;
  logic [1:0][TOKEN_BITS-1:0] burst_p;
  logic [1:0][TOKEN_BITS-1:0] fill_c;
  logic [1:0][TOKEN_BITS-1:0] fill_p;
  logic [1:0]                 red;
  logic [1:0]                 yellow;
  logic [WORD_BITS-1:0]       next_c;
  logic [WORD_BITS-1:0]       next_m;
  logic [WORD_BITS-1:0]       final_c;
  logic [1:0]                 count;
  logic [1:0]                 take_c;
  logic [1:0]                 take_p;

  // the operation two cycles ahead on the same row hands over its result
  assign cur_c = s3_near ? result_c : s2_base_c;
  assign cur_m = s3_near ? result_m : s2_base_m;
  assign length = s3_data[U_LEN_HI:U_LEN_LO];

  always_comb begin
    next_c = cur_c;
    next_m = cur_m;
    for (int s = 0; s < 2; s++) begin
      sum_c[s] = {1'b0, cur_m[s*HALF_BITS+M_TC_LO +: TOKEN_BITS]} + s3_refill_c[s];
      sum_p[s] = {1'b0, cur_m[s*HALF_BITS+M_TP_LO +: TOKEN_BITS]} + s3_refill_p[s];
      burst_c[s] = burst_bytes(s3_cbs[s]);
      burst_p[s] = burst_bytes(s3_pbs[s]);
      fill_c[s] = sum_c[s] >= {1'b0, burst_c[s]} ? burst_c[s] : sum_c[s][TOKEN_BITS-1:0];
      fill_p[s] = sum_p[s] >= {1'b0, burst_p[s]} ? burst_p[s] : sum_p[s][TOKEN_BITS-1:0];
      red[s] = fill_p[s] < TOKEN_BITS'(length);
      yellow[s] = fill_c[s] < TOKEN_BITS'(length);

      if (s3_meter[s]) begin
        next_m[s*HALF_BITS+M_TC_LO +: TOKEN_BITS] = fill_c[s];
        next_m[s*HALF_BITS+M_TP_LO +: TOKEN_BITS] = fill_p[s];
        next_m[s*HALF_BITS+M_LAST_LO +: TIME_BITS] = s2_last[s];
      end
      if (s3_write && s3_slot == 1'(s)) begin
        if (s3_meter_word)
          next_m[s*HALF_BITS +: HALF_BITS] = s3_data;
        else
          next_c[s*HALF_BITS +: HALF_BITS] = s3_data;
      end

      // an update never writes, so its counts start from the current word
      count[s] = s3_update && s3_slot == 1'(s);
      final_c[s*HALF_BITS +: HALF_BITS] = next_c[s*HALF_BITS +: HALF_BITS];
      if (count[s]) begin
        final_c[s*HALF_BITS+C_PKTS_LO +: PKT_BITS] = cur_c[s*HALF_BITS+C_PKTS_LO +: PKT_BITS] + PKT_BITS'(1);
        final_c[s*HALF_BITS+C_BYTES_LO +: BYTE_BITS] = cur_c[s*HALF_BITS+C_BYTES_LO +: BYTE_BITS] + BYTE_BITS'(length);
      end

      take_p[s] = s3_update && s3_meter[s] && !red[s];
      take_c[s] = take_p[s] && !yellow[s];
    end
  end

  assign rsp_valid = age_valid[3] && !s3_sweep;
  assign rsp_src = s3_src;
  assign rsp_data = s3_meter_word ? cur_m : cur_c;

  always_comb begin
    if (!s3_update || !s3_meter[s3_slot])
      rsp_color = COLOR_GREEN;
    else if (red[s3_slot])
      rsp_color = COLOR_RED;
    else if (yellow[s3_slot])
      rsp_color = COLOR_YELLOW;
    else
      rsp_color = COLOR_GREEN;
  end

  logic clk_s4;

  upf_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (age_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  // the counters are done in one cycle, so their result is ready a cycle
  // before the meter's and holds until the write-back
  always_ff @(posedge clk_s4) begin
    result_c <= final_c;
    s4_m <= next_m;
    s4_take_c <= take_c;
    s4_take_p <= take_p;
  end

  // meter loop, tokens
  logic [WORD_BITS-1:0] final_m;

  always_comb begin
    final_m = s4_m;
    for (int s = 0; s < 2; s++) begin
      if (s4_take_c[s])
        final_m[s*HALF_BITS+M_TC_LO +: TOKEN_BITS] = s4_m[s*HALF_BITS+M_TC_LO +: TOKEN_BITS] - TOKEN_BITS'(length);
      if (s4_take_p[s])
        final_m[s*HALF_BITS+M_TP_LO +: TOKEN_BITS] = s4_m[s*HALF_BITS+M_TP_LO +: TOKEN_BITS] - TOKEN_BITS'(length);
    end
  end

  logic clk_result;

  upf_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (age_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result_m <= final_m;
    result_row <= s3_row;
  end

  assign sweep_done = age_valid[4] && s3_sweep;

  // read at the start, write back a cycle after the result
  assign mem_ce = start || age_valid[5];
  assign mem_we = age_valid[5];
  assign mem_addr = age_valid[5] ? result_row : row;
  assign c_wdata = result_c;
  assign m_wdata = result_m;

endmodule
