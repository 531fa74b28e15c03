module hp_resolve
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 even_cycle,
  // handle, window length and row go straight to the result queue
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_record_t         rec,
  /* verilator lint_on UNUSEDSIGNAL */

  // candidate answers, raw from the ports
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

  // update request register, s+9
  output logic                 upd_valid,
  output logic [2:0]           upd_op,
  output logic [1:0]           upd_bank,
  output logic [7:0]           upd_addr,
  output logic [3:0]           upd_sel,
  output logic [63:0]          upd_data,

  // action fields or answer word, written to the result queue at s+8
  output logic                 action_we,
  output logic                 action_answer,
  output logic [127:0]         action_word,
  output logic [31:0]          action_source,
  output logic [31:0]          action_peer,
  output logic [31:0]          action_teid,
  output logic [5:0]           action_qfi,
  output logic [5:0]           action_queue,
  output logic [15:0]          action_outer_length,

  // response register A, also carries counter and meter answers
  output logic                 answer_valid,
  output logic [127:0]         answer_word,

  // resolved record, s+9 and s+10
  output logic                 res_valid,
  output logic                 res_hit,
  output logic [2:0]           res_reason,
  output logic                 res_mismatch,
  output logic [1:0]           res_op,
  output logic                 res_meter,
  output logic                 res_drop_red,
  output logic                 res_mark,
  output logic [5:0]           res_dscp_green,
  output logic [5:0]           res_dscp_excess,
  output logic                 res_word_pending,
  output logic                 res_refused,
  output logic                 res_read,
  output logic [7:0]           res_tos,
  output logic [15:0]          res_checksum,
  output logic [31:0]          res_source,
  output logic [31:0]          res_peer,
  output logic [15:0]          res_outer_length
);

  localparam logic [15:0] TUNNEL_BYTES = 16'd44;

  typedef struct packed {
    logic [15:0] length;
    logic [15:0] outer_length;
    logic [7:0]  outer_tos;
    logic [15:0] outer_checksum;
    logic [7:0]  inner_tos;
    logic [15:0] inner_checksum;
    logic [1:0]  bank_a;
    logic [7:0]  addr_a;
    logic [1:0]  bank_b;
    logic [7:0]  addr_b;
  } lookup_fields_t;

  typedef struct packed {
    logic [63:0] half;
    logic [31:0] register_data;
    logic [2:0]  target;
    logic [1:0]  bank;
    logic        slot;
    logic [7:0]  row;
  } config_fields_t;

  localparam int FIELD_BITS = $bits(config_fields_t);
  localparam int LOOKUP_BITS = $bits(lookup_fields_t);

  // lookups and configuration packets share the field bits
  typedef struct packed {
    logic                  config_packet;
    logic                  lookup;
    logic [2:0]            reason;
    logic                  uplink;
    logic                  refused;
    logic                  write;
    logic                  register_access;
    logic                  meter_access;
    logic [FIELD_BITS-1:0] fields;
  } slot_stage_t;

  // response registers
  logic                 a_valid_q;
  logic                 a_hit_q;
  logic [SLOT_BITS-1:0] a_slot_q;
  logic [15:0]          a_prec_q;
  logic [127:0]         a_data_q;
  logic                 b_valid_q;
  logic                 b_hit_q;
  logic [SLOT_BITS-1:0] b_slot_q;
  logic [15:0]          b_prec_q;
  logic [127:0]         b_data_q;
  logic                 a_clk;
  logic                 b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end
    else begin
      a_valid_q <= rsp_a_valid;
      b_valid_q <= rsp_b_valid;
    end
  end

  upf_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (rsp_a_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  upf_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (rsp_b_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_hit_q <= rsp_a_hit;
    a_slot_q <= rsp_a_slot;
    a_prec_q <= rsp_a_prec;
    a_data_q <= rsp_a_data;
  end

  always_ff @(posedge b_clk) begin
    b_hit_q <= rsp_b_hit;
    b_slot_q <= rsp_b_slot;
    b_prec_q <= rsp_b_prec;
    b_data_q <= rsp_b_data;
  end

  assign answer_valid = a_valid_q;
  assign answer_word = a_data_q;

  // slot pipeline, stage k holds a record in s+2k+1 and s+2k+2
  lookup_fields_t lookup_in;
  config_fields_t config_in;
  slot_stage_t    slot_in;

  assign lookup_in.length = rec.length;
  assign lookup_in.outer_length = rec.outer_total + TUNNEL_BYTES;
  assign lookup_in.outer_tos = rec.outer_tos;
  assign lookup_in.outer_checksum = rec.outer_checksum;
  assign lookup_in.inner_tos = rec.inner_tos;
  assign lookup_in.inner_checksum = rec.inner_checksum;
  assign lookup_in.bank_a = rec.bank_a;
  assign lookup_in.addr_a = rec.addr_a;
  assign lookup_in.bank_b = rec.bank_b;
  assign lookup_in.addr_b = rec.addr_b;

  assign config_in.half = rec.cfg_half;
  assign config_in.register_data = rec.cfg_register_data;
  assign config_in.target = rec.cfg_target;
  assign config_in.bank = rec.cfg_bank;
  assign config_in.slot = rec.cfg_slot;
  assign config_in.row = rec.cfg_row;

  assign slot_in.config_packet = rec.config_packet;
  assign slot_in.lookup = rec.lookup;
  assign slot_in.reason = rec.reason;
  assign slot_in.uplink = rec.uplink;
  assign slot_in.refused = rec.cfg_refused;
  assign slot_in.write = rec.cfg_write;
  assign slot_in.register_access = rec.cfg_register;
  assign slot_in.meter_access = rec.config_packet & ~rec.cfg_refused & ~rec.cfg_register &
                                (rec.cfg_target == TGT_C | rec.cfg_target == TGT_M);
  assign slot_in.fields = rec.config_packet ? config_in : FIELD_BITS'(lookup_in);

  logic [3:0]  slot_valid;
  slot_stage_t slot_q [4];

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= '0;
    else if (even_cycle)
      slot_valid <= {slot_valid[2:0], rec.valid};
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    slot_stage_t slot_d;
    slot_stage_t slot_r;
    logic        slot_fill;
    logic        slot_clk;

    if (k == 0) begin : g_first
      assign slot_d = slot_in;
      assign slot_fill = rec.valid;
    end
    else begin : g_next
      assign slot_d = slot_q[k-1];
      assign slot_fill = slot_valid[k-1];
    end

    upf_clock_gate u_gate (
      .clk         (clk),
      .enable      (even_cycle & slot_fill),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_r <= slot_d;

    assign slot_q[k] = slot_r;
  end

  // resolve at s+8
  slot_stage_t    slot;
  lookup_fields_t slot_lookup;
  config_fields_t slot_config;
  logic           resolve;
  logic           hit_a;
  logic           hit_b;
  logic           pick_b;
  logic           hit;
  logic [127:0]   action;
  logic [1:0]     op;

  assign slot = slot_q[3];
  assign slot_lookup = lookup_fields_t'(slot.fields[LOOKUP_BITS-1:0]);
  assign slot_config = config_fields_t'(slot.fields);
  assign resolve = even_cycle & slot_valid[3];

  assign hit_a = slot.lookup & a_valid_q & a_hit_q;
  assign hit_b = slot.lookup & b_valid_q & b_hit_q;
  assign pick_b = hit_b & (~hit_a | (b_prec_q < a_prec_q));
  assign hit = hit_a | hit_b;
  assign action = pick_b ? b_data_q : a_data_q;
  assign op = action[A_OP_HI:A_OP_LO];

  // local address table
  // A register write reaches the parser's table before the packets ahead of it resolve, so the encapsulation
  // source is read from this copy, which takes each write at the writer's own resolve cycle.
  logic [31:0] local_copy [LOCAL_ADDRS];
  logic [2:0]  source_index;
  logic [31:0] source;

  for (genvar i = 0; i < LOCAL_ADDRS; i++) begin : g_local
    logic        write_local;
    logic        local_clk;
    logic [31:0] address;

    assign write_local = resolve & slot.config_packet & slot.register_access & slot.write &
                         ~slot.refused & slot_config.row == 8'(i);

    upf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_local | rst),
      .test_enable (scan_en),
      .gated_clk   (local_clk)
    );

    always_ff @(posedge local_clk)
      address <= rst ? '0 : slot_config.half[31:0];

    assign local_copy[i] = address;
  end

  assign source_index = action[A_SRC_HI:A_SRC_LO];
  assign source = (source_index < 3'(LOCAL_ADDRS)) ? local_copy[source_index] : '0;

  // fields for the result queue
  assign action_we = resolve;
  assign action_answer = slot.config_packet;
  assign action_word = slot.register_access ? WORD_BITS'(slot_config.register_data) : a_data_q;
  assign action_source = source;
  assign action_peer = action[A_PEER_HI:A_PEER_LO];
  assign action_teid = action[A_TEID_HI:A_TEID_LO];
  assign action_qfi = action[A_QFI_HI:A_QFI_LO];
  assign action_queue = hit ? action[A_QUEUE_HI:A_QUEUE_LO] : '0;
  assign action_outer_length = slot_lookup.outer_length;

  // update request to the winning slot's row and half
  logic                 upd_load;
  logic                 upd_clk;
  logic [63:0]          payload;
  logic [SLOT_BITS-1:0] win_slot;
  logic [ROW_BITS-1:0]  win_row;

  assign win_slot = pick_b ? b_slot_q : a_slot_q;
  assign win_row = (pick_b ? slot_lookup.addr_b : slot_lookup.addr_a) | ROW_BITS'(win_slot / HALVES);

  assign upd_load = resolve & (hit | slot.meter_access);

  always_comb begin
    payload = '0;
    payload[U_LEN_HI:U_LEN_LO] = slot_lookup.length;
    payload[U_METER_EN] = action[A_METER_EN];
    payload[U_CIR_HI:U_CIR_LO] = action[A_CIR_HI:A_CIR_LO];
    payload[U_PIR_HI:U_PIR_LO] = action[A_PIR_HI:A_PIR_LO];
    payload[U_CBS_HI:U_CBS_LO] = action[A_CBS_HI:A_CBS_LO];
    payload[U_PBS_HI:U_PBS_LO] = action[A_PBS_HI:A_PBS_LO];
  end

  always_ff @(posedge clk) begin
    if (rst)
      upd_valid <= 1'b0;
    else
      upd_valid <= upd_load;
  end

  upf_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (upd_load),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    if (hit) begin
      upd_op <= BOP_UPDATE;
      upd_bank <= pick_b ? slot_lookup.bank_b : slot_lookup.bank_a;
      upd_addr <= win_row;
      upd_sel <= {1'(win_slot % HALVES), 3'b000};
      upd_data <= payload;
    end
    else begin
      upd_op <= slot.write ? BOP_WRITE : BOP_READ;
      upd_bank <= slot_config.bank;
      upd_addr <= slot_config.row;
      upd_sel <= {slot_config.slot, slot_config.target};
      upd_data <= slot_config.half;
    end
  end

  // resolved record
  logic res_clk;
  logic kept_inner;

  assign kept_inner = slot.uplink & op == OP_DECAP;

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (even_cycle)
      res_valid <= slot_valid[3];
  end

  upf_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_hit <= hit;
    if (slot.config_packet)
      res_reason <= REASON_CONFIG;
    else if (!slot.lookup)
      res_reason <= slot.reason;
    else if (!hit)
      res_reason <= REASON_MISS;
    else
      res_reason <= REASON_FORWARD;
    res_mismatch <= slot.uplink ? op == OP_ENCAP : op == OP_DECAP;
    res_op <= op;
    res_meter <= action[A_METER_EN];
    res_drop_red <= action[A_DROP_RED];
    res_mark <= action[A_MARK_EN];
    res_dscp_green <= action[A_DSCP_GREEN_HI:A_DSCP_GREEN_LO];
    res_dscp_excess <= action[A_DSCP_EXCESS_HI:A_DSCP_EXCESS_LO];
    res_word_pending <= slot.meter_access & ~slot.write;
    res_refused <= slot.refused;
    res_read <= slot.config_packet & ~slot.refused & ~slot.write;
    res_tos <= kept_inner ? slot_lookup.inner_tos : slot_lookup.outer_tos;
    res_checksum <= kept_inner ? slot_lookup.inner_checksum : slot_lookup.outer_checksum;
    res_source <= source;
    res_peer <= action[A_PEER_HI:A_PEER_LO];
    res_outer_length <= slot_lookup.outer_length;
  end

endmodule
