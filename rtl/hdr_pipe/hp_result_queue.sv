module hp_result_queue #(
  parameter int DEPTH = 16,
  parameter int ROW_BITS = 1,
  parameter int ALLOC_BITS = 1,
  parameter int ACTION_BITS = 1,
  parameter int RESULT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // writes, each group in record order
  input  logic                   alloc_we,
  input  logic [ROW_BITS-1:0]    alloc_row,
  input  logic [ALLOC_BITS-1:0]  alloc_data,
  input  logic                   action_we,
  input  logic [ACTION_BITS-1:0] action_data,
  input  logic                   word_we,
  input  logic [ACTION_BITS-1:0] word_data,
  input  logic                   result_we,
  input  logic [RESULT_BITS-1:0] result_data,
  input  logic                   done,

  // head
  output logic                   ready,
  output logic [ROW_BITS-1:0]    head_row,
  input  logic                   pop,
  input  logic                   pop_slot,

  // records of the two windows
  input  logic                   out_slot,
  output logic [ALLOC_BITS-1:0]  out_alloc,
  output logic [ACTION_BITS-1:0] out_action,
  output logic [RESULT_BITS-1:0] out_result
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = ALLOC_BITS + ACTION_BITS + RESULT_BITS;

  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // pointers
  logic [PTR_BITS-1:0]   alloc_ptr;
  logic [PTR_BITS-1:0]   action_ptr;
  logic [PTR_BITS-1:0]   result_ptr;
  logic [PTR_BITS-1:0]   head_ptr;
  logic [COUNT_BITS-1:0] ready_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      action_ptr <= '0;
      result_ptr <= '0;
      head_ptr <= '0;
      ready_count <= '0;
    end
    else begin
      if (alloc_we)
        alloc_ptr <= step(alloc_ptr);
      if (action_we)
        action_ptr <= step(action_ptr);
      if (result_we)
        result_ptr <= step(result_ptr);
      if (pop)
        head_ptr <= step(head_ptr);
      ready_count <= ready_count + COUNT_BITS'(done) - COUNT_BITS'(pop);
    end
  end

  assign ready = ready_count != '0;

  // the late counter or meter word goes to the entry being finished
  logic [PTR_BITS-1:0]    action_index;
  logic [ACTION_BITS-1:0] action_bus;

  assign action_index = word_we ? result_ptr : action_ptr;
  assign action_bus = word_we ? word_data : action_data;

  // storage
  logic [ROW_BITS-1:0]    row_q    [DEPTH];
  logic [ALLOC_BITS-1:0]  alloc_q  [DEPTH];
  logic [ACTION_BITS-1:0] action_q [DEPTH];
  logic [RESULT_BITS-1:0] result_q [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   alloc_clk;
    logic                   action_clk;
    logic                   result_clk;
    logic [ROW_BITS-1:0]    row;
    logic [ALLOC_BITS-1:0]  alloc;
    logic [ACTION_BITS-1:0] action;
    logic [RESULT_BITS-1:0] result;

    upf_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_we & alloc_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    upf_clock_gate u_action_gate (
      .clk         (clk),
      .enable      ((action_we | word_we) & action_index == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (action_clk)
    );

    upf_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_we & result_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge alloc_clk) begin
      row <= alloc_row;
      alloc <= alloc_data;
    end

    always_ff @(posedge action_clk)
      action <= action_bus;

    always_ff @(posedge result_clk)
      result <= result_data;

    assign row_q[i] = row;
    assign alloc_q[i] = alloc;
    assign action_q[i] = action;
    assign result_q[i] = result;
  end

  assign head_row = row_q[head_ptr];

  // records in the windows, the row is only read at the head
  logic [ENTRY_BITS-1:0] issued_q [2];

  for (genvar k = 0; k < 2; k++) begin : g_issued
    logic                  issued_clk;
    logic [ENTRY_BITS-1:0] issued;

    upf_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop & pop_slot == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (issued_clk)
    );

    always_ff @(posedge issued_clk)
      issued <= {alloc_q[head_ptr], action_q[head_ptr], result_q[head_ptr]};

    assign issued_q[k] = issued;
  end

  assign {out_alloc, out_action, out_result} = issued_q[out_slot];

endmodule
