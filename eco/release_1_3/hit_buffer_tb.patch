--- a/tb/hit_buffer_tb.sv
+++ b/tb/hit_buffer_tb.sv
@@ -33,6 +33,30 @@
   localparam int WAIT_PROBE = 510;
   localparam int WAIT_EDGE = 3;
 
+  // The matcher's greatest age C - D is derived in the plan (section Release 1.3, Matcher age
+  // bound), and O - D reaches 511 only after a jump (interface specification, section Oldest
+  // crossing). Both stand here alone.
+  localparam int AGE_BOUND = 830;
+  localparam int OLDEST_LEAD = 511;
+  localparam int OLDEST_REST = 509;
+  localparam int JUMP_ROOM = 509;
+  localparam int CROSSING_LEAD = 511;
+  localparam int OVERLOAD_BURST = 8;
+  localparam int OVERLOAD_TAIL = 540;
+  localparam int NAME_AGE = 400;
+  localparam int NAME_STEP = 8;
+  localparam int QUIET_CROSSINGS = 1100;
+  localparam int RECOVERED = 100;
+  localparam int AGE_BURSTS = 4;
+  localparam int AGE_PERIOD = 33;
+  localparam int AGE_CROSSINGS = 1700;
+  localparam int AGE_NAME_STEP = 10;
+  localparam int AGE_REACHED = 800;
+  localparam int SHORT_LATENCY = 16;
+  localparam int RANDOM_CROSSINGS = 6000;
+  localparam int REST_OFFSET = 8;
+  localparam int BEHIND_OFFSET = 540;
+
   // design ports
   logic                             clk;
   logic                             ring_clk;
@@ -148,6 +172,7 @@
 
   // figures
   longint dropped_total;
+  int greatest_age[NUM_QUADRANTS];
   bit quarter_seen;
   logic quarter_valid;
 
@@ -932,6 +957,14 @@
     end
     $display("event numbers: %0d headers checked, %0d wraps past %0d", model.headers_checked, model.number_wraps, EVENT_NUMBERS - 1);
     $display("FIGURE cycles %0d", model.current_edge);
+`ifdef AGE_PROBE
+    $display("FIGURE greatest_age %0d", greatest_age_seen());
+    $display("greatest matcher age by quadrant: %0d, %0d, %0d and %0d crossings", greatest_age[0], greatest_age[1],
+             greatest_age[2], greatest_age[3]);
+`endif
+    if (model.age_check) begin
+      $display("greatest age of a crossing at its trailer: %0d crossings", model.greatest_event_age);
+    end
     if (model.errors > 0) begin
       $display("%0d errors", model.errors);
       $display("BENCH FAIL");
@@ -2480,18 +2513,27 @@
   // two hits per crossing, and puts the matcher that many crossings further behind, so its FIFOs
   // run empty while it is more than 509 crossings behind. The last crossing with hits is named.
   task automatic lag_hits(int dense, output longint last);
+    lag_traffic(dense, 4'b0001, last);
+    until_slot(last + 8);
+    name_now(0, int'(last % BANK_WORDS), -1);
+  endtask
+
+  // the same traffic in each quadrant given; each needs a second bank, so two at most at once
+  task automatic lag_traffic(int dense, logic [NUM_QUADRANTS-1:0] quadrants, output longint last);
     longint first = model.edge_of_slot(model.current_slot() + 4);
-    for (int i = 0; i < 2 * dense; i++) begin
-      for (int g = 0; g < 2; g++) begin
-        hit_requests[first + i].push_back('{group: (2 * i + g) % NUM_GROUPS, data: DATA_BITS'(random.next())});
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      if (quadrants[q]) begin
+        for (int i = 0; i < 2 * dense; i++) begin
+          for (int g = 0; g < 2; g++) begin
+            hit_requests[first + i].push_back('{group: NUM_GROUPS * q + (2 * i + g) % NUM_GROUPS, data: DATA_BITS'(random.next())});
+          end
+        end
+        for (int i = 2 * dense; i < 2 * (dense + HELD_STEADY); i++) begin
+          hit_requests[first + i].push_back('{group: NUM_GROUPS * q + i % NUM_GROUPS, data: DATA_BITS'(random.next())});
+        end
       end
     end
