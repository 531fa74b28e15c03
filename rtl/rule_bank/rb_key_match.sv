module rb_key_match
  import upf_pkg::*;
(
  input  logic [TAG_BITS-1:0]   key_tag,
  input  logic [VALUE_BITS-1:0] key_value,
  input  logic [WORD_BITS-1:0]  key_word,
  input  logic [WORD_BITS/2-1:0] tag_half,
  output logic                  match
);

  logic [VALUE_BITS-1:0] rule_value;
  logic [VALUE_BITS-1:0] rule_mask;
  logic                  tag_equal;
  logic                  value_equal;

  assign rule_value = key_word[VALUE_BITS +: VALUE_BITS];
  assign rule_mask = key_word[0 +: VALUE_BITS];
  assign tag_equal = tag_half[T_TAG_HI:T_TAG_LO] == key_tag;
  assign value_equal = ((key_value ^ rule_value) & rule_mask) == '0;
  assign match = tag_half[T_VALID] && tag_equal && value_equal;

endmodule
