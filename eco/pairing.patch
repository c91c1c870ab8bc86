diff --git a/model/jd_model_pkg.sv b/model/jd_model_pkg.sv
index 6cd4132..1e08af3 100644
--- a/model/jd_model_pkg.sv
+++ b/model/jd_model_pkg.sv
@@ -558,13 +558,23 @@ package jd_model_pkg;
 
   // PUBLIC ROUTINES
 
-  // A sample slot 1 to 7 ahead of the response slot leaves the responses behind.
-  function automatic pairing_t pairing(logic [3:0] sample_number, logic [3:0] response_number);
+  // Of two slots whose numbers differ, the older is discarded. After a pairing
+  // the older is the one fewer steps ahead of the last paired number, an equal
+  // number counting as 16 steps. Before the first pairing a sample slot 1 to 7
+  // ahead of the response slot leaves the responses behind.
+  function automatic pairing_t pairing(logic [3:0] sample_number, logic [3:0] response_number,
+                                       bit paired = 1'b0, logic [3:0] paired_number = 4'd0);
     logic [3:0] ahead;
+    logic [3:0] sample_steps;
+    logic [3:0] response_steps;
     ahead = sample_number - response_number;
     if (ahead == 4'd0)
       return PAIR_MATCH;
-    return (ahead <= 4'd7) ? PAIR_DROP_RESPONSES : PAIR_DROP_SAMPLES;
+    if (!paired)
+      return (ahead <= 4'd7) ? PAIR_DROP_RESPONSES : PAIR_DROP_SAMPLES;
+    sample_steps = sample_number - paired_number - 4'd1;
+    response_steps = response_number - paired_number - 4'd1;
+    return (response_steps < sample_steps) ? PAIR_DROP_RESPONSES : PAIR_DROP_SAMPLES;
   endfunction
 
   function automatic void process_slot(jd_slot slot, ref soft_beat_t beats[$]);
diff --git a/model/jd_model_selftest.sv b/model/jd_model_selftest.sv
index 9aaa96f..a37d9c6 100644
--- a/model/jd_model_selftest.sv
+++ b/model/jd_model_selftest.sv
@@ -435,6 +435,13 @@ module jd_model_selftest;
       expect_int("pairing 15 0", pairing(4'd15, 4'd0), PAIR_DROP_SAMPLES);
       expect_int("pairing 7 0", pairing(4'd7, 4'd0), PAIR_DROP_RESPONSES);
       expect_int("pairing 8 0", pairing(4'd8, 4'd0), PAIR_DROP_SAMPLES);
+      expect_int("pairing 0 8 after 7", pairing(4'd0, 4'd8, 1'b1, 4'd7), PAIR_DROP_RESPONSES);
+      expect_int("pairing 8 1 after 7", pairing(4'd8, 4'd1, 1'b1, 4'd7), PAIR_DROP_SAMPLES);
+      expect_int("pairing 10 2 after 10", pairing(4'd10, 4'd2, 1'b1, 4'd10), PAIR_DROP_RESPONSES);
+      expect_int("pairing 2 10 after 10", pairing(4'd2, 4'd10, 1'b1, 4'd10), PAIR_DROP_SAMPLES);
+      expect_int("pairing 6 9 after 5", pairing(4'd6, 4'd9, 1'b1, 4'd5), PAIR_DROP_SAMPLES);
+      expect_int("pairing 9 6 after 5", pairing(4'd9, 4'd6, 1'b1, 4'd5), PAIR_DROP_RESPONSES);
+      expect_int("pairing 4 4 after 5", pairing(4'd4, 4'd4, 1'b1, 4'd5), PAIR_MATCH);
     endtask
 
     // FAILED PIVOT
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 11a2b09..de83a1b 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -262,15 +262,35 @@ module sequencer #(
   end
 
   // SLOT PAIRING
-  // On a mismatch the older slot is dropped. The response slot is the older
-  // one when the sample number is 1 to 7 ahead of it, modulo 16.
+  // On a mismatch the older slot is discarded. The older slot is the one whose
+  // number is fewer steps ahead of the last paired number, an equal number
+  // counting as 16 steps. Until the first pairing after reset, the response
+  // slot is the older one when the sample number is 1 to 7 ahead of it.
   logic       numbers_equal;
   logic [3:0] number_distance;
+  logic [3:0] paired_number;
+  logic       paired_valid;
+  logic [3:0] samples_steps;
+  logic [3:0] responses_steps;
   logic       responses_older;
 
   assign numbers_equal = samples_number == responses_number;
   assign number_distance = samples_number - responses_number;
-  assign responses_older = number_distance < 4'd8;
+  assign samples_steps = samples_number - paired_number - 4'd1;
+  assign responses_steps = responses_number - paired_number - 4'd1;
+  assign responses_older = paired_valid ? responses_steps < samples_steps : number_distance < 4'd8;
+
+  // The numbers stay in place while a taken slot is loaded, so the pairing is
+  // recorded in the load cycle.
+  always_ff @(posedge slot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      paired_number <= 4'd0;
+      paired_valid <= 1'b0;
+    end else if (load_active) begin
+      paired_number <= samples_number;
+      paired_valid <= 1'b1;
+    end
+  end
 
   // SLOT PHASES
   logic post_finished;
diff --git a/tb/telluride_jd_tb.sv b/tb/telluride_jd_tb.sv
index ce9fef4..486e693 100644
--- a/tb/telluride_jd_tb.sv
+++ b/tb/telluride_jd_tb.sv
@@ -291,6 +291,8 @@ module telluride_jd_tb;
   int response_reopen_by = 0;
   logic [7:0] erased_by_number [int];   // failed-pivot users, by slot number
   logic [7:0] visible_by_number [int];
+  bit paired_seen = 1'b0;               // a slot has been paired since the last reset
+  logic [3:0] paired_number = '0;       // number of the last paired slot
 
   // A word 0 with bit 31 set or a loading exponent above the limit drops its slot.
   function automatic bit malformed_word(logic [31:0] word);
@@ -321,7 +323,7 @@ module telluride_jd_tb;
       number = int'(response_slots[0].config_word[0][17:14]);
 
       // slot numbers that differ: the older slot is discarded
-      case (pairing(sample_slots[0].sample_number, 4'(number)))
+      case (pairing(sample_slots[0].sample_number, 4'(number), paired_seen, paired_number))
         PAIR_DROP_RESPONSES: begin
           void'(response_slots.pop_front());
           void'(response_cycles.pop_front());
@@ -350,6 +352,8 @@ module telluride_jd_tb;
       slot.sample_q = samples.sample_q;
       slot.sample_number = samples.sample_number;
       pair_count++;
+      paired_seen = 1'b1;
+      paired_number = 4'(number);
       idle = expected.size() == 0;
 
       model_beats.delete();
@@ -623,6 +627,7 @@ module telluride_jd_tb;
     expected.delete();
     good_sample_slots = 0;
     good_response_slots = 0;
+    paired_seen = 1'b0;
     soft_held = 1'b0;
     sample_port = PORT_RESET;
     response_port = PORT_RESET;
@@ -1359,6 +1364,12 @@ module telluride_jd_tb;
       fail($sformatf("%0d slots were paired, %0d planned", pair_count, planned_pairs));
     if (sample_index >= 0 || response_index >= 0)
       fail("an ingress is inside a slot at the end of the run");
+
+    // Reading the release deadlines here also keeps the simulator from making
+    // them locals of the monitor's clock process, where they were lost every cycle.
+    if (sample_reopen_by != 0 || response_reopen_by != 0)
+      fail("a released port is still due to reopen at the end of the run");
+
     $display("[%0d] test %s: %0d slots paired (%0d disabled), %0d output beats checked, %0d sample and %0d response slots dropped, %0d and %0d discarded",
              cycle, test_name, pair_count, disabled_pairs, soft_beats, dropped_sample_slots, dropped_response_slots,
              discarded_sample_slots, discarded_response_slots);
@@ -1681,7 +1692,7 @@ module telluride_jd_tb;
   endtask
 
   // Each malformed case of the interface specification, followed by a good slot.
-  task automatic test_malformed();
+  task automatic run_malformed();
     input_beat_t beats [$];
     jd_slot good;
     jd_slot bad;
@@ -1690,7 +1701,6 @@ module telluride_jd_tb;
     int beats_before;
     int dropped_before;
     int numbers [$];
-    watchdog_cycles = 450000;
     soft_ready_percent = 90;
 
     // TUSER low on the first beat after reset
@@ -1810,7 +1820,9 @@ module telluride_jd_tb;
                      44 * count_users(good.config_word[0][7:0])));
 
     // Slot numbers 7 apart: the waiting response slot is the older and is
-    // discarded. Then 8 apart: the sample slot that completes is the older.
+    // discarded. Then 8 apart, with the sample slot next after the last pair,
+    // as after a loss of 8 response slots: the sample slot that completes is
+    // the older.
     bad = random_slot(random_mask(1), 1'b1);
     set_numbers(bad, 3, 3);
     good = random_slot(random_mask(1), 1'b1);
@@ -1822,9 +1834,9 @@ module telluride_jd_tb;
     wait_done();
 
     good = random_slot(random_mask(1), 1'b1);
-    set_numbers(good, 2, 2);
+    set_numbers(good, 3, 3);
     bad = random_slot(random_mask(1), 1'b1);
-    set_numbers(bad, 10, 10);
+    set_numbers(bad, 11, 11);
     offer_responses(good);
     wait_response_slots(good_response_slots + 1);
     offer_samples(bad);
@@ -1891,6 +1903,11 @@ module telluride_jd_tb;
     check_output_numbers("dropped loadings", numbers);
   endtask
 
+  task automatic test_malformed();
+    watchdog_cycles = 450000;
+    run_malformed();
+  endtask
+
   // An all-zero user, two equal users, and a user 42 dB below another.
   task automatic test_pivot();
     jd_slot slot;
@@ -2150,6 +2167,122 @@ module telluride_jd_tb;
     wait_done();
   endtask
 
+  // Losses of 3 sample slots, of 5 response slots, and of 8 to 15 slots in a
+  // row on each stream. The lost slots are sent whole on the other stream and
+  // must be discarded one after the other while the next slot of the stream
+  // that lost them waits. The two slots after each loss pair with their own
+  // samples and responses, and the gap in the output slot numbers counts the
+  // loss. The run starts with the malformed cases, from power-up as in a run of
+  // their own, and resets the block before the losses.
+  task automatic test_pairing();
+    jd_slot slot;
+    jd_slot next;
+    jd_slot after;
+    int lengths [$];
+    bit samples_lost [$];
+    int last;
+    int gap;
+    int beats_before;
+    int planned_beats;
+    int sample_discards;
+    int response_discards;
+    int malformed_pairs;
+    int malformed_planned;
+    int malformed_disabled;
+    int malformed_dropped [2];
+    int malformed_discarded [2];
+    string stream;
+    string name;
+    watchdog_cycles = 450000;
+
+    run_malformed();
+
+    // The losses check absolute counts of pairs and the last output numbers,
+    // so they start from reset with the counts cleared. The counts of the
+    // malformed cases are added back after them, so that the final check
+    // covers the whole run.
+    assert_reset(8);
+    watchdog_cycles = cycle + 1400000;
+    malformed_pairs = pair_count;
+    malformed_planned = planned_pairs;
+    malformed_disabled = disabled_pairs;
+    malformed_dropped = '{dropped_sample_slots, dropped_response_slots};
+    malformed_discarded = '{discarded_sample_slots, discarded_response_slots};
+    pair_count = 0;
+    planned_pairs = 0;
+    disabled_pairs = 0;
+    dropped_sample_slots = 0;
+    dropped_response_slots = 0;
+    discarded_sample_slots = 0;
+    discarded_response_slots = 0;
+    records.delete();
+    output_numbers.delete();
+    next_number = 0;
+
+    lengths = '{3, 5};
+    samples_lost = '{1'b1, 1'b0};
+    for (int length = 8; length <= 15; length++) begin
+      lengths.push_back(length);
+      samples_lost.push_back(1'b1);
+      lengths.push_back(length);
+      samples_lost.push_back(1'b0);
+    end
+    planned_pairs = 1 + 2 * lengths.size();
+
+    slot = random_slot(random_mask(data_range(1, 2)), 1'b1);
+    offer_slot(slot);
+    release_reset();
+    wait_done();
+    last = int'(slot.sample_number);
+
+    foreach (lengths[i]) begin
+      stream = samples_lost[i] ? "sample" : "response";
+      name = $sformatf("loss of %0d %s slots", lengths[i], stream);
+      beats_before = soft_beats;
+      sample_discards = discarded_sample_slots;
+      response_discards = discarded_response_slots;
+
+      // the lost slots, then two slots on both streams
+      for (int j = 0; j < lengths[i]; j++) begin
+        slot = random_slot(random_mask(data_range(1, 2)), 1'b1);
+        if (samples_lost[i])
+          offer_responses(slot);
+        else
+          offer_samples(slot);
+      end
+      next = random_slot(random_mask(data_range(1, 2)), 1'b1);
+      after = random_slot(random_mask(data_range(1, 2)), 1'b1);
+      offer_slot(next);
+      offer_slot(after);
+      wait_done();
+
+      if (discarded_sample_slots - sample_discards != (samples_lost[i] ? 0 : lengths[i])
+          || discarded_response_slots - response_discards != (samples_lost[i] ? lengths[i] : 0))
+        fail($sformatf("%s: %0d sample and %0d response slots discarded, %0d and %0d planned", name,
+                       discarded_sample_slots - sample_discards, discarded_response_slots - response_discards,
+                       samples_lost[i] ? 0 : lengths[i], samples_lost[i] ? lengths[i] : 0));
+      planned_beats = 44 * (count_users(next.config_word[0][7:0]) + count_users(after.config_word[0][7:0]));
+      if (soft_beats - beats_before != planned_beats)
+        fail($sformatf("%s: %0d beats, %0d planned", name, soft_beats - beats_before, planned_beats));
+      check_output_numbers(name, '{last, int'(next.sample_number), int'(after.sample_number)});
+      if (output_numbers.size() >= 3) begin
+        gap = (output_numbers[$ - 1] - output_numbers[$ - 2] + 15) % 16;
+        if (gap != lengths[i])
+          fail($sformatf("%s: output slot numbers %0d then %0d count %0d lost slots", name, output_numbers[$ - 2],
+                         output_numbers[$ - 1], gap));
+      end
+      last = int'(after.sample_number);
+    end
+
+    pair_count += malformed_pairs;
+    planned_pairs += malformed_planned;
+    disabled_pairs += malformed_disabled;
+    dropped_sample_slots += malformed_dropped[0];
+    dropped_response_slots += malformed_dropped[1];
+    discarded_sample_slots += malformed_discarded[0];
+    discarded_response_slots += malformed_discarded[1];
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2172,6 +2305,7 @@ module telluride_jd_tb;
       "edge": test_edge();
       "range": test_range();
       "loading": test_loading();
+      "pairing": test_pairing();
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         $display("BENCH FAIL");
diff --git a/tests/cases/mutant_fault_numbers_seven_apart.sed b/tests/cases/mutant_fault_numbers_seven_apart.sed
index cef6506..e94600a 100644
--- a/tests/cases/mutant_fault_numbers_seven_apart.sed
+++ b/tests/cases/mutant_fault_numbers_seven_apart.sed
@@ -1 +1 @@
-s/assign responses_older = number_distance < 4'd8;/assign responses_older = number_distance < 4'd7;/
+s/: number_distance < 4'd8;/: number_distance < 4'd7;/
