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

endmodule
