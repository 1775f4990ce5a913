--- a/tb/hit_buffer_tb.sv
+++ b/tb/hit_buffer_tb.sv
@@ -20,6 +20,18 @@
   localparam int WORKLOAD_NAMES = 250;
   localparam int SWEEP_STEP = 4;
   localparam int RECOVERY_CROSSINGS = 400;
+  localparam int WRAP_EVENTS = EVENT_NUMBERS + 8;
+  localparam int REPLACE_LATENCY = 300;
+  localparam int LATE_LATENCY = 100;
+  localparam int LATE_AGE = 150;
+  localparam int CATCH_UP_OFFSET = 26;
+  localparam int HELD_DENSE = 32;
+  localparam int HELD_STEADY = 560;
+  localparam int HELD_LAG = 534;
+  localparam int HELD_PROBE = 8;
+  localparam int WAIT_DENSE = 7;
+  localparam int WAIT_PROBE = 510;
+  localparam int WAIT_EDGE = 3;
 
   // design ports
   logic                             clk;
@@ -106,6 +118,7 @@
   int name_period;
   int name_jitter;
   int name_per_100k;
+  int name_age;
   bit pending_late_name;
   longint sweep_first;
   int sweep_named;
@@ -166,6 +179,7 @@
     name_period = 4;
     name_jitter = 0;
     name_per_100k = 0;
+    name_age = 0;
     pending_late_name = 0;
     ready_mode = 0;
     ready_per_mille = 1000;
@@ -423,6 +437,15 @@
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
@@ -907,6 +930,7 @@
     if (test == "workload") begin
       $display("FIGURE lost_hits %0d", lost);
     end
+    $display("event numbers: %0d headers checked, %0d wraps past %0d", model.headers_checked, model.number_wraps, EVENT_NUMBERS - 1);
     $display("FIGURE cycles %0d", model.current_edge);
     if (model.errors > 0) begin
       $display("%0d errors", model.errors);
