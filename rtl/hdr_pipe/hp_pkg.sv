package hp_pkg;

  import upf_pkg::*;

  localparam int DELAY_ROW_BITS = 6;

  // slot record, from the request stage to the resolve and edit stages
  typedef struct packed {
    logic        valid;
    logic        config_packet;
    logic        lookup;
    logic [2:0]  reason;
    logic        uplink;
    logic [1:0]  bank_a;
    logic [7:0]  addr_a;
    logic [1:0]  bank_b;
    logic [7:0]  addr_b;
    logic [15:0] length;
    logic [7:0]  in_valid;
    logic [31:0] handle;
    logic [DELAY_ROW_BITS-1:0] row;
    logic [7:0]  outer_tos;
    logic [15:0] outer_checksum;
    logic [15:0] outer_total;
    logic [7:0]  inner_tos;
    logic [15:0] inner_checksum;
    logic        cfg_refused;
    logic        cfg_write;
    logic [2:0]  cfg_target;
    logic [1:0]  cfg_bank;
    logic        cfg_slot;
    logic [7:0]  cfg_row;
    logic [63:0] cfg_half;
    logic        cfg_register;
    logic [31:0] cfg_register_data;
  } slot_record_t;

endpackage
