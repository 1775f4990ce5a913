--- a/tb/hit_buffer_tb.sv
+++ b/tb/hit_buffer_tb.sv
@@ -20,6 +20,8 @@
   localparam int WORKLOAD_NAMES = 250;
   localparam int SWEEP_STEP = 4;
   localparam int RECOVERY_CROSSINGS = 400;
+  localparam int WRAP_EVENTS = EVENT_NUMBERS + 8;
+  localparam int REPLACE_LATENCY = 300;
 
   // design ports
   logic                             clk;
@@ -106,6 +108,7 @@
   int name_period;
   int name_jitter;
   int name_per_100k;
+  int name_age;
   bit pending_late_name;
   longint sweep_first;
   int sweep_named;
@@ -166,6 +169,7 @@
     name_period = 4;
     name_jitter = 0;
     name_per_100k = 0;
+    name_age = 0;
     pending_late_name = 0;
     ready_mode = 0;
     ready_per_mille = 1000;
@@ -423,6 +427,15 @@
         return 1;
       end
 
+      // every crossing at one age in phase 1, skipped where the queue would refuse the name
+      5: begin
+        if (model.phase_of(k) != 1 || name_age > newest_age_limit(k)) begin
+          return 0;
+        end
+        bcid = bcid_of_age(k, name_age);
+        return model.predict_name(bcid, trailer_next) == 1;
+      end
+
       default: begin
         return 0;
       end
@@ -907,6 +920,7 @@
     if (test == "workload") begin
       $display("FIGURE lost_hits %0d", lost);
     end
+    $display("event numbers: %0d headers checked, %0d wraps past %0d", model.headers_checked, model.number_wraps, EVENT_NUMBERS - 1);
     $display("FIGURE cycles %0d", model.current_edge);
     if (model.errors > 0) begin
       $display("%0d errors", model.errors);
@@ -1953,6 +1967,377 @@
     end_run();
   endtask
 
