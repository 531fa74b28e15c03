module rule_bank
  import upf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // request
  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [1:0]   req_src,
  input  logic [7:0]   req_addr,
  input  logic [3:0]   req_sel,
  input  logic [127:0] req_data,

  // response
  output logic         rsp_valid,
  output logic [1:0]   rsp_src,
  output logic         rsp_hit,
  output logic         rsp_slot,
  output logic [15:0]  rsp_prec,
  output logic [1:0]   rsp_color,
  output logic [127:0] rsp_data,
  output logic         ready,
  output logic         sweep_due,

  // time and settings
  input  logic [23:0]  meter_time,
  input  logic [4:0]   sweep_limit,

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
