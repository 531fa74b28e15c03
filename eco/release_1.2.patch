diff -ru a/rtl/hdr_pipe/hp_edit.sv b/rtl/hdr_pipe/hp_edit.sv
--- a/rtl/hdr_pipe/hp_edit.sv
+++ b/rtl/hdr_pipe/hp_edit.sv
@@ -223,8 +223,8 @@
   always_comb begin
     beat_desc = '0;
     beat_desc[ODESC_CONFIG] = config_answer;
-    beat_desc[ODESC_PUNT] = out_reason inside {REASON_MISS, REASON_UNPARSED, REASON_NO_LOCAL, REASON_MISMATCH};
-    beat_desc[ODESC_DROP] = out_reason inside {REASON_ACTION_DROP, REASON_RED_DROP};
+    beat_desc[ODESC_PUNT] = out_reason inside {REASON_MISS, REASON_UNPARSED, REASON_MISMATCH};
+    beat_desc[ODESC_DROP] = out_reason inside {REASON_NO_LOCAL, REASON_ACTION_DROP, REASON_RED_DROP};
     beat_desc[ODESC_COLOR_HI:ODESC_COLOR_LO] = out_colour;
     beat_desc[ODESC_REASON_HI:ODESC_REASON_LO] = out_reason;
     beat_desc[ODESC_WLEN_HI:ODESC_WLEN_LO] = wlen;
diff -ru a/rtl/hdr_pipe/hp_parse.sv b/rtl/hdr_pipe/hp_parse.sv
--- a/rtl/hdr_pipe/hp_parse.sv
+++ b/rtl/hdr_pipe/hp_parse.sv
@@ -39,6 +39,7 @@
   localparam int GTP_TEID = GTP + 4;
   localparam int GTP_NEXT_TYPE = GTP + 11;
   localparam int PDU_LENGTH = GTP + 12;
+  localparam int PDU_TYPE = GTP + 13;
   localparam int PDU_QFI = GTP + 14;
   localparam int PDU_NEXT_TYPE = GTP + 15;
   localparam int INNER = GTP + 16;
@@ -54,6 +55,7 @@
   localparam logic [7:0]  EXT_PDU_SESSION = 8'h85;
   localparam logic [7:0]  EXT_ONE_WORD = 8'd1;
   localparam logic [7:0]  EXT_NONE = 8'd0;
+  localparam logic [3:0]  PDU_UPLINK_INFO = 4'd1;
 
   // configuration command
   localparam int CFG_OP = 0;
@@ -82,6 +84,7 @@
   logic                  gtp_ok;
   logic                  inner_ok;
   logic                  inner_ports;
+  logic [7:0]            pdu_type_byte;
   logic                  uplink;
   logic                  downlink;
   logic [31:0]           teid;
@@ -149,7 +152,9 @@
                   & (has_inner_ports | ~inner_ports);
 
   // classification
-  assign uplink = ~desc_config & outer_ok & tunnel & has_tunnel & gtp_ok & inner_ok;
+  assign pdu_type_byte = field8(header, PDU_TYPE);
+  assign uplink = ~desc_config & outer_ok & tunnel & has_tunnel & gtp_ok & inner_ok
+                & pdu_type_byte[7:4] == PDU_UPLINK_INFO;
   assign downlink = ~desc_config & outer_ok & ~tunnel & (has_ports | ~outer_l4);
 
   // key fields
diff -ru a/tb/upf_bench.sv b/tb/upf_bench.sv
--- a/tb/upf_bench.sv
+++ b/tb/upf_bench.sv
@@ -15,6 +15,16 @@
   // cover its request, the empty slot and the refill in flight
   localparam int HOLE_LIMIT = 48;
 
+  // an outcome that a run states for one header, checked at the output beside the model
+  typedef struct {
+    logic [2:0] reason;
+    bit punt;
+    bit drop;
+    logic [1:0] colour;
+    int in_valid;
+    window_t data;
+  } stated_outcome;
+
   class bench;
     // pins, driven and sampled by the bench module
     logic rst_n;
