module upf_slice
  import upf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  ts_ns,

  // header input
  input  logic         hin_valid,
  output logic         hin_ready,
  input  logic         hin_last,
  input  logic [511:0] hin_data,
  input  logic [63:0]  hin_desc,

  // header output
  output logic         hout_valid,
  input  logic         hout_ready,
  output logic         hout_last,
  output logic [511:0] hout_data,
  output logic [63:0]  hout_desc,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // 64 ns meter tick
  localparam int TICK_BITS = 6;
  localparam int BANK_CHAIN_LO = HDR_CHAINS;
  localparam int TOP_CHAIN_LO = HDR_CHAINS + BANKS * BANK_CHAINS;

  logic rst_sync;
  logic rst_hdr_pipe;
  logic [BANKS-1:0] rst_bank;
  logic rst_top;
  logic rst;

  logic [TIME_BITS-1:0] ts_q;
  logic [TIME_BITS-1:0] meter_time_q;

  logic slot_valid;
  logic [2:0] slot_op;
  logic [1:0] slot_bank_a;
  logic [ROW_BITS-1:0] slot_addr_a;
  logic [1:0] slot_bank_b;
  logic [ROW_BITS-1:0] slot_addr_b;
  logic [3:0] slot_sel;
  logic [WORD_BITS-1:0] slot_data;

  logic upd_valid;
  logic [2:0] upd_op;
  logic [1:0] upd_bank;
  logic [ROW_BITS-1:0] upd_addr;
  logic [3:0] upd_sel;
  logic [UPD_DATA_BITS-1:0] upd_data;

  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0][2:0] bank_req_op;
  logic [BANKS-1:0][1:0] bank_req_src;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_req_addr;
  logic [BANKS-1:0][3:0] bank_req_sel;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_req_data;
  logic [BANKS-1:0] collision;

  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][1:0] bank_rsp_src;
  logic [BANKS-1:0] bank_rsp_hit;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_rsp_slot;
  logic [BANKS-1:0][PREC_BITS-1:0] bank_rsp_prec;
  logic [BANKS-1:0][1:0] bank_rsp_color;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rsp_data;
  logic [BANKS-1:0] bank_ready_each;
  logic [BANKS-1:0] bank_sweep_due_each;

  logic rsp_a_valid;
  logic rsp_a_hit;
  logic [SLOT_BITS-1:0] rsp_a_slot;
  logic [PREC_BITS-1:0] rsp_a_prec;
  logic [WORD_BITS-1:0] rsp_a_data;
  logic rsp_b_valid;
  logic rsp_b_hit;
  logic [SLOT_BITS-1:0] rsp_b_slot;
  logic [PREC_BITS-1:0] rsp_b_prec;
  logic [WORD_BITS-1:0] rsp_b_data;
  logic rsp_u_valid;
  logic [1:0] rsp_u_color;

  logic bank_ready;
  logic sweep_due;
  logic xbar_error;
  logic [4:0] pipe_sweep_limit;
  logic [4:0] sweep_limit;

  logic [64-TIME_BITS+TOP_CHAINS-1:0] unused_inputs;

  // reset distribution
  upf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (rst_sync)
  );

  // the top's own reset takes one more register because every partition registers rst again at its port
  always_ff @(posedge clk) begin
    rst_hdr_pipe <= rst_sync;
    rst_bank <= {BANKS{rst_sync}};
    rst_top <= rst_sync;
    rst <= rst_top;
  end

  // meter time, exactly two registers ahead of the bank
  always_ff @(posedge clk) begin
    ts_q <= ts_ns[TICK_BITS +: TIME_BITS];
    meter_time_q <= ts_q;
  end

  // the slice uses only the meter time bits, and the top's own chains are stitched by the flow
  assign unused_inputs = {ts_ns[63:TICK_BITS+TIME_BITS],
                          ts_ns[TICK_BITS-1:0],
                          scan_in[TOP_CHAIN_LO +: TOP_CHAINS]};

  // header pipeline
  hdr_pipe u_hdr_pipe (
    .clk         (clk),
    .rst         (rst_hdr_pipe),
    .hin_valid   (hin_valid),
    .hin_ready   (hin_ready),
    .hin_last    (hin_last),
    .hin_data    (hin_data),
    .hin_desc    (hin_desc),
    .hout_valid  (hout_valid),
    .hout_ready  (hout_ready),
    .hout_last   (hout_last),
    .hout_data   (hout_data),
    .hout_desc   (hout_desc),
    .bank_ready  (bank_ready),
    .sweep_due   (sweep_due),
    .xbar_error  (xbar_error),
    .sweep_limit (pipe_sweep_limit),
    .req_valid   (slot_valid),
    .req_op      (slot_op),
    .req_bank_a  (slot_bank_a),
    .req_addr_a  (slot_addr_a),
    .req_bank_b  (slot_bank_b),
    .req_addr_b  (slot_addr_b),
    .req_sel     (slot_sel),
    .req_data    (slot_data),
    .upd_valid   (upd_valid),
    .upd_op      (upd_op),
    .upd_bank    (upd_bank),
    .upd_addr    (upd_addr),
    .upd_sel     (upd_sel),
    .upd_data    (upd_data),
    .rsp_a_valid (rsp_a_valid),
    .rsp_a_hit   (rsp_a_hit),
    .rsp_a_slot  (rsp_a_slot),
    .rsp_a_prec  (rsp_a_prec),
    .rsp_a_data  (rsp_a_data),
    .rsp_b_valid (rsp_b_valid),
    .rsp_b_hit   (rsp_b_hit),
    .rsp_b_slot  (rsp_b_slot),
    .rsp_b_prec  (rsp_b_prec),
    .rsp_b_data  (rsp_b_data),
    .rsp_u_valid (rsp_u_valid),
    .rsp_u_color (rsp_u_color),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: HDR_CHAINS]),
    .scan_out    (scan_out[0 +: HDR_CHAINS])
  );

  // bank arbiters and request registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    xb_arbiter #(
      .BANK (2'(bank))
    ) u_arbiter (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .slot_valid  (slot_valid),
      .slot_op     (slot_op),
      .slot_bank_a (slot_bank_a),
      .slot_addr_a (slot_addr_a),
      .slot_bank_b (slot_bank_b),
      .slot_addr_b (slot_addr_b),
      .slot_sel    (slot_sel),
      .slot_data   (slot_data),
      .upd_valid   (upd_valid),
      .upd_op      (upd_op),
      .upd_bank    (upd_bank),
      .upd_addr    (upd_addr),
      .upd_sel     (upd_sel),
      .upd_data    (upd_data),
      .req_valid   (bank_req_valid[bank]),
      .req_op      (bank_req_op[bank]),
      .req_src     (bank_req_src[bank]),
      .req_addr    (bank_req_addr[bank]),
      .req_sel     (bank_req_sel[bank]),
      .req_data    (bank_req_data[bank]),
      .collision   (collision[bank])
    );
  end

  // rule banks
  rule_bank u_bank0 (
    .clk         (clk),
    .rst         (rst_bank[0]),
    .req_valid   (bank_req_valid[0]),
    .req_op      (bank_req_op[0]),
    .req_src     (bank_req_src[0]),
    .req_addr    (bank_req_addr[0]),
    .req_sel     (bank_req_sel[0]),
    .req_data    (bank_req_data[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_src     (bank_rsp_src[0]),
    .rsp_hit     (bank_rsp_hit[0]),
    .rsp_slot    (bank_rsp_slot[0]),
    .rsp_prec    (bank_rsp_prec[0]),
    .rsp_color   (bank_rsp_color[0]),
    .rsp_data    (bank_rsp_data[0]),
    .ready       (bank_ready_each[0]),
    .sweep_due   (bank_sweep_due_each[0]),
    .meter_time  (meter_time_q),
    .sweep_limit (sweep_limit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_CHAIN_LO + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_CHAIN_LO + 0 * BANK_CHAINS +: BANK_CHAINS])
  );

  rule_bank u_bank1 (
    .clk         (clk),
    .rst         (rst_bank[1]),
    .req_valid   (bank_req_valid[1]),
    .req_op      (bank_req_op[1]),
    .req_src     (bank_req_src[1]),
    .req_addr    (bank_req_addr[1]),
    .req_sel     (bank_req_sel[1]),
    .req_data    (bank_req_data[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_src     (bank_rsp_src[1]),
    .rsp_hit     (bank_rsp_hit[1]),
    .rsp_slot    (bank_rsp_slot[1]),
    .rsp_prec    (bank_rsp_prec[1]),
    .rsp_color   (bank_rsp_color[1]),
    .rsp_data    (bank_rsp_data[1]),
    .ready       (bank_ready_each[1]),
    .sweep_due   (bank_sweep_due_each[1]),
    .meter_time  (meter_time_q),
    .sweep_limit (sweep_limit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_CHAIN_LO + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_CHAIN_LO + 1 * BANK_CHAINS +: BANK_CHAINS])
  );

  rule_bank u_bank2 (
    .clk         (clk),
    .rst         (rst_bank[2]),
    .req_valid   (bank_req_valid[2]),
    .req_op      (bank_req_op[2]),
    .req_src     (bank_req_src[2]),
    .req_addr    (bank_req_addr[2]),
    .req_sel     (bank_req_sel[2]),
    .req_data    (bank_req_data[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_src     (bank_rsp_src[2]),
    .rsp_hit     (bank_rsp_hit[2]),
    .rsp_slot    (bank_rsp_slot[2]),
    .rsp_prec    (bank_rsp_prec[2]),
    .rsp_color   (bank_rsp_color[2]),
    .rsp_data    (bank_rsp_data[2]),
    .ready       (bank_ready_each[2]),
    .sweep_due   (bank_sweep_due_each[2]),
    .meter_time  (meter_time_q),
    .sweep_limit (sweep_limit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_CHAIN_LO + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_CHAIN_LO + 2 * BANK_CHAINS +: BANK_CHAINS])
  );

  rule_bank u_bank3 (
    .clk         (clk),
    .rst         (rst_bank[3]),
    .req_valid   (bank_req_valid[3]),
    .req_op      (bank_req_op[3]),
    .req_src     (bank_req_src[3]),
    .req_addr    (bank_req_addr[3]),
    .req_sel     (bank_req_sel[3]),
    .req_data    (bank_req_data[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_src     (bank_rsp_src[3]),
    .rsp_hit     (bank_rsp_hit[3]),
    .rsp_slot    (bank_rsp_slot[3]),
    .rsp_prec    (bank_rsp_prec[3]),
    .rsp_color   (bank_rsp_color[3]),
    .rsp_data    (bank_rsp_data[3]),
    .ready       (bank_ready_each[3]),
    .sweep_due   (bank_sweep_due_each[3]),
    .meter_time  (meter_time_q),
    .sweep_limit (sweep_limit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[BANK_CHAIN_LO + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[BANK_CHAIN_LO + 3 * BANK_CHAINS +: BANK_CHAINS])
  );

  // return register
  xb_return u_return (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bank_valid  (bank_rsp_valid),
    .bank_src    (bank_rsp_src),
    .bank_hit    (bank_rsp_hit),
    .bank_slot   (bank_rsp_slot),
    .bank_prec   (bank_rsp_prec),
    .bank_color  (bank_rsp_color),
    .bank_data   (bank_rsp_data),
    .rsp_a_valid (rsp_a_valid),
    .rsp_a_hit   (rsp_a_hit),
    .rsp_a_slot  (rsp_a_slot),
    .rsp_a_prec  (rsp_a_prec),
    .rsp_a_data  (rsp_a_data),
    .rsp_b_valid (rsp_b_valid),
    .rsp_b_hit   (rsp_b_hit),
    .rsp_b_slot  (rsp_b_slot),
    .rsp_b_prec  (rsp_b_prec),
    .rsp_b_data  (rsp_b_data),
    .rsp_u_valid (rsp_u_valid),
    .rsp_u_color (rsp_u_color)
  );

  // status and settings
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready <= 1'b0;
      sweep_due <= 1'b0;
      sweep_limit <= SWEEP_LIMIT_RESET;
      xbar_error <= 1'b0;
    end
    else begin
      bank_ready <= &bank_ready_each;
      sweep_due <= |bank_sweep_due_each;
      sweep_limit <= pipe_sweep_limit;
      xbar_error <= xbar_error || |collision;
    end
  end

  // top chains
  assign scan_out[TOP_CHAIN_LO +: TOP_CHAINS] = '0;

endmodule