-    for (int i = 2 * dense; i < 2 * (dense + HELD_STEADY); i++) begin
-      hit_requests[first + i].push_back('{group: i % NUM_GROUPS, data: DATA_BITS'(random.next())});
-    end
     last = model.slot_of(first) + dense + HELD_STEADY - 1;
-    until_slot(last + 8);
-    name_now(0, int'(last % BANK_WORDS), -1);
   endtask
 
   // After 32 dense crossings the matcher is 534 crossings behind, and the next hit comes 542
@@ -2529,6 +2571,462 @@
     end_run();
   endtask
 
+  // Matcher age and oldest crossing in every quadrant, checked at every edge from the crossing
+  // register C, the crossing under decision D and the arbiter's oldest crossing O, as 10-bit
+  // distances. Sign-off does not let the bench reach into the design, so the probe is built
+  // only where AGE_PROBE is defined (make eco2-sim), never in sign-off's or netlist builds.
+  function automatic int greatest_age_seen();
+    int greatest = 0;
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      if (greatest_age[q] > greatest) begin
+        greatest = greatest_age[q];
+      end
+    end
+    return greatest;
+  endfunction
+
+`ifdef AGE_PROBE
+  logic [BCID_BITS:0] probe_crossing[NUM_QUADRANTS];
+  logic [BCID_BITS:0] probe_deciding[NUM_QUADRANTS];
+  logic [BCID_BITS:0] probe_oldest[NUM_QUADRANTS];
+  logic               probe_reset_n[NUM_QUADRANTS];
+  bit                 probe_armed[NUM_QUADRANTS];
+
+  assign probe_crossing[0] = dut.u_quadrant_0.crossing;
+  assign probe_crossing[1] = dut.u_quadrant_1.crossing;
+  assign probe_crossing[2] = dut.u_quadrant_2.crossing;
+  assign probe_crossing[3] = dut.u_quadrant_3.crossing;
+  assign probe_deciding[0] = dut.u_quadrant_0.u_matcher.deciding;
+  assign probe_deciding[1] = dut.u_quadrant_1.u_matcher.deciding;
+  assign probe_deciding[2] = dut.u_quadrant_2.u_matcher.deciding;
+  assign probe_deciding[3] = dut.u_quadrant_3.u_matcher.deciding;
+  assign probe_oldest[0] = dut.u_quadrant_0.u_hit_arbiter.oldest;
+  assign probe_oldest[1] = dut.u_quadrant_1.u_hit_arbiter.oldest;
+  assign probe_oldest[2] = dut.u_quadrant_2.u_hit_arbiter.oldest;
+  assign probe_oldest[3] = dut.u_quadrant_3.u_hit_arbiter.oldest;
+  assign probe_reset_n[0] = dut.u_quadrant_0.rst_n;
+  assign probe_reset_n[1] = dut.u_quadrant_1.rst_n;
+  assign probe_reset_n[2] = dut.u_quadrant_2.rst_n;
+  assign probe_reset_n[3] = dut.u_quadrant_3.rst_n;
+
+  function automatic int probe_age(int quadrant);
+    return int'(10'(probe_crossing[quadrant] - probe_deciding[quadrant]));
+  endfunction
+
+  function automatic int probe_oldest_lead(int quadrant);
+    return int'(10'(probe_oldest[quadrant] - probe_deciding[quadrant]));
+  endfunction
+
+  function automatic int probe_crossing_lead(int quadrant);
+    return int'(10'(probe_crossing[quadrant] - probe_oldest[quadrant]));
+  endfunction
+
+  // the registers hold their reset values from the edge after the first one with the reset low
+  always @(posedge clk) begin
+    if (started && model != null) begin
+      for (int q = 0; q < NUM_QUADRANTS; q++) begin
+        if (model.trace) begin
+          $display("trace %0d: quadrant %0d crossing %0d, deciding %0d, oldest %0d", model.current_edge, q, probe_crossing[q],
+                   probe_deciding[q], probe_oldest[q]);
+        end
+        if (probe_armed[q]) begin
+          if (probe_age(q) > greatest_age[q]) begin
+            greatest_age[q] = probe_age(q);
+          end
+          if (probe_age(q) > AGE_BOUND) begin
+            model.error($sformatf("quadrant %0d: crossing %0d is %0d crossings after the crossing under decision %0d, more than %0d",
+                                  q, probe_crossing[q], probe_age(q), probe_deciding[q], AGE_BOUND));
+          end
+          if (probe_crossing_lead(q) > CROSSING_LEAD) begin
+            model.error($sformatf("quadrant %0d: crossing %0d is %0d crossings after the oldest crossing %0d, more than %0d",
+                                  q, probe_crossing[q], probe_crossing_lead(q), probe_oldest[q], CROSSING_LEAD));
+          end
+          if (probe_oldest_lead(q) > OLDEST_LEAD) begin
+            model.error($sformatf("quadrant %0d: oldest crossing %0d is %0d crossings after the crossing under decision %0d, more than %0d",
+                                  q, probe_oldest[q], probe_oldest_lead(q), probe_deciding[q], OLDEST_LEAD));
+          end
+        end
+        if (probe_reset_n[q] === 1'b0) begin
+          probe_armed[q] = 1;
+        end
+      end
+    end
+  end
+`endif
+
+  // the state that a run is built to reach, where the probe can see it
+  task automatic expect_oldest_at_rest(int quadrant, string when);
+`ifdef AGE_PROBE
+    if (probe_oldest_lead(quadrant) < OLDEST_REST || probe_age(quadrant) <= JUMP_ROOM) begin
+      model.error($sformatf("bench: %s, quadrant %0d has its oldest crossing %0d crossings after the crossing under decision, which is %0d old",
+                            when, quadrant, probe_oldest_lead(quadrant), probe_age(quadrant)));
+    end
+`endif
+  endtask
+
+  task automatic expect_behind_after(int quadrant, longint last, string when);
+`ifdef AGE_PROBE
+    int passed = int'(9'(probe_deciding[quadrant][BCID_BITS-1:0] - 9'(last)));
+    if (passed < 1 || passed > 64 || probe_age(quadrant) <= model.latency + 2) begin
+      model.error($sformatf("bench: %s, quadrant %0d decides crossing %0d at age %0d, %0d after the last with hits",
+                            when, quadrant, probe_deciding[quadrant], probe_age(quadrant), passed));
+    end
+`endif
+  endtask
+
+  function automatic void age_checked();
+    model.age_check = 1;
+    model.age_bound = AGE_BOUND;
+  endfunction
+
+  // Names in crossing order, each at NAME_AGE or at once if that has passed, none refused. Names
+  // of crossings from recovered on are also held to the decision timing.
+  task automatic name_slots(longint slots[$], longint recovered);
+    int refused = model.names_refused_total;
+    slots.sort();
+    foreach (slots[i]) begin
+      if (i > 0 && slots[i] == slots[i - 1]) begin
+        continue;
+      end
+      not_before_slot(slots[i] + NAME_AGE);
+      model.timing_check = slots[i] >= recovered;
+      name_now(0, int'(slots[i] % BANK_WORDS), -1);
+    end
+    model.timing_check = 0;
+    if (model.names_refused_total != refused) begin
+      model.error($sformatf("bench: %0d of %0d names refused", model.names_refused_total - refused, slots.size()));
+    end
+  endtask
+
+  // Sixteen hits in each of eight crossings, then one hit every fourth crossing up to the last.
+  // The matcher reaches the burst at its decision age and takes 64 crossings to read it, so the
+  // FIFOs run empty after the last hit while it is still in the burst, more than 509 crossings
+  // behind. Each quadrant holds about 270 words, so all four can do this at once on their home
+  // banks.
+  task automatic overload(logic [NUM_QUADRANTS-1:0] quadrants, output longint first, output longint last);
+    longint edge0 = model.edge_of_slot(model.current_slot() + 4);
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      if (quadrants[q]) begin
+        for (int i = 0; i < 2 * OVERLOAD_BURST; i++) begin
+          for (int g = 0; g < NUM_GROUPS; g++) begin
+            hit_requests[edge0 + i].push_back('{group: NUM_GROUPS * q + g, data: DATA_BITS'(random.next())});
+          end
+        end
+        for (int c = OVERLOAD_BURST; c <= OVERLOAD_TAIL; c += 4) begin
+          hit_requests[edge0 + 2 * c + random.below(2)].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS),
+                                                                  data: DATA_BITS'(random.next())});
+        end
+      end
+    end
+    first = model.slot_of(edge0);
+    last = first + OVERLOAD_TAIL;
+  endtask
+
+  function automatic void hit_at_slot(int quadrant, longint slot);
+    hit_requests[model.edge_of_slot(slot) + random.below(2)].push_back('{group: NUM_GROUPS * quadrant + random.below(NUM_GROUPS),
+                                                                        data: DATA_BITS'(random.next())});
+  endfunction
+
+  // After the overload of one quadrant its FIFOs run empty behind schedule, and it stays quiet
+  // while the others keep 1, 1 and 2 hits per crossing with a name every eighth crossing. Every
+  // event must come by the age bound, and on time from shortly after the quiet quadrant's last hit.
+  task automatic test_quiet_quadrant();
+    longint last;
+    start_up();
+    age_checked();
+    traffic_on = 1;
+    rate = '{0, 1, 1, 2};
+    name_mode = 2;
+    name_period = 8;
+    name_jitter = 0;
+    model.timing_check = 1;
+    crossings(20);
+    lag_traffic(HELD_DENSE, 4'b0001, last);
+    until_slot(last - HELD_STEADY - HELD_DENSE + model.latency - 2);
+    model.timing_check = 0;
+    until_slot(last + RECOVERED + model.latency);
+    model.timing_check = 1;
+    until_slot(last + RECOVERED + model.latency + 300);
+    name_mode = 0;
+    drain(4000);
+    traffic_on = 0;
+    crossings(LATENCY_DEFAULT + 20);
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      expect_dropped(q, 0, 0);
+    end
+    expect_quiet_registers("after the quiet quadrant");
+    end_run();
+  endtask
+
+  // Quadrants 0 and 3, then 1 and 2, fall more than 509 crossings behind and run empty, and a
+  // single hit follows 511 and 512 crossings after the last in the first round, 513 and 1,023 in
+  // the second and 1,024 in quadrant 0 in the third. In the fourth no hit comes for 1,100
+  // crossings. Every eighth crossing after the last hit is named, and each hit's own crossing.
+  task automatic test_long_gaps();
+    longint last;
+    longint slots[$];
+    start_up();
+    age_checked();
+    for (int round = 0; round < 4; round++) begin
+      logic [NUM_QUADRANTS-1:0] quadrants = round % 2 == 0 ? 4'b1001 : 4'b0110;
+      lag_traffic(HELD_DENSE, quadrants, last);
+      slots.delete();
+      slots.push_back(last - HELD_STEADY - HELD_DENSE + 1);
+      slots.push_back(last);
+      for (longint slot = last + NAME_STEP; slot <= last + QUIET_CROSSINGS; slot += NAME_STEP) begin
+        slots.push_back(slot);
+      end
+      case (round)
+        0: begin
+          hit_at_slot(0, last + 511);
+          hit_at_slot(3, last + 512);
+          slots.push_back(last + 511);
+          slots.push_back(last + 512);
+        end
+        1: begin
+          hit_at_slot(1, last + 513);
+          hit_at_slot(2, last + 1023);
+          slots.push_back(last + 513);
+          slots.push_back(last + 1023);
+        end
+        2: begin
+          hit_at_slot(0, last + 1024);
+          slots.push_back(last + 1024);
+        end
+        default: begin
+        end
+      endcase
+      name_slots(slots, last + RECOVERED);
+      drain(4000);
+      crossings(LATENCY_DEFAULT + 20);
+      expect_quiet_registers($sformatf("after round %0d of long gaps", round + 1));
+    end
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      expect_dropped(q, 0, 0);
+    end
+    end_run();
+  endtask
+
+  // Sixteen hits, every group in both cycles, in each of four crossings out of every 33, in one
+  // quadrant, with a name every tenth crossing at the latency. The FIFOs drop hits during the
+  // bursts, so that quadrant's overflow flags are allowed.
+  task automatic age_traffic(int quadrant);
+    model.allow_overflow[quadrant] = 1;
+    pattern[quadrant].delete();
+    for (int c = 0; c < AGE_PERIOD; c++) begin
+      pattern[quadrant].push_back(c < AGE_BURSTS ? 16 : 0);
+    end
+    rate = '{0, 0, 0, 0};
+    traffic_on = 1;
+    name_mode = 2;
+    name_period = AGE_NAME_STEP;
+    name_jitter = 0;
+    crossings(AGE_CROSSINGS);
+    traffic_on = 0;
+    name_mode = 0;
+    pattern[quadrant].delete();
+    rate[quadrant] = 0;
+  endtask
+
+  // The pattern of the plan's age search in quadrant 0. The arbiter jumps over the empty crossings
+  // that the matcher must still close one a cycle, so the matcher falls behind until the writer
+  // holds, and C - D peaks about 1,630 crossings after the first burst.
+  task automatic test_greatest_age();
+    start_up();
+    age_checked();
+    age_traffic(0);
+    drain(4000);
+    crossings(LATENCY_DEFAULT + 20);
+    model.allow_overflow[0] = 0;
+    if (model.greatest_event_age < AGE_REACHED) begin
+      model.error($sformatf("bench: greatest age of a crossing at its trailer %0d, expected at least %0d", model.greatest_event_age,
+                            AGE_REACHED));
+    end
+`ifdef AGE_PROBE
+    if (greatest_age_seen() < AGE_REACHED) begin
+      model.error($sformatf("bench: greatest matcher age %0d, expected at least %0d", greatest_age_seen(), AGE_REACHED));
+    end
+`endif
+    expect_quiet_registers("after the bursts");
+    end_run();
+  endtask
+
+  // The same traffic at a short latency. The greatest age does not fall with the latency, so the
+  // matcher's lag behind its decision age passes 511 and its 10-bit decision flags misread it.
+  // Release 1.3 fails this run, which is kept out of the run lists.
+  task automatic test_short_latency();
+    start_up();
+    set_latency(SHORT_LATENCY);
+    age_checked();
+    age_traffic(0);
+    drain(4000);
+    crossings(SHORT_LATENCY + 20);
+    model.allow_overflow[0] = 0;
+    expect_quiet_registers("after the bursts at a short latency");
+    end_run();
+  endtask
+
+  // Each quadrant runs its own random sequence of overloads at three or four hits per crossing,
+  // steady stretches and pauses. Rings fill and hits are dropped anywhere, so overflow flags are
+  // allowed throughout, and every event is compared with the model.
+  task automatic test_random_overloads();
+    int left[NUM_QUADRANTS] = '{0, 0, 0, 0};
+    int after_dense[NUM_QUADRANTS] = '{0, 0, 0, 0};
+    start_up();
+    age_checked();
+    model.allow_overflow = 4'hf;
+    traffic_on = 1;
+    rate = '{0, 0, 0, 0};
+    name_mode = 3;
+    name_per_100k = 1200;
+    for (int c = 0; c < RANDOM_CROSSINGS; c++) begin
+      for (int q = 0; q < NUM_QUADRANTS; q++) begin
+        if (left[q] == 0) begin
+          if (after_dense[q] == 1) begin
+            rate[q] = random.chance(600) ? 2 : 1;
+            left[q] = random.range(50, 600);
+            after_dense[q] = 0;
+          end else begin
+            case (random.below(3))
+              0: begin
+                rate[q] = random.range(3, 4);
+                left[q] = random.range(4, 40);
+                after_dense[q] = 1;
+              end
+              1: begin
+                rate[q] = random.range(0, 2);
+                left[q] = random.range(20, 400);
+              end
+              default: begin
+                rate[q] = 0;
+                left[q] = random.range(10, 1200);
+              end
+            endcase
+          end
+        end
+        left[q]--;
+      end
+      crossings(1);
+    end
+    traffic_on = 0;
+    name_mode = 0;
+    drain(8000);
+    crossings(LATENCY_DEFAULT + 20);
+    model.allow_overflow = 4'h0;
+    expect_counter(REG_NAMES_REFUSED, "names_refused at the end");
+    expect_counter(REG_EVENTS_SENT, "events_sent at the end");
+    expect_quiet_registers("after random overloads");
+    end_run();
+  endtask
+
+  // A main reset and a ring reset while the oldest crossing of every quadrant rests 509 or 510
+  // crossings after the crossing under decision, with the matcher in the burst of an overload, each
+  // followed by a hit in the first cycle that takes one. Then a trig_bcid_reset acted on after a
+  // main reset, with a hit in the first cycle of crossing 0.
+  task automatic test_oldest_resets();
+    longint first;
+    longint last;
+    longint hit_edge;
+    start_up();
+    age_checked();
+
+    // main reset
+    overload(4'hf, first, last);
+    until_slot(last + REST_OFFSET);
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      expect_oldest_at_rest(q, "at the main reset");
+    end
+    main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
+    access_after_main_reset();
+    traffic_on = 1;
+    rate = '{1, 1, 1, 2};
+    name_mode = 2;
+    name_period = 4;
+    name_jitter = 0;
+    model.timing_check = 1;
+    crossings(LATENCY_DEFAULT + 40);
+    stop_stimulus();
+    drain(4000);
+    model.timing_check = 0;
+    crossings(LATENCY_DEFAULT + 20);
+
+    // ring reset, then a hit at the next clk edge and a read at R1 + 3
+    overload(4'hf, first, last);
+    until_slot(first + NAME_AGE);
+    name_now(0, int'(first % BANK_WORDS), -1);
+    until_slot(last + 1);
+    name_now(0, int'(last % BANK_WORDS), -1);
+    until_slot(last + REST_OFFSET);
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      expect_oldest_at_rest(q, "at the ring reset");
+    end
+    ring_reset(4, random.range(0, 99000) / 1000.0);
+    hit_edge = model.current_edge + 1;
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      hit_requests[hit_edge].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
+    end
+    expect_register(2, REG_BANKS_HELD, 8'h02, "quadrant 1 banks_held right after a ring reset");
+    name_now(0, model.crossing_of(hit_edge), -1);
+    drain(4000);
+    crossings(LATENCY_DEFAULT + 20);
+    expect_quiet_registers("after the ring reset");
+
+    // trig_bcid_reset acted on after a main reset, and a hit of crossing 0 in its first cycle
+    main_reset(4, 0.0);
+    wait_main_release();
+    bcid_reset_at_edge[model.first_edge] = 1;
+    hit_edge = model.first_edge + 2;
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      hit_requests[hit_edge].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
+    end
+    while (model.current_edge < hit_edge) begin
+      step_clk();
+    end
+    if (model.crossing_of(hit_edge) != 0 || model.phase_of(hit_edge) != 0 || model.bcid_resets_ignored != 0) begin
+      model.error("bench: the trig_bcid_reset at E1+3 was not acted on in the reference");
+    end
+    crossings(2);
+    name_now(0, 0, -1);
+    drain(4000);
+    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after a pulse acted on");
+    end_run();
+  endtask
+
+  // Quadrant 0's matcher reads its last word while still behind schedule, with every quadrant
+  // empty. A trig_bcid_reset then comes in phase 1 and is ignored, because the block is no longer
+  // idle after a main reset, and a hit in every quadrant at the next edge, the first of the
+  // following crossing, must be sent under that crossing.
+  task automatic test_bcid_behind();
+    longint last;
+    longint pulse;
+    start_up();
+    age_checked();
+    lag_hits(HELD_DENSE, last);
+    until_slot(last + BEHIND_OFFSET);
+    while (model.phase_of(model.current_edge + 2) != 1) begin
+      step_clk();
+    end
+    pulse = model.current_edge + 2;
+    bcid_reset_at_edge[pulse] = 1;
+    for (int q = 0; q < NUM_QUADRANTS; q++) begin
+      hit_requests[pulse + 1].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
+    end
+    step_clk();
+    expect_behind_after(0, last, "at the trig_bcid_reset");
+    step_clk();
+    step_clk();
+    if (model.bcid_resets_ignored != 1 || model.crossing_of(pulse + 1) != int'((model.slot_of(pulse) + 1) % BANK_WORDS)) begin
+      model.error($sformatf("bench: the reference counts %0d ignored pulses, expected 1", model.bcid_resets_ignored));
+    end
+    crossings(4);
+    name_now(0, model.crossing_of(pulse + 1), -1);
+    drain(4000);
+    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after a pulse behind schedule");
+    crossings(LATENCY_DEFAULT + 20);
+    expect_quiet_registers("after the pulse behind schedule");
+    end_run();
+  endtask
+
   // random mixes
 
   task automatic test_random();
@@ -2627,6 +3125,13 @@
       "late_markers": test_late_markers();
       "held_back": test_held_back();
       "held_wait": test_held_wait();
+      "quiet_quadrant": test_quiet_quadrant();
+      "long_gaps": test_long_gaps();
+      "greatest_age": test_greatest_age();
+      "random_overloads": test_random_overloads();
+      "oldest_resets": test_oldest_resets();
+      "bcid_behind": test_bcid_behind();
+      "short_latency": test_short_latency();
       default: begin
         model.error($sformatf("unknown test %s", test));
         finish_run();
