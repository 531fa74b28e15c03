module upf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  assign rst_sync = ~second_stage;

endmodule
