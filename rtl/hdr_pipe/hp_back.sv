module hp_back
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      even_cycle,
  input  slot_record_t              rec,

  // lookup, configuration and colour answers
  input  logic                      rsp_a_valid,
  input  logic                      rsp_a_hit,
  input  logic [SLOT_BITS-1:0]      rsp_a_slot,
  input  logic [15:0]               rsp_a_prec,
  input  logic [127:0]              rsp_a_data,
  input  logic                      rsp_b_valid,
  input  logic                      rsp_b_hit,
  input  logic [SLOT_BITS-1:0]      rsp_b_slot,
  input  logic [15:0]               rsp_b_prec,
  input  logic [127:0]              rsp_b_data,
  input  logic                      rsp_u_valid,
  input  logic [1:0]                rsp_u_color,

  // update request, odd cycles
  output logic                      upd_valid,
  output logic [2:0]                upd_op,
  output logic [1:0]                upd_bank,
  output logic [7:0]                upd_addr,
  output logic [3:0]                upd_sel,
  output logic [63:0]               upd_data,

  // the encapsulation source is read from a copy kept in stream order
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0][31:0]          local_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // delay memory
  output logic                      dly_rd_lo,
  output logic                      dly_rd_hi,
  output logic [DELAY_ROW_BITS-1:0] dly_rd_row,
  input  logic [511:0]              dly_rd_lo_data,
  input  logic [511:0]              dly_rd_hi_data,

  // header output
  output logic                      hout_valid,
  input  logic                      hout_ready,
  output logic                      hout_last,
  output logic [511:0]              hout_data,
  output logic [63:0]               hout_desc,

  output logic                      credit_return
);

  // result queue layout
  typedef struct packed {
    logic [31:0] handle;
    logic [7:0]  in_valid;
  } alloc_fields_t;

  typedef struct packed {
    logic [31:0] source;
    logic [31:0] peer;
    logic [31:0] teid;
    logic [15:0] outer_length;
    logic [5:0]  qfi;
    logic [5:0]  queue_id;
  } tunnel_fields_t;

  typedef struct packed {
    logic [2:0]  reason;
    logic [1:0]  colour;
    logic        decap;
    logic        encap;
    logic        marked;
    logic [7:0]  tos;
    logic [15:0] checksum;
    logic [15:0] outer_checksum;
    logic        refused;
    logic        read;
  } result_fields_t;

  localparam int ALLOC_BITS = $bits(alloc_fields_t);
  localparam int TUNNEL_BITS = $bits(tunnel_fields_t);
  localparam int RESULT_BITS = $bits(result_fields_t);

  // resolve, s+8 to s+10
  logic         action_we;
  logic         action_answer;
  logic [127:0] action_word;
  logic         answer_valid;
  logic [127:0] answer_word;
  logic         res_valid;
  logic         res_hit;
  logic [2:0]   res_reason;
  logic         res_mismatch;
  logic [1:0]   res_op;
  logic         res_meter;
  logic         res_drop_red;
  logic         res_mark;
  logic [5:0]   res_dscp_green;
  logic [5:0]   res_dscp_excess;
  logic         res_word_pending;
  logic         res_refused;
  logic         res_read;
  logic [7:0]   res_tos;
  logic [15:0]  res_checksum;
  logic [31:0]  res_source;
  logic [31:0]  res_peer;
  logic [15:0]  res_outer_length;

  tunnel_fields_t action_tunnel;

  hp_resolve u_resolve (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .even_cycle          (even_cycle),
    .rec                 (rec),
    .rsp_a_valid         (rsp_a_valid),
    .rsp_a_hit           (rsp_a_hit),
    .rsp_a_slot          (rsp_a_slot),
    .rsp_a_prec          (rsp_a_prec),
    .rsp_a_data          (rsp_a_data),
    .rsp_b_valid         (rsp_b_valid),
    .rsp_b_hit           (rsp_b_hit),
    .rsp_b_slot          (rsp_b_slot),
    .rsp_b_prec          (rsp_b_prec),
    .rsp_b_data          (rsp_b_data),
    .upd_valid           (upd_valid),
    .upd_op              (upd_op),
    .upd_bank            (upd_bank),
    .upd_addr            (upd_addr),
    .upd_sel             (upd_sel),
    .upd_data            (upd_data),
    .action_we           (action_we),
    .action_answer       (action_answer),
    .action_word         (action_word),
    .action_source       (action_tunnel.source),
    .action_peer         (action_tunnel.peer),
    .action_teid         (action_tunnel.teid),
    .action_qfi          (action_tunnel.qfi),
    .action_queue        (action_tunnel.queue_id),
    .action_outer_length (action_tunnel.outer_length),
    .answer_valid        (answer_valid),
    .answer_word         (answer_word),
    .res_valid           (res_valid),
    .res_hit             (res_hit),
    .res_reason          (res_reason),
    .res_mismatch        (res_mismatch),
    .res_op              (res_op),
    .res_meter           (res_meter),
    .res_drop_red        (res_drop_red),
    .res_mark            (res_mark),
    .res_dscp_green      (res_dscp_green),
    .res_dscp_excess     (res_dscp_excess),
    .res_word_pending    (res_word_pending),
    .res_refused         (res_refused),
    .res_read            (res_read),
    .res_tos             (res_tos),
    .res_checksum        (res_checksum),
    .res_source          (res_source),
    .res_peer            (res_peer),
    .res_outer_length    (res_outer_length)
  );

  // colour and outcome, s+9 to s+20
  result_fields_t result;
  logic           result_we;
  logic           word_we;
  logic           done;

  hp_result u_result (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .even_cycle            (even_cycle),
    .res_valid             (res_valid),
    .res_hit               (res_hit),
    .res_reason            (res_reason),
    .res_mismatch          (res_mismatch),
    .res_op                (res_op),
    .res_meter             (res_meter),
    .res_drop_red          (res_drop_red),
    .res_mark              (res_mark),
    .res_dscp_green        (res_dscp_green),
    .res_dscp_excess       (res_dscp_excess),
    .res_word_pending      (res_word_pending),
    .res_refused           (res_refused),
    .res_read              (res_read),
    .res_tos               (res_tos),
    .res_checksum          (res_checksum),
    .res_source            (res_source),
    .res_peer              (res_peer),
    .res_outer_length      (res_outer_length),
    .answer_valid          (answer_valid),
    .rsp_u_valid           (rsp_u_valid),
    .rsp_u_color           (rsp_u_color),
    .result_we             (result_we),
    .result_reason         (result.reason),
    .result_colour         (result.colour),
    .result_decap          (result.decap),
    .result_encap          (result.encap),
    .result_marked         (result.marked),
    .result_tos            (result.tos),
    .result_checksum       (result.checksum),
    .result_outer_checksum (result.outer_checksum),
    .result_refused        (result.refused),
    .result_read           (result.read),
    .word_we               (word_we),
    .done                  (done)
  );

  // result queue, one entry per credit
  alloc_fields_t             alloc;
  logic [127:0]              action_data;
  logic                      ready;
  logic [DELAY_ROW_BITS-1:0] head_row;
  logic                      pop;
  logic                      pop_slot;
  logic                      out_slot;
  alloc_fields_t             out_alloc;
  logic [127:0]              out_action;
  result_fields_t            out_result;
  tunnel_fields_t            out_tunnel;

  assign alloc.handle = rec.handle;
  assign alloc.in_valid = rec.in_valid;

  // a configuration answer word takes the place of the tunnel fields
  assign action_data = action_answer ? action_word : WORD_BITS'(action_tunnel);

  hp_result_queue #(
    .DEPTH       (CREDITS),
    .ROW_BITS    (DELAY_ROW_BITS),
    .ALLOC_BITS  (ALLOC_BITS),
    .ACTION_BITS (WORD_BITS),
    .RESULT_BITS (RESULT_BITS)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .alloc_we    (rec.valid),
    .alloc_row   (rec.row),
    .alloc_data  (alloc),
    .action_we   (action_we),
    .action_data (action_data),
    .word_we     (word_we),
    .word_data   (answer_word),
    .result_we   (result_we),
    .result_data (result),
    .done        (done),
    .ready       (ready),
    .head_row    (head_row),
    .pop         (pop),
    .pop_slot    (pop_slot),
    .out_slot    (out_slot),
    .out_alloc   (out_alloc),
    .out_action  (out_action),
    .out_result  (out_result)
  );

  assign out_tunnel = tunnel_fields_t'(out_action[TUNNEL_BITS-1:0]);

  // edit and output
  logic         beat_valid;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_desc;
  logic         take;

  hp_edit u_edit (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .even_cycle         (even_cycle),
    .ready              (ready),
    .head_row           (head_row),
    .pop                (pop),
    .pop_slot           (pop_slot),
    .out_slot           (out_slot),
    .out_handle         (out_alloc.handle),
    .out_in_valid       (out_alloc.in_valid),
    .out_reason         (out_result.reason),
    .out_colour         (out_result.colour),
    .out_decap          (out_result.decap),
    .out_encap          (out_result.encap),
    .out_marked         (out_result.marked),
    .out_tos            (out_result.tos),
    .out_checksum       (out_result.checksum),
    .out_outer_checksum (out_result.outer_checksum),
    .out_refused        (out_result.refused),
    .out_read           (out_result.read),
    .out_word           (out_action),
    .out_source         (out_tunnel.source),
    .out_peer           (out_tunnel.peer),
    .out_teid           (out_tunnel.teid),
    .out_qfi            (out_tunnel.qfi),
    .out_queue          (out_tunnel.queue_id),
    .out_outer_length   (out_tunnel.outer_length),
    .dly_rd_lo          (dly_rd_lo),
    .dly_rd_hi          (dly_rd_hi),
    .dly_rd_row         (dly_rd_row),
    .dly_rd_lo_data     (dly_rd_lo_data),
    .dly_rd_hi_data     (dly_rd_hi_data),
    .credit_return      (credit_return),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .beat_desc          (beat_desc),
    .take               (take)
  );

  hp_output u_output (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_desc  (beat_desc),
    .take       (take),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready),
    .hout_last  (hout_last),
    .hout_data  (hout_data),
    .hout_desc  (hout_desc)
  );

endmodule