+  // event number in the header
+
+  task automatic wait_headers(int count);
+    longint target = model.headers_checked + count;
+    while (model.headers_checked < target) begin
+      step_clk();
+    end
+  endtask
+
+  // kind 2 header, 0 hit, 3 trailer
+  task automatic wait_word_on_pins(logic [1:0] kind);
+    while (!(out_valid && out_data[31:30] == kind)) begin
+      step_clk();
+    end
+  endtask
+
+  task automatic expect_first_number(string when);
+    longint seen = model.headers_checked;
+    while (model.headers_checked == seen) begin
+      step_clk();
+    end
+    if (model.last_number != 0) begin
+      model.error($sformatf("%s: the first header carries event number %0d, expected 0", when, model.last_number));
+    end
+  endtask
+
+  task automatic test_number_wrap();
+    int latency = 16;
+    start_up();
+    set_latency(latency);
+    model.timing_check = 1;
+
+    // names at successive crossings with no hits, past event number 4095
+    name_age = 2;
+    name_mode = 5;
+    while (model.headers_checked < EVENT_NUMBERS - 24) begin
+      cycles(32);
+    end
+
+    // the wrap under back-pressure
+    ready_mode = 2;
+    ready_per_mille = 500;
+    while (model.headers_checked < EVENT_NUMBERS + 2) begin
+      step_clk();
+    end
+    ready_mode = 0;
+    while (model.headers_checked < WRAP_EVENTS) begin
+      step_clk();
+    end
+    name_mode = 0;
+    drain(2000);
+    if (model.number_wraps != 1 || model.event_number != model.headers_checked % EVENT_NUMBERS || model.names_refused_total != 0) begin
+      model.error($sformatf("bench: %0d headers with %0d wraps, next number %0d, %0d names refused",
+                            model.headers_checked, model.number_wraps, model.event_number, model.names_refused_total));
+    end
+    expect_counter(REG_EVENTS_SENT, "events_sent after the wrap");
+    expect_counter(REG_NAMES_REFUSED, "names_refused after the wrap");
+    end_run();
+  endtask
+
+  // a main reset with a header, a hit and a trailer on the pins, and the first header after each
+  task automatic test_number_main_reset();
+    start_up();
+    access_after_main_reset();
+    traffic_with_names();
+    expect_first_number("after power-up");
+    for (int round = 0; round < 3; round++) begin
+      wait_headers(24 + random.below(16));
+      case (round)
+        0: begin
+          wait_word_on_pins(2'b10);
+          ready_mode = 1;
+          cycles(random.range(1, 4));
+        end
+        1: begin
+          while (!(model.in_event && out_valid && out_data[31:30] == 2'b00)) begin
+            step_clk();
+          end
+        end
+        default: begin
+          wait_word_on_pins(2'b11);
+        end
+      endcase
+      if (model.event_number < 24) begin
+        model.error($sformatf("bench: event number %0d before the main reset", model.event_number));
+      end
+      main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
+      if (model.event_number != 0) begin
+        model.error($sformatf("reference keeps event number %0d after a main reset", model.event_number));
+      end
+      access_after_main_reset();
+      traffic_with_names();
+      expect_first_number($sformatf("main reset %0d", round + 1));
+    end
+    wait_headers(8);
+    expect_counter(REG_EVENTS_SENT, "events_sent after the main resets");
+    end_run();
+  endtask
+
+  // ring resets and trig_bcid_reset pulses in traffic leave the number counting
+  task automatic test_number_other_resets();
+    int latency = 30;
+    int ignored = 0;
+    longint pulse;
+    start_up();
+    set_latency(latency);
+
+    // a pulse acted on while idle, before the first name
+    pulse = model.current_edge + 2;
+    bcid_reset_at_edge[pulse] = 1;
+    while (model.current_edge < pulse + 2) begin
+      step_clk();
+    end
+    traffic_with_names();
+    expect_first_number("after a trig_bcid_reset while idle");
+
+    // ring resets, the first while a header waits for out_ready
+    for (int round = 0; round < 3; round++) begin
+      wait_headers(16 + random.below(16));
+      if (round == 0) begin
+        wait_word_on_pins(2'b10);
+        ready_mode = 1;
+      end
+      ring_reset(4, random.range(0, 99000) / 1000.0);
+      ready_mode = 3;
+    end
+    expect_counter(REG_EVENTS_SENT, "events_sent after ring resets");
+
+    // pulses of one to four cycles, each with a different word on the pins
+    for (int round = 0; round < 4; round++) begin
+      wait_headers(16 + random.below(16));
+      wait_word_on_pins(round % 2 == 0 ? 2'b10 : 2'b11);
+      for (int i = 0; i <= round; i++) begin
+        bcid_reset_at_edge[model.current_edge + 1 + i] = 1;
+      end
+      ignored += round + 1;
+    end
+
+    // both at once
+    wait_headers(16);
+    bcid_reset_at_edge[model.current_edge + 2] = 1;
+    ignored++;
+    ring_reset(4, random.range(0, 99000) / 1000.0);
+    wait_headers(16);
+    if (model.bcid_resets_ignored != ignored) begin
+      model.error($sformatf("reference counts %0d ignored pulses, expected %0d", model.bcid_resets_ignored, ignored));
+    end
+    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored in traffic");
+    expect_counter(REG_EVENTS_SENT, "events_sent after both");
+    end_run();
+  endtask
+
+  // names refused while out_ready is held low take no number
+  task automatic test_number_refused();
+    int latency = 40;
+    int named;
+    int refused;
+    start_up();
+    set_latency(latency);
+    traffic_on = 1;
+    rate = '{1, 0, 0, 1};
+    model.allow_truncation = 1;
+    crossings(latency + 8);
+    name_mode = 2;
+    name_period = 1;
+    name_jitter = 0;
+    for (int round = 0; round < 3; round++) begin
+      wait_headers(8 + random.below(8));
+
+      // out_ready low until the queue is full and more names are refused
+      ready_mode = 1;
+      while (model.outstanding.size() < TRIGGER_DEPTH) begin
+        step_clk();
+      end
+      refused = model.names_refused_total;
+      while (model.names_refused_total < refused + 4 + 4 * round) begin
+        step_clk();
+      end
+      cycles(int'((TRANSFER_TIME_NS + 100.0) / clk_period));
+      expect_counter(REG_NAMES_REFUSED, "names_refused with the queue full");
+      ready_mode = round == 1 ? 3 : 0;
+      wait_headers(TRIGGER_DEPTH + 4);
+      ready_mode = 0;
+
+      // repeated, older and too old names between accepted ones
+      name_mode = 0;
+      named = int'((model.last_named - model.slot_base) % BANK_WORDS);
+      name_now(0, named, -1);
+      name_now(0, (named + 512 - 3) % 512, -1);
+      name_now(1, latency + 1, 1);
+      name_now(1, 2, -1);
+      name_now(0, (named + 512 - 1) % 512, -1);
+      name_mode = 2;
+    end
+    name_mode = 0;
+    drain(4000);
+    expect_counter(REG_NAMES_REFUSED, "names_refused at the end");
+    expect_counter(REG_EVENTS_SENT, "events_sent at the end");
+    if (model.names_refused_total < 30) begin
+      model.error($sformatf("bench: only %0d names refused", model.names_refused_total));
+    end
+    end_run();
+  endtask
+
+  // a refused quadrant fills its home bank and drops hits at the ring
+
+  function automatic int overflow_events_since(int first_index, longint first, longint last);
+    int count = 0;
+    for (int i = first_index; i < model.overflow_events.size(); i++) begin
+      if (model.overflow_events[i] >= first && model.overflow_events[i] < last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // The two borrowers take both spare banks, as in the overflow run for quadrant 1, and the
+  // crossings at the start of the full window are named while the borrowers are quiet.
+  task automatic ring_full_window(int quadrant, int borrow_rate[NUM_QUADRANTS]);
+    longint zero = model.slot_of(model.first_edge);
+    longint full = zero + BANK_WORDS + 176;
+    int first_index = model.overflow_events.size();
+    longint missing_before = model.missing_overflow[quadrant];
+    int dropped;
+    traffic_on = 1;
+    rate = borrow_rate;
+    until_slot(full - BANK_WORDS / 2);
+    model.allow_overflow[quadrant] = 1;
+    rate[quadrant] = 2;
+    until_slot(full - 10);
+    rate = '{0, 0, 0, 0};
+    rate[quadrant] = 1;
+    until_slot(full + 40);
+    expect_register(quadrant + 1, REG_BANKS_HELD, int'(home_banks(quadrant)), "a refused quadrant on its home bank");
+    rate = borrow_rate;
+    rate[quadrant] = 1;
+    until_slot(full + LATENCY_DEFAULT - 2);
+    for (int i = 0; i < TRIGGER_DEPTH; i++) begin
+      name_requests.push_back('{by_age: 0, value: int'((full + i) % BANK_WORDS), phase: -1});
+    end
+    until_slot(full + LATENCY_DEFAULT + 40);
+    rate[quadrant] = 0;
+    drain(4000);
+    model.allow_overflow[quadrant] = 0;
+    read_dropped(quadrant, dropped);
+    if (dropped == 0 || dropped < model.missing_overflow[quadrant] - missing_before) begin
+      model.error($sformatf("quadrant %0d hits_dropped %0d with a full ring, %0d hits missing under overflow flags",
+                            quadrant, dropped, model.missing_overflow[quadrant] - missing_before));
+    end
+    if (overflow_events_since(first_index, full, full + TRIGGER_DEPTH) < TRIGGER_DEPTH / 2) begin
+      model.error($sformatf("quadrant %0d: %0d of the crossings named after its ring filled showed a drop under an overflow flag",
+                            quadrant, overflow_events_since(first_index, full, full + TRIGGER_DEPTH)));
+    end
+  endtask
+
+  task automatic test_ring_full();
+    start_up();
+    ring_full_window(0, '{0, 2, 0, 2});
+    stop_stimulus();
+    main_reset(4, 0.0);
+    ring_full_window(2, '{2, 0, 0, 2});
+    stop_stimulus();
+    main_reset(4, 0.0);
+    ring_full_window(3, '{2, 0, 2, 0});
+    end_run();
+  endtask
+
+  // 32 names inside every quadrant's trigger_fifo at once with the output free
+  task automatic test_trigger_depth();
+    int latency = 140;
+    int refused;
+    start_up();
+    set_latency(latency);
+    traffic_on = 1;
+    rate = '{1, 1, 1, 1};
+    model.timing_check = 1;
+    crossings(latency + 8);
+
+    // One name every fourth crossing, so that the last is in before the first is decided. The
+    // event builder takes about ten cycles for each of these events, so closer names would
+    // fill the match queues and truncate events with the output free.
+    for (int round = 0; round < 2; round++) begin
+      refused = model.names_refused_total;
+      for (int i = 0; i < TRIGGER_DEPTH; i++) begin
+        name_now(1, 1, 1);
+        crossings(3);
+      end
+      if (model.outstanding.size() != TRIGGER_DEPTH || model.names_refused_total != refused) begin
+        model.error($sformatf("bench: %0d names outstanding and %0d refused, expected %0d and none",
+                              model.outstanding.size(), model.names_refused_total - refused, TRIGGER_DEPTH));
+      end
+      name_now(1, 1, 1);
+      if (model.names_refused_total != refused + 1) begin
+        model.error("bench: the name after 32 outstanding ones was not refused");
+      end
+      drain(4000);
+      crossings(latency / 2);
+    end
+    expect_counter(REG_NAMES_REFUSED, "names_refused after full trigger queues");
+    end_run();
+  endtask
+
+  // The head of the run list is replaced when a quadrant on one bank is lent a second one and
+  // writes nothing until its only run has been fetched. Quadrants q and q + 2 go through this in
+  // step, once with the head at each of the four entries. Between the rounds a bank lent with
+  // hits behind it moves the head on by one.
+
+  task automatic pair_hits(int low, int count, output longint last);
+    longint first = model.current_edge + 8;
+    for (int i = 0; i < count; i++) begin
+      for (int q = low; q < NUM_QUADRANTS; q += 2) begin
+        hit_requests[first + i].push_back('{group: NUM_GROUPS * q + (i + q) % NUM_GROUPS, data: DATA_BITS'(random.next())});
+      end
+    end
+    last = first + count - 1;
+    until_slot(model.slot_of(last) + 4);
+  endtask
+
+  task automatic pair_banks(int low, int count, string what);
+    for (int q = low; q < NUM_QUADRANTS; q += 2) begin
+      wait_banks_held(q, count, 200, what);
+    end
+  endtask
+
+  task automatic replace_rounds(int low);
+    longint last;
+    longint checked = model.hits_checked;
+    for (int head = 0; head < 4; head++) begin
+
+      // exactly ASK_THRESHOLD words into an empty ring, so the ask comes with the last write
+      pair_hits(low, ASK_THRESHOLD, last);
+      name_now(0, model.crossing_of(last), -1);
+      pair_banks(low, 2, "at the ask threshold");
+
+      // quiet until the old bank has drained and gone back, then one hit
+      until_slot(model.slot_of(last) + model.latency + 8);
+      pair_banks(low, 1, "the old bank drains");
+      pair_hits(low, 1, last);
+      name_now(0, model.crossing_of(last), -1);
+
+      // head moved on
+      if (head < 3) begin
+        pair_hits(low, ASK_THRESHOLD + 16, last);
+        name_now(0, model.crossing_of(last), -1);
+        until_slot(model.slot_of(last) + model.latency + 8);
+        pair_banks(low, 1, "after a bank lent with hits behind it");
+      end else begin
+        drain(2 * model.latency + 400);
+      end
+      for (int q = low; q < NUM_QUADRANTS; q += 2) begin
+        expect_occupancy(q, 0, 0);
+      end
+    end
+    if (model.hits_checked < checked + 22) begin
+      model.error($sformatf("bench: %0d hit words checked for quadrants %0d and %0d", model.hits_checked - checked, low, low + 2));
+    end
+  endtask
+
+  task automatic test_run_replace();
+    start_up();
+    for (int low = 0; low < 2; low++) begin
+      if (low > 0) begin
+        stop_stimulus();
+        main_reset(4, 0.0);
+      end
+      set_latency(REPLACE_LATENCY);
+      replace_rounds(low);
+    end
+    end_run();
+  endtask
+
   // random mixes
 
   task automatic test_random();
@@ -2017,6 +2402,7 @@
     case (test)
       "workload": watchdog_us = 900.0;
       "reset_sweep": watchdog_us = 1200.0;
+      "number_wrap": watchdog_us = 900.0;
       default: watchdog_us = 600.0;
     endcase
     $display("run: test %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test, seed, clk_period, ring_period, ring_phase);
@@ -2039,6 +2425,13 @@
       "bcid": test_bcid();
       "random": test_random();
       "flags": test_flags();
+      "number_wrap": test_number_wrap();
+      "number_main_reset": test_number_main_reset();
+      "number_other_resets": test_number_other_resets();
+      "number_refused": test_number_refused();
+      "ring_full": test_ring_full();
+      "trigger_depth": test_trigger_depth();
+      "run_replace": test_run_replace();
       default: begin
         model.error($sformatf("unknown test %s", test));
         finish_run();
