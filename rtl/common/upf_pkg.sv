package upf_pkg;

  // stream
  localparam int BEAT_BITS = 512;
  localparam int DESC_BITS = 64;
  localparam int HEADER_BYTES = 128;

  // input descriptor fields
  localparam int IDESC_CONFIG = 63;
  localparam int IDESC_LEN_HI = 47;
  localparam int IDESC_LEN_LO = 32;
  localparam int IDESC_HANDLE_HI = 31;

  // output descriptor fields
  localparam int ODESC_CONFIG = 63;
  localparam int ODESC_PUNT = 62;
  localparam int ODESC_DROP = 61;
  localparam int ODESC_COLOR_HI = 60;
  localparam int ODESC_COLOR_LO = 59;
  localparam int ODESC_REASON_HI = 58;
  localparam int ODESC_REASON_LO = 56;
  localparam int ODESC_WLEN_HI = 55;
  localparam int ODESC_WLEN_LO = 48;
  localparam int ODESC_RLEN_HI = 47;
  localparam int ODESC_RLEN_LO = 40;
  localparam int ODESC_QUEUE_HI = 37;
  localparam int ODESC_QUEUE_LO = 32;

  // output reasons
  localparam logic [2:0] REASON_FORWARD = 3'd0;
  localparam logic [2:0] REASON_MISS = 3'd1;
  localparam logic [2:0] REASON_UNPARSED = 3'd2;
  localparam logic [2:0] REASON_NO_LOCAL = 3'd3;
  localparam logic [2:0] REASON_MISMATCH = 3'd4;
  localparam logic [2:0] REASON_ACTION_DROP = 3'd5;
  localparam logic [2:0] REASON_RED_DROP = 3'd6;
  localparam logic [2:0] REASON_CONFIG = 3'd7;

  // colours
  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED = 2'd2;
  localparam logic [1:0] COLOR_NONE = 2'd3;

  // rule geometry
  localparam int SLOTS = 4;
  localparam int HALVES = 2;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BUCKET_ROWS = SLOTS / HALVES;
  localparam int BUCKET_BITS = ROW_BITS - $clog2(BUCKET_ROWS);
  localparam int TAG_BITS = 41;
  localparam int VALUE_BITS = 64;
  localparam int PREC_BITS = 16;
  localparam int WORD_BITS = 128;
  localparam int TIME_BITS = 24;

  // tag row half (one slot)
  localparam int T_VALID = 63;
  localparam int T_TAG_HI = 62;
  localparam int T_TAG_LO = 22;
  localparam int T_PREC_HI = 21;
  localparam int T_PREC_LO = 6;

  // counter row half
  localparam int C_PKTS_HI = 63;
  localparam int C_PKTS_LO = 40;
  localparam int C_BYTES_HI = 39;
  localparam int C_BYTES_LO = 0;

  // meter row half
  localparam int M_TC_HI = 63;
  localparam int M_TC_LO = 44;
  localparam int M_TP_HI = 43;
  localparam int M_TP_LO = 24;
  localparam int M_LAST_HI = 23;
  localparam int M_LAST_LO = 0;

  // action word
  localparam int A_OP_HI = 127;
  localparam int A_OP_LO = 126;
  localparam int A_METER_EN = 125;
  localparam int A_DROP_RED = 124;
  localparam int A_MARK_EN = 123;
  localparam int A_DSCP_GREEN_HI = 122;
  localparam int A_DSCP_GREEN_LO = 117;
  localparam int A_DSCP_EXCESS_HI = 116;
  localparam int A_DSCP_EXCESS_LO = 111;
  localparam int A_QUEUE_HI = 110;
  localparam int A_QUEUE_LO = 105;
  localparam int A_CIR_HI = 104;
  localparam int A_CIR_LO = 93;
  localparam int A_PIR_HI = 92;
  localparam int A_PIR_LO = 81;
  localparam int A_CBS_HI = 80;
  localparam int A_CBS_LO = 77;
  localparam int A_PBS_HI = 76;
  localparam int A_PBS_LO = 73;
  localparam int A_SRC_HI = 72;
  localparam int A_SRC_LO = 70;
  localparam int A_QFI_HI = 69;
  localparam int A_QFI_LO = 64;
  localparam int A_TEID_HI = 63;
  localparam int A_TEID_LO = 32;
  localparam int A_PEER_HI = 31;
  localparam int A_PEER_LO = 0;

  localparam logic [1:0] OP_FORWARD = 2'd0;
  localparam logic [1:0] OP_DECAP = 2'd1;
  localparam logic [1:0] OP_ENCAP = 2'd2;
  localparam logic [1:0] OP_DROP = 2'd3;

  // update payload on req_data / upd_data
  localparam int U_LEN_HI = 15;
  localparam int U_LEN_LO = 0;
  localparam int U_METER_EN = 16;
  localparam int U_CIR_HI = 28;
  localparam int U_CIR_LO = 17;
  localparam int U_PIR_HI = 40;
  localparam int U_PIR_LO = 29;
  localparam int U_CBS_HI = 44;
  localparam int U_CBS_LO = 41;
  localparam int U_PBS_HI = 48;
  localparam int U_PBS_LO = 45;
  localparam int UPD_DATA_BITS = 64;

  // bank request operations
  localparam logic [2:0] BOP_LOOKUP = 3'd0;
  localparam logic [2:0] BOP_UPDATE = 3'd1;
  localparam logic [2:0] BOP_READ = 3'd2;
  localparam logic [2:0] BOP_WRITE = 3'd3;

  // response sources
  localparam logic [1:0] SRC_A = 2'd0;
  localparam logic [1:0] SRC_B = 2'd1;
  localparam logic [1:0] SRC_UPDATE = 2'd2;
  localparam logic [1:0] SRC_CONFIG = 2'd3;

  // configuration targets
  localparam logic [2:0] TGT_K0 = 3'd0;
  localparam logic [2:0] TGT_K1 = 3'd1;
  localparam logic [2:0] TGT_T = 3'd2;
  localparam logic [2:0] TGT_A0 = 3'd3;
  localparam logic [2:0] TGT_A1 = 3'd4;
  localparam logic [2:0] TGT_C = 3'd5;
  localparam logic [2:0] TGT_M = 3'd6;
  localparam logic [2:0] TGT_REG = 3'd7;

  // slot request kinds from hdr_pipe
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // registers in hdr_pipe
  localparam int LOCAL_ADDRS = 7;
  localparam int REG_SWEEP_LIMIT = 7;
  localparam int REG_STATUS = 8;
  localparam logic [4:0] SWEEP_LIMIT_RESET = 5'd19;

  // scan chains
  localparam int HDR_CHAINS = 4;
  localparam int BANK_CHAINS = 2;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = HDR_CHAINS + BANKS * BANK_CHAINS + TOP_CHAINS;

  // pipeline schedule, in cycles after the request register
  localparam int LOOKUP_CYCLES = 8;
  localparam int UPDATE_REQUEST_CYCLE = 9;
  localparam int COLOR_CYCLE = 17;

  // credits: headers between beat 0 accepted and an edit window
  localparam int CREDITS = 16;

endpackage