@@ -84,6 +94,18 @@
     int handle_next;
     int search_steps;
     int truncated_outputs;
+    stated_outcome stated [int];
+    int stated_checked;
+    int accepted_at [int];
+
+    // an output stall held while one header's beat 0 waits
+    int stall_handle;
+    int stall_left;
+
+    // first header accepted after the last reset
+    bit first_seen;
+    int first_handle;
+    int first_beat0_cycle;
 
     // output ready
     int ready_mode;
@@ -185,6 +207,7 @@
       judging = 1;
       phase_known = 0;
       first_offer_seen = 0;
+      first_seen = 0;
       pending.delete();
       expected.delete();
       answers.delete();
@@ -230,6 +253,11 @@
       endcase
       if (hold_after_beat0 && (last_beat0_out || out_beat == 1))
         hout_ready = 0;
+      if (stall_left > 0 && hout_valid === 1 && out_beat == 0 && expected.size() > 0 &&
+          expected[0].handle == stall_handle) begin
+        hout_ready = 0;
+        stall_left--;
+      end
     endfunction
 
     function void drive_input();
@@ -302,6 +330,11 @@
           strays_dropped++;
         end
         else begin
+          if (!first_seen) begin
+            first_seen = 1;
+            first_handle = current.desc[31:0];
+            first_beat0_cycle = cycle;
+          end
           beat = 1;
           delay_left = current.beat1_delay;
         end
@@ -314,6 +347,10 @@
         header.desc = current.desc;
         header.a1 = cycle;
         pending.push_back(header);
+        if (stated.exists(current.desc[31:0])) begin
+          stated[current.desc[31:0]].data = current.data;
+          accepted_at[current.desc[31:0]] = cycle;
+        end
         headers_accepted++;
         if (measuring && !current.desc[IDESC_CONFIG]) begin
           if (measure_count == 0)
@@ -369,6 +406,8 @@
         if (hout_last !== 1)
           report_error($sformatf("hout_last clear on beat 1 of handle %h", expected[0].handle));
         check_bytes(expected[0], 1);
+        if (stated.exists(expected[0].handle))
+          check_stated(expected[0].handle, 1);
         if (kind_count.exists(expected[0].kind))
           kind_count[expected[0].kind]++;
         else
@@ -407,6 +446,8 @@
       if (hout_desc !== desc)
         report_error($sformatf("%s handle %h: descriptor %h, expected %h", want.kind, want.handle, hout_desc, desc));
       check_bytes(want, 0);
