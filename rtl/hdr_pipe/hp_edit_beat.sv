module hp_edit_beat (
  input  logic [511:0] lo,
  input  logic [511:0] hi,

  input  logic         decap,
  input  logic         encap,
  input  logic         config_answer,
  input  logic         marked,
  input  logic [7:0]   tos,
  input  logic [15:0]  checksum,
  input  logic         refused,
  input  logic         read,
  input  logic [127:0] word,

  // tunnel header fields
  input  logic [15:0]  outer_checksum,
  input  logic [15:0]  outer_length,
  input  logic [31:0]  source,
  input  logic [31:0]  peer,
  input  logic [31:0]  teid,
  input  logic [5:0]   qfi,

  output logic [511:0] beat0,
  output logic [511:0] beat1
);

  // header layout
  localparam int TUNNEL_BYTES = 44;
  localparam int BEAT_BYTES = 64;
  localparam int TOS_BYTE = 1;
  localparam int CHECKSUM_BYTE = 10;
  localparam int STATUS_BYTE = 5;
  localparam int DATA_BYTE = 16;
  localparam int DATA_BYTES = 16;
  localparam int REST_BYTES = BEAT_BYTES - TUNNEL_BYTES;

  // tunnel header constants
  localparam logic [7:0]  VERSION_IHL = 8'h45;
  localparam logic [7:0]  TTL = 8'd64;
  localparam logic [7:0]  PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] GTPU_PORT = 16'd2152;
  localparam logic [7:0]  GTPU_FLAGS = 8'h34;
  localparam logic [7:0]  GTPU_TPDU = 8'hff;
  localparam logic [7:0]  NEXT_CONTAINER = 8'h85;
  localparam logic [7:0]  CONTAINER_LENGTH = 8'h01;
  localparam logic [7:0]  CONTAINER_DOWNLINK = 8'h00;
  localparam logic [15:0] UDP_OFFSET = 16'd20;
  localparam logic [15:0] GTPU_OFFSET = 16'd36;

  // byte arrays ascend so that index 0 is the first byte on the wire
  /* verilator lint_off ASCRANGE */
  logic [0:127][7:0]            window;
  logic [0:TUNNEL_BYTES-1][7:0] tunnel;
  logic [0:BEAT_BYTES-1][7:0]   first;
  logic [0:BEAT_BYTES-1][7:0]   second;
  /* verilator lint_on ASCRANGE */
  logic [15:0]                  udp_length;
  logic [15:0]                  gtpu_length;

  assign window = {lo, hi};

  // udp and gtp-u lengths from the new total length
  assign udp_length = outer_length - UDP_OFFSET;
  assign gtpu_length = outer_length - GTPU_OFFSET;

  assign tunnel = {
    VERSION_IHL, tos, outer_length, 32'd0,
    TTL, PROTOCOL_UDP, outer_checksum, source, peer,
    GTPU_PORT, GTPU_PORT, udp_length, 16'd0,
    GTPU_FLAGS, GTPU_TPDU, gtpu_length, teid, 24'd0, NEXT_CONTAINER,
    CONTAINER_LENGTH, CONTAINER_DOWNLINK, {2'b00, qfi}, 8'd0
  };

  // beat 0
  always_comb begin
    if (encap)
      first = {tunnel, window[0:REST_BYTES-1]};
    else if (decap)
      first = window[TUNNEL_BYTES:TUNNEL_BYTES+BEAT_BYTES-1];
    else
      first = window[0:BEAT_BYTES-1];

    if (marked && encap) begin
      first[TUNNEL_BYTES+TOS_BYTE] = tos;
      first[TUNNEL_BYTES+CHECKSUM_BYTE] = checksum[15:8];
      first[TUNNEL_BYTES+CHECKSUM_BYTE+1] = checksum[7:0];
    end
    else if (marked) begin
      first[TOS_BYTE] = tos;
      first[CHECKSUM_BYTE] = checksum[15:8];
      first[CHECKSUM_BYTE+1] = checksum[7:0];
    end

    if (config_answer) begin
      first[STATUS_BYTE] = {7'd0, refused};
      if (read)
        first[DATA_BYTE:DATA_BYTE+DATA_BYTES-1] = word;
    end
  end

  // beat 1, bytes past the decapsulated length are left as they come
  always_comb begin
    if (encap)
      second = window[REST_BYTES:REST_BYTES+BEAT_BYTES-1];
    else
      second = window[BEAT_BYTES:2*BEAT_BYTES-1];

    if (decap)
      second[0:REST_BYTES-1] = window[TUNNEL_BYTES+BEAT_BYTES:2*BEAT_BYTES-1];
  end

  assign beat0 = first;
  assign beat1 = second;

endmodule
