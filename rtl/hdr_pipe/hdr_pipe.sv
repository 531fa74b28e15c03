module hdr_pipe
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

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

  // status and settings
  input  logic         bank_ready,
  input  logic         sweep_due,
  input  logic         xbar_error,
  output logic [4:0]   sweep_limit,

  // slot request, even cycles
  output logic         req_valid,
  output logic [2:0]   req_op,
  output logic [1:0]   req_bank_a,
  output logic [7:0]   req_addr_a,
  output logic [1:0]   req_bank_b,
  output logic [7:0]   req_addr_b,
  output logic [3:0]   req_sel,
  output logic [127:0] req_data,

  // update request, odd cycles
  output logic         upd_valid,
  output logic [2:0]   upd_op,
  output logic [1:0]   upd_bank,
  output logic [7:0]   upd_addr,
  output logic [3:0]   upd_sel,
  output logic [63:0]  upd_data,

  // responses
  input  logic         rsp_a_valid,
  input  logic         rsp_a_hit,
  input  logic         rsp_a_slot,
  input  logic [15:0]  rsp_a_prec,
  input  logic [127:0] rsp_a_data,
  input  logic         rsp_b_valid,
  input  logic         rsp_b_hit,
  input  logic         rsp_b_slot,
  input  logic [15:0]  rsp_b_prec,
  input  logic [127:0] rsp_b_data,
  input  logic         rsp_u_valid,
  input  logic [1:0]   rsp_u_color,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