+      if (stated.exists(want.handle))
+        check_stated(want.handle, 0);
       if (want.config_packet)
         answers[want.handle] = {hout_data, 512'd0};
       if (want.meter_check) begin
@@ -436,6 +477,32 @@
       end
     endfunction
 
+    // the descriptor with beat 0, and the valid bytes of both beats, which leave unedited
+    function void check_stated(int handle, int beat_number);
+      stated_outcome want;
+      int index;
+      want = stated[handle];
+      if (beat_number == 0 &&
+          (hout_desc[ODESC_REASON_HI:ODESC_REASON_LO] !== want.reason || hout_desc[ODESC_PUNT] !== want.punt ||
+           hout_desc[ODESC_DROP] !== want.drop || hout_desc[ODESC_COLOR_HI:ODESC_COLOR_LO] !== want.colour ||
+           hout_desc[ODESC_WLEN_HI:ODESC_WLEN_LO] !== 8'(want.in_valid) ||
+           hout_desc[ODESC_RLEN_HI:ODESC_RLEN_LO] !== 8'(want.in_valid)))
+        report_error($sformatf("handle %h: descriptor %h, stated reason %0d, punt %0d, drop %0d, colour %0d, %0d bytes",
+                               handle, hout_desc, want.reason, want.punt, want.drop, want.colour, want.in_valid));
+      for (int i = 0; i < 64; i++) begin
+        index = 64 * beat_number + i;
+        if (index < want.in_valid && hout_data[511 - 8 * i -: 8] !== frame::get_byte(want.data, index)) begin
+          report_error($sformatf("handle %h: output byte %0d is %h, stated unedited as %h", handle, index,
+                                 hout_data[511 - 8 * i -: 8], frame::get_byte(want.data, index)));
+          break;
+        end
+      end
+      if (beat_number == 1) begin
+        stated.delete(handle);
+        stated_checked++;
+      end
+    endfunction
+
     function void run_model();
       accepted_header header;
       upf_expect want;
@@ -470,6 +537,24 @@
       return send(data, {1'b0, 15'($urandom), 16'(length), 32'd0}, gap, beat1_delay);
     endfunction
 
+    // the run's own expectation for one header, which its output must also meet
+    function void state_outcome(int handle, logic [2:0] reason, bit punt, bit drop, logic [1:0] colour, int length);
+      stated_outcome outcome;
+      outcome.reason = reason;
+      outcome.punt = punt;
+      outcome.drop = drop;
+      outcome.colour = colour;
+      outcome.in_valid = length > 128 ? 128 : length;
+      stated[handle] = outcome;
+    endfunction
+
+    function void check_stated_done(int count);
+      if (stated.size() > 0)
+        report_error($sformatf("%0d headers with a stated outcome never left", stated.size()));
+      if (stated_checked != count)
+        report_error($sformatf("%0d stated outcomes checked, expected %0d", stated_checked, count));
+    endfunction
+
     function int send_command(int operation, int target, int bank, int half, int row, logic [127:0] data,
                                        int gap = 0);
       return send(stimulus::command(operation, target, bank, half, row, data), {1'b1, 15'($urandom), 16'd32, 32'd0},
@@ -518,6 +603,22 @@
       end
     endfunction
 
+    function bit is_local(logic [31:0] address);
+      foreach (local_address[i])
+        if (local_address[i] != 0 && local_address[i] == address)
+          return 1;
+      return 0;
+    endfunction
+
+    function logic [31:0] outside_address();
+      logic [31:0] address;
+      do begin
+        search_step();
+        address = $urandom;
+      end while (is_local(address));
+      return address;
+    endfunction
+
     // stimulus searches run in zero time, out of reach of the cycle watchdog
     function void search_step();
       search_steps++;
@@ -940,6 +1041,12 @@
 
     task test_backpressure();
       upf_rule rules [$];
+      upf_rule dropping;
+      window_t header;
+      int length;
+      int handle;
+      int behind [2];
+      int stall_length;
       start();
       make_rules(24, 24, 1, rules);
       install(rules);
@@ -957,6 +1064,41 @@
         drain();
       end
       ready_mode = 0;
+
+      // a no-local header stalled at the output while a miss and an action drop wait behind it
+      dropping = uplink_rule(stimulus::make_action(OP_DROP, 0, 0, 0, 0, 0, 18, 0, 0, 0, 0, 0, 0, 0, 0));
+      install_one(dropping);
+      drain();
+      for (int round = 0; round < 4; round++) begin
+        length = $urandom_range(68, 300);
+        header = frame::put_word(stimulus::uplink_header(dropping, length, $urandom), 16, outside_address());
+        handle = send_header(header, length);
+        state_outcome(handle, REASON_NO_LOCAL, 0, 1, COLOR_NONE, length);
+        for (int k = 0; k < 2; k++) begin
+          length = $urandom_range(68, 300);
+          if ((k + round) % 2 == 0) begin
+            behind[k] = send_header(stimulus::uplink_header(uplink_rule(0), length, $urandom), length);
+            state_outcome(behind[k], REASON_MISS, 1, 0, COLOR_NONE, length);
+          end
+          else begin
+            behind[k] = send_hit(dropping, 0, length);
+            state_outcome(behind[k], REASON_ACTION_DROP, 0, 1, COLOR_GREEN, length);
+          end
+        end
+        stall_handle = handle;
+        stall_left = $urandom_range(4, 16);
+        stall_length = stall_left;
+        while (stall_left > 0 && (tx_queue.size() > 0 || have_current || pending.size() > 0 || expected.size() > 0))
+          @(tick);
+        if (stall_left > 0)
+          report_error($sformatf("handle %h never waited at the output for its stall of %0d cycles", handle,
+                                 stall_length));
+        else if (!accepted_at.exists(behind[0]) || !accepted_at.exists(behind[1]))
+          report_error($sformatf("stimulus error: the headers behind handle %h were not accepted during its stall",
+                                 handle));
+        drain();
+      end
+      check_stated_done(12);
     endtask
 
     task cut(int offset, int beat1_delay, bit stray_expected, bit hold_output);
@@ -1003,6 +1145,51 @@
       set_local_addresses(6);
     endtask
 
+    // a reset amid hits. The reset empties the local address table, so a header of an installed uplink rule
+    // is then outside it. That header is put at the port ahead of the held beat, so it must be the first
+    // header accepted, in the first cycle of hin_ready. With a PDU type other than 1 it is unparsed instead.
+    task reset_to_first(logic [3:0] pdu_type);
+      upf_rule rules [$];
+      window_t header;
+      tx_item waiting;
+      int handle;
+      int length;
+      make_rules(8, 8, 1, rules);
+      install(rules);
+      for (int i = 0; i < 60; i++)
+        void'(send_hit(rules[$urandom_range(0, rules.size() - 1)]));
+      while (tx_queue.size() > 30)
+        @(tick);
+      reset_request = $urandom_range(8, 20);
+      @(tick);
+      while (!blocked)
+        @(tick);
+
+      length = $urandom_range(68, 300);
+      header = frame::put_byte(stimulus::uplink_header(rules[0], length, $urandom), 41, {pdu_type, 4'($urandom)});
+      handle = send_header(header, length);
+      if (pdu_type == 1)
+        state_outcome(handle, REASON_NO_LOCAL, 0, 1, COLOR_NONE, length);
+      else
+        state_outcome(handle, REASON_UNPARSED, 1, 0, COLOR_NONE, length);
+      waiting = tx_queue.pop_back();
+      if (have_current) begin
+        tx_queue.push_front(current);
+        have_current = 0;
+      end
+      tx_queue.push_front(waiting);
+      while (blocked)
+        @(tick);
+      drain();
+      if (!first_seen || first_handle != handle)
+        report_error($sformatf("the first header accepted after reset is %h, not %h of PDU type %0d", first_handle,
+                               handle, pdu_type));
+      else if (first_beat0_cycle != phase_base)
+        report_error($sformatf("the first header after reset was accepted %0d cycles after hin_ready rose",
+                               first_beat0_cycle - phase_base));
+      set_local_addresses(6);
+    endtask
+
     task test_reset();
       start();
       cut(0, 0, 0, 0);
@@ -1010,6 +1197,9 @@
       cut(2, 12, 1, 0);
       cut(0, 1, 0, 1);
       cut(3, 3, 0, 0);
+      reset_to_first(1);
+      reset_to_first(2);
+      reset_to_first(0);
       if (strays_dropped == 0)
         report_error("no stray beat was offered after a cut");
       if (truncated_outputs == 0)
@@ -1024,6 +1214,7 @@
           void'(send_hit(rules[$urandom_range(0, rules.size() - 1)]));
         drain();
       end
+      check_stated_done(3);
     endtask
 
     task test_row_merge();
@@ -1450,6 +1641,10 @@
 
     task test_downlink();
       upf_rule rules [$];
+      upf_rule forward;
+      upf_rule mismatch;
+      window_t header;
+      int length;
       logic [31:0] ue;
       int bank_a;
       int bucket_a;
@@ -1495,6 +1690,31 @@
           if (!expected[i].config_packet && !expected[i].hit)
             report_error($sformatf("downlink header %h missed", expected[i].handle));
       end
+
+      // byte 41 is payload of a downlink packet, so no value of its high nibble may change a hit, a mismatch or a miss
+      forward = downlink_rule({8'd100, 24'($urandom)}, stimulus::make_action(OP_FORWARD, 0, 0, 0, 0, 0, 19, 0, 0, 0, 0,
+                                                                            0, 0, 0, 0));
+      mismatch = downlink_rule({8'd100, 24'($urandom)}, stimulus::make_action(OP_DECAP, 0, 0, 0, 0, 0, 20, 0, 0, 0, 0,
+                                                                             0, 0, 0, 0));
+      install_one(forward);
+      install_one(mismatch);
+      if (!forward.placed || !mismatch.placed)
+        report_error("stimulus error: a downlink rule for byte 41 found no free slot");
+      drain();
+      for (int value = 0; value < 16; value++) begin
+        length = $urandom_range(42, 300);
+        header = frame::put_byte(stimulus::downlink_header(forward, length, $urandom), 41, {4'(value), 4'($urandom)});
+        state_outcome(send_header(header, length), REASON_FORWARD, 0, 0, COLOR_GREEN, length);
+        length = $urandom_range(42, 300);
+        header = frame::put_byte(stimulus::downlink_header(mismatch, length, $urandom), 41, {4'(value), 4'($urandom)});
+        state_outcome(send_header(header, length), REASON_MISMATCH, 1, 0, COLOR_GREEN, length);
+        length = $urandom_range(42, 300);
+        header = stimulus::downlink_header(downlink_rule({8'd172, 24'($urandom)}, 0), length, $urandom);
+        header = frame::put_byte(header, 41, {4'(value), 4'($urandom)});
+        state_outcome(send_header(header, length), REASON_MISS, 1, 0, COLOR_NONE, length);
+      end
+      drain();
+      check_stated_done(48);
     endtask
 
     // every bank is candidate A of one tag and candidate B of another, with the other candidate in the next bank.
@@ -1766,11 +1986,64 @@
       expect_last(send_header(header, length), kind);
     endtask
 
+    // a header that leaves unedited with the given reason, from the forward, mismatch, drop and red rules
+    function int send_reason(upf_rule rules [8], logic [2:0] reason, bit variant);
+      window_t header;
+      logic [3:0] pdu_type;
+      logic [1:0] colour;
+      int length;
+      int handle;
+      length = $urandom_range(150, 300);
+      case (reason)
+        REASON_MISS:
+          if (variant)
+            header = stimulus::downlink_header(downlink_rule({8'd172, 24'($urandom)}, 0), length, 0);
+          else
+            header = stimulus::uplink_header(uplink_rule(0), length, 0);
+        REASON_UNPARSED:
+          if (variant)
+            header = frame::put_byte(stimulus::uplink_header(rules[REASON_FORWARD], length, 0), 0, 8'h46);
+          else begin
+            do
+              pdu_type = $urandom;
+            while (pdu_type == 1);
+            header = frame::put_byte(stimulus::uplink_header(rules[REASON_FORWARD], length, 0), 41,
+                                     {pdu_type, 4'($urandom)});
+          end
+        REASON_NO_LOCAL:
+          header = frame::put_word(stimulus::uplink_header(rules[REASON_FORWARD], length, 0), 16, outside_address());
+        default:
+          if (rules[reason].uplink)
+            header = stimulus::uplink_header(rules[reason], length, 0);
+          else
+            header = stimulus::downlink_header(rules[reason], length, 0);
+      endcase
+      case (reason)
+        REASON_FORWARD, REASON_MISMATCH, REASON_ACTION_DROP: colour = COLOR_GREEN;
+        REASON_RED_DROP: colour = COLOR_RED;
+        default: colour = COLOR_NONE;
+      endcase
+      handle = send_header(header, length);
+      state_outcome(handle, reason, reason inside {REASON_MISS, REASON_UNPARSED, REASON_MISMATCH},
+                    reason inside {REASON_NO_LOCAL, REASON_ACTION_DROP, REASON_RED_DROP}, colour, length);
+      return handle;
+    endfunction
+
     task test_punt();
       upf_rule up;
       upf_rule down;
       upf_rule rule;
       window_t header;
+      logic [31:0] outside;
+      int length;
+      int handle;
+      int stated_count;
+      upf_rule by_reason [8];
+      upf_rule adjacent [$];
+      logic [2:0] order [6];
+      logic [2:0] swap;
+      int pick;
+      int handles [$];
       start();
       up = uplink_rule(stimulus::make_action(OP_FORWARD, 0, 0, 0, 0, 0, 7, 0, 0, 0, 0, 0, 0, 0, 0));
       up.protocol = 17;
@@ -1858,6 +2131,96 @@
                           $urandom_range(0, 2)));
       end
       drain();
+
+      // every pdu type, then type 1 with each spare bit set, between hits at the full beat rate
+      stated_count = 0;
+      for (int variant = 0; variant < 21; variant++) begin
+        void'(send_hit(up, 0, 200));
+        void'(send_hit(down, 0, 200));
+        length = $urandom_range(68, 300);
+        header = stimulus::uplink_header(up, length, 0);
+        if (variant < 16)
+          header = frame::put_byte(header, 41, {4'(variant), 4'($urandom)});
+        else if (variant < 20)
+          header = frame::put_byte(header, 41, 8'h10 | (8'd1 << (variant - 16)));
+        else
+          header = frame::put_byte(header, 41, 8'h1f);
+        handle = send_header(header, length);
+        if (variant == 1 || variant >= 16)
+          state_outcome(handle, REASON_FORWARD, 0, 0, COLOR_GREEN, length);
+        else
+          state_outcome(handle, REASON_UNPARSED, 1, 0, COLOR_NONE, length);
+        stated_count++;
+      end
+
+      // headers of the same tunnel and key to addresses outside the table, between its hits
+      for (int i = 0; i < 16; i++) begin
+        void'(send_hit(up, 0, $urandom_range(68, 300)));
+        case (i % 4)
+          0: outside = 32'h0000_0000;
+          1: outside = local_address[up.address_index] ^ (32'd1 << $urandom_range(0, 31));
+          2: outside = {8'd10, 8'd206, 16'($urandom)};
+          default: outside = $urandom;
+        endcase
+        if (is_local(outside)) begin
+          report_error($sformatf("stimulus error: %h is in the local address table", outside));
+          continue;
+        end
+        length = $urandom_range(68, 300);
+        header = frame::put_word(stimulus::uplink_header(up, length, 0), 16, outside);
+
+        // parsing comes first, so a bad pdu type outside the table is unparsed
+        if (i % 8 == 7) begin
+          header = frame::put_byte(header, 41, 8'h20);
+          state_outcome(send_header(header, length), REASON_UNPARSED, 1, 0, COLOR_NONE, length);
+        end
+        else
+          state_outcome(send_header(header, length), REASON_NO_LOCAL, 0, 1, COLOR_NONE, length);
+        stated_count++;
+      end
+      void'(read_command(up.bank, TGT_C, up.row));
+      drain();
+
+      // no local address in the header slots on both sides of every other reason, in two random orders
+      by_reason[REASON_FORWARD] = up;
+      by_reason[REASON_MISMATCH] = downlink_rule({8'd100, 24'($urandom)}, stimulus::make_action(OP_DECAP, 0, 0, 0, 0, 0,
+                                                 15, 0, 0, 0, 0, 0, 0, 0, 0));
+      by_reason[REASON_ACTION_DROP] = uplink_rule(stimulus::make_action(OP_DROP, 0, 0, 0, 0, 0, 16, 0, 0, 0, 0, 0, 0,
+                                                                        0, 0));
+      by_reason[REASON_RED_DROP] = downlink_rule({8'd100, 24'($urandom)}, stimulus::make_action(OP_FORWARD, 1, 1, 0, 0,
+                                                 0, 17, 0, 0, 1, 1, 0, 0, 0, 0));
+      adjacent.push_back(by_reason[REASON_MISMATCH]);
+      adjacent.push_back(by_reason[REASON_ACTION_DROP]);
+      adjacent.push_back(by_reason[REASON_RED_DROP]);
+      install(adjacent);
+      void'(write_word(by_reason[REASON_RED_DROP].bank, TGT_M, by_reason[REASON_RED_DROP].row,
+                       {64'd0, 20'd100, 20'd100, meter_now()}, by_reason[REASON_RED_DROP].half));
+      drain();
+      foreach (adjacent[i])
+        if (!adjacent[i].placed)
+          report_error("stimulus error: a rule beside no local address found no free slot");
+      order = '{REASON_FORWARD, REASON_MISS, REASON_UNPARSED, REASON_MISMATCH, REASON_ACTION_DROP, REASON_RED_DROP};
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int i = 5; i > 0; i--) begin
+          pick = $urandom_range(0, i);
+          swap = order[i];
+          order[i] = order[pick];
+          order[pick] = swap;
+        end
+        foreach (order[i]) begin
+          handles.push_back(send_reason(by_reason, REASON_NO_LOCAL, pass));
+          handles.push_back(send_reason(by_reason, order[i], pass));
+        end
+      end
+      handles.push_back(send_reason(by_reason, REASON_NO_LOCAL, 0));
+      stated_count += handles.size();
+      drain();
+      for (int i = 1; i < handles.size(); i++)
+        if (!accepted_at.exists(handles[i]) || !accepted_at.exists(handles[i - 1]) ||
+            accepted_at[handles[i]] != accepted_at[handles[i - 1]] + 2)
+          report_error($sformatf("stimulus error: handle %h was not accepted in the header slot after %h", handles[i],
+                                 handles[i - 1]));
+      check_stated_done(stated_count);
     endtask
 
     task run();
@@ -1890,6 +2253,14 @@
       handle_next = $urandom;
       search_steps = 0;
       truncated_outputs = 0;
+      stated.delete();
+      stated_checked = 0;
+      accepted_at.delete();
+      stall_handle = 0;
+      stall_left = 0;
+      first_seen = 0;
+      first_handle = 0;
+      first_beat0_cycle = 0;
       ready_mode = 0;
       ready_hold = 0;
       ready_value = 1;
diff -ru a/tb/upf_model.sv b/tb/upf_model.sv
--- a/tb/upf_model.sv
+++ b/tb/upf_model.sv
@@ -136,7 +136,8 @@
         header.uplink = 1;
         if (in_valid < 64 || (frame::get_byte(window, 28) & 8'hf4) != 8'h34 ||
             frame::get_byte(window, 29) != 8'hff || frame::get_byte(window, 39) != 8'h85 ||
-            frame::get_byte(window, 40) != 8'h01 || frame::get_byte(window, 43) != 8'h00 || !plain_ipv4(window, 44))
+            frame::get_byte(window, 40) != 8'h01 || (frame::get_byte(window, 41) & 8'hf0) != 8'h10 ||
+            frame::get_byte(window, 43) != 8'h00 || !plain_ipv4(window, 44))
           return header;
         header.teid = frame::get_word(window, 32);
         header.qfi = frame::get_byte(window, 42) & 8'h3f;
@@ -402,8 +403,9 @@
       result.data = window;
       result.byte_mask = frame::window_mask(wlen);
       result.desc = '0;
-      result.desc[ODESC_PUNT] = (reason >= REASON_MISS && reason <= REASON_MISMATCH);
-      result.desc[ODESC_DROP] = (reason == REASON_ACTION_DROP || reason == REASON_RED_DROP);
+      result.desc[ODESC_PUNT] = (reason == REASON_MISS || reason == REASON_UNPARSED || reason == REASON_MISMATCH);
+      result.desc[ODESC_DROP] = (reason == REASON_NO_LOCAL || reason == REASON_ACTION_DROP ||
+                                 reason == REASON_RED_DROP);
       result.desc[ODESC_COLOR_HI:ODESC_COLOR_LO] = colour;
       result.desc[ODESC_REASON_HI:ODESC_REASON_LO] = reason;
       result.desc[ODESC_WLEN_HI:ODESC_WLEN_LO] = wlen;
