module hp_regs
  import upf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             access,
  input  logic                             write,
  input  logic [3:0]                       number,
  input  logic [31:0]                      write_data,
  output logic [31:0]                      read_data,

  input  logic                             banks_ready,
  input  logic                             xbar_error,
  output logic [LOCAL_ADDRS-1:0][31:0]     local_addr,
  output logic [4:0]                       sweep_limit
);

  logic [LOCAL_ADDRS-1:0][31:0] local_addr_q;
  logic [4:0]                   sweep_limit_q;
  logic                         xbar_error_q;

  always_ff @(posedge clk) begin
    xbar_error_q <= xbar_error;
  end

  // writes, clocked only in reset and register writes
  logic clk_write;

  upf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (rst | access & write),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (rst) begin
      local_addr_q <= '0;
      sweep_limit_q <= SWEEP_LIMIT_RESET;
    end
    else if (access & write) begin
      for (int i = 0; i < LOCAL_ADDRS; i++)
        if (number == 4'(i))
          local_addr_q[i] <= write_data;
      if (number == 4'(REG_SWEEP_LIMIT))
        sweep_limit_q <= write_data[4:0];
    end
  end

  // reads
  always_comb begin
    read_data = '0;
    for (int i = 0; i < LOCAL_ADDRS; i++)
      if (number == 4'(i))
        read_data = local_addr_q[i];
    if (number == 4'(REG_SWEEP_LIMIT))
      read_data = 32'(sweep_limit_q);
    if (number == 4'(REG_STATUS))
      read_data = {30'b0, banks_ready, xbar_error_q};
  end

  assign local_addr = local_addr_q;
  assign sweep_limit = sweep_limit_q;

endmodule
