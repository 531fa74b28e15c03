module hp_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_desc,
  output logic         take,

  output logic         hout_valid,
  input  logic         hout_ready,
  output logic         hout_last,
  output logic [511:0] hout_data,
  output logic [63:0]  hout_desc
);

  // the load enable takes hout_ready itself, never a registered copy
  logic valid_q;
  logic load;

  assign load = hout_ready | ~valid_q;
  assign take = load & beat_valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hout_last <= beat_last;
      hout_data <= beat_data;
      hout_desc <= beat_desc;
    end
  end

  assign hout_valid = valid_q & ~rst;

endmodule
