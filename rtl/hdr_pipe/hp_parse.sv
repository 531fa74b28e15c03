module hp_parse
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      header_valid,
  input  logic [BEAT_BITS-1:0]      beat0,
  input  logic [BEAT_BITS-1:0]      beat1,
  input  logic                      desc_config,
  input  logic [15:0]               desc_length,
  input  logic [31:0]               desc_handle,
  input  logic [DELAY_ROW_BITS-1:0] row,

  output slot_record_t              parsed,
  output logic [31:0]               parsed_dst,
  output logic [WORD_BITS/2-1:0]    parsed_high
);

  // ipv4 header, from its first byte
  localparam int IP_VERSION_IHL = 0;
  localparam int IP_TOS = 1;
  localparam int IP_TOTAL = 2;
  localparam int IP_FRAGMENT = 6;
  localparam int IP_PROTOCOL = 9;
  localparam int IP_CHECKSUM = 10;
  localparam int IP_SRC = 12;
  localparam int IP_DST = 16;
  localparam int IP_BYTES = 20;
  localparam int L4_PORTS = IP_BYTES;
  localparam int L4_DST_PORT = IP_BYTES + 2;
  localparam int L4_PORTS_END = IP_BYTES + 4;

  // gtp-u and its pdu session container, from the outer header
  localparam int GTP = IP_BYTES + 8;
  localparam int GTP_FLAGS = GTP;
  localparam int GTP_TYPE = GTP + 1;
  localparam int GTP_TEID = GTP + 4;
  localparam int GTP_NEXT_TYPE = GTP + 11;
  localparam int PDU_LENGTH = GTP + 12;
  localparam int PDU_TYPE = GTP + 13;
  localparam int PDU_QFI = GTP + 14;
  localparam int PDU_NEXT_TYPE = GTP + 15;
  localparam int INNER = GTP + 16;

  localparam logic [7:0]  IPV4_PLAIN = 8'h45;
  localparam logic [7:0]  FRAGMENT_MASK = 8'h3f;
  localparam logic [7:0]  PROTO_TCP = 8'd6;
  localparam logic [7:0]  PROTO_UDP = 8'd17;
  localparam logic [15:0] GTPU_PORT = 16'd2152;
  localparam logic [7:0]  GTP_FLAGS_MASK = 8'hf4;
  localparam logic [7:0]  GTP_FLAGS_PDU = 8'h34;
  localparam logic [7:0]  GTP_TPDU = 8'hff;
  localparam logic [7:0]  EXT_PDU_SESSION = 8'h85;
  localparam logic [7:0]  EXT_ONE_WORD = 8'd1;
  localparam logic [7:0]  EXT_NONE = 8'd0;
  localparam logic [3:0]  PDU_UPLINK_INFO = 4'd1;

  // configuration command
  localparam int CFG_OP = 0;
  localparam int CFG_TARGET = 1;
  localparam int CFG_BANK = 2;
  localparam int CFG_SLOT = 3;
  localparam int CFG_ROW = 4;
  localparam int CFG_DATA = 16;
  localparam int CFG_DATA_LOW = 24;
  localparam int CFG_REGISTER = 28;
  localparam logic [7:0] CFG_READ = 8'd1;
  localparam logic [7:0] CFG_WRITE = 8'd2;

  localparam int WINDOW_BITS = 8 * HEADER_BYTES;

  logic [WINDOW_BITS-1:0] header;

  logic                  has_ip;
  logic                  has_ports;
  logic                  has_tunnel;
  logic                  has_inner_ports;
  logic                  outer_ok;
  logic                  outer_l4;
  logic                  outer_ports;
  logic                  tunnel;
  logic                  gtp_ok;
  logic                  inner_ok;
  logic                  inner_ports;
  logic [7:0]            pdu_type_byte;
  logic                  uplink;
  logic                  downlink;
  logic [31:0]           teid;
  logic [5:0]            qfi;
  logic [31:0]           key_address;
  logic [31:0]           ports;
  logic [7:0]            in_valid;
  logic [1:0]            hash_bank_a;
  logic [ROW_BITS-1:0]   hash_row_a;
  logic [1:0]            hash_bank_b;
  logic [ROW_BITS-1:0]   hash_row_b;

  logic [7:0]            command_op;
  logic [7:0]            command_target;
  logic [7:0]            command_bank;
  logic [7:0]            command_slot;
  logic [7:0]            command_row;
  logic                  command_write;
  logic                  register_target;
  logic                  refused;

  slot_record_t          record;

  function automatic logic [7:0] field8(input logic [WINDOW_BITS-1:0] window, input int offset);
    return window[WINDOW_BITS - 1 - 8*offset -: 8];
  endfunction

  function automatic logic [15:0] field16(input logic [WINDOW_BITS-1:0] window, input int offset);
    return window[WINDOW_BITS - 1 - 8*offset -: 16];
  endfunction

  function automatic logic [31:0] field32(input logic [WINDOW_BITS-1:0] window, input int offset);
    return window[WINDOW_BITS - 1 - 8*offset -: 32];
  endfunction

  // byte 0 is the most significant byte of beat 0
  assign header = {beat0, beat1};

  // lengths
  assign has_ip = desc_length >= 16'(IP_BYTES);
  assign has_ports = desc_length >= 16'(L4_PORTS_END);
  assign has_tunnel = desc_length >= 16'(INNER + IP_BYTES);
  assign has_inner_ports = desc_length >= 16'(INNER + L4_PORTS_END);
  assign in_valid = desc_length > 16'(HEADER_BYTES) ? 8'(HEADER_BYTES) : desc_length[7:0];

  // outer ipv4
  assign outer_ok = has_ip
                  & field8(header, IP_VERSION_IHL) == IPV4_PLAIN
                  & (field8(header, IP_FRAGMENT) & FRAGMENT_MASK) == '0
                  & field8(header, IP_FRAGMENT + 1) == '0;
  assign outer_l4 = field8(header, IP_PROTOCOL) == PROTO_TCP | field8(header, IP_PROTOCOL) == PROTO_UDP;
  assign outer_ports = has_ports & outer_l4;
  assign tunnel = has_ports & field8(header, IP_PROTOCOL) == PROTO_UDP & field16(header, L4_DST_PORT) == GTPU_PORT;

  // gtp-u and the inner ipv4
  assign gtp_ok = (field8(header, GTP_FLAGS) & GTP_FLAGS_MASK) == GTP_FLAGS_PDU
                & field8(header, GTP_TYPE) == GTP_TPDU
                & field8(header, GTP_NEXT_TYPE) == EXT_PDU_SESSION
                & field8(header, PDU_LENGTH) == EXT_ONE_WORD
                & field8(header, PDU_NEXT_TYPE) == EXT_NONE;
  assign inner_ports = field8(header, INNER + IP_PROTOCOL) == PROTO_TCP | field8(header, INNER + IP_PROTOCOL) == PROTO_UDP;
  assign inner_ok = field8(header, INNER + IP_VERSION_IHL) == IPV4_PLAIN
                  & (field8(header, INNER + IP_FRAGMENT) & FRAGMENT_MASK) == '0
                  & field8(header, INNER + IP_FRAGMENT + 1) == '0
                  & (has_inner_ports | ~inner_ports);

  // classification
  assign pdu_type_byte = field8(header, PDU_TYPE);
  assign uplink = ~desc_config & outer_ok & tunnel & has_tunnel & gtp_ok & inner_ok
                & pdu_type_byte[7:4] == PDU_UPLINK_INFO;
  assign downlink = ~desc_config & outer_ok & ~tunnel & (has_ports | ~outer_l4);

  // key fields
  assign teid = uplink ? field32(header, GTP_TEID) : '0;
  assign qfi = uplink ? 6'(field8(header, PDU_QFI)) : '0;
  assign key_address = uplink ? field32(header, INNER + IP_SRC) : field32(header, IP_DST);

  always_comb begin
    ports = '0;
    if (uplink & inner_ports)
      ports = field32(header, INNER + L4_PORTS);
    if (~uplink & outer_ports)
      ports = field32(header, L4_PORTS);
  end

  // candidate buckets
  hp_hash u_hash (
    .teid        (teid),
    .qfi         (qfi),
    .address     (field32(header, IP_DST)),
    .bank_a      (hash_bank_a),
    .first_row_a (hash_row_a),
    .bank_b      (hash_bank_b),
    .first_row_b (hash_row_b)
  );

  // configuration command
  assign command_op = field8(header, CFG_OP);
  assign command_target = field8(header, CFG_TARGET);
  assign command_bank = field8(header, CFG_BANK);
  assign command_slot = field8(header, CFG_SLOT);
  assign command_row = field8(header, CFG_ROW);
  assign command_write = command_op == CFG_WRITE;
  assign register_target = command_target == 8'(TGT_REG);

  // a bank above 3 is refused too, so that it never aliases onto another bank
  assign refused = command_op != CFG_READ & ~command_write
                 | command_target > 8'(TGT_REG)
                 | command_slot > 8'd1
                 | ~register_target & command_bank >= 8'(BANKS)
                 | register_target & command_row > 8'(REG_STATUS)
                 | register_target & command_write & command_row == 8'(REG_STATUS);

  // slot record, with the low half of the request word in cfg_half and the write data of a
  // register command in cfg_register_data for the register access at the next stage
  always_comb begin
    record = '0;
    record.valid = header_valid;
    record.config_packet = desc_config;
    record.lookup = uplink | downlink;
    record.uplink = uplink;
    record.bank_b = hash_bank_b;
    record.addr_b = hash_row_b;
    record.length = desc_length;
    record.in_valid = in_valid;
    record.handle = desc_handle;
    record.row = row;
    record.outer_tos = field8(header, IP_TOS);
    record.outer_checksum = field16(header, IP_CHECKSUM);
    record.outer_total = field16(header, IP_TOTAL);
    record.inner_tos = field8(header, INNER + IP_TOS);
    record.inner_checksum = field16(header, INNER + IP_CHECKSUM);
    record.cfg_refused = desc_config & refused;
    record.cfg_write = desc_config & command_write;
    record.cfg_target = command_target[2:0];
    record.cfg_bank = command_bank[1:0];
    record.cfg_slot = command_slot[0];
    record.cfg_row = command_row;
    record.cfg_register = desc_config & register_target;
    record.cfg_register_data = field32(header, CFG_REGISTER);

    if (desc_config) begin
      record.reason = REASON_CONFIG;
      record.bank_a = record.cfg_bank;
      record.addr_a = record.cfg_row;
      record.cfg_half = header[WINDOW_BITS - 1 - 8*CFG_DATA_LOW -: 64];
    end
    else begin
      record.reason = uplink | downlink ? REASON_FORWARD : REASON_UNPARSED;
      record.bank_a = hash_bank_a;
      record.addr_a = hash_row_a;
      record.cfg_half = {key_address, ports};
    end
  end

  // the record loads only with a header, and its valid bit in every cycle
  logic         parsed_valid;
  slot_record_t parsed_q;
  logic         clk_record;

  always_ff @(posedge clk) begin
    if (rst)
      parsed_valid <= 1'b0;
    else
      parsed_valid <= header_valid;
  end

  upf_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  // the lookup's high half has its address index filled in at the next stage
  always_ff @(posedge clk_record) begin
    parsed_q <= record;
    parsed_dst <= field32(header, IP_DST);
    if (desc_config)
      parsed_high <= header[WINDOW_BITS - 1 - 8*CFG_DATA -: WORD_BITS/2];
    else
      parsed_high <= {(WORD_BITS - TAG_BITS - VALUE_BITS)'(0), teid, qfi, 3'd0};
  end

  always_comb begin
    parsed = parsed_q;
    parsed.valid = parsed_valid;
  end

endmodule