@@ -1953,6 +1977,558 @@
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
+  // Quadrant 2 is lent bank 2 and moves on to it, so its home bank drains and goes back. Quadrant 1
+  // then finds banks 1, 2 and 0 held and is lent bank 3, where the words of its named crossings are
+  // read.
+
+  task automatic quadrant_hits(int quadrant, int count, output longint last);
+    longint first = model.current_edge + 8;
+    for (int i = 0; i < count; i++) begin
+      hit_requests[first + i].push_back('{group: NUM_GROUPS * quadrant + i % NUM_GROUPS, data: DATA_BITS'(random.next())});
+    end
+    last = first + count - 1;
+    until_slot(model.slot_of(last) + 4);
+  endtask
+
+  task automatic test_home_bank_lent();
+    longint last;
+    longint checked;
+    start_up();
+    set_latency(REPLACE_LATENCY);
+
+    // quadrant 2 fills bank 3 and writes on into bank 2
+    quadrant_hits(2, ASK_THRESHOLD + 16, last);
+    wait_banks_held(2, 2, 200, "quadrant 2 at the ask threshold");
+    expect_register(3, REG_BANKS_HELD, 8'h0c, "quadrant 2 on banks 3 and 2");
+    not_before_slot(model.slot_of(last) + model.latency + 8);
+    wait_banks_held(2, 1, 400, "quadrant 2 hands back bank 3");
+    expect_banks(8'h01, 8'h02, 8'h04, 8'h20, 8'h18, "quadrant 2 on bank 2 alone");
+
+    // quadrant 1 writes 128 words past its ask, most of them into bank 3, and every fourth
+    // crossing of them is named, which the event builder keeps up with
+    checked = model.hits_checked;
+    quadrant_hits(1, ASK_THRESHOLD + 128, last);
+    for (longint slot = model.slot_of(last) - 59; slot <= model.slot_of(last); slot += 4) begin
+      name_now(0, int'(slot % BANK_WORDS), -1);
+    end
+    expect_register(2, REG_BANKS_HELD, 8'h0a, "quadrant 1 on banks 1 and 3");
+    drain(2 * model.latency + 400);
+    if (model.hits_checked != checked + 30) begin
+      model.error($sformatf("bench: %0d hit words checked in the named crossings of quadrant 1, expected 30", model.hits_checked - checked));
+    end
+
+    // quadrant 1 keeps bank 3 and hands back its home bank
+    wait_banks_held(1, 1, 400, "quadrant 1 hands back bank 1");
+    expect_banks(8'h01, 8'h08, 8'h04, 8'h20, 8'h12, "quadrant 1 on bank 3 alone");
+    end_run();
+  endtask
+
+  // late flags in the trailers, by quadrant
+  longint late_trailers[NUM_QUADRANTS];
+
+  always @(posedge clk) begin
+    if (started && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1 && out_data[31:30] === 2'b11) begin
+      for (int q = 0; q < NUM_QUADRANTS; q++) begin
+        late_trailers[q] += longint'(out_data[26 + q]);
+      end
+    end
+  end
+
+  task automatic set_node_latency(int node, int value);
+    wait_ring_sees_main();
+    ring_write(node, REG_LATENCY_LOW, 8'(value % 256));
+    ring_write(node, REG_LATENCY_HIGH, {7'(random.next()), 1'(value / 256)});
+    ring_settle();
+    #(TRANSFER_TIME_NS + 4.0 * clk_period);
+  endtask
+
+  // Quadrant 1 runs at latency 16 with two hits in every crossing, so its matcher is always inside
+  // a crossing whose first hit it has freed, and is put back to 500. It stops there, and the name
+  // of that crossing, which then arrives in time for 500, must still give a late marker. The 32
+  // crossings named cover the stop for the ring's delay to quadrant 1, and the bench checks that
+  // they do.
+  task automatic catch_up_round();
+    longint first;
+    longint late_before = late_trailers[1];
+    int refused = model.names_refused_total;
+    set_node_latency(2, LATENCY_MIN);
+    crossings(LATENCY_DEFAULT);
+    rate = '{0, 2, 0, 0};
+    traffic_on = 1;
+    crossings(20);
+    first = model.current_slot() + CATCH_UP_OFFSET;
+    ring_write(2, REG_LATENCY_LOW, 8'(LATENCY_DEFAULT % 256));
+    ring_write(2, REG_LATENCY_HIGH, {7'(random.next()), 1'(LATENCY_DEFAULT / 256)});
+    ring_settle();
+    #(TRANSFER_TIME_NS + 4.0 * clk_period);
+    traffic_on = 0;
+    for (int i = 0; i < TRIGGER_DEPTH; i++) begin
+      name_now(0, int'((first + i) % BANK_WORDS), -1);
+    end
+    if (model.names_refused_total != refused) begin
+      model.error($sformatf("bench: %0d names of stored crossings refused", model.names_refused_total - refused));
+    end
+    drain(2 * LATENCY_DEFAULT + 1000);
+    if (late_trailers[1] == late_before || late_trailers[1] >= late_before + TRIGGER_DEPTH) begin
+      model.error($sformatf("bench: %0d of %0d named crossings of quadrant 1 late, expected some but not all",
+                            late_trailers[1] - late_before, TRIGGER_DEPTH));
+    end
+  endtask
+
+  task automatic test_late_markers();
+    start_up();
+    model.allow_late = 1;
+
+    // quadrant 3 at latency 100 sends late markers while the others send hits
+    set_node_latency(NUM_QUADRANTS, LATE_LATENCY);
+    traffic_on = 1;
+    rate = '{1, 0, 1, 1};
+    crossings(LATE_AGE + 8);
+    for (int i = 0; i < 8; i++) begin
+      name_now(1, LATE_AGE, -1);
+      crossings(6);
+    end
+    traffic_on = 0;
+    drain(2 * LATENCY_DEFAULT + 400);
+    if (late_trailers[3] != 8 || late_trailers[0] + late_trailers[1] + late_trailers[2] != 0) begin
+      model.error($sformatf("bench: late flags %0d, %0d, %0d and %0d in quadrants 0 to 3, expected 8 in quadrant 3 alone",
+                            late_trailers[0], late_trailers[1], late_trailers[2], late_trailers[3]));
+    end
+    set_node_latency(NUM_QUADRANTS, LATENCY_DEFAULT);
+
+    // a stop inside a partly freed crossing, three times
+    model.allow_truncation = 1;
+    for (int round = 0; round < 3; round++) begin
+      catch_up_round();
+    end
+    end_run();
+  endtask
+
+  // Quadrant 0 takes four hits per crossing for a dense stretch and then two per crossing for 560
+  // crossings. The dense stretch leaves twice its length in hits in the FIFOs, where they stay at
+  // two hits per crossing, and puts the matcher that many crossings further behind, so its FIFOs
+  // run empty while it is more than 509 crossings behind. The last crossing with hits is named.
+  task automatic lag_hits(int dense, output longint last);
+    longint first = model.edge_of_slot(model.current_slot() + 4);
+    for (int i = 0; i < 2 * dense; i++) begin
+      for (int g = 0; g < 2; g++) begin
+        hit_requests[first + i].push_back('{group: (2 * i + g) % NUM_GROUPS, data: DATA_BITS'(random.next())});
+      end
+    end
+    for (int i = 2 * dense; i < 2 * (dense + HELD_STEADY); i++) begin
+      hit_requests[first + i].push_back('{group: i % NUM_GROUPS, data: DATA_BITS'(random.next())});
+    end
+    last = model.slot_of(first) + dense + HELD_STEADY - 1;
+    until_slot(last + 8);
+    name_now(0, int'(last % BANK_WORDS), -1);
+  endtask
+
+  // After 32 dense crossings the matcher is 534 crossings behind, and the next hit comes 542
+  // crossings after the last one, so the writer must hold it until the matcher is within 511
+  // crossings of it (interface specification, section Hits). That hit is named.
+  task automatic test_held_back();
+    longint last;
+    longint probe;
+    start_up();
+    lag_hits(HELD_DENSE, last);
+    probe = last + HELD_LAG + HELD_PROBE;
+    until_slot(probe - 4);
+    hit_requests[model.edge_of_slot(probe)].push_back('{group: 5, data: DATA_BITS'(random.next())});
+    until_slot(probe + 4);
+    name_now(0, int'(probe % BANK_WORDS), -1);
+    drain(6000);
+    end_run();
+  endtask
+
+  // The same lag one crossing short of that: after 7 dense crossings the matcher takes its last
+  // word 511 crossings behind, with the FIFOs empty, and must wait there. The next hit comes 511
+  // crossings after the last one, three cycles into the wait, and is named. A hit one edge later
+  // would be 512 crossings after the last, which release 1.1 stores under the wrong crossing.
+  task automatic test_held_wait();
+    longint last;
+    longint probe;
+    start_up();
+    lag_hits(WAIT_DENSE, last);
+    probe = model.edge_of_slot(last + WAIT_PROBE) + WAIT_EDGE;
+    until_slot(model.slot_of(probe) - 4);
+    hit_requests[probe].push_back('{group: 5, data: DATA_BITS'(random.next())});
+    until_slot(model.slot_of(probe) + 4);
+    name_now(0, model.crossing_of(probe), -1);
+    drain(2 * LATENCY_DEFAULT + 400);
+    end_run();
+  endtask
+
   // random mixes
 
   task automatic test_random();
@@ -2017,6 +2593,7 @@
     case (test)
       "workload": watchdog_us = 900.0;
       "reset_sweep": watchdog_us = 1200.0;
+      "number_wrap": watchdog_us = 900.0;
       default: watchdog_us = 600.0;
     endcase
     $display("run: test %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test, seed, clk_period, ring_period, ring_phase);
@@ -2039,6 +2616,17 @@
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
+      "home_bank_lent": test_home_bank_lent();
+      "late_markers": test_late_markers();
+      "held_back": test_held_back();
+      "held_wait": test_held_wait();
       default: begin
         model.error($sformatf("unknown test %s", test));
         finish_run();
