module xb_arbiter
  import upf_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // slot request from hdr_pipe
  input  logic                  slot_valid,
  input  logic [2:0]            slot_op,
  input  logic [1:0]            slot_bank_a,
  input  logic [ROW_BITS-1:0]   slot_addr_a,
  input  logic [1:0]            slot_bank_b,
  input  logic [ROW_BITS-1:0]   slot_addr_b,
  input  logic [3:0]            slot_sel,
  input  logic [WORD_BITS-1:0]  slot_data,

  // update request from hdr_pipe
  input  logic                  upd_valid,
  input  logic [2:0]            upd_op,
  input  logic [1:0]            upd_bank,
  input  logic [ROW_BITS-1:0]   upd_addr,
  input  logic [3:0]            upd_sel,
  input  logic [UPD_DATA_BITS-1:0] upd_data,

  // bank request register
  output logic                  req_valid,
  output logic [2:0]            req_op,
  output logic [1:0]            req_src,
  output logic [ROW_BITS-1:0]   req_addr,
  output logic [3:0]            req_sel,
  output logic [WORD_BITS-1:0]  req_data,

  output logic                  collision
);

  logic lookup;
  logic slot_config;
  logic update;
  logic update_config;

  logic want_a;
  logic want_b;
  logic want_slot_config;
  logic want_update;
  logic want_update_config;
  logic [4:0] wants;

  logic [2:0] next_op;
  logic [1:0] next_src;
  logic [ROW_BITS-1:0] next_addr;
  logic [3:0] next_sel;
  logic [WORD_BITS-1:0] next_data;

  logic request_clk;

  // decode
  assign lookup = slot_valid && slot_op == BOP_LOOKUP;
  assign slot_config = slot_valid && (slot_op == BOP_READ || slot_op == BOP_WRITE);
  assign update = upd_valid && upd_op == BOP_UPDATE;
  assign update_config = upd_valid && (upd_op == BOP_READ || upd_op == BOP_WRITE);

  assign want_a = lookup && slot_bank_a == BANK;
  assign want_b = lookup && slot_bank_b == BANK;
  assign want_slot_config = slot_config && slot_bank_a == BANK;
  assign want_update = update && upd_bank == BANK;
  assign want_update_config = update_config && upd_bank == BANK;
  assign wants = {want_a, want_b, want_slot_config, want_update, want_update_config};

  // more than one request
  assign collision = (wants & (wants - 5'd1)) != 5'd0;

  // fixed priority
  always_comb begin
    if (want_a) begin
      next_op = slot_op;
      next_src = SRC_A;
      next_addr = slot_addr_a;
      next_sel = slot_sel;
      next_data = slot_data;
    end
    else if (want_b) begin
      next_op = slot_op;
      next_src = SRC_B;
      next_addr = slot_addr_b;
      next_sel = slot_sel;
      next_data = slot_data;
    end
    else if (want_slot_config) begin
      next_op = slot_op;
      next_src = SRC_CONFIG;
      next_addr = slot_addr_a;
      next_sel = slot_sel;
      next_data = slot_data;
    end
    else begin
      next_op = upd_op;
      next_src = want_update ? SRC_UPDATE : SRC_CONFIG;
      next_addr = upd_addr;
      next_sel = upd_sel;
      next_data = {{(WORD_BITS - UPD_DATA_BITS){1'b0}}, upd_data};
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= |wants;
  end

  upf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|wants),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_op <= next_op;
    req_src <= next_src;
    req_addr <= next_addr;
    req_sel <= next_sel;
    req_data <= next_data;
  end

endmodule
