module hp_request
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  slot_record_t                 parsed,
  input  logic [31:0]                  parsed_dst,
  input  logic [WORD_BITS/2-1:0]       parsed_high,

  input  logic [LOCAL_ADDRS-1:0][31:0] local_addr,
  output logic                         reg_access,
  output logic                         reg_write,
  output logic [3:0]                   reg_number,
  output logic [31:0]                  reg_write_data,
  input  logic [31:0]                  reg_read_data,

  output logic                         req_valid,
  output logic [2:0]                   req_op,
  output logic [1:0]                   req_bank_a,
  output logic [ROW_BITS-1:0]          req_addr_a,
  output logic [1:0]                   req_bank_b,
  output logic [ROW_BITS-1:0]          req_addr_b,
  output logic [3:0]                   req_sel,
  output logic [WORD_BITS-1:0]         req_data,
  output slot_record_t                 rec
);

  localparam int INDEX_BITS = 3;

  typedef struct packed {
    logic                   valid;
    logic [2:0]             op;
    logic [3:0]             sel;
    logic [WORD_BITS/2-1:0] high;
  } request_t;

  logic [LOCAL_ADDRS-1:0] address_hit;
  logic                   address_found;
  logic [INDEX_BITS-1:0]  address_index;
  logic                   bank_access;

  request_t               request;
  request_t               key_request;
  request_t               hold_request;
  slot_record_t           record;
  slot_record_t           key_record;
  slot_record_t           hold_record;
  slot_record_t           slot_record;
  logic [WORD_BITS/2-1:0] req_high;

  // local address table, lowest index first
  always_comb begin
    for (int i = 0; i < LOCAL_ADDRS; i++)
      address_hit[i] = local_addr[i] == parsed_dst;
  end

  assign address_found = parsed_dst != '0 & |address_hit;

  always_comb begin
    address_index = INDEX_BITS'(LOCAL_ADDRS);
    for (int i = LOCAL_ADDRS - 1; i >= 0; i--)
      if (parsed.uplink & address_hit[i])
        address_index = INDEX_BITS'(i);
  end

  // register access
  assign reg_access = parsed.valid & parsed.cfg_register & ~parsed.cfg_refused;
  assign reg_write = parsed.cfg_write;
  assign reg_number = parsed.cfg_row[3:0];
  assign reg_write_data = parsed.cfg_register_data;

  // record
  always_comb begin
    record = parsed;
    if (parsed.uplink & ~address_found) begin
      record.lookup = 1'b0;
      record.reason = REASON_NO_LOCAL;
    end
    record.cfg_register_data = reg_access & ~reg_write ? reg_read_data : '0;
  end

  // slot request
  assign bank_access = parsed.config_packet & ~parsed.cfg_refused & parsed.cfg_target < TGT_C;

  always_comb begin
    request.valid = parsed.valid & (record.lookup | bank_access);
    if (parsed.config_packet) begin
      request.op = parsed.cfg_write ? BOP_WRITE : BOP_READ;
      request.sel = {parsed.cfg_slot, parsed.cfg_target};
      request.high = parsed_high;
    end
    else begin
      request.op = BOP_LOOKUP;
      request.sel = '0;
      request.high = {parsed_high[WORD_BITS/2-1:INDEX_BITS], address_index};
    end
  end

  // two stages of delay place the request register at beat 1 plus 5. Each
  // stage loads only behind a valid record, and only the valid bits move in
  // every cycle.
  logic key_valid;
  logic key_request_valid;
  logic hold_valid;
  logic hold_request_valid;
  logic slot_valid;
  logic clk_key;
  logic clk_hold;
  logic clk_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      key_request_valid <= 1'b0;
      hold_valid <= 1'b0;
      hold_request_valid <= 1'b0;
      slot_valid <= 1'b0;
      req_valid <= 1'b0;
    end
    else begin
      key_valid <= record.valid;
      key_request_valid <= request.valid;
      hold_valid <= key_valid;
      hold_request_valid <= key_request_valid;
      slot_valid <= hold_valid;
      req_valid <= hold_request_valid;
    end
  end

  upf_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (parsed.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_key)
  );

  always_ff @(posedge clk_key) begin
    key_request <= request;
    key_record <= record;
  end

  upf_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_request <= key_request;
    hold_record <= key_record;
  end

  upf_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk_slot) begin
    slot_record <= hold_record;
    req_op <= hold_request.op;
    req_sel <= hold_request.sel;
    req_high <= hold_request.high;
  end

  // the record register also drives the buckets and the low half of the word
  assign req_bank_a = slot_record.bank_a;
  assign req_addr_a = slot_record.addr_a;
  assign req_bank_b = slot_record.bank_b;
  assign req_addr_b = slot_record.addr_b;
  assign req_data = {req_high, slot_record.cfg_half};
  always_comb begin
    rec = slot_record;
    rec.valid = slot_valid;
  end

endmodule
