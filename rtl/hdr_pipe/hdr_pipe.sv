module hdr_pipe
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // header input
  input  logic                 hin_valid,
  output logic                 hin_ready,
  input  logic                 hin_last,
  input  logic [511:0]         hin_data,
  input  logic [63:0]          hin_desc,

  // header output
  output logic                 hout_valid,
  input  logic                 hout_ready,
  output logic                 hout_last,
  output logic [511:0]         hout_data,
  output logic [63:0]          hout_desc,

  // status and settings
  input  logic                 bank_ready,
  input  logic                 sweep_due,
  input  logic                 xbar_error,
  output logic [4:0]           sweep_limit,

  // slot request, even cycles
  output logic                 req_valid,
  output logic [2:0]           req_op,
  output logic [1:0]           req_bank_a,
  output logic [7:0]           req_addr_a,
  output logic [1:0]           req_bank_b,
  output logic [7:0]           req_addr_b,
  output logic [3:0]           req_sel,
  output logic [127:0]         req_data,

  // update request, odd cycles
  output logic                 upd_valid,
  output logic [2:0]           upd_op,
  output logic [1:0]           upd_bank,
  output logic [7:0]           upd_addr,
  output logic [3:0]           upd_sel,
  output logic [63:0]          upd_data,

  // responses
  input  logic                 rsp_a_valid,
  input  logic                 rsp_a_hit,
  input  logic [SLOT_BITS-1:0] rsp_a_slot,
  input  logic [15:0]          rsp_a_prec,
  input  logic [127:0]         rsp_a_data,
  input  logic                 rsp_b_valid,
  input  logic                 rsp_b_hit,
  input  logic [SLOT_BITS-1:0] rsp_b_slot,
  input  logic [15:0]          rsp_b_prec,
  input  logic [127:0]         rsp_b_data,
  input  logic                 rsp_u_valid,
  input  logic [1:0]           rsp_u_color,

  // scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  logic                         rst_q;
  logic                         rst_port_q;
  logic                         even_cycle;

  logic                         credit_return;
  logic                         banks_ready;
  logic [BEAT_BITS-1:0]         beat0;
  logic [BEAT_BITS-1:0]         beat1;
  logic                         desc_config;
  logic [15:0]                  desc_length;
  logic [31:0]                  desc_handle;
  logic                         beat0_write;
  logic [DELAY_ROW_BITS-1:0]    beat0_row;
  logic                         beat1_write;
  logic [DELAY_ROW_BITS-1:0]    beat1_row;

  slot_record_t                 parsed;
  logic [31:0]                  parsed_dst;
  logic [WORD_BITS/2-1:0]       parsed_high;

  logic                         reg_access;
  logic                         reg_write;
  logic [3:0]                   reg_number;
  logic [31:0]                  reg_write_data;
  logic [31:0]                  reg_read_data;
  logic [LOCAL_ADDRS-1:0][31:0] local_addr;
  slot_record_t                 rec;

  logic                         dly_rd_lo;
  logic                         dly_rd_hi;
  logic [DELAY_ROW_BITS-1:0]    dly_rd_row;
  logic [BEAT_BITS-1:0]         dly_rd_lo_data;
  logic [BEAT_BITS-1:0]         dly_rd_hi_data;
  logic                         dly_lo_enable;
  logic [DELAY_ROW_BITS-1:0]    dly_lo_row;
  logic                         dly_hi_enable;
  logic [DELAY_ROW_BITS-1:0]    dly_hi_row;

  // reset and slot phase, with a separate reset copy for the hin_ready gate
  // so that the port path does not carry the reset fanout
  always_ff @(posedge clk) begin
    rst_q <= rst;
    rst_port_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      even_cycle <= 1'b1;
    else
      even_cycle <= ~even_cycle;
  end

  // input stage
  hp_input u_input (
    .clk           (clk),
    .rst           (rst_q),
    .rst_port      (rst_port_q),
    .scan_en       (scan_en),
    .even_cycle    (even_cycle),
    .hin_valid     (hin_valid),
    .hin_ready     (hin_ready),
    .hin_last      (hin_last),
    .hin_data      (hin_data),
    .hin_desc      (hin_desc),
    .bank_ready    (bank_ready),
    .sweep_due     (sweep_due),
    .credit_return (credit_return),
    .banks_ready   (banks_ready),
    .beat0         (beat0),
    .beat1         (beat1),
    .desc_config   (desc_config),
    .desc_length   (desc_length),
    .desc_handle   (desc_handle),
    .beat0_write   (beat0_write),
    .beat0_row     (beat0_row),
    .beat1_write   (beat1_write),
    .beat1_row     (beat1_row)
  );

  // delay memory, beat 0 written in odd cycles and beat 1 in even cycles
  assign dly_lo_enable = beat0_write | dly_rd_lo;
  assign dly_lo_row = beat0_write ? beat0_row : dly_rd_row;
  assign dly_hi_enable = beat1_write | dly_rd_hi;
  assign dly_hi_row = beat1_write ? beat1_row : dly_rd_row;

  upf_sram_64x256 u_dly0 (
    .clk   (clk),
    .ce    (dly_lo_enable),
    .we    (beat0_write),
    .addr  (dly_lo_row),
    .wdata (beat0[BEAT_BITS-1 -: HALF_BITS]),
    .rdata (dly_rd_lo_data[BEAT_BITS-1 -: HALF_BITS])
  );

  upf_sram_64x256 u_dly1 (
    .clk   (clk),
    .ce    (dly_lo_enable),
    .we    (beat0_write),
    .addr  (dly_lo_row),
    .wdata (beat0[HALF_BITS-1:0]),
    .rdata (dly_rd_lo_data[HALF_BITS-1:0])
  );

  upf_sram_64x256 u_dly2 (
    .clk   (clk),
    .ce    (dly_hi_enable),
    .we    (beat1_write),
    .addr  (dly_hi_row),
    .wdata (beat1[BEAT_BITS-1 -: HALF_BITS]),
    .rdata (dly_rd_hi_data[BEAT_BITS-1 -: HALF_BITS])
  );

  upf_sram_64x256 u_dly3 (
    .clk   (clk),
    .ce    (dly_hi_enable),
    .we    (beat1_write),
    .addr  (dly_hi_row),
    .wdata (beat1[HALF_BITS-1:0]),
    .rdata (dly_rd_hi_data[HALF_BITS-1:0])
  );

  // parse, key and hash, in the cycle after beat 1
  hp_parse u_parse (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .header_valid (beat1_write),
    .beat0        (beat0),
    .beat1        (beat1),
    .desc_config  (desc_config),
    .desc_length  (desc_length),
    .desc_handle  (desc_handle),
    .row          (beat1_row),
    .parsed       (parsed),
    .parsed_dst   (parsed_dst),
    .parsed_high  (parsed_high)
  );

  // registers
  hp_regs u_regs (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .access      (reg_access),
    .write       (reg_write),
    .number      (reg_number),
    .write_data  (reg_write_data),
    .read_data   (reg_read_data),
    .banks_ready (banks_ready),
    .xbar_error  (xbar_error),
    .local_addr  (local_addr),
    .sweep_limit (sweep_limit)
  );

  // local address, register access and the request register
  hp_request u_request (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .parsed         (parsed),
    .parsed_dst     (parsed_dst),
    .parsed_high    (parsed_high),
    .local_addr     (local_addr),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_number     (reg_number),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_bank_a     (req_bank_a),
    .req_addr_a     (req_addr_a),
    .req_bank_b     (req_bank_b),
    .req_addr_b     (req_addr_b),
    .req_sel        (req_sel),
    .req_data       (req_data),
    .rec            (rec)
  );

  // resolve, update and edit
  hp_back u_back (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .even_cycle     (even_cycle),
    .rec            (rec),
    .rsp_a_valid    (rsp_a_valid),
    .rsp_a_hit      (rsp_a_hit),
    .rsp_a_slot     (rsp_a_slot),
    .rsp_a_prec     (rsp_a_prec),
    .rsp_a_data     (rsp_a_data),
    .rsp_b_valid    (rsp_b_valid),
    .rsp_b_hit      (rsp_b_hit),
    .rsp_b_slot     (rsp_b_slot),
    .rsp_b_prec     (rsp_b_prec),
    .rsp_b_data     (rsp_b_data),
    .rsp_u_valid    (rsp_u_valid),
    .rsp_u_color    (rsp_u_color),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_bank       (upd_bank),
    .upd_addr       (upd_addr),
    .upd_sel        (upd_sel),
    .upd_data       (upd_data),
    .local_addr     (local_addr),
    .dly_rd_lo      (dly_rd_lo),
    .dly_rd_hi      (dly_rd_hi),
    .dly_rd_row     (dly_rd_row),
    .dly_rd_lo_data (dly_rd_lo_data),
    .dly_rd_hi_data (dly_rd_hi_data),
    .hout_valid     (hout_valid),
    .hout_ready     (hout_ready),
    .hout_last      (hout_last),
    .hout_data      (hout_data),
    .hout_desc      (hout_desc),
    .credit_return  (credit_return)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
