# release 1.2 on release 1.1's routed hdr_pipe, in spare gates and metal

# every row stays within this of a free spare of each kind, as planned
set spare_reach 15.0

# parse: uplink also needs PDU type 1 in b[41] bits 7:4 (beat0 bits 183:180)
set uplink_register [eco::inst {u_parse.parsed[259]$_DFF_P_}]
set uplink [eco::driver [eco::pin_net $uplink_register D]]
eco::expect $uplink INV
set not_uplink [eco::expect [eco::driver [eco::pin_net $uplink A]] OR2]

# ~uplink is an or of two terms, and every gate that reads one reads the
# other, so the term from the nand carries the whole change
set terms [list [eco::pin_net $not_uplink A] [eco::pin_net $not_uplink B]]
set readers [lsort [lmap load [eco::loads [lindex $terms 0]] { [lindex $load 0] getName }]]
if {$readers ne [lsort [lmap load [eco::loads [lindex $terms 1]] { [lindex $load 0] getName }]]} {
  error "eco: the terms of ~uplink have different readers"
}
puts "eco: ~uplink is read through [join $readers {, }]"
set term_gate ""
foreach term $terms {
  if {[eco::function [eco::driver $term]] in {NAND2 NAND3 NAND4}} {
    set term_gate [eco::driver $term]
  }
}
if {$term_gate eq ""} {
  error "eco: neither term of ~uplink comes from a nand"
}

# the input of that nand with the most setup slack takes pdu_ok
set gated_pin ""
set gated_slack -inf
foreach iterm [$term_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins [$term_gate getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {$slack > $gated_slack} {
    set gated_slack $slack
    set gated_pin [[$iterm getMTerm] getName]
  }
}
set gated_net [eco::pin_net $term_gate $gated_pin]
puts [format "eco: pdu_ok joins %s/%s, %.1f ps of setup slack" [$term_gate getName] $gated_pin $gated_slack]

# the pdu type register bits, both polarities from the flop and its inverter
foreach bit {183 182 181 180} {
  set flop [eco::inst "u_input.beat0\[$bit\]\$_DFF_P_"]
  set low($bit) [eco::pin_net $flop QN]
  foreach load [eco::loads $low($bit)] {
    lassign $load inst pin
    if {[eco::function $inst] eq "INV"} {
      set high($bit) [eco::pin_net $inst Y]
    }
  }
  lappend pdu_flops $flop
}

# output: reason 3 moves from punt to drop in hout_desc[62] and [61]
set punt_register [eco::inst {u_back.u_output.hout_desc[62]$_DFFE_PP_}]
set drop_register [eco::inst {u_back.u_output.hout_desc[61]$_DFFE_PP_}]

# punt's load mux is load & punt & punt | q & ~load, with punt from an xor of
# reason[1] | reason[0] and reason[2]
set punt_mux [eco::expect [eco::driver [eco::pin_net $punt_register D]] AO32]
set punt [eco::pin_net $punt_mux A2]
if {[eco::pin_net $punt_mux A3] ne $punt} {
  error "eco: [$punt_mux getName] does not take punt on both A2 and A3"
}
set punt_xor [eco::expect [eco::driver $punt] XOR2]
set either ""
foreach pin {A B} {
  set net [eco::pin_net $punt_xor $pin]
  if {[eco::function [eco::driver $net]] eq "OR2"} {
    set either $net
  } else {
    set reason2 $net
  }
}
if {$either eq ""} {
  error "eco: [$punt_xor getName] has no input from an or"
}
set either_gate [eco::driver $either]
set reason_bits [lsort [list [eco::pin_net $either_gate A] [eco::pin_net $either_gate B]]]

# drop's mux is q & ~load | and4(reason[2], either, not both, load)
set drop_mux [eco::expect [eco::driver [eco::pin_net $drop_register D]] AO21]
set drop_and [eco::expect [eco::driver [eco::pin_net $drop_mux B]] AND4]
set not_both ""
foreach pin {A B C D} {
  set net [eco::pin_net $drop_and $pin]
  set gate [eco::driver $net]
  if {$net eq $reason2 || $net eq $either} continue
  if {[eco::function $gate] eq "NAND2" &&
      [lsort [list [eco::pin_net $gate A] [eco::pin_net $gate B]]] eq $reason_bits} {
    set not_both $net
  } else {
    set load_pin $pin
  }
}
if {$not_both eq "" || ![info exists load_pin]} {
  error "eco: [$drop_and getName] is not reason[2], either, not both and load"
}
set reason_pins {}
foreach pin {A B C D} {
  if {$pin ne $load_pin} {
    lappend reason_pins $pin
  }
}
puts "eco: drop and [$drop_and getName], load on $load_pin, reason on $reason_pins"

# the pins that move, timed before anything changes
eco::note $term_gate $gated_pin
foreach pin $reason_pins {
  eco::note $drop_and $pin
}
eco::note $punt_mux A3

# pdu_ok settles early, beside its flops, and travels to the term, which is
# on a path with about 100 ps to spare and gets its two gates beside it
set cluster [eco::nearest_cluster $pdu_flops {NAND2 2 NOR2 1}]
set type_high [eco::gate $cluster NAND2 [list $low(183) $low(182)] eco_pdu_type_high]
set type_low [eco::gate $cluster NAND2 [list $low(181) $high(180)] eco_pdu_type_low]
set pdu_ok [eco::gate $cluster NOR2 [list $type_high $type_low] eco_pdu_ok]

set cluster [eco::nearest_cluster [list $term_gate [eco::driver $gated_net]] {NAND2 1 INV 1}]
set gated_n [eco::gate $cluster NAND2 [list $gated_net $pdu_ok] eco_uplink_term_n]
set gated [eco::gate $cluster INV [list $gated_n] eco_uplink_term]
eco::move $term_gate $gated_pin $gated

# drop = reason in 3, 5, 6 = reason[2] ? (r1 ^ r0) : r1 & r0, as
# oai22(~reason[2], ~(r1 ^ r0), reason[2], ~(r1 & r0))
set cluster [eco::nearest_cluster [list $punt_register $drop_register $punt_mux $drop_and $punt_xor] {INV 2 NAND2 1 NOR2 1 OAI22 1}]
set reason2_n [eco::gate $cluster INV [list $reason2] eco_reason2_n]
set reason_xnor [eco::gate $cluster NAND2 [list $either $not_both] eco_reason_xnor]
set drop [eco::gate $cluster OAI22 [list $reason2_n $reason_xnor $reason2 $not_both] eco_drop]
foreach pin $reason_pins {
  eco::move $drop_and $pin $drop
}

# punt keeps reasons 1, 2 and 4: the mux's second punt input takes ~(reason == 3)
set no_local [eco::gate $cluster NOR2 [list $not_both $reason2] eco_no_local]
set no_local_n [eco::gate $cluster INV [list $no_local] eco_no_local_n]
eco::move $punt_mux A3 $no_local_n
