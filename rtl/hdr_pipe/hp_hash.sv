module hp_hash
  import upf_pkg::*;
(
  input  logic [31:0]         teid,
  input  logic [5:0]          qfi,
  input  logic [31:0]         address,
  output logic [1:0]          bank_a,
  output logic [ROW_BITS-1:0] first_row_a,
  output logic [1:0]          bank_b,
  output logic [ROW_BITS-1:0] first_row_b
);

  localparam int CHUNK = 10;
  localparam int CHUNKS = 7;

  logic [CHUNK*CHUNKS-1:0] word;
  logic [CHUNK-1:0]        hash_a;
  logic [CHUNK-1:0]        hash_b;
  logic [CHUNK-1:0]        chunk;

  assign word = {teid, qfi, address};

  // hash b rotates chunk i left by i+1 before the fold
  always_comb begin
    hash_a = '0;
    hash_b = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      chunk = word[CHUNK*i +: CHUNK];
      hash_a = hash_a ^ chunk;
      hash_b = hash_b ^ (chunk << (i + 1)) ^ (chunk >> (CHUNK - i - 1));
    end
  end

  assign bank_a = hash_a[CHUNK-1 -: 2];

  // a lookup names the first row of its bucket
  assign first_row_a = ROW_BITS'(hash_a[BUCKET_BITS-1:0]) << (ROW_BITS - BUCKET_BITS);
  assign first_row_b = ROW_BITS'(hash_b[BUCKET_BITS-1:0]) << (ROW_BITS - BUCKET_BITS);

  // candidate b moves to the next bank when both name the same one
  assign bank_b = hash_b[CHUNK-1 -: 2] == bank_a ? bank_a + 2'd1 : hash_b[CHUNK-1 -: 2];

endmodule
