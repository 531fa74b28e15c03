module hp_edit
  import upf_pkg::*;
  import hp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      even_cycle,

  // result queue
  input  logic                      ready,
  input  logic [DELAY_ROW_BITS-1:0] head_row,
  output logic                      pop,
  output logic                      pop_slot,
  output logic                      out_slot,

  // record of the window at the output
  input  logic [31:0]               out_handle,
  input  logic [7:0]                out_in_valid,
  input  logic [2:0]                out_reason,
  input  logic [1:0]                out_colour,
  input  logic                      out_decap,
  input  logic                      out_encap,
  input  logic                      out_marked,
  input  logic [7:0]                out_tos,
  input  logic [15:0]               out_checksum,
  input  logic [15:0]               out_outer_checksum,
  input  logic                      out_refused,
  input  logic                      out_read,
  input  logic [127:0]              out_word,
  input  logic [31:0]               out_source,
  input  logic [31:0]               out_peer,
  input  logic [31:0]               out_teid,
  input  logic [5:0]                out_qfi,
  input  logic [5:0]                out_queue,
  input  logic [15:0]               out_outer_length,

  // delay memory
  output logic                      dly_rd_lo,
  output logic                      dly_rd_hi,
  output logic [DELAY_ROW_BITS-1:0] dly_rd_row,
  input  logic [511:0]              dly_rd_lo_data,
  input  logic [511:0]              dly_rd_hi_data,
  output logic                      credit_return,

  // output register slice
  output logic                      beat_valid,
  output logic                      beat_last,
  output logic [511:0]              beat_data,
  output logic [63:0]               beat_desc,
  input  logic                      take
);

  localparam logic [7:0] TUNNEL_BYTES = 8'd44;
  localparam logic [7:0] ENCAP_KEEP = 8'd84;
  localparam logic [7:0] CONFIG_BYTES = 8'd32;

  // window control
  logic                      issue;
  logic                      release_window;
  logic                      fill_window;
  logic                      land_window;
  logic                      head_window;
  logic                      head_beat;
  logic [1:0]                free_windows;
  logic                      hi_arrive;
  logic                      lo_arrive;
  logic [1:0]                lo_held;
  logic [DELAY_ROW_BITS-1:0] lo_row;

  // hi is read in the odd cycle and lo in the even cycle after it
  assign issue = ~even_cycle & ready & free_windows != 2'd0;
  assign release_window = take & head_beat;

  assign pop = issue;
  assign pop_slot = fill_window;
  assign out_slot = head_window;

  assign dly_rd_hi = issue;
  assign dly_rd_lo = hi_arrive;
  assign dly_rd_row = hi_arrive ? lo_row : head_row;
  assign credit_return = lo_arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_window <= 1'b0;
      land_window <= 1'b0;
      head_window <= 1'b0;
      head_beat <= 1'b0;
      free_windows <= 2'd2;
      hi_arrive <= 1'b0;
      lo_arrive <= 1'b0;
      lo_held <= '0;
    end
    else begin
      hi_arrive <= issue;
      lo_arrive <= hi_arrive;
      if (issue) begin
        fill_window <= ~fill_window;
        land_window <= fill_window;
      end
      free_windows <= free_windows - 2'(issue) + 2'(release_window);
      if (take)
        head_beat <= ~head_beat;
      if (release_window)
        head_window <= ~head_window;
      for (int k = 0; k < 2; k++) begin
        if (lo_arrive && land_window == 1'(k))
          lo_held[k] <= 1'b1;
        else if (release_window && head_window == 1'(k))
          lo_held[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      lo_row <= head_row;
  end

  // window data
  logic [511:0] window_lo [2];
  logic [511:0] window_hi [2];

  for (genvar k = 0; k < 2; k++) begin : g_window
    logic         lo_clk;
    logic         hi_clk;
    logic [511:0] lo;
    logic [511:0] hi;

    upf_clock_gate u_lo_gate (
      .clk         (clk),
      .enable      (lo_arrive & land_window == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    upf_clock_gate u_hi_gate (
      .clk         (clk),
      .enable      (hi_arrive & land_window == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    always_ff @(posedge lo_clk)
      lo <= dly_rd_lo_data;

    always_ff @(posedge hi_clk)
      hi <= dly_rd_hi_data;

    assign window_lo[k] = lo;
    assign window_hi[k] = hi;
  end

  // beat 0 can be taken straight from the memory in the cycle its lo half arrives
  logic         bypass;
  logic [511:0] head_lo;
  logic [511:0] head_hi;

  assign bypass = lo_arrive & land_window == head_window;
  assign head_lo = bypass ? dly_rd_lo_data : window_lo[head_window];
  assign head_hi = window_hi[head_window];
  assign beat_valid = lo_held[head_window] | (bypass & ~head_beat);

  // edit
  logic         config_answer;
  logic [511:0] beat0;
  logic [511:0] beat1;

  assign config_answer = out_reason == REASON_CONFIG;

  hp_edit_beat u_beat (
    .lo             (head_lo),
    .hi             (head_hi),
    .decap          (out_decap),
    .encap          (out_encap),
    .config_answer  (config_answer),
    .marked         (out_marked),
    .tos            (out_tos),
    .checksum       (out_checksum),
    .refused        (out_refused),
    .read           (out_read),
    .word           (out_word),
    .outer_checksum (out_outer_checksum),
    .outer_length   (out_outer_length),
    .source         (out_source),
    .peer           (out_peer),
    .teid           (out_teid),
    .qfi            (out_qfi),
    .beat0          (beat0),
    .beat1          (beat1)
  );

  assign beat_last = head_beat;
  assign beat_data = head_beat ? beat1 : beat0;

  // descriptor
  logic [7:0] kept;
  logic [7:0] wlen;
  logic [7:0] rlen;

  assign kept = (out_in_valid > ENCAP_KEEP) ? ENCAP_KEEP : out_in_valid;

  always_comb begin
    if (config_answer) begin
      wlen = CONFIG_BYTES;
      rlen = CONFIG_BYTES;
    end
    else if (out_decap) begin
      wlen = out_in_valid - TUNNEL_BYTES;
      rlen = out_in_valid;
    end
    else if (out_encap) begin
      wlen = kept + TUNNEL_BYTES;
      rlen = kept;
    end
    else begin
      wlen = out_in_valid;
      rlen = out_in_valid;
    end
  end

  always_comb begin
    beat_desc = '0;
    beat_desc[ODESC_CONFIG] = config_answer;
    beat_desc[ODESC_PUNT] = out_reason inside {REASON_MISS, REASON_UNPARSED, REASON_MISMATCH};
    beat_desc[ODESC_DROP] = out_reason inside {REASON_NO_LOCAL, REASON_ACTION_DROP, REASON_RED_DROP};
    beat_desc[ODESC_COLOR_HI:ODESC_COLOR_LO] = out_colour;
    beat_desc[ODESC_REASON_HI:ODESC_REASON_LO] = out_reason;
    beat_desc[ODESC_WLEN_HI:ODESC_WLEN_LO] = wlen;
    beat_desc[ODESC_RLEN_HI:ODESC_RLEN_LO] = rlen;
    beat_desc[ODESC_QUEUE_HI:ODESC_QUEUE_LO] = config_answer ? '0 : out_queue;
    beat_desc[IDESC_HANDLE_HI:0] = out_handle;
  end

endmodule
