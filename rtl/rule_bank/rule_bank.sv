module rule_bank
  import upf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // request
  input  logic                 req_valid,
  input  logic [2:0]           req_op,
  input  logic [1:0]           req_src,
  input  logic [7:0]           req_addr,
  input  logic [3:0]           req_sel,
  input  logic [127:0]         req_data,

  // response
  output logic                 rsp_valid,
  output logic [1:0]           rsp_src,
  output logic                 rsp_hit,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [15:0]          rsp_prec,
  output logic [1:0]           rsp_color,
  output logic [127:0]         rsp_data,
  output logic                 ready,
  output logic                 sweep_due,

  // time and settings
  input  logic [23:0]          meter_time,
  input  logic [4:0]           sweep_limit,

  // scan
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int SEL_HALF = 3;
  localparam int SEL_TARGET_HI = 2;

  // reset and slot phase
  logic rst_q;
  logic even;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      even <= 1'b1;
    else
      even <= !even;
  end

  // input register
  logic                  req_valid_q;
  logic [2:0]            req_op_q;
  logic [1:0]            req_src_q;
  logic [ROW_BITS-1:0]   req_addr_q;
  logic [3:0]            req_sel_q;
  logic [WORD_BITS-1:0]  req_data_q;
  logic [TIME_BITS-1:0]  time_q;
  logic [4:0]            sweep_limit_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= req_valid;
  end

  always_ff @(posedge clk) begin
    req_op_q <= req_op;
    req_src_q <= req_src;
    req_addr_q <= req_addr;
    req_sel_q <= req_sel;
    time_q <= meter_time;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      sweep_limit_q <= SWEEP_LIMIT_RESET;
    else
      sweep_limit_q <= sweep_limit;
  end

  logic clk_request;

  upf_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    req_data_q <= req_data;
  end

  // clear after reset
  logic [ROW_BITS-1:0] clear_row;
  logic                clearing;

  assign clearing = !ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clear_row <= '0;
      ready <= 1'b0;
    end
    else if (clearing) begin
      clear_row <= clear_row + ROW_BITS'(1);
      if (clear_row == '1)
        ready <= 1'b1;
    end
  end

  // One copy of the clear select stands at each cleared macro, because a single
  // select net spanning the macro row needed a 400-pin repeater tree.
  logic clear_t;
  logic clear_c;
  logic clear_m;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clear_t <= 1'b1;
      clear_c <= 1'b1;
      clear_m <= 1'b1;
    end
    else if (clearing && clear_row == '1) begin
      clear_t <= 1'b0;
      clear_c <= 1'b0;
      clear_m <= 1'b0;
    end
  end

  // request decode
  logic       accept;
  logic [2:0] target;
  logic       config_op;
  logic       counter_target;
  logic       lookup_start;
  logic       update_start;

  assign accept = req_valid_q && ready;
  assign target = req_sel_q[SEL_TARGET_HI:0];
  assign config_op = req_op_q == BOP_READ || req_op_q == BOP_WRITE;
  assign counter_target = target == TGT_C || target == TGT_M;
  assign lookup_start = accept && even && (req_op_q == BOP_LOOKUP || config_op && target < TGT_C);
  assign update_start = accept && !even && (req_op_q == BOP_UPDATE || config_op && counter_target);

  // memories
  logic [ROW_BITS-1:0]  lookup_addr;
  logic [WORD_BITS-1:0] lookup_wdata;
  logic                 k0_ce;
  logic                 k1_ce;
  logic                 t_ce;
  logic                 a0_ce;
  logic                 a1_ce;
  logic                 k0_we;
  logic                 k1_we;
  logic                 t_we;
  logic                 a0_we;
  logic                 a1_we;
  logic [WORD_BITS-1:0] k0_rdata;
  logic [WORD_BITS-1:0] k1_rdata;
  logic [WORD_BITS-1:0] t_rdata;
  logic [WORD_BITS-1:0] a0_rdata;
  logic [WORD_BITS-1:0] a1_rdata;

  logic                 update_ce;
  logic                 update_we;
  logic [ROW_BITS-1:0]  update_addr;
  logic [WORD_BITS-1:0] c_wdata;
  logic [WORD_BITS-1:0] m_wdata;
  logic [WORD_BITS-1:0] c_rdata;
  logic [WORD_BITS-1:0] m_rdata;

  upf_sram_256x128 u_k0 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (k0_ce),
    .we    (k0_we),
    .addr  (lookup_addr),
    .wdata (lookup_wdata),
    .rdata (k0_rdata)
  );

  upf_sram_256x128 u_k1 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (k1_ce),
    .we    (k1_we),
    .addr  (lookup_addr),
    .wdata (lookup_wdata),
    .rdata (k1_rdata)
  );

  upf_sram_256x128 u_t (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (t_ce || clear_t),
    .we    (t_we || clear_t),
    .addr  (clear_t ? clear_row : lookup_addr),
    .wdata (clear_t ? '0 : lookup_wdata),
    .rdata (t_rdata)
  );

  upf_sram_256x128 u_a0 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (a0_ce),
    .we    (a0_we),
    .addr  (lookup_addr),
    .wdata (lookup_wdata),
    .rdata (a0_rdata)
  );

  upf_sram_256x128 u_a1 (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (a1_ce),
    .we    (a1_we),
    .addr  (lookup_addr),
    .wdata (lookup_wdata),
    .rdata (a1_rdata)
  );

  upf_sram_256x128 u_c (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (update_ce || clear_c),
    .we    (update_we || clear_c),
    .addr  (clear_c ? clear_row : update_addr),
    .wdata (clear_c ? '0 : c_wdata),
    .rdata (c_rdata)
  );

  upf_sram_256x128 u_m (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (update_ce || clear_m),
    .we    (update_we || clear_m),
    .addr  (clear_m ? clear_row : update_addr),
    .wdata (clear_m ? '0 : m_wdata),
    .rdata (m_rdata)
  );

  // units
  logic                              sweep_read;
  logic                              sweep_step;
  logic                              sweep_done;
  logic [ROW_BITS-1:0]               sweep_row;
  logic [1:0]                        sweep_meter;
  logic [1:0][A_CIR_HI-A_CIR_LO:0]   sweep_cir;
  logic [1:0][A_PIR_HI-A_PIR_LO:0]   sweep_pir;
  logic [1:0][A_CBS_HI-A_CBS_LO:0]   sweep_cbs;
  logic [1:0][A_PBS_HI-A_PBS_LO:0]   sweep_pbs;

  logic                 lookup_rsp_valid;
  logic [1:0]           lookup_rsp_src;
  logic                 lookup_rsp_hit;
  logic [SLOT_BITS-1:0] lookup_rsp_slot;
  logic [PREC_BITS-1:0] lookup_rsp_prec;
  logic [WORD_BITS-1:0] lookup_rsp_data;

  logic                 update_rsp_valid;
  logic [1:0]           update_rsp_src;
  logic [1:0]           update_rsp_color;
  logic [WORD_BITS-1:0] update_rsp_data;

  rb_lookup u_lookup (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .req_start     (lookup_start),
    .req_lookup    (req_op_q == BOP_LOOKUP),
    .req_write     (req_op_q == BOP_WRITE),
    .req_target    (target),
    .req_src       (req_src_q),
    .req_addr      (req_addr_q),
    .req_data      (req_data_q),
    .sweep_start   (sweep_read),
    .sweep_row     (sweep_row),
    .rsp_valid     (lookup_rsp_valid),
    .rsp_src       (lookup_rsp_src),
    .rsp_hit       (lookup_rsp_hit),
    .rsp_slot      (lookup_rsp_slot),
    .rsp_prec      (lookup_rsp_prec),
    .rsp_data      (lookup_rsp_data),
    .mem_addr      (lookup_addr),
    .mem_wdata     (lookup_wdata),
    .k0_ce         (k0_ce),
    .k1_ce         (k1_ce),
    .t_ce          (t_ce),
    .a0_ce         (a0_ce),
    .a1_ce         (a1_ce),
    .k0_we         (k0_we),
    .k1_we         (k1_we),
    .t_we          (t_we),
    .a0_we         (a0_we),
    .a1_we         (a1_we),
    .k0_rdata      (k0_rdata),
    .k1_rdata      (k1_rdata),
    .t_rdata       (t_rdata),
    .a0_rdata      (a0_rdata),
    .a1_rdata      (a1_rdata)
  );

  rb_update u_update (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .req_start      (update_start),
    .req_update     (req_op_q == BOP_UPDATE),
    .req_write      (req_op_q == BOP_WRITE),
    .req_slot       (req_sel_q[SEL_HALF]),
    .req_meter_word (target == TGT_M),
    .req_src        (req_src_q),
    .req_addr       (req_addr_q),
    .req_data       (req_data_q[UPD_DATA_BITS-1:0]),
    .req_time       (time_q),
    .sweep_start    (sweep_step),
    .sweep_row      (sweep_row),
    .sweep_meter    (sweep_meter),
    .sweep_cir      (sweep_cir),
    .sweep_pir      (sweep_pir),
    .sweep_cbs      (sweep_cbs),
    .sweep_pbs      (sweep_pbs),
    .sweep_done     (sweep_done),
    .rsp_valid      (update_rsp_valid),
    .rsp_src        (update_rsp_src),
    .rsp_color      (update_rsp_color),
    .rsp_data       (update_rsp_data),
    .mem_ce         (update_ce),
    .mem_we         (update_we),
    .mem_addr       (update_addr),
    .c_wdata        (c_wdata),
    .m_wdata        (m_wdata),
    .c_rdata        (c_rdata),
    .m_rdata        (m_rdata)
  );

  rb_sweep u_sweep (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .even        (even),
    .ready       (ready),
    .sweep_limit (sweep_limit_q),
    .lookup_busy (lookup_start),
    .update_busy (update_start),
    .read_start  (sweep_read),
    .a0_word     (a0_rdata),
    .a1_word     (a1_rdata),
    .step_start  (sweep_step),
    .row         (sweep_row),
    .meter       (sweep_meter),
    .cir         (sweep_cir),
    .pir         (sweep_pir),
    .cbs         (sweep_cbs),
    .pbs         (sweep_pbs),
    .step_done   (sweep_done),
    .sweep_due   (sweep_due)
  );

  // output register
  logic respond;

  assign respond = lookup_rsp_valid || update_rsp_valid;

  always_ff @(posedge clk) begin
    if (rst_q)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= respond;
  end

  always_ff @(posedge clk) begin
    if (lookup_rsp_valid) begin
      rsp_hit <= lookup_rsp_hit;
      rsp_slot <= lookup_rsp_slot;
      rsp_prec <= lookup_rsp_prec;
    end
    if (respond)
      rsp_src <= lookup_rsp_valid ? lookup_rsp_src : update_rsp_src;
    if (update_rsp_valid)
      rsp_color <= update_rsp_color;
  end

  logic clk_response;

  upf_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    rsp_data <= lookup_rsp_valid ? lookup_rsp_data : update_rsp_data;
  end

  // the scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
