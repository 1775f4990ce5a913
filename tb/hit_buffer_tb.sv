`timescale 1ns/1ps

module hit_buffer_tb;

  import hb_pkg::*;
  import hb_reference_pkg::*;

  localparam int TOP_NODE = 0;
  localparam int REG_LATENCY_LOW = 0;
  localparam int REG_LATENCY_HIGH = 1;
  localparam int REG_NAMES_REFUSED = 2;
  localparam int REG_RESETS_IGNORED = 3;
  localparam int REG_EVENTS_SENT = 4;
  localparam int REG_BANKS_FREE = 5;
  localparam int REG_DROPPED_LOW = 2;
  localparam int REG_DROPPED_HIGH = 3;
  localparam int REG_OCCUPANCY_LOW = 4;
  localparam int REG_OCCUPANCY_HIGH = 5;
  localparam int REG_BANKS_HELD = 6;
  localparam int WORKLOAD_NAMES = 250;
  localparam int SWEEP_STEP = 4;
  localparam int RECOVERY_CROSSINGS = 400;
  localparam int WRAP_EVENTS = EVENT_NUMBERS + 8;
  localparam int REPLACE_LATENCY = 300;
  localparam int LATE_LATENCY = 100;
  localparam int LATE_AGE = 150;
  localparam int CATCH_UP_OFFSET = 26;
  localparam int HELD_DENSE = 32;
  localparam int HELD_STEADY = 560;
  localparam int HELD_LAG = 534;
  localparam int HELD_PROBE = 8;
  localparam int WAIT_DENSE = 7;
  localparam int WAIT_PROBE = 510;
  localparam int WAIT_EDGE = 3;

  // The matcher's greatest age C - D is derived in the plan (section Release 1.3, Matcher age
  // bound), and O - D reaches 511 only after a jump (interface specification, section Oldest
  // crossing). Both stand here alone.
  localparam int AGE_BOUND = 830;
  localparam int OLDEST_LEAD = 511;
  localparam int OLDEST_REST = 509;
  localparam int JUMP_ROOM = 509;
  localparam int CROSSING_LEAD = 511;
  localparam int OVERLOAD_BURST = 8;
  localparam int OVERLOAD_TAIL = 540;
  localparam int NAME_AGE = 400;
  localparam int NAME_STEP = 8;
  localparam int QUIET_CROSSINGS = 1100;
  localparam int RECOVERED = 100;
  localparam int AGE_BURSTS = 4;
  localparam int AGE_PERIOD = 33;
  localparam int AGE_CROSSINGS = 1700;
  localparam int AGE_NAME_STEP = 10;
  localparam int AGE_REACHED = 800;
  localparam int SHORT_LATENCY = 16;
  localparam int SHORT_CROSSINGS = 1800;
  localparam int LAG_LIMIT = 511;
  localparam int BACKGROUND_PER_MILLE = 10;
  localparam realtime POWER_UP_FALL_NS = 7.5;
  localparam int RANDOM_CROSSINGS = 6000;
  localparam int REST_OFFSET = 8;
  localparam int BEHIND_OFFSET = 540;

  // cycles from the last end marker at the top to the trailer (interface specification, section
  // Events), which +trailer_bound can lower
  localparam int TRAILER_BOUND = 50;

  // design ports
  logic                             clk;
  logic                             ring_clk;
  logic                             rst_n;
  logic                             ring_rst_n;
  logic [NUM_COLUMNS-1:0]           col_valid;
  logic [NUM_COLUMNS*DATA_BITS-1:0] col_data;
  logic                             trig_valid;
  logic [BCID_BITS-1:0]             trig_bcid;
  logic                             trig_bcid_reset;
  logic                             out_valid;
  logic [WORD_BITS-1:0]             out_data;
  logic                             out_ready;
  logic                             ring_rx_valid;
  logic [RING_BITS-1:0]             ring_rx_data;
  logic                             ring_tx_valid;
  logic [RING_BITS-1:0]             ring_tx_data;
  logic                             scan_en;
  logic                             test_mode;
  logic [SCAN_CHAINS-1:0]           scan_in;
  logic [SCAN_CHAINS-1:0]           scan_out;

  hit_buffer dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .trig_valid      (trig_valid),
    .trig_bcid       (trig_bcid),
    .trig_bcid_reset (trig_bcid_reset),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_data    (ring_rx_data),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_data    (ring_tx_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test;
  int seed;
  real clk_period;
  real ring_period;
  real ring_phase;
  real watchdog_us;
  bit started;

  hb_reference model;
  hb_ring_reference ring;
  hb_random random;

  // hit stimulus
  typedef struct {
    int group;
    logic [DATA_BITS-1:0] data;
  } hit_request_t;

  bit traffic_on;
  int rate[NUM_QUADRANTS];
  logic [NUM_COLUMNS-1:0] burst_groups;
  logic [NUM_COLUMNS-1:0] background_groups;
  int background_per_mille;
  logic [15:0] plan[NUM_QUADRANTS];
  int pattern[NUM_QUADRANTS][$];
  hit_request_t hit_requests[longint][$];

  // name stimulus
  typedef struct {
    bit by_age;
    int value;
    int phase;
  } name_request_t;

  name_request_t name_requests[$];
  int name_at_edge[longint];
  bit bcid_reset_at_edge[longint];
  int name_mode;
  int name_period;
  int name_jitter;
  int name_per_100k;
  int name_age;
  bit pending_late_name;
  longint sweep_first;
  int sweep_named;

  // output stimulus
  int ready_mode;
  int ready_per_mille;
  int ready_left;
  bit ready_level;

  // resets, released by the drivers at a falling edge
  bit main_applied;
  bit main_release_pending;
  realtime main_release_ns;
  bit ring_release_pending;
  realtime ring_release_ns;

  // ring host
  typedef struct {
    bit valid;
    logic [RING_BITS-1:0] data;
    int tag;
  } ring_byte_t;

  ring_byte_t ring_bytes[$];
  int ring_tag;
  result_t last_result;

  // figures
  longint dropped_total;
  int greatest_age[NUM_QUADRANTS];
  longint greatest_marker_age;
  longint greatest_trailer_wait;
  longint greatest_port_wait;
  bit quarter_seen;
  logic quarter_valid;

  // quiet inputs and both resets from time zero, then the clocks
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    // A power-up run starts with both resets high, so that every register keeps its random start
    // value until the run applies them. Nothing is judged before then, the design's own assertions
    // included, which are turned on once both resets have ended.
    clk = 0;
    ring_clk = 0;
    started = 0;
    if (test == "power_up") begin
      $assertoff;
      rst_n = 1;
      ring_rst_n = 1;
      main_applied = 0;
    end else begin
      rst_n = 0;
      ring_rst_n = 0;
      main_applied = 1;
    end
    col_valid = '0;
    col_data = '0;
    trig_valid = 0;
    trig_bcid = '0;
    trig_bcid_reset = 0;
    out_ready = 0;
    ring_rx_valid = 0;
    ring_rx_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    traffic_on = 0;
    burst_groups = '0;
    background_groups = '0;
    background_per_mille = 0;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      rate[q] = 0;
      plan[q] = '0;
      greatest_age[q] = 0;
    end
    greatest_marker_age = 0;
    greatest_trailer_wait = 0;
    greatest_port_wait = 0;
    name_mode = 0;
    name_period = 4;
    name_jitter = 0;
    name_per_100k = 0;
    name_age = 0;
    pending_late_name = 0;
    ready_mode = 0;
    ready_per_mille = 1000;
    ready_left = 0;
    ready_level = 1;
    main_release_pending = 0;
    main_release_ns = 0;
    ring_release_pending = 0;
    ring_release_ns = 0;
    ring_tag = 0;
    dropped_total = 0;
    quarter_seen = 0;
    quarter_valid = 0;

    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.5;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(longint'(seed));
    model = new();
    ring = new(model);
    model.trace = $test$plusargs("trace");
    if (main_applied) begin
      model.reset_fall(0);
      ring.reset_fall();
    end

    // the ring clock drifts against clk by 0.05% to 0.4% of its period
    ring_period = 100.0 * (1.0 + (random.range(50, 400) / 100000.0) * (random.chance(500) ? 1.0 : -1.0));
    ring_phase = random.range(0, 99999) / 1000.0;
    started = 1;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  // clk domain: sample at the rising edge
  always @(posedge clk) begin
    if (started && model != null && main_applied) begin
      if (quarter_seen && model.accepts(model.current_edge + 1) && model.accepts(model.current_edge) && out_valid !== quarter_valid) begin
        model.error($sformatf("out_valid changed from %0d to %0d after the first quarter of the cycle", quarter_valid, out_valid));
      end
      model.clock_edge(rst_n, col_valid, col_data, trig_valid, trig_bcid, trig_bcid_reset,
                       out_valid, out_data, out_ready, $realtime);
      if (model.errors > model.error_limit) begin
        finish_run();
      end
    end
  end

  always @(posedge clk) begin
    #(clk_period / 4.0);
    quarter_valid = out_valid;
    quarter_seen = 1;
  end

  // ring domain: sample at the rising edge
  always @(posedge ring_clk) begin
    if (started && ring != null) begin
      ring.clock_edge(ring_rst_n, ring_rx_valid, ring_rx_data, ring_tx_valid, ring_tx_data, $realtime);
    end
  end

  // clk domain: drive at the falling edge for the next rising edge
  // a start value of 1 gives the clocks a falling edge at time zero, which drives nothing
  always @(negedge clk) begin
    if (started && model != null && $realtime > 0) begin
      if (main_release_pending && $realtime >= main_release_ns - 0.001) begin
        rst_n = 1;
        main_release_pending = 0;
        model.reset_rise();
        ring.main_released($realtime);
      end
      drive_clk();
    end
  end

  always @(negedge ring_clk) begin
    if (started && ring != null && $realtime > 0) begin
      if (ring_release_pending && $realtime >= ring_release_ns - 0.001) begin
        ring_rst_n = 1;
        ring_release_pending = 0;
        ring.reset_rise();
      end
      drive_ring();
    end
  end

  // stimulus for one clk edge

  function automatic void plan_crossing(longint slot);
    int positions[16];
    for (int i = 0; i < 16; i++) begin
      positions[i] = i;
    end
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (pattern[q].size() > 0) begin
        rate[q] = pattern[q][slot % pattern[q].size()];
      end
      for (int i = 15; i > 0; i--) begin
        int j = random.below(i + 1);
        int swap = positions[i];
        positions[i] = positions[j];
        positions[j] = swap;
      end
      plan[q] = '0;
      for (int i = 0; i < rate[q] && i < 16; i++) begin
        plan[q][positions[i]] = 1;
      end
    end
  endfunction

  function automatic logic [8:0] bcid_of_age(longint k, int age);
    return 9'(((model.crossing_of(k) - age) % 512 + 512) % 512);
  endfunction

  // largest age that still names a crossing after the last named one
  function automatic int newest_age_limit(longint k);
    int limit = model.latency;
    if (model.counted_of(k) < limit) begin
      limit = model.counted_of(k);
    end
    if (model.last_named >= 0 && model.slot_of(k) - model.last_named - 1 < limit) begin
      limit = int'(model.slot_of(k) - model.last_named - 1);
    end
    return limit;
  endfunction

  function automatic bit try_name(logic [8:0] bcid, bit trailer_next, output logic [8:0] chosen);
    chosen = bcid;
    return model.predict_name(bcid, trailer_next) != 2;
  endfunction

  function automatic bit choose_name(longint k, bit trailer_next, output logic [8:0] bcid);
    int limit;
    int age;
    bcid = '0;

    // directed names first
    if (name_requests.size() > 0) begin
      name_request_t request = name_requests[0];
      if (request.phase >= 0 && model.phase_of(k) != request.phase) begin
        return 0;
      end
      bcid = request.by_age ? bcid_of_age(k, request.value) : 9'(request.value);
      if (model.predict_name(bcid, trailer_next) == 2) begin
        return 0;
      end
      void'(name_requests.pop_front());
      return 1;
    end

    case (name_mode)

      // workload: 1 MHz on average, some in the last cycle of crossing c + latency, some adjacent
      1: begin
        if (pending_late_name) begin
          if (model.phase_of(k) != 1) begin
            return 0;
          end
          pending_late_name = 0;
          if (newest_age_limit(k) < model.latency) begin
            return 0;
          end
          return try_name(bcid_of_age(k, model.latency), trailer_next, bcid);
        end
        if (random.below(100000) >= 1136) begin
          return 0;
        end
        case (random.below(20))
          0, 1, 2, 3, 4: begin
            pending_late_name = 1;
            return 0;
          end
          5, 6: begin
            limit = newest_age_limit(k);
            if (limit < 2) begin
              return 0;
            end
            age = random.range(2, limit);
            if (!try_name(bcid_of_age(k, age), trailer_next, bcid)) begin
              return 0;
            end
            name_requests.push_back('{by_age: 0, value: (int'(bcid) + 1) % 512, phase: -1});
            return 1;
          end
          default: begin
            limit = newest_age_limit(k);
            if (limit < 0) begin
              return 0;
            end
            return try_name(bcid_of_age(k, random.range(0, limit)), trailer_next, bcid);
          end
        endcase
      end

      // one name every name_period crossings, near the latency, in phase 1
      2: begin
        if (model.phase_of(k) != 1 || model.slot_of(k) % name_period != 0) begin
          return 0;
        end
        age = model.latency - random.range(0, name_jitter);
        if (age < 0 || age > newest_age_limit(k)) begin
          return 0;
        end
        return try_name(bcid_of_age(k, age), trailer_next, bcid);
      end

      // random names, some of them refused
      3: begin
        if (random.below(100000) >= name_per_100k) begin
          return 0;
        end
        case (random.below(10))
          0: age = model.latency + random.range(1, 20);
          1: age = int'(model.slot_of(k) - (model.last_named < 0 ? 0 : model.last_named));
          2: age = 512 - random.range(1, 10);
          default: begin
            limit = newest_age_limit(k);
            if (limit < 0) begin
              return 0;
            end
            age = random.range(0, limit);
          end
        endcase
        return try_name(bcid_of_age(k, age), trailer_next, bcid);
      end

      // every crossing number once, at the last edge where the name is in time: one
      // crossing in four, with the offset in the group of four moving on every 1024 crossings
      4: begin
        longint named = model.slot_of(k) - model.latency;
        longint offset = named - sweep_first;
        if (model.phase_of(k) != 1 || offset < 0 || offset >= SWEEP_STEP * 2 * BANK_WORDS
            || offset % SWEEP_STEP != offset / (2 * BANK_WORDS)) begin
          return 0;
        end
        if (!try_name(bcid_of_age(k, model.latency), trailer_next, bcid)) begin
          return 0;
        end
        sweep_named++;
        return 1;
      end

      // every crossing at one age in phase 1, skipped where the queue would refuse the name
      5: begin
        if (model.phase_of(k) != 1 || name_age > newest_age_limit(k)) begin
          return 0;
        end
        bcid = bcid_of_age(k, name_age);
        return model.predict_name(bcid, trailer_next) == 1;
      end

      // one name every name_period crossings at the latency in phase 1, only where it is accepted
      6: begin
        if (model.phase_of(k) != 1 || model.slot_of(k) % name_period != 0 || model.latency > newest_age_limit(k)) begin
          return 0;
        end
        bcid = bcid_of_age(k, model.latency);
        return model.predict_name(bcid, trailer_next) == 1;
      end

      default: begin
        return 0;
      end
    endcase
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      1: return 0;
      2: return random.below(1000) < ready_per_mille;
      3: begin
        if (ready_left <= 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? random.range(1, 150) : random.range(1, 300);
        end
        ready_left--;
        return ready_level;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void drive_clk();
    longint k = model.current_edge + 1;
    logic [NUM_COLUMNS-1:0] valid = '0;
    logic [NUM_COLUMNS*DATA_BITS-1:0] data;
    bit name_valid = 0;
    logic [8:0] name_bcid = 9'(random.next());
    bit ready;
    bit trailer_next;

    ready = choose_ready();

    for (int g = 0; g < NUM_COLUMNS; g++) begin
      data[DATA_BITS*g +: DATA_BITS] = DATA_BITS'(random.next());
    end

    // hits
    if (model.accepts(k)) begin
      if (traffic_on) begin
        int phase = model.phase_of(k);
        if (phase == 0) begin
          plan_crossing(model.slot_of(k));
        end
        for (int q = 0; q < NUM_QUADRANTS; q++) begin
          for (int g = 0; g < NUM_GROUPS; g++) begin
            if (plan[q][8 * phase + g]) begin
              valid[NUM_GROUPS * q + g] = 1;
            end
          end
        end
      end
      valid = valid | burst_groups;
      for (int g = 0; g < NUM_COLUMNS; g++) begin
        if (background_groups[g] && random.chance(background_per_mille)) begin
          valid[g] = 1;
        end
      end
    end
    if (hit_requests.exists(k)) begin
      hit_request_t requests[$] = hit_requests[k];
      foreach (requests[i]) begin
        valid[requests[i].group] = 1;
        data[DATA_BITS*requests[i].group +: DATA_BITS] = requests[i].data;
      end
      hit_requests.delete(k);
    end

    // names
    trailer_next = model.in_event && out_valid && ready && out_data[31:30] == 2'b11;
    if (name_at_edge.exists(k)) begin
      name_valid = 1;
      name_bcid = 9'(name_at_edge[k]);
      name_at_edge.delete(k);
    end else if (model.accepts(k)) begin
      logic [8:0] chosen;
      if (choose_name(k, trailer_next, chosen)) begin
        name_valid = 1;
        name_bcid = chosen;
      end
    end
    col_valid = valid;
    col_data = data;
    trig_valid = name_valid;
    trig_bcid = name_bcid;
    trig_bcid_reset = bcid_reset_at_edge.exists(k);
    if (bcid_reset_at_edge.exists(k)) begin
      bcid_reset_at_edge.delete(k);
    end
    out_ready = ready;
  endfunction

  function automatic void drive_ring();
    if (ring_bytes.size() > 0) begin
      ring_byte_t next = ring_bytes.pop_front();
      ring_rx_valid = next.valid;
      ring_rx_data = next.valid ? next.data : RING_BITS'(random.next());
      if (next.tag >= 0) begin
        ring.note_tag(ring.current_edge + 1, next.tag);
      end
    end else begin
      ring_rx_valid = 0;
      ring_rx_data = RING_BITS'(random.next());
    end
  endfunction

  // waiting

  // one edge, and past it so that the reference has taken the edge
  task automatic step_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic step_ring();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic cycles(int count);
    repeat (count) step_clk();
  endtask

  task automatic crossings(int count);
    cycles(2 * count);
  endtask

  task automatic until_slot(longint slot);
    if (model.current_slot() > slot + 2) begin
      model.error($sformatf("bench: crossing %0d has passed already (now %0d)", slot, model.current_slot()));
    end
    while (model.current_slot() < slot) begin
      step_clk();
    end
  endtask

  task automatic not_before_slot(longint slot);
    while (model.current_slot() < slot) begin
      step_clk();
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) step_ring();
  endtask

  task automatic wait_main_release();
    while (model.waiting_release) begin
      step_clk();
    end
  endtask

  task automatic wait_ring_release();
    while (ring.waiting_release) begin
      step_ring();
    end
  endtask

  // every accepted name has its event
  task automatic drain(int limit_cycles);
    int waited = 0;
    while ((model.outstanding.size() > 0 || model.in_event) && waited < limit_cycles) begin
      step_clk();
      waited++;
    end
    #1;
    if (model.outstanding.size() > 0) begin
      model.error($sformatf("%0d accepted names still without their event after %0d cycles (next crossing %0d)",
                            model.outstanding.size(), limit_cycles, model.outstanding[0].crossing));
    end
  endtask

  task automatic stop_stimulus();
    traffic_on = 0;
    burst_groups = '0;
    background_groups = '0;
    name_mode = 0;
    name_requests.delete();
    pending_late_name = 0;
  endtask

  // resets

  task automatic main_reset_assert();
    rst_n = 0;
    main_applied = 1;
    model.reset_fall($realtime);
    ring.main_reset($realtime);
    name_requests.delete();
    name_at_edge.delete();
    bcid_reset_at_edge.delete();
    hit_requests.delete();
    pending_late_name = 0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring.reset_fall();
    ring_bytes.delete();
  endtask

  // low for at least the given cycles, released at a falling edge of clk
  task automatic main_reset(int count, real offset_ns);
    @(negedge clk);
    if (offset_ns > 0.0) begin
      #(offset_ns);
    end
    main_reset_assert();
    main_release_ns = $realtime + count * clk_period;
    main_release_pending = 1;
    wait_main_release();
  endtask

  task automatic ring_reset(int count, real offset_ns);
    @(negedge ring_clk);
    if (offset_ns > 0.0) begin
      #(offset_ns);
    end
    ring_reset_assert();
    ring_release_ns = $realtime + count * ring_period;
    ring_release_pending = 1;
    wait_ring_release();

    // the next frame starts at R1+3, the first byte taken
    ring_bytes.delete();
    ring_gap(2);
  endtask

  task automatic start_up();
    repeat (5) @(negedge ring_clk);
    ring_release_ns = $realtime;
    ring_release_pending = 1;
    wait_ring_release();
    @(negedge clk);
    main_release_ns = $realtime;
    main_release_pending = 1;
    wait_main_release();
  endtask

  // hits and names ignored at E1+1 and E1+2, and both accepted at E1+3
  task automatic access_after_main_reset();
    longint ignored_edge;
    longint first;
    wait_main_release();
    first = model.first_edge;
    for (ignored_edge = first - 2; ignored_edge < first; ignored_edge++) begin
      if (ignored_edge > model.current_edge) begin
        hit_requests[ignored_edge].push_back('{group: random.below(NUM_COLUMNS), data: DATA_BITS'(random.next())});
        name_at_edge[ignored_edge] = random.below(2) == 0 ? 0 : int'(random.next() % 512);
      end
    end
    hit_requests[first].push_back('{group: random.below(NUM_COLUMNS), data: DATA_BITS'(random.next())});
    name_at_edge[first] = 0;
  endtask

  // ring host

  task automatic ring_frame(bit write, int hop, int number, logic [7:0] data, output int tag);
    tag = ring_tag++;
    ring_bytes.push_back('{valid: 1, data: {write, 3'(hop), 4'(number)}, tag: -1});
    ring_bytes.push_back('{valid: 1, data: data, tag: tag});
  endtask

  task automatic ring_write(int hop, int number, logic [7:0] data);
    int tag;
    ring_frame(1, hop, number, data, tag);
  endtask

  task automatic ring_gap(int count);
    for (int i = 0; i < count; i++) begin
      ring_bytes.push_back('{valid: 0, data: '0, tag: -1});
    end
  endtask

  task automatic ring_settle();
    int waited = 0;
    while ((ring_bytes.size() > 0 || ring.pending.size() > 0) && waited < 2000) begin
      step_ring();
      waited++;
    end
    #1;
    if (waited >= 2000) begin
      model.error("ring frames still outstanding after 2000 ring_clk cycles");
    end
  endtask

  task automatic ring_wait(int tag, output logic [7:0] value);
    int waited = 0;
    while (!ring.results.exists(tag) && waited < 2 * RING_DELAY + ring_bytes.size() + 8) begin
      step_ring();
      waited++;
    end
    #1;
    value = '0;
    if (!ring.results.exists(tag)) begin
      model.error($sformatf("no answer to ring frame %0d", tag));
      last_result = '{tag: tag, value: '0, node: -1, number: -1, status: 0, sent_ns: 0, received_ns: 0};
    end else begin
      last_result = ring.results[tag];
      value = last_result.value;
      ring.results.delete(tag);
    end
  endtask

  task automatic ring_read(int hop, int number, output logic [7:0] value);
    int tag;
    ring_frame(0, hop, number, 8'(random.next()), tag);
    ring_wait(tag, value);
  endtask

  task automatic expect_register(int hop, int number, int expected, string what);
    logic [7:0] value;
    ring_read(hop, number, value);
    if (int'(value) != expected) begin
      model.error($sformatf("%s (hop %0d register %0d) reads %02x, expected %02x", what, hop, number, value, expected));
    end
  endtask

  // a counter of the top's node against what the clk domain held
  task automatic expect_counter(int number, string what);
    logic [7:0] value;
    ring_read(TOP_NODE, number, value);
    if (!model.counter_held(number, int'(value), last_result.sent_ns - TRANSFER_TIME_NS - 2.0 * clk_period, last_result.received_ns)) begin
      model.error($sformatf("%s reads %0d, a value the clk domain did not hold (now %0d, %0d names refused in all)",
                            what, value, number == REG_NAMES_REFUSED ? model.names_refused :
                            number == REG_RESETS_IGNORED ? model.bcid_resets_ignored : model.events_sent,
                            model.names_refused_total));
    end
  endtask

  task automatic read_pair(int hop, int low_number, output int value);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(hop, low_number, low);
    ring_read(hop, low_number + 1, high);
    value = int'({high, low});
  endtask

  task automatic read_dropped(int quadrant, output int value);
    read_pair(quadrant + 1, REG_DROPPED_LOW, value);
  endtask

  task automatic read_occupancy(int quadrant, output int value);
    read_pair(quadrant + 1, REG_OCCUPANCY_LOW, value);
  endtask

  // occupancy of a quadrant that keeps rate hits per crossing
  task automatic expect_occupancy(int quadrant, int low, int high);
    int value;
    int tries = 0;
    do begin
      read_occupancy(quadrant, value);
      tries++;
    end while ((value < low || value > high) && tries < 3);
    if (value < low || value > high) begin
      model.error($sformatf("quadrant %0d occupancy %0d, expected %0d to %0d", quadrant, value, low, high));
    end
  endtask

  task automatic expect_dropped(int quadrant, int low, int high);
    int value;
    read_dropped(quadrant, value);
    if (value < low || value > high) begin
      model.error($sformatf("quadrant %0d hits_dropped %0d, expected %0d to %0d", quadrant, value, low, high));
    end
    dropped_total += value;
  endtask

  // the ring side drops writes until it has seen the end of a main reset
  task automatic wait_ring_sees_main();
    while ($realtime <= ring.main_reset_until_ns) begin
      step_clk();
    end
  endtask

  // the latency in all five nodes, once the clk copies have loaded it
  task automatic set_latency(int value);
    wait_ring_sees_main();
    // bits 7:1 of latency_high are ignored, so they are written with noise
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, REG_LATENCY_LOW, 8'(value % 256));
      ring_write(node, REG_LATENCY_HIGH, {7'(random.next()), 1'(value / 256)});
    end
    ring_settle();
    #(TRANSFER_TIME_NS + 4.0 * clk_period);
    model.latency = value;
  endtask

  // banks of every quadrant and the free ones, read once
  task automatic read_banks(output logic [7:0] held[NUM_QUADRANTS], output logic [7:0] free);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      ring_read(q + 1, REG_BANKS_HELD, held[q]);
    end
    ring_read(TOP_NODE, REG_BANKS_FREE, free);
  endtask

  // home banks 0, 1, 3 and 5
  function automatic logic [7:0] home_banks(int quadrant);
    case (quadrant)
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h08;
      default: return 8'h20;
    endcase
  endfunction

  function automatic int bits_set(logic [7:0] value);
    int count = 0;
    for (int b = 0; b < 8; b++) begin
      count += int'(value[b]);
    end
    return count;
  endfunction

  // every bank free or held by exactly one quadrant, and each quadrant on one or two banks
  task automatic expect_banks_consistent(string when);
    logic [7:0] held[NUM_QUADRANTS];
    logic [7:0] free;
    logic [7:0] taken;
    read_banks(held, free);
    taken = free;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (bits_set(held[q]) < 1 || bits_set(held[q]) > 2 || held[q][7:6] != 0) begin
        model.error($sformatf("%s: quadrant %0d holds banks %02x", when, q, held[q]));
      end
      if ((taken & held[q]) != 0) begin
        model.error($sformatf("%s: quadrant %0d holds banks %02x, already free or held (%02x)", when, q, held[q], taken));
      end
      taken = taken | held[q];
    end
    if (taken != 8'h3f) begin
      model.error($sformatf("%s: free %02x and held banks do not cover the six banks (%02x)", when, free, taken));
    end
  endtask

  task automatic expect_banks(logic [7:0] held0, logic [7:0] held1, logic [7:0] held2, logic [7:0] held3, logic [7:0] free, string when);
    expect_register(1, REG_BANKS_HELD, int'(held0), {when, ", banks of quadrant 0"});
    expect_register(2, REG_BANKS_HELD, int'(held1), {when, ", banks of quadrant 1"});
    expect_register(3, REG_BANKS_HELD, int'(held2), {when, ", banks of quadrant 2"});
    expect_register(4, REG_BANKS_HELD, int'(held3), {when, ", banks of quadrant 3"});
    expect_register(TOP_NODE, REG_BANKS_FREE, int'(free), {when, ", free banks"});
  endtask

  // both bytes of the latency in every node, read back to back
  task automatic expect_latency_everywhere(int expected, string what);
    int tags[2 * RING_NODES];
    logic [7:0] value;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_frame(0, node, REG_LATENCY_LOW, 8'h00, tags[2 * node]);
      ring_frame(0, node, REG_LATENCY_HIGH, 8'h00, tags[2 * node + 1]);
    end
    for (int i = 0; i < 2 * RING_NODES; i++) begin
      ring_wait(tags[i], value);
      if (value != (i % 2 == 0 ? 8'(expected % 256) : 8'(expected / 256))) begin
        model.error($sformatf("%s: node %0d register %0d reads %02x, latency %0d expected", what, i / 2, i % 2, value, expected));
      end
    end
  endtask

  // wait until a quadrant holds the number of banks given
  task automatic wait_banks_held(int quadrant, int count, int limit_crossings, string what);
    logic [7:0] held;
    longint stop = model.current_slot() + limit_crossings;
    do begin
      ring_read(quadrant + 1, REG_BANKS_HELD, held);
      if (bits_set(held) != count) begin
        crossings(8);
      end
    end while (bits_set(held) != count && model.current_slot() < stop);
    if (bits_set(held) != count) begin
      model.error($sformatf("%s: quadrant %0d holds banks %02x after %0d crossings", what, quadrant, held, limit_crossings));
    end
  endtask

  task automatic expect_quiet_registers(string when);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_occupancy(q, 0, 0);
    end
    expect_banks_consistent(when);
  endtask

  // end of a run

  task automatic finish_run();
    longint lost = model.lost_hits + dropped_total;
    $display("summary: test %s seed %0d, %0d edges, %0d names accepted, %0d refused, %0d events and %0d hit words checked, %0d ring frames",
             test, seed, model.current_edge, model.names_accepted, model.names_refused_total, model.events_checked,
             model.hits_checked, ring.frames_out);
    if (test == "workload") begin
      $display("FIGURE lost_hits %0d", lost);
    end
    $display("event numbers: %0d headers checked, %0d wraps past %0d", model.headers_checked, model.number_wraps, EVENT_NUMBERS - 1);
    $display("FIGURE cycles %0d", model.current_edge);
`ifdef AGE_PROBE
    $display("FIGURE greatest_age %0d", greatest_age_seen());
    $display("greatest matcher age by quadrant: %0d, %0d, %0d and %0d crossings", greatest_age[0], greatest_age[1],
             greatest_age[2], greatest_age[3]);
    $display("FIGURE marker_age %0d", greatest_marker_age);
    $display("FIGURE marker_to_trailer %0d", greatest_trailer_wait);
    $display("FIGURE marker_port_to_trailer %0d", greatest_port_wait);
`endif
    if (model.age_check) begin
      $display("greatest age of a crossing at its trailer: %0d crossings", model.greatest_event_age);
    end
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic end_run();
    stop_stimulus();
    drain(20000);
    if (model.in_event) begin
      model.error("an event is still open at the end of the run");
    end
    ring_settle();
    finish_run();
  endtask

  // sustained workload

  task automatic test_workload();
    longint first_slot;
    int accepted_at_start;
    int value;

    start_up();
    access_after_main_reset();
    traffic_on = 1;
    rate = '{1, 1, 1, 2};
    name_mode = 1;
    model.timing_check = 1;

    // a few hundred names after the first latency + 2 crossings
    until_slot(LATENCY_DEFAULT + 2);
    accepted_at_start = model.names_accepted;
    first_slot = model.current_slot();
    until_slot(first_slot + 600);
    expect_banks(8'h01, 8'h02, 8'h08, 8'h30, 8'h04, "quadrant 3 at two hits per crossing");
    expect_occupancy(0, LATENCY_DEFAULT - 4, LATENCY_DEFAULT + 16);
    expect_occupancy(1, LATENCY_DEFAULT - 4, LATENCY_DEFAULT + 16);
    expect_occupancy(2, LATENCY_DEFAULT - 4, LATENCY_DEFAULT + 16);
    expect_occupancy(3, 2 * LATENCY_DEFAULT - 8, 2 * LATENCY_DEFAULT + 32);
    while (model.names_accepted - accepted_at_start < WORKLOAD_NAMES) begin
      crossings(16);
    end

    // drain, then every register at rest
    name_mode = 0;
    pending_late_name = 0;
    drain(4 * LATENCY_DEFAULT + 400);
    traffic_on = 0;
    crossings(LATENCY_DEFAULT + 20);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_dropped(q, 0, 0);
    end
    expect_counter(REG_NAMES_REFUSED, "names_refused");
    expect_counter(REG_EVENTS_SENT, "events_sent");
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored");
    expect_quiet_registers("after the workload");
    expect_register(1, REG_BANKS_HELD, 8'h01, "quadrant 0 keeps its home bank");
    expect_register(2, REG_BANKS_HELD, 8'h02, "quadrant 1 keeps its home bank");
    expect_register(3, REG_BANKS_HELD, 8'h08, "quadrant 2 keeps its home bank");
    if (model.names_refused_total != 0) begin
      model.error($sformatf("%0d workload names refused", model.names_refused_total));
    end
    end_run();
  endtask

  // bank lending, return and lending again

  // the first free bank in the quadrant's order of preference, 7 when none is free
  function automatic int preferred_bank(int quadrant, logic [7:0] free);
    int order[NUM_QUADRANTS][NUM_BANKS] = '{'{0, 1, 2, 3, 4, 5}, '{1, 2, 0, 3, 4, 5}, '{3, 2, 4, 1, 5, 0}, '{5, 4, 3, 2, 1, 0}};
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (free[order[quadrant][i]]) begin
        return order[quadrant][i];
      end
    end
    return 7;
  endfunction

  // a quadrant on one bank raises its load until it borrows, and the bank lent is the one preferred
  task automatic borrow(int quadrant, int load, int burst_crossings, string what);
    logic [7:0] held_before;
    logic [7:0] held;
    logic [7:0] free;
    int expected;
    ring_read(quadrant + 1, REG_BANKS_HELD, held_before);
    ring_read(TOP_NODE, REG_BANKS_FREE, free);
    expected = preferred_bank(quadrant, free);
    rate[quadrant] = load;
    if (burst_crossings > 0) begin
      crossings(burst_crossings);
      rate[quadrant] = 1;
    end
    wait_banks_held(quadrant, 2, 800, what);
    ring_read(quadrant + 1, REG_BANKS_HELD, held);
    if (expected == 7 || held != (held_before | (8'h01 << expected))) begin
      model.error($sformatf("%s: quadrant %0d holds banks %02x, expected %02x plus bank %0d, the first free (%02x) in its order",
                            what, quadrant, held, held_before, expected, free));
    end
  endtask

  task automatic test_lending();
    start_up();
    traffic_on = 1;
    rate = '{1, 1, 1, 1};
    name_mode = 2;
    name_period = 8;
    name_jitter = 3;
    model.timing_check = 1;

    // every quadrant at one hit per crossing stays on its home bank
    until_slot(LATENCY_DEFAULT + 60);
    expect_banks(8'h01, 8'h02, 8'h08, 8'h20, 8'h14, "one hit per crossing everywhere");

    // quadrant 3 raised to two hits borrows bank 4
    borrow(3, 2, 0, "quadrant 3 at two hits per crossing");
    crossings(200);
    expect_banks(8'h01, 8'h02, 8'h08, 8'h30, 8'h04, "quadrant 3 on banks 5 and 4");

    // quadrant 1 has wrapped bank 1 and borrows bank 2 for a short burst, then returns one
    borrow(1, 3, 14, "quadrant 1 after a burst");
    expect_banks(8'h01, 8'h06, 8'h08, 8'h30, 8'h00, "quadrant 1 borrows bank 2");
    wait_banks_held(1, 1, 1200, "quadrant 1 returns a bank");
    expect_banks_consistent("after quadrant 1 returns a bank");

    // two-hit load moves from quadrant 3 to quadrant 2
    rate[3] = 1;
    wait_banks_held(3, 1, 1400, "quadrant 3 returns a bank");
    expect_banks_consistent("after quadrant 3 returns a bank");
    borrow(2, 2, 0, "quadrant 2 at two hits per crossing");
    expect_banks_consistent("after the load moves to quadrant 2");

    // and on to quadrant 0
    rate[2] = 1;
    wait_banks_held(2, 1, 1400, "quadrant 2 returns a bank");
    borrow(0, 2, 0, "quadrant 0 at two hits per crossing");
    expect_banks_consistent("after the load moves to quadrant 0");

    // short bursts lend from whatever is free now
    rate[0] = 1;
    wait_banks_held(0, 1, 1400, "quadrant 0 returns a bank");
    borrow(3, 3, 14, "quadrant 3 after a burst");
    wait_banks_held(3, 1, 1400, "quadrant 3 returns a bank after its burst");
    borrow(2, 3, 14, "quadrant 2 after a burst");
    crossings(60);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_dropped(q, 0, 0);
    end
    end_run();
  endtask

  // names: refused kinds, a full queue, long backpressure

  task automatic name_now(bit by_age, int value, int phase);
    name_requests.push_back('{by_age: by_age, value: value, phase: phase});
    while (name_requests.size() > 0) begin
      step_clk();
    end
  endtask

  task automatic test_names();
    int latency = 100;
    int named;
    start_up();
    set_latency(latency);
    traffic_on = 1;
    rate = '{1, 1, 1, 2};
    model.timing_check = 1;
    crossings(latency + 20);

    // repeated, older, future and too old
    name_now(1, 50, -1);
    named = int'(model.outstanding[model.outstanding.size() - 1].crossing);
    cycles(3);
    name_now(0, named, -1);
    cycles(1);
    name_now(0, (named + 512 - 10) % 512, -1);
    name_now(1, 512 - 3, -1);
    name_now(1, 512 - 1, -1);
    crossings(60);
    name_now(1, latency + 1, 1);
    name_now(1, latency + 1, 0);
    name_now(1, latency, 1);
    name_now(1, latency, 0);
    name_now(1, 0, 0);
    name_now(1, 0, 1);
    name_now(1, 0, 1);
    crossings(2);
    name_now(1, 1, 0);
    if (model.names_refused_total != 7) begin
      model.error($sformatf("reference counts %0d refused names, the sequence refuses 7", model.names_refused_total));
    end
    drain(4 * latency + 200);
    expect_counter(REG_NAMES_REFUSED, "names_refused after refused names");

    // adjacent names at 2 hits per crossing with the output held off
    model.allow_truncation = 1;
    ready_mode = 1;
    for (int i = 0; i < 12; i++) begin
      name_now(1, 40 - i, -1);
    end
    crossings(latency + 200);
    ready_mode = 3;
    crossings(200);
    ready_mode = 0;
    drain(2000);
    model.allow_truncation = 0;

    // 32 names outstanding, each on two hits of quadrant 3, then names refused for 50 us
    rate = '{0, 0, 0, 2};
    crossings(80);
    model.allow_truncation = 1;
    ready_mode = 1;
    named = int'(bcid_of_age(model.current_edge + 1, 60));
    for (int i = 0; i < TRIGGER_DEPTH + 2; i++) begin
      name_now(0, (named + i) % 512, -1);
    end
    if (model.outstanding.size() != TRIGGER_DEPTH) begin
      model.error($sformatf("reference holds %0d outstanding names, expected %0d", model.outstanding.size(), TRIGGER_DEPTH));
    end
    name_mode = 1;
    cycles(int'(50000.0 / clk_period));
    name_mode = 0;
    pending_late_name = 0;
    expect_counter(REG_NAMES_REFUSED, "names_refused with the queue full");
    ready_mode = 0;
    drain(3000);
    model.allow_truncation = 0;

    // random backpressure with names at 2 MHz
    rate = '{1, 1, 1, 2};
    crossings(20);
    model.allow_truncation = 1;
    ready_mode = 2;
    ready_per_mille = 700;
    name_mode = 3;
    name_per_100k = 2500;
    cycles(3000);
    name_mode = 0;
    ready_mode = 0;
    drain(3000);
    model.allow_truncation = 0;
    expect_counter(REG_NAMES_REFUSED, "names_refused");
    expect_counter(REG_EVENTS_SENT, "events_sent");
    traffic_on = 0;
    crossings(latency + 20);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_dropped(q, 0, 0);
    end
    expect_quiet_registers("after the name tests");

    // names_refused stops at 255
    for (int i = 0; i < 300; i++) begin
      name_requests.push_back('{by_age: 1, value: 511, phase: -1});
    end
    while (name_requests.size() > 0) begin
      step_clk();
    end
    cycles(int'((TRANSFER_TIME_NS + 100.0) / clk_period));
    expect_counter(REG_NAMES_REFUSED, "names_refused after 300 more refused names");
    end_run();
  endtask

  // a lagging matcher and overflowing bursts 512 crossings apart

  task automatic burst(int quadrant, int count_cycles);
    burst_groups[NUM_GROUPS*quadrant +: NUM_GROUPS] = '1;
    cycles(count_cycles);
    burst_groups[NUM_GROUPS*quadrant +: NUM_GROUPS] = '0;
  endtask

  task automatic test_matcher();
    longint start;
    int dropped;
    int dropped_before;
    int first_dropped = 0;
    longint sent_before = 0;
    int burst_cycles = 64;
    int least = NUM_GROUPS * burst_cycles - NUM_GROUPS * REGION_DEPTH - burst_cycles - 2;

    // crossings 0 to 15 bring 16 hits each to quadrants 0 and 2, 32 to each FIFO, which
    // drops only where the FIFO holds fewer
    start_up();
    if (REGION_DEPTH < 32) begin
      model.allow_overflow = 4'b0101;
    end
    burst_groups[NUM_GROUPS*0 +: NUM_GROUPS] = '1;
    burst_groups[NUM_GROUPS*2 +: NUM_GROUPS] = '1;
    until_slot(15);
    cycles(1);
    burst_groups = '0;
    cycles(1);
    model.allow_overflow = 4'b0000;
    until_slot(20);
    traffic_on = 1;
    rate = '{0, 1, 0, 1};

    // quadrant 2's drops so far, before a FIFO is filled while its writer holds
    until_slot(40);
    read_dropped(2, dropped_before);

    // crossings 0 to 16 named late
    until_slot(470);
    for (int c = 0; c <= 15; c += 3) begin
      name_now(0, c, -1);
    end
    name_now(0, 16, -1);

    // one hit of crossing 528 in quadrant 2, which must not be taken for crossing 16
    until_slot(512);

    // quadrant 0 overflows in crossings 512 to 543 while its matcher is still on 0 to 15
    model.allow_overflow[0] = 1;
    burst_groups[NUM_GROUPS*0 +: NUM_GROUPS] = '1;
    until_slot(518);

    // quadrant 2's writer holds while its matcher is still on crossings 0 to 15, so group 3
    // keeps exactly its first REGION_DEPTH hits
    model.allow_overflow[2] = 1;
    for (int i = 0; i < REGION_DEPTH + 3; i++) begin
      hit_requests[model.edge_of_slot(520) + i].push_back('{group: 16 + 3, data: DATA_BITS'(random.next())});
    end
    until_slot(527);
    hit_requests[model.edge_of_slot(528) + random.below(2)].push_back('{group: 16 + 4 + random.below(4), data: DATA_BITS'(random.next())});
    until_slot(544);
    burst_groups = '0;
    not_before_slot(520 + REGION_DEPTH / 2 + 4);
    model.allow_overflow[0] = 0;
    model.allow_overflow[2] = 0;

    // some of crossings 512 to 543, 528 among them
    until_slot(700);
    for (int c = 512; c < 544; c += 4) begin
      name_now(0, c % 512, -1);
    end
    read_dropped(2, dropped);
    if (dropped != dropped_before + 3) begin
      model.error($sformatf("quadrant 2 hits_dropped %0d, expected %0d: %0d hits into one FIFO of %0d entries while the writer holds",
                            dropped, dropped_before + 3, REGION_DEPTH + 3, REGION_DEPTH));
    end
    if (REGION_DEPTH >= 32 && dropped_before != 0) begin
      model.error($sformatf("quadrant 2 hits_dropped %0d after 32 hits into each FIFO of %0d entries", dropped_before, REGION_DEPTH));
    end

    // two bursts 512 crossings apart into quadrant 1, named after both
    start = 1100;
    for (int round = 0; round < 2; round++) begin
      longint first;
      first = start + 512 * round;
      until_slot(first - 4);
      rate[1] = 0;
      model.allow_overflow[1] = 1;
      sent_before = model.hits_sent[1];
      until_slot(first);
      burst(1, burst_cycles);
      crossings(4);
      rate[1] = 1;

      // every group is full after its first 32 hits, and the ring takes one word a cycle
      if (round == 0) begin
        crossings(20);
        read_dropped(1, dropped);
        if (dropped < least || dropped > least + 42) begin
          model.error($sformatf("quadrant 1 hits_dropped %0d after the first burst, expected %0d to %0d", dropped, least, least + 42));
        end
        first_dropped = dropped;
        not_before_slot(first + 180);
        model.allow_overflow[1] = 0;
      end
      until_slot(first + LATENCY_DEFAULT - burst_cycles / 2 - 4);
      for (int c = 1; c < burst_cycles / 2 + 2; c += 3) begin
        name_now(0, int'((first + c) % 512), -1);
      end
    end

    // the second burst comes while the matcher is still on the first, so the writer may hold
    until_slot(start + 512 + LATENCY_DEFAULT + 300);
    drain(6000);
    read_dropped(1, dropped);
    if (dropped < first_dropped + least || dropped > first_dropped + int'(model.hits_sent[1] - sent_before)) begin
      model.error($sformatf("quadrant 1 hits_dropped %0d after the second burst, expected %0d to %0d",
                            dropped, first_dropped + least, first_dropped + int'(model.hits_sent[1] - sent_before)));
    end
    if (dropped < model.missing_overflow[1]) begin
      model.error($sformatf("quadrant 1 hits_dropped %0d, fewer than the %0d hits missing under overflow flags",
                            dropped, model.missing_overflow[1]));
    end
    for (int round = 0; round < 2; round++) begin
      if (model.overflow_events_between(start + 512 * round, start + 512 * round + burst_cycles / 2) == 0) begin
        model.error($sformatf("bench: burst %0d dropped no hit of a named crossing", round + 1));
      end
    end
    if (model.overflow_events_between(512, 544) == 0) begin
      model.error("bench: the burst into quadrant 0 dropped no hit of a named crossing");
    end
    dropped_total += dropped;
    expect_dropped(3, 0, 0);
    end_run();
  endtask

  // full FIFOs, a full ring and a refused bank

  task automatic test_overflow();
    int dropped;
    start_up();
    traffic_on = 1;
    rate = '{2, 1, 1, 2};
    name_mode = 2;
    name_period = 4;
    name_jitter = 20;

    // quadrants 0 and 3 take both spare banks
    until_slot(420);
    expect_banks(8'h05, 8'h02, 8'h08, 8'h30, 8'h00, "quadrants 0 and 3 borrow banks 2 and 4");

    // quadrant 1 is refused and its ring fills
    model.allow_overflow[1] = 1;
    rate[1] = 2;
    until_slot(1100);
    expect_banks(8'h05, 8'h02, 8'h08, 8'h30, 8'h00, "quadrant 1 refused");
    read_dropped(1, dropped);
    if (dropped < model.missing_overflow[1] || dropped == 0) begin
      model.error($sformatf("quadrant 1 hits_dropped %0d with a full ring, %0d hits missing under overflow flags", dropped, model.missing_overflow[1]));
    end
    expect_dropped(0, 0, 0);
    expect_dropped(3, 0, 0);

    // quadrant 0 returns a bank and quadrant 1 gets it
    rate[0] = 1;
    wait_banks_held(1, 2, 1400, "quadrant 1 lent the bank returned by quadrant 0");
    expect_banks_consistent("after quadrant 1 is lent a bank");

    // a burst into all four quadrants at once
    rate = '{1, 1, 1, 1};
    crossings(600);
    model.allow_overflow = 4'hf;
    model.allow_truncation = 1;
    name_mode = 0;
    fork
      begin
        burst_groups = '1;
        cycles(72);
        burst_groups = '0;
      end
    join
    crossings(4);

    // hits after the burst still find full FIFOs and rings, so drops stay allowed for a while
    begin
      longint first = model.current_slot() - 40;
      until_slot(first + LATENCY_DEFAULT - 10);
      for (int c = 0; c < 40; c += 3) begin
        name_now(0, int'((first + c) % 512), -1);
      end
      drain(8000);
      model.allow_truncation = 0;
      name_mode = 2;
      not_before_slot(first + LATENCY_DEFAULT + 140);
      model.allow_overflow = 4'h0;
    end

    // one group at a hit per cycle, alone in its quadrant, drops nothing
    rate[0] = 0;
    crossings(LATENCY_DEFAULT + 10);
    burst_groups[5] = 1;
    cycles(200);
    burst_groups = '0;
    rate[0] = 1;
    crossings(LATENCY_DEFAULT + 40);

    // After a main reset quadrants 0 and 3 take both spare banks, and quadrant 1 fills its
    // home bank in the second pass of crossing numbers. Until its oldest crossing is due,
    // nothing is freed, so its hits are dropped at the ring one at a time in crossing order.
    // The crossings at the start of that window are named, one for each place in the trigger
    // queue, while the other quadrants are quiet.
    stop_stimulus();
    drain(4000);
    main_reset(4, 0.0);
    begin
      longint zero = model.slot_of(model.first_edge);
      longint full = zero + BANK_WORDS + 176;
      traffic_on = 1;
      rate = '{2, 0, 0, 2};
      until_slot(full - BANK_WORDS / 2);
      model.allow_overflow[1] = 1;
      rate[1] = 2;
      until_slot(full - 10);
      rate = '{0, 1, 0, 0};
      until_slot(full + 40);
      rate = '{2, 1, 0, 2};
      until_slot(full + LATENCY_DEFAULT - 2);
      for (int i = 0; i < TRIGGER_DEPTH; i++) begin
        name_requests.push_back('{by_age: 0, value: int'((full + i) % BANK_WORDS), phase: -1});
      end
      until_slot(full + LATENCY_DEFAULT + 40);
      rate[1] = 0;
      drain(4000);
      model.allow_overflow[1] = 0;
      if (model.overflow_events_between(full, full + TRIGGER_DEPTH) < TRIGGER_DEPTH / 2) begin
        model.error($sformatf("bench: %0d of the crossings named after the ring filled showed a drop under an overflow flag",
                              model.overflow_events_between(full, full + TRIGGER_DEPTH)));
      end
    end
    end_run();
  endtask

  // the register ring

  task automatic read_all_registers(string when);
    for (int node = 0; node < RING_NODES; node++) begin
      for (int number = 0; number < 16; number++) begin
        int tag;
        ring_frame(0, node, number, 8'(random.next()), tag);
        if (random.chance(300)) begin
          ring_gap(random.range(1, 3));
        end
      end
    end
    ring_settle();
  endtask

  task automatic test_ring();
    logic [7:0] value;
    int latency = 40;
    int tag;

    // a byte at R1+2 is ignored, the header at R1+3 is taken
    repeat (5) @(negedge ring_clk);
    ring_bytes.delete();
    ring_gap(2);
    ring_bytes.push_back('{valid: 1, data: 8'h8a, tag: -1});
    ring_frame(0, 0, REG_BANKS_FREE, 8'h5a, tag);
    ring_release_ns = $realtime;
    ring_release_pending = 1;
    wait_ring_release();
    @(negedge clk);
    main_release_ns = $realtime;
    main_release_pending = 1;
    wait_main_release();
    ring_wait(tag, value);
    cycles(int'(TRANSFER_TIME_NS / clk_period));

    // reset values, then writes to read-only and unused registers
    expect_banks(8'h01, 8'h02, 8'h08, 8'h20, 8'h14, "after reset");
    read_all_registers("after reset");
    for (int node = 0; node < RING_NODES; node++) begin
      for (int number = 2; number < 16; number++) begin
        ring_write(node, number, 8'(random.next()));
      end
    end
    ring_settle();
    read_all_registers("after writes to read-only registers");
    for (int node = 0; node < RING_NODES; node++) begin
      for (int number = 2; number < 7; number++) begin
        int expected = 0;
        if (node == 0 && number == REG_BANKS_FREE) begin
          expected = 8'h14;
        end else if (node > 0 && number == REG_BANKS_HELD) begin
          expected = int'(home_banks(node - 1));
        end
        expect_register(node, number, expected, "read-only register after a write");
      end
    end

    // hop counts 5, 6 and 7 execute nowhere, a header alone is dropped
    for (int hop = 5; hop < 8; hop++) begin
      ring_frame(0, hop, REG_BANKS_FREE, 8'(random.next()), tag);
      ring_frame(1, hop, REG_LATENCY_LOW, 8'h33, tag);
      ring_frame(1, hop, REG_LATENCY_HIGH, 8'h00, tag);
    end
    ring_bytes.push_back('{valid: 1, data: 8'h05, tag: -1});
    ring_gap(1);
    ring_frame(0, 2, REG_BANKS_HELD, 8'h00, tag);
    ring_bytes.push_back('{valid: 1, data: 8'h81, tag: -1});
    ring_gap(3);
    ring_settle();
    cycles(int'(TRANSFER_TIME_NS / clk_period));
    read_all_registers("after frames that execute nowhere");

    // a different latency in each node, read once no read can return the one before
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, REG_LATENCY_LOW, 8'(100 + 37 * node));
      ring_write(node, REG_LATENCY_HIGH, 8'(node % 2));
    end
    ring_settle();
    #(2.0 * TRANSFER_TIME_NS + FRAME_PASS_NS);
    read_all_registers("a latency in each node");

    // values outside 16 to 500 are ignored
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, REG_LATENCY_LOW, 8'd15);
      ring_write(node, REG_LATENCY_HIGH, 8'd0);
      ring_write(node, REG_LATENCY_LOW, 8'hf5);
      ring_write(node, REG_LATENCY_HIGH, 8'd1);
      ring_write(node, REG_LATENCY_LOW, 8'hff);
      ring_write(node, REG_LATENCY_HIGH, 8'd1);
      ring_write(node, REG_LATENCY_LOW, 8'd0);
      ring_write(node, REG_LATENCY_HIGH, 8'd0);
    end
    ring_settle();
    #(TRANSFER_TIME_NS + 4.0 * clk_period);
    read_all_registers("after values outside the range");

    // the extremes 16 and 500 are taken
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, REG_LATENCY_LOW, 8'd16);
      ring_write(node, REG_LATENCY_HIGH, 8'd0);
      ring_frame(0, node, REG_LATENCY_LOW, 8'h00, tag);
      ring_frame(0, node, REG_LATENCY_HIGH, 8'h00, tag);
      ring_write(node, REG_LATENCY_LOW, 8'hf4);
      ring_write(node, REG_LATENCY_HIGH, 8'd1);
    end
    ring_settle();

    // traffic at latency 40: the limit holds at the top and in every quadrant
    set_latency(latency);
    read_all_registers("latency 40");
    traffic_on = 1;
    rate = '{1, 1, 1, 2};
    model.timing_check = 1;
    crossings(latency + 10);
    name_mode = 2;
    name_period = 6;
    name_jitter = 0;
    crossings(100);
    name_mode = 0;
    crossings(4);
    name_now(1, latency + 1, 1);
    name_now(1, latency, 1);
    expect_counter(REG_NAMES_REFUSED, "names_refused at latency 40");
    expect_occupancy(0, latency - 4, latency + 16);
    expect_occupancy(3, 2 * latency - 8, 2 * latency + 32);
    name_mode = 2;
    crossings(60);
    expect_counter(REG_EVENTS_SENT, "events_sent in traffic");

    // a ring reset alone in traffic keeps the clk copies
    ring_reset(4, 0.0);
    ring_frame(0, 0, REG_LATENCY_LOW, 8'h00, tag);
    ring_frame(0, 4, REG_LATENCY_LOW, 8'h00, tag);
    ring_settle();
    crossings(60);
    name_mode = 0;
    crossings(4);
    name_now(1, latency + 1, 1);
    name_now(1, latency, 1);
    name_now(1, 0, 1);
    name_mode = 2;
    crossings(80);
    expect_counter(REG_NAMES_REFUSED, "names_refused after a ring reset");
    expect_counter(REG_EVENTS_SENT, "events_sent after a ring reset");
    ring_settle();
    read_all_registers("after a ring reset");
    end_run();
  endtask

  // resets alone, together and in traffic

  task automatic traffic_with_names();
    traffic_on = 1;
    rate = '{1, 1, 1, 2};
    name_mode = 2;
    name_period = 3;
    name_jitter = 2;
    ready_mode = 3;
    model.allow_truncation = 1;
  endtask

  task automatic test_resets();
    logic [7:0] value;
    int tag;
    start_up();
    access_after_main_reset();
    traffic_with_names();

    // main reset alone while an event is sent
    until_slot(LATENCY_DEFAULT + 30);
    while (!(model.in_event && out_valid)) begin
      step_clk();
    end
    ring_frame(0, 0, REG_LATENCY_LOW, 8'h00, tag);
    ring_frame(0, 3, REG_OCCUPANCY_LOW, 8'h00, tag);
    main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
    access_after_main_reset();
    ring_settle();
    until_slot(LATENCY_DEFAULT + 30);
    expect_counter(REG_NAMES_REFUSED, "names_refused after a main reset");
    expect_counter(REG_EVENTS_SENT, "events_sent after a main reset");

    // a long main reset, read over the ring in its middle
    stop_stimulus();
    main_reset_assert();
    cycles(int'((TRANSFER_TIME_NS + 200.0) / clk_period));
    for (int number = 2; number < 6; number++) begin
      expect_register(TOP_NODE, number, 0, "top register during a main reset");
    end
    for (int number = 2; number < 7; number++) begin
      expect_register(2, number, 0, "quadrant register during a main reset");
    end
    expect_register(TOP_NODE, REG_LATENCY_LOW, 0, "latency during a main reset");
    expect_register(4, REG_LATENCY_HIGH, 0, "latency during a main reset");

    // writes during the reset are discarded, so the latency stays at its default
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, REG_LATENCY_LOW, 8'd77);
      ring_write(node, REG_LATENCY_HIGH, 8'd0);
    end
    ring_frame(0, 7, REG_LATENCY_LOW, 8'h00, tag);
    ring_settle();
    cycles(int'(FRAME_PASS_NS / clk_period));
    @(negedge clk);
    main_release_ns = $realtime;
    main_release_pending = 1;
    access_after_main_reset();
    traffic_with_names();
    cycles(int'((TRANSFER_TIME_NS + HANDSHAKE_NS) / clk_period));
    expect_latency_everywhere(LATENCY_DEFAULT, "latency after writes during a main reset");
    until_slot(LATENCY_DEFAULT + 20);

    // a ring reset alone in traffic, with a read in its first cycle
    ring_reset(4, random.range(0, 99000) / 1000.0);
    ring_frame(0, 1, REG_BANKS_HELD, 8'h00, tag);
    ring_wait(tag, value);
    if (value != 8'h01) begin
      model.error($sformatf("quadrant 0 banks_held reads %02x right after a ring reset, expected 01", value));
    end
    ring_settle();
    crossings(40);

    // both together at their minimum lengths, from wherever traffic left them
    for (int round = 0; round < 3; round++) begin
      crossings(random.range(20, 200));
      ring_frame(0, random.range(0, 4), random.range(0, 15), 8'h00, tag);
      fork
        main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
        begin
          #(random.range(0, 300000) / 1000.0);
          ring_reset(4, random.range(0, 99000) / 1000.0);
        end
      join
      access_after_main_reset();
      traffic_with_names();
      ring_frame(0, 0, REG_BANKS_FREE, 8'h00, tag);
      ring_settle();
    end
    until_slot(LATENCY_DEFAULT + 40);
    name_mode = 0;
    ready_mode = 0;
    drain(4000);
    expect_counter(REG_NAMES_REFUSED, "names_refused after both resets");
    end_run();
  endtask

  // a reset in each cycle of a configuration transfer between the clocks

  task automatic check_latency(int latency);
    int tag;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_frame(0, node, REG_LATENCY_LOW, 8'h00, tag);
      ring_frame(0, node, REG_LATENCY_HIGH, 8'h00, tag);
    end
    ring_settle();
    traffic_on = 1;
    rate = '{1, 0, 0, 1};
    crossings(latency + 4);
    name_now(1, latency + 1, 1);
    name_now(1, latency, 1);
    name_now(1, latency / 2, 0);
    traffic_on = 0;
    drain(4 * latency + 200);
    crossings(latency + 4);
  endtask

  task automatic test_reset_sweep();
    int latency = 20;
    int rounds = 0;
    start_up();
    set_latency(latency);
    model.timing_check = 1;
    check_latency(latency);

    // ring resets in each ring_clk cycle after the top node's data byte, main resets in every
    // second clk cycle with a random parity, and both together
    for (int kind = 0; kind < 3; kind++) begin
      int steps = kind == 0 ? 10 : kind == 1 ? 36 : 5;
      for (int step = 0; step < steps; step++) begin
        ring_write(TOP_NODE, REG_LATENCY_LOW, 8'(24 + 8 * (rounds % 2)));
        ring_write(TOP_NODE, REG_LATENCY_HIGH, 8'h00);
        while (ring_bytes.size() > 0) begin
          step_ring();
        end
        case (kind)
          0: begin
            ring_cycles(step);
            ring_reset(4, random.range(0, 99000) / 1000.0);
          end
          1: begin
            cycles(2 * step + random.below(2));
            main_reset(4, random.range(0, 12000) / 1000.0);
          end
          default: begin
            ring_cycles(2 * step);
            fork
              main_reset(4, random.range(0, 12000) / 1000.0);
              ring_reset(4, random.range(0, 99000) / 1000.0);
            join
          end
        endcase
        wait_ring_release();
        wait_main_release();

        // both copies of the latency agree again after a rewrite
        latency = 16 + 4 * (rounds % 3);
        set_latency(latency);
        check_latency(latency);
        rounds++;
      end
    end
    expect_counter(REG_NAMES_REFUSED, "names_refused after the sweep");
    end_run();
  endtask

  // trig_bcid_reset

  task automatic test_bcid();
    longint pulse;
    longint zero;
    int latency = 30;

    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        start_up();
      end else begin
        main_reset(4, 0.0);
        wait_main_release();
      end

      // idle: a refused name and the latency change keep it idle
      set_latency(latency);
      name_now(1, 512 - 5, -1);
      cycles(random.range(0, 9));

      // a pulse of one cycle, then of two, where the second edge sets the numbering
      pulse = model.current_edge + 2;
      bcid_reset_at_edge[pulse] = 1;
      zero = pulse + 2;
      if (round == 1) begin
        bcid_reset_at_edge[pulse + 1] = 1;
        zero = pulse + 3;
      end else begin
        name_at_edge[pulse + 1] = int'(model.crossing_of(pulse + 1));
      end
      for (int i = 0; i < 8; i++) begin
        hit_requests[zero + i].push_back('{group: random.below(NUM_COLUMNS), data: DATA_BITS'(random.next())});
      end
      while (model.current_edge < zero) begin
        step_clk();
      end
      if (model.crossing_of(zero) != 0 || model.phase_of(zero) != 0) begin
        model.error("reference numbering after trig_bcid_reset is wrong");
      end

      // names before and at the new crossing 0
      traffic_on = 1;
      rate = '{1, 1, 1, 2};
      crossings(6);
      name_now(1, int'(model.slot_of(model.current_edge + 1) - model.slot_base) + 1, -1);
      name_now(0, 0, -1);
      name_now(0, 1, -1);
      name_now(0, 3, -1);
      crossings(10);

      // pulses in traffic are ignored and counted, one for each edge
      bcid_reset_at_edge[model.current_edge + 3] = 1;
      crossings(5);
      for (int i = 0; i < 3; i++) begin
        bcid_reset_at_edge[model.current_edge + 3 + i] = 1;
      end
      crossings(5);
      name_mode = 2;
      name_period = 5;
      name_jitter = 3;
      model.timing_check = 1;
      crossings(latency + 60);
      expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored");
      expect_counter(REG_NAMES_REFUSED, "names_refused");
      if (model.bcid_resets_ignored != 4) begin
        model.error($sformatf("reference counts %0d ignored pulses, expected 4", model.bcid_resets_ignored));
      end
      stop_stimulus();
      drain(2000);
    end

    // a pulse at E1+2 is ignored, one at E1+3 is acted on
    main_reset(4, 0.0);
    wait_main_release();
    bcid_reset_at_edge[model.first_edge - 1] = 1;
    cycles(8);
    set_latency(latency);
    crossings(2);
    bcid_reset_at_edge[model.current_edge + 2] = 1;
    crossings(4);
    traffic_on = 1;
    rate = '{2, 1, 1, 1};
    name_mode = 2;
    crossings(latency + 40);
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after a reset");

    // bcid_resets_ignored stops at 255
    for (int i = 0; i < 280; i++) begin
      bcid_reset_at_edge[model.current_edge + 3 + i] = 1;
    end
    cycles(290 + int'((TRANSFER_TIME_NS + 100.0) / clk_period));
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after 280 more pulses");
    end_run();
  endtask

  // every overflow flag, the decision boundary and the drop counters

  task automatic test_flags();
    int latency = 16;
    int value;
    int refused;
    start_up();

    // before the first wrap S is C(k): a name one crossing older than S is refused, crossing 0 is taken
    until_slot(6);
    name_now(0, 511, 1);

    // the idle window ends at the first accepted name, so a pulse with it and the pulses
    // after it are ignored and counted
    begin
      longint first_name = model.current_edge + 2 + (model.phase_of(model.current_edge + 2) == 1 ? 0 : 1);
      name_at_edge[first_name] = 0;
      for (int i = 0; i < 3; i++) begin
        bcid_reset_at_edge[first_name + i] = 1;
      end
    end
    cycles(6);
    if (model.bcid_resets_ignored != 3 || model.names_accepted != 1) begin
      model.error($sformatf("reference counts %0d ignored pulses and %0d names, expected 3 and 1",
                            model.bcid_resets_ignored, model.names_accepted));
    end
    name_now(1, 1, -1);
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after the first name");
    expect_counter(REG_NAMES_REFUSED, "names_refused before the first wrap");
    drain(4 * LATENCY_DEFAULT + 200);

    // Quadrants 0 and 3 leave crossings empty between busy ones, so the matcher closes a
    // crossing a cycle late and decides the next one with its look-ahead flags.
    set_latency(latency);
    model.timing_check = 1;
    pattern[0] = '{2, 0, 1, 0, 0, 0};
    pattern[3] = '{3, 0, 1, 0, 0, 0, 0, 0, 0, 0};

    // the matcher passes the crossings of the old latency one a cycle before traffic starts
    crossings(LATENCY_DEFAULT + latency);
    traffic_on = 1;
    crossings(latency + 8);
    refused = model.names_refused_total;
    sweep_first = model.current_slot() + 2;
    sweep_named = 0;
    name_mode = 4;
    until_slot(sweep_first + SWEEP_STEP * 2 * BANK_WORDS + latency + 4);
    name_mode = 0;
    drain(2000);
    if (sweep_named != 2 * BANK_WORDS || model.names_refused_total != refused) begin
      model.error($sformatf("bench: the sweep named %0d crossings, %0d refused, expected %0d and none",
                            sweep_named, model.names_refused_total - refused, 2 * BANK_WORDS));
    end
    traffic_on = 0;
    pattern[0].delete();
    pattern[3].delete();

    // A burst of 96 hits puts the matcher of quadrant 2 far behind its decisions. An empty
    // crossing after each busy one costs it one cycle, so it gains one cycle in eight and is
    // on time again well before the names, which are then held to the decision timing.
    rate = '{0, 0, 0, 0};
    pattern[2] = '{2, 0, 3, 0};
    traffic_on = 1;
    crossings(4);
    burst(2, 12);
    crossings(RECOVERY_CROSSINGS);
    name_mode = 2;
    name_period = 3;
    name_jitter = 0;
    crossings(80);
    name_mode = 0;
    drain(2000);
    traffic_on = 0;
    pattern[2].delete();
    rate = '{0, 0, 0, 0};

    // Two groups of quadrant 0 at a hit per cycle keep its FIFOs full, so it drops hits in
    // every crossing. One crossing in five is named, and five is odd, so 1024 names in a row
    // reach every overflow flag, and each flag must hold from its drops to its marker. Events
    // wait for the full FIFOs, so the decision timing is not checked here.
    model.timing_check = 0;
    model.allow_overflow = 4'b0001;
    burst_groups[1:0] = '1;
    crossings(latency + 2 * REGION_DEPTH);
    refused = model.names_refused_total;
    name_mode = 2;
    name_period = 5;
    name_jitter = 0;
    begin
      int accepted = model.names_accepted;
      longint first = -1;
      while (model.names_accepted - accepted < 2 * BANK_WORDS) begin
        step_clk();
        if (first < 0 && model.names_accepted > accepted) begin
          first = model.last_named;
        end
      end
      name_mode = 0;
      burst_groups = '0;
      crossings(1);
      model.allow_overflow = 4'h0;
      drain(2000);
      if (model.last_named - first != name_period * (2 * BANK_WORDS - 1) || model.names_refused_total != refused
          || model.overflow_events_between(first, model.last_named + 1) != 2 * BANK_WORDS) begin
        model.error($sformatf("bench: the overflow sweep named slots %0d to %0d with %0d refused, and %0d showed a drop under the overflow flag of quadrant 0",
                              first, model.last_named, model.names_refused_total - refused, model.overflow_events_between(first, model.last_named + 1)));
      end
    end

    // every group of every quadrant at once until each hits_dropped saturates
    model.allow_overflow = 4'hf;
    burst_groups = '1;
    cycles(65535 / (NUM_GROUPS - 1) + 300);
    burst_groups = '0;
    crossings(latency + 200);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      read_dropped(q, value);
      if (value != 65535) begin
        model.error($sformatf("quadrant %0d hits_dropped %0d after more than 65535 drops, expected 65535", q, value));
      end
    end
    model.allow_overflow = 4'h0;
    end_run();
  endtask

  // event number in the header

  task automatic wait_headers(int count);
    longint target = model.headers_checked + count;
    while (model.headers_checked < target) begin
      step_clk();
    end
  endtask

  // kind 2 header, 0 hit, 3 trailer
  task automatic wait_word_on_pins(logic [1:0] kind);
    while (!(out_valid && out_data[31:30] == kind)) begin
      step_clk();
    end
  endtask

  task automatic expect_first_number(string when);
    longint seen = model.headers_checked;
    while (model.headers_checked == seen) begin
      step_clk();
    end
    if (model.last_number != 0) begin
      model.error($sformatf("%s: the first header carries event number %0d, expected 0", when, model.last_number));
    end
  endtask

  task automatic test_number_wrap();
    int latency = 16;
    start_up();
    set_latency(latency);
    model.timing_check = 1;

    // names at successive crossings with no hits, past event number 4095
    name_age = 2;
    name_mode = 5;
    while (model.headers_checked < EVENT_NUMBERS - 24) begin
      cycles(32);
    end

    // the wrap under back-pressure
    ready_mode = 2;
    ready_per_mille = 500;
    while (model.headers_checked < EVENT_NUMBERS + 2) begin
      step_clk();
    end
    ready_mode = 0;
    while (model.headers_checked < WRAP_EVENTS) begin
      step_clk();
    end
    name_mode = 0;
    drain(2000);
    if (model.number_wraps != 1 || model.event_number != model.headers_checked % EVENT_NUMBERS || model.names_refused_total != 0) begin
      model.error($sformatf("bench: %0d headers with %0d wraps, next number %0d, %0d names refused",
                            model.headers_checked, model.number_wraps, model.event_number, model.names_refused_total));
    end
    expect_counter(REG_EVENTS_SENT, "events_sent after the wrap");
    expect_counter(REG_NAMES_REFUSED, "names_refused after the wrap");
    end_run();
  endtask

  // a main reset with a header, a hit and a trailer on the pins, and the first header after each
  task automatic test_number_main_reset();
    start_up();
    access_after_main_reset();
    traffic_with_names();
    expect_first_number("after power-up");
    for (int round = 0; round < 3; round++) begin
      wait_headers(24 + random.below(16));
      case (round)
        0: begin
          wait_word_on_pins(2'b10);
          ready_mode = 1;
          cycles(random.range(1, 4));
        end
        1: begin
          while (!(model.in_event && out_valid && out_data[31:30] == 2'b00)) begin
            step_clk();
          end
        end
        default: begin
          wait_word_on_pins(2'b11);
        end
      endcase
      if (model.event_number < 24) begin
        model.error($sformatf("bench: event number %0d before the main reset", model.event_number));
      end
      main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
      if (model.event_number != 0) begin
        model.error($sformatf("reference keeps event number %0d after a main reset", model.event_number));
      end
      access_after_main_reset();
      traffic_with_names();
      expect_first_number($sformatf("main reset %0d", round + 1));
    end
    wait_headers(8);
    expect_counter(REG_EVENTS_SENT, "events_sent after the main resets");
    end_run();
  endtask

  // ring resets and trig_bcid_reset pulses in traffic leave the number counting
  task automatic test_number_other_resets();
    int latency = 30;
    int ignored = 0;
    longint pulse;
    start_up();
    set_latency(latency);

    // a pulse acted on while idle, before the first name
    pulse = model.current_edge + 2;
    bcid_reset_at_edge[pulse] = 1;
    while (model.current_edge < pulse + 2) begin
      step_clk();
    end
    traffic_with_names();
    expect_first_number("after a trig_bcid_reset while idle");

    // ring resets, the first while a header waits for out_ready
    for (int round = 0; round < 3; round++) begin
      wait_headers(16 + random.below(16));
      if (round == 0) begin
        wait_word_on_pins(2'b10);
        ready_mode = 1;
      end
      ring_reset(4, random.range(0, 99000) / 1000.0);
      ready_mode = 3;
    end
    expect_counter(REG_EVENTS_SENT, "events_sent after ring resets");

    // pulses of one to four cycles, each with a different word on the pins
    for (int round = 0; round < 4; round++) begin
      wait_headers(16 + random.below(16));
      wait_word_on_pins(round % 2 == 0 ? 2'b10 : 2'b11);
      for (int i = 0; i <= round; i++) begin
        bcid_reset_at_edge[model.current_edge + 1 + i] = 1;
      end
      ignored += round + 1;
    end

    // both at once
    wait_headers(16);
    bcid_reset_at_edge[model.current_edge + 2] = 1;
    ignored++;
    ring_reset(4, random.range(0, 99000) / 1000.0);
    wait_headers(16);
    if (model.bcid_resets_ignored != ignored) begin
      model.error($sformatf("reference counts %0d ignored pulses, expected %0d", model.bcid_resets_ignored, ignored));
    end
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored in traffic");
    expect_counter(REG_EVENTS_SENT, "events_sent after both");
    end_run();
  endtask

  // names refused while out_ready is held low take no number
  task automatic test_number_refused();
    int latency = 40;
    int named;
    int refused;
    start_up();
    set_latency(latency);
    traffic_on = 1;
    rate = '{1, 0, 0, 1};
    model.allow_truncation = 1;
    crossings(latency + 8);
    name_mode = 2;
    name_period = 1;
    name_jitter = 0;
    for (int round = 0; round < 3; round++) begin
      wait_headers(8 + random.below(8));

      // out_ready low until the queue is full and more names are refused
      ready_mode = 1;
      while (model.outstanding.size() < TRIGGER_DEPTH) begin
        step_clk();
      end
      refused = model.names_refused_total;
      while (model.names_refused_total < refused + 4 + 4 * round) begin
        step_clk();
      end
      cycles(int'((TRANSFER_TIME_NS + 100.0) / clk_period));
      expect_counter(REG_NAMES_REFUSED, "names_refused with the queue full");
      ready_mode = round == 1 ? 3 : 0;
      wait_headers(TRIGGER_DEPTH + 4);
      ready_mode = 0;

      // repeated, older and too old names between accepted ones
      name_mode = 0;
      named = int'((model.last_named - model.slot_base) % BANK_WORDS);
      name_now(0, named, -1);
      name_now(0, (named + 512 - 3) % 512, -1);
      name_now(1, latency + 1, 1);
      name_now(1, 2, -1);
      name_now(0, (named + 512 - 1) % 512, -1);
      name_mode = 2;
    end
    name_mode = 0;
    drain(4000);
    expect_counter(REG_NAMES_REFUSED, "names_refused at the end");
    expect_counter(REG_EVENTS_SENT, "events_sent at the end");
    if (model.names_refused_total < 30) begin
      model.error($sformatf("bench: only %0d names refused", model.names_refused_total));
    end
    end_run();
  endtask

  // a refused quadrant fills its home bank and drops hits at the ring

  function automatic int overflow_events_since(int first_index, longint first, longint last);
    int count = 0;
    for (int i = first_index; i < model.overflow_events.size(); i++) begin
      if (model.overflow_events[i] >= first && model.overflow_events[i] < last) begin
        count++;
      end
    end
    return count;
  endfunction

  // The two borrowers take both spare banks, as in the overflow run for quadrant 1, and the
  // crossings at the start of the full window are named while the borrowers are quiet.
  task automatic ring_full_window(int quadrant, int borrow_rate[NUM_QUADRANTS]);
    longint zero = model.slot_of(model.first_edge);
    longint full = zero + BANK_WORDS + 176;
    int first_index = model.overflow_events.size();
    longint missing_before = model.missing_overflow[quadrant];
    int dropped;
    traffic_on = 1;
    rate = borrow_rate;
    until_slot(full - BANK_WORDS / 2);
    model.allow_overflow[quadrant] = 1;
    rate[quadrant] = 2;
    until_slot(full - 10);
    rate = '{0, 0, 0, 0};
    rate[quadrant] = 1;
    until_slot(full + 40);
    expect_register(quadrant + 1, REG_BANKS_HELD, int'(home_banks(quadrant)), "a refused quadrant on its home bank");
    rate = borrow_rate;
    rate[quadrant] = 1;
    until_slot(full + LATENCY_DEFAULT - 2);
    for (int i = 0; i < TRIGGER_DEPTH; i++) begin
      name_requests.push_back('{by_age: 0, value: int'((full + i) % BANK_WORDS), phase: -1});
    end
    until_slot(full + LATENCY_DEFAULT + 40);
    rate[quadrant] = 0;
    drain(4000);
    model.allow_overflow[quadrant] = 0;
    read_dropped(quadrant, dropped);
    if (dropped == 0 || dropped < model.missing_overflow[quadrant] - missing_before) begin
      model.error($sformatf("quadrant %0d hits_dropped %0d with a full ring, %0d hits missing under overflow flags",
                            quadrant, dropped, model.missing_overflow[quadrant] - missing_before));
    end
    if (overflow_events_since(first_index, full, full + TRIGGER_DEPTH) < TRIGGER_DEPTH / 2) begin
      model.error($sformatf("quadrant %0d: %0d of the crossings named after its ring filled showed a drop under an overflow flag",
                            quadrant, overflow_events_since(first_index, full, full + TRIGGER_DEPTH)));
    end
  endtask

  task automatic test_ring_full();
    start_up();
    ring_full_window(0, '{0, 2, 0, 2});
    stop_stimulus();
    main_reset(4, 0.0);
    ring_full_window(2, '{2, 0, 0, 2});
    stop_stimulus();
    main_reset(4, 0.0);
    ring_full_window(3, '{2, 0, 2, 0});
    end_run();
  endtask

  // 32 names inside every quadrant's trigger_fifo at once with the output free
  task automatic test_trigger_depth();
    int latency = 140;
    int refused;
    start_up();
    set_latency(latency);
    traffic_on = 1;
    rate = '{1, 1, 1, 1};
    model.timing_check = 1;
    crossings(latency + 8);

    // One name every fourth crossing, so that the last is in before the first is decided. The
    // event builder takes about ten cycles for each of these events, so closer names would
    // fill the match queues and truncate events with the output free.
    for (int round = 0; round < 2; round++) begin
      refused = model.names_refused_total;
      for (int i = 0; i < TRIGGER_DEPTH; i++) begin
        name_now(1, 1, 1);
        crossings(3);
      end
      if (model.outstanding.size() != TRIGGER_DEPTH || model.names_refused_total != refused) begin
        model.error($sformatf("bench: %0d names outstanding and %0d refused, expected %0d and none",
                              model.outstanding.size(), model.names_refused_total - refused, TRIGGER_DEPTH));
      end
      name_now(1, 1, 1);
      if (model.names_refused_total != refused + 1) begin
        model.error("bench: the name after 32 outstanding ones was not refused");
      end
      drain(4000);
      crossings(latency / 2);
    end
    expect_counter(REG_NAMES_REFUSED, "names_refused after full trigger queues");
    end_run();
  endtask

  // The head of the run list is replaced when a quadrant on one bank is lent a second one and
  // writes nothing until its only run has been fetched. Quadrants q and q + 2 go through this in
  // step, once with the head at each of the four entries. Between the rounds a bank lent with
  // hits behind it moves the head on by one.

  task automatic pair_hits(int low, int count, output longint last);
    longint first = model.current_edge + 8;
    for (int i = 0; i < count; i++) begin
      for (int q = low; q < NUM_QUADRANTS; q += 2) begin
        hit_requests[first + i].push_back('{group: NUM_GROUPS * q + (i + q) % NUM_GROUPS, data: DATA_BITS'(random.next())});
      end
    end
    last = first + count - 1;
    until_slot(model.slot_of(last) + 4);
  endtask

  task automatic pair_banks(int low, int count, string what);
    for (int q = low; q < NUM_QUADRANTS; q += 2) begin
      wait_banks_held(q, count, 200, what);
    end
  endtask

  task automatic replace_rounds(int low);
    longint last;
    longint checked = model.hits_checked;
    for (int head = 0; head < 4; head++) begin

      // exactly ASK_THRESHOLD words into an empty ring, so the ask comes with the last write
      pair_hits(low, ASK_THRESHOLD, last);
      name_now(0, model.crossing_of(last), -1);
      pair_banks(low, 2, "at the ask threshold");

      // quiet until the old bank has drained and gone back, then one hit
      until_slot(model.slot_of(last) + model.latency + 8);
      pair_banks(low, 1, "the old bank drains");
      pair_hits(low, 1, last);
      name_now(0, model.crossing_of(last), -1);

      // head moved on
      if (head < 3) begin
        pair_hits(low, ASK_THRESHOLD + 16, last);
        name_now(0, model.crossing_of(last), -1);
        until_slot(model.slot_of(last) + model.latency + 8);
        pair_banks(low, 1, "after a bank lent with hits behind it");
      end else begin
        drain(2 * model.latency + 400);
      end
      for (int q = low; q < NUM_QUADRANTS; q += 2) begin
        expect_occupancy(q, 0, 0);
      end
    end
    if (model.hits_checked < checked + 22) begin
      model.error($sformatf("bench: %0d hit words checked for quadrants %0d and %0d", model.hits_checked - checked, low, low + 2));
    end
  endtask

  task automatic test_run_replace();
    start_up();
    for (int low = 0; low < 2; low++) begin
      if (low > 0) begin
        stop_stimulus();
        main_reset(4, 0.0);
      end
      set_latency(REPLACE_LATENCY);
      replace_rounds(low);
    end
    end_run();
  endtask

  // Quadrant 2 is lent bank 2 and moves on to it, so its home bank drains and goes back. Quadrant 1
  // then finds banks 1, 2 and 0 held and is lent bank 3, where the words of its named crossings are
  // read.

  task automatic quadrant_hits(int quadrant, int count, output longint last);
    longint first = model.current_edge + 8;
    for (int i = 0; i < count; i++) begin
      hit_requests[first + i].push_back('{group: NUM_GROUPS * quadrant + i % NUM_GROUPS, data: DATA_BITS'(random.next())});
    end
    last = first + count - 1;
    until_slot(model.slot_of(last) + 4);
  endtask

  task automatic test_home_bank_lent();
    longint last;
    longint checked;
    start_up();
    set_latency(REPLACE_LATENCY);

    // quadrant 2 fills bank 3 and writes on into bank 2
    quadrant_hits(2, ASK_THRESHOLD + 16, last);
    wait_banks_held(2, 2, 200, "quadrant 2 at the ask threshold");
    expect_register(3, REG_BANKS_HELD, 8'h0c, "quadrant 2 on banks 3 and 2");
    not_before_slot(model.slot_of(last) + model.latency + 8);
    wait_banks_held(2, 1, 400, "quadrant 2 hands back bank 3");
    expect_banks(8'h01, 8'h02, 8'h04, 8'h20, 8'h18, "quadrant 2 on bank 2 alone");

    // quadrant 1 writes 128 words past its ask, most of them into bank 3, and every fourth
    // crossing of them is named, which the event builder keeps up with
    checked = model.hits_checked;
    quadrant_hits(1, ASK_THRESHOLD + 128, last);
    for (longint slot = model.slot_of(last) - 59; slot <= model.slot_of(last); slot += 4) begin
      name_now(0, int'(slot % BANK_WORDS), -1);
    end
    expect_register(2, REG_BANKS_HELD, 8'h0a, "quadrant 1 on banks 1 and 3");
    drain(2 * model.latency + 400);
    if (model.hits_checked != checked + 30) begin
      model.error($sformatf("bench: %0d hit words checked in the named crossings of quadrant 1, expected 30", model.hits_checked - checked));
    end

    // quadrant 1 keeps bank 3 and hands back its home bank
    wait_banks_held(1, 1, 400, "quadrant 1 hands back bank 1");
    expect_banks(8'h01, 8'h08, 8'h04, 8'h20, 8'h12, "quadrant 1 on bank 3 alone");
    end_run();
  endtask

  // late flags in the trailers, by quadrant
  longint late_trailers[NUM_QUADRANTS];

  initial begin
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      late_trailers[q] = 0;
    end
  end

  always @(posedge clk) begin
    if (started && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1 && out_data[31:30] === 2'b11) begin
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        late_trailers[q] += longint'(out_data[26 + q]);
      end
    end
  end

  task automatic set_node_latency(int node, int value);
    wait_ring_sees_main();
    ring_write(node, REG_LATENCY_LOW, 8'(value % 256));
    ring_write(node, REG_LATENCY_HIGH, {7'(random.next()), 1'(value / 256)});
    ring_settle();
    #(TRANSFER_TIME_NS + 4.0 * clk_period);
  endtask

  // Quadrant 1 runs at latency 16 with two hits in every crossing, so its matcher is always inside
  // a crossing whose first hit it has freed, and is put back to 500. It stops there, and the name
  // of that crossing, which then arrives in time for 500, must still give a late marker. The 32
  // crossings named cover the stop for the ring's delay to quadrant 1, and the bench checks that
  // they do.
  task automatic catch_up_round();
    longint first;
    longint late_before = late_trailers[1];
    int refused = model.names_refused_total;
    set_node_latency(2, LATENCY_MIN);
    crossings(LATENCY_DEFAULT);
    rate = '{0, 2, 0, 0};
    traffic_on = 1;
    crossings(20);
    first = model.current_slot() + CATCH_UP_OFFSET;
    ring_write(2, REG_LATENCY_LOW, 8'(LATENCY_DEFAULT % 256));
    ring_write(2, REG_LATENCY_HIGH, {7'(random.next()), 1'(LATENCY_DEFAULT / 256)});
    ring_settle();
    #(TRANSFER_TIME_NS + 4.0 * clk_period);
    traffic_on = 0;
    for (int i = 0; i < TRIGGER_DEPTH; i++) begin
      name_now(0, int'((first + i) % BANK_WORDS), -1);
    end
    if (model.names_refused_total != refused) begin
      model.error($sformatf("bench: %0d names of stored crossings refused", model.names_refused_total - refused));
    end
    drain(2 * LATENCY_DEFAULT + 1000);
    if (late_trailers[1] == late_before || late_trailers[1] >= late_before + TRIGGER_DEPTH) begin
      model.error($sformatf("bench: %0d of %0d named crossings of quadrant 1 late, expected some but not all",
                            late_trailers[1] - late_before, TRIGGER_DEPTH));
    end
  endtask

  task automatic test_late_markers();
    start_up();
    model.allow_late = 1;

    // quadrant 3 at latency 100 sends late markers while the others send hits
    set_node_latency(NUM_QUADRANTS, LATE_LATENCY);
    traffic_on = 1;
    rate = '{1, 0, 1, 1};
    crossings(LATE_AGE + 8);
    for (int i = 0; i < 8; i++) begin
      name_now(1, LATE_AGE, -1);
      crossings(6);
    end
    traffic_on = 0;
    drain(2 * LATENCY_DEFAULT + 400);
    if (late_trailers[3] != 8 || late_trailers[0] + late_trailers[1] + late_trailers[2] != 0) begin
      model.error($sformatf("bench: late flags %0d, %0d, %0d and %0d in quadrants 0 to 3, expected 8 in quadrant 3 alone",
                            late_trailers[0], late_trailers[1], late_trailers[2], late_trailers[3]));
    end
    set_node_latency(NUM_QUADRANTS, LATENCY_DEFAULT);

    // a stop inside a partly freed crossing, three times
    model.allow_truncation = 1;
    for (int round = 0; round < 3; round++) begin
      catch_up_round();
    end
    end_run();
  endtask

  // Quadrant 0 takes four hits per crossing for a dense stretch and then two per crossing for 560
  // crossings. The dense stretch leaves twice its length in hits in the FIFOs, where they stay at
  // two hits per crossing, and puts the matcher that many crossings further behind, so its FIFOs
  // run empty while it is more than 509 crossings behind. The last crossing with hits is named.
  task automatic lag_hits(int dense, output longint last);
    lag_traffic(dense, 4'b0001, last);
    until_slot(last + 8);
    name_now(0, int'(last % BANK_WORDS), -1);
  endtask

  // the same traffic in each quadrant given; each needs a second bank, so two at most at once
  task automatic lag_traffic(int dense, logic [NUM_QUADRANTS-1:0] quadrants, output longint last);
    longint first = model.edge_of_slot(model.current_slot() + 4);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (quadrants[q]) begin
        for (int i = 0; i < 2 * dense; i++) begin
          for (int g = 0; g < 2; g++) begin
            hit_requests[first + i].push_back('{group: NUM_GROUPS * q + (2 * i + g) % NUM_GROUPS, data: DATA_BITS'(random.next())});
          end
        end
        for (int i = 2 * dense; i < 2 * (dense + HELD_STEADY); i++) begin
          hit_requests[first + i].push_back('{group: NUM_GROUPS * q + i % NUM_GROUPS, data: DATA_BITS'(random.next())});
        end
      end
    end
    last = model.slot_of(first) + dense + HELD_STEADY - 1;
  endtask

  // After 32 dense crossings the matcher is 534 crossings behind, and the next hit comes 542
  // crossings after the last one, so the writer must hold it until the matcher is within 511
  // crossings of it (interface specification, section Hits). That hit is named.
  task automatic test_held_back();
    longint last;
    longint probe;
    start_up();
    lag_hits(HELD_DENSE, last);
    probe = last + HELD_LAG + HELD_PROBE;
    until_slot(probe - 4);
    hit_requests[model.edge_of_slot(probe)].push_back('{group: 5, data: DATA_BITS'(random.next())});
    until_slot(probe + 4);
    name_now(0, int'(probe % BANK_WORDS), -1);
    drain(6000);
    end_run();
  endtask

  // The same lag one crossing short of that: after 7 dense crossings the matcher takes its last
  // word 511 crossings behind, with the FIFOs empty, and must wait there. The next hit comes 511
  // crossings after the last one, three cycles into the wait, and is named. A hit one edge later
  // would be 512 crossings after the last, which release 1.1 stores under the wrong crossing.
  task automatic test_held_wait();
    longint last;
    longint probe;
    start_up();
    lag_hits(WAIT_DENSE, last);
    probe = model.edge_of_slot(last + WAIT_PROBE) + WAIT_EDGE;
    until_slot(model.slot_of(probe) - 4);
    hit_requests[probe].push_back('{group: 5, data: DATA_BITS'(random.next())});
    until_slot(model.slot_of(probe) + 4);
    name_now(0, model.crossing_of(probe), -1);
    drain(2 * LATENCY_DEFAULT + 400);
    end_run();
  endtask

  // Matcher age and oldest crossing in every quadrant, checked at every edge from the crossing
  // register C, the crossing under decision D and the arbiter's oldest crossing O, as 10-bit
  // distances. Sign-off does not let the bench reach into the design, so the probe is built
  // only where AGE_PROBE is defined (make sim), never in sign-off's or netlist builds.
  function automatic int greatest_age_seen();
    int greatest = 0;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (greatest_age[q] > greatest) begin
        greatest = greatest_age[q];
      end
    end
    return greatest;
  endfunction

`ifdef AGE_PROBE
  logic [BCID_BITS:0] probe_crossing[NUM_QUADRANTS];
  logic [BCID_BITS:0] probe_deciding[NUM_QUADRANTS];
  logic [BCID_BITS:0] probe_oldest[NUM_QUADRANTS];
  logic               probe_reset_n[NUM_QUADRANTS];
  bit                 probe_armed[NUM_QUADRANTS];
  logic               probe_marker_valid[NUM_QUADRANTS];
  logic [BCID_BITS:0] probe_marker_crossing[NUM_QUADRANTS];
  logic               probe_port_marker[NUM_QUADRANTS];
  logic [BCID_BITS-1:0] probe_port_crossing[NUM_QUADRANTS];

  assign probe_crossing[0] = dut.u_quadrant_0.crossing;
  assign probe_crossing[1] = dut.u_quadrant_1.crossing;
  assign probe_crossing[2] = dut.u_quadrant_2.crossing;
  assign probe_crossing[3] = dut.u_quadrant_3.crossing;
  assign probe_deciding[0] = dut.u_quadrant_0.u_matcher.deciding;
  assign probe_deciding[1] = dut.u_quadrant_1.u_matcher.deciding;
  assign probe_deciding[2] = dut.u_quadrant_2.u_matcher.deciding;
  assign probe_deciding[3] = dut.u_quadrant_3.u_matcher.deciding;
  assign probe_oldest[0] = dut.u_quadrant_0.u_hit_arbiter.oldest;
  assign probe_oldest[1] = dut.u_quadrant_1.u_hit_arbiter.oldest;
  assign probe_oldest[2] = dut.u_quadrant_2.u_hit_arbiter.oldest;
  assign probe_oldest[3] = dut.u_quadrant_3.u_hit_arbiter.oldest;
  assign probe_reset_n[0] = dut.u_quadrant_0.rst_n;
  assign probe_reset_n[1] = dut.u_quadrant_1.rst_n;
  assign probe_reset_n[2] = dut.u_quadrant_2.rst_n;
  assign probe_reset_n[3] = dut.u_quadrant_3.rst_n;
  assign probe_marker_valid[0] = dut.u_quadrant_0.u_matcher.marker_valid;
  assign probe_marker_valid[1] = dut.u_quadrant_1.u_matcher.marker_valid;
  assign probe_marker_valid[2] = dut.u_quadrant_2.u_matcher.marker_valid;
  assign probe_marker_valid[3] = dut.u_quadrant_3.u_matcher.marker_valid;
  assign probe_marker_crossing[0] = dut.u_quadrant_0.u_matcher.marker_crossing;
  assign probe_marker_crossing[1] = dut.u_quadrant_1.u_matcher.marker_crossing;
  assign probe_marker_crossing[2] = dut.u_quadrant_2.u_matcher.marker_crossing;
  assign probe_marker_crossing[3] = dut.u_quadrant_3.u_matcher.marker_crossing;

  for (genvar q = 0; q < NUM_QUADRANTS; q++) begin : g_port_probe
    assign probe_port_marker[q] = dut.match_valid[q] && dut.match_last[q];
    assign probe_port_crossing[q] = dut.match_data[q][BCID_BITS-1:0];
  end

  initial begin
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      probe_armed[q] = 0;
    end
  end

  function automatic int probe_age(int quadrant);
    return int'(10'(probe_crossing[quadrant] - probe_deciding[quadrant]));
  endfunction

  function automatic int probe_oldest_lead(int quadrant);
    return int'(10'(probe_oldest[quadrant] - probe_deciding[quadrant]));
  endfunction

  function automatic int probe_crossing_lead(int quadrant);
    return int'(10'(probe_crossing[quadrant] - probe_oldest[quadrant]));
  endfunction

  // the registers hold their reset values from the edge after the first one with the reset low
  always @(posedge clk) begin
    if (started && model != null) begin
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        if (model.trace) begin
          $display("trace %0d: quadrant %0d crossing %0d, deciding %0d, oldest %0d", model.current_edge, q, probe_crossing[q],
                   probe_deciding[q], probe_oldest[q]);
        end
        if (probe_armed[q]) begin
          if (probe_age(q) > greatest_age[q]) begin
            greatest_age[q] = probe_age(q);
          end
          if (probe_age(q) > AGE_BOUND) begin
            model.error($sformatf("quadrant %0d: crossing %0d is %0d crossings after the crossing under decision %0d, more than %0d",
                                  q, probe_crossing[q], probe_age(q), probe_deciding[q], AGE_BOUND));
          end
          if (probe_crossing_lead(q) > CROSSING_LEAD) begin
            model.error($sformatf("quadrant %0d: crossing %0d is %0d crossings after the oldest crossing %0d, more than %0d",
                                  q, probe_crossing[q], probe_crossing_lead(q), probe_oldest[q], CROSSING_LEAD));
          end
          if (probe_oldest_lead(q) > OLDEST_LEAD) begin
            model.error($sformatf("quadrant %0d: oldest crossing %0d is %0d crossings after the crossing under decision %0d, more than %0d",
                                  q, probe_oldest[q], probe_oldest_lead(q), probe_deciding[q], OLDEST_LEAD));
          end
        end
        if (probe_reset_n[q] === 1'b0 && main_applied) begin
          probe_armed[q] = 1;
        end
      end
      watch_markers();
    end
  end

  // names whose end marker each quadrant still owes, oldest first, and by slot the markers sent
  name_t  markers_due[NUM_QUADRANTS][$];
  int     markers_sent[longint];
  longint last_marker_edge[longint];
  longint ready_low_at_marker[longint];
  int     names_tracked;
  longint events_tracked;
  longint ready_low_edges;

  // the same names at the top's match ports, and the names whose four markers the top has taken
  typedef struct {
    name_t name;
    longint taken_edge;
    longint stalled;
  } last_marker_t;

  name_t        port_markers_due[NUM_QUADRANTS][$];
  name_t        port_names[$];
  int           port_markers_seen[longint];
  last_marker_t port_complete[$];
  longint       stalled_edges;
  int           trailer_bound;

  initial begin
    names_tracked = 0;
    events_tracked = 0;
    ready_low_edges = 0;
    stalled_edges = 0;
    trailer_bound = TRAILER_BOUND;
    void'($value$plusargs("trailer_bound=%d", trailer_bound));
  end

  // Every end marker leaves its matcher in name order and before its crossing is AGE_BOUND
  // crossings old. The time from a name's last marker to its trailer at out_* is taken over the
  // events with out_ready high at every edge in between. From the edge at which the top samples
  // a name's last marker, its trailer must follow within trailer_bound edges, not counting the
  // edges after the marker at which out_valid waited for out_ready.
  function automatic void watch_markers();
    longint now = model.current_edge;
    if (!model.accepts(now)) begin
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        markers_due[q].delete();
      end
      markers_sent.delete();
      last_marker_edge.delete();
      ready_low_at_marker.delete();
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        port_markers_due[q].delete();
      end
      port_names.delete();
      port_markers_seen.delete();
      port_complete.delete();
      names_tracked = model.names_accepted;
      events_tracked = model.events_checked;
      return;
    end
    if (!out_ready) begin
      ready_low_edges++;
    end

    // names accepted since the last edge
    while (names_tracked < model.names_accepted) begin
      int index = model.outstanding.size() - (model.names_accepted - names_tracked);
      if (index >= 0) begin
        for (int q = 0; q < NUM_QUADRANTS; q++) begin
          markers_due[q].push_back(model.outstanding[index]);
          port_markers_due[q].push_back(model.outstanding[index]);
        end
        port_names.push_back(model.outstanding[index]);
      end
      names_tracked++;
    end

    // markers
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (probe_marker_valid[q] === 1'b1) begin
        if (markers_due[q].size() == 0) begin
          model.error($sformatf("quadrant %0d: end marker of crossing %0d with no name outstanding", q,
                                probe_marker_crossing[q][BCID_BITS-1:0]));
        end else begin
          name_t name = markers_due[q].pop_front();
          longint slot = name.slot;
          longint age = model.slot_of(now) - slot;
          if (int'(probe_marker_crossing[q][BCID_BITS-1:0]) != name.crossing) begin
            model.error($sformatf("quadrant %0d: end marker of crossing %0d, the next name is crossing %0d", q,
                                  probe_marker_crossing[q][BCID_BITS-1:0], name.crossing));
          end
          if (age > greatest_marker_age) begin
            greatest_marker_age = age;
          end
          if (age > AGE_BOUND) begin
            model.error($sformatf("quadrant %0d: end marker of crossing %0d (slot %0d) leaves %0d crossings after it, more than %0d",
                                  q, name.crossing, slot, age, AGE_BOUND));
          end
          markers_sent[slot] = markers_sent.exists(slot) ? markers_sent[slot] + 1 : 1;
          last_marker_edge[slot] = now;
          ready_low_at_marker[slot] = ready_low_edges;
        end
      end
    end

    // the trailer of the event just closed
    if (events_tracked < model.events_checked) begin
      longint slot = model.current.slot;
      events_tracked = model.events_checked;
      if (!markers_sent.exists(slot) || markers_sent[slot] != NUM_QUADRANTS) begin
        model.error($sformatf("trailer of crossing %0d after %0d of %0d end markers", model.current.crossing,
                              markers_sent.exists(slot) ? markers_sent[slot] : 0, NUM_QUADRANTS));
      end else if (ready_low_edges == ready_low_at_marker[slot] && now - last_marker_edge[slot] > greatest_trailer_wait) begin
        greatest_trailer_wait = now - last_marker_edge[slot];
      end
      markers_sent.delete(slot);
      last_marker_edge.delete(slot);
      ready_low_at_marker.delete(slot);
    end

    // markers at the top
    if (out_valid === 1'b1 && out_ready === 1'b0) begin
      stalled_edges++;
    end
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (probe_port_marker[q] === 1'b1) begin
        if (port_markers_due[q].size() == 0) begin
          model.error($sformatf("quadrant %0d: end marker of crossing %0d at the top with no name outstanding", q,
                                probe_port_crossing[q]));
        end else begin
          name_t name = port_markers_due[q].pop_front();
          if (int'(probe_port_crossing[q]) != name.crossing) begin
            model.error($sformatf("quadrant %0d: end marker of crossing %0d at the top, the next name is crossing %0d", q,
                                  probe_port_crossing[q], name.crossing));
          end
          port_markers_seen[name.slot] = port_markers_seen.exists(name.slot) ? port_markers_seen[name.slot] + 1 : 1;
        end
      end
    end
    while (port_names.size() > 0 && port_markers_seen.exists(port_names[0].slot)
           && port_markers_seen[port_names[0].slot] == NUM_QUADRANTS) begin
      port_complete.push_back('{name: port_names[0], taken_edge: now, stalled: stalled_edges});
      port_markers_seen.delete(port_names[0].slot);
      void'(port_names.pop_front());
    end

    // trailer at out_*
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_data[WORD_BITS-1 -: 2] === 2'b11) begin
      if (port_complete.size() == 0) begin
        model.error("trailer transferred before the top took the fourth end marker of its name");
      end else begin
        last_marker_t completed = port_complete.pop_front();
        longint stalled = stalled_edges - completed.stalled;
        longint wait_edges = now - completed.taken_edge - stalled;
        if (wait_edges > greatest_port_wait) begin
          greatest_port_wait = wait_edges;
        end
        if (wait_edges > trailer_bound) begin
          model.error($sformatf("trailer of crossing %0d (slot %0d) %0d edges after the top took its last end marker, %0d of them stalled, %0d counted, more than %0d",
                                completed.name.crossing, completed.name.slot, now - completed.taken_edge, stalled, wait_edges,
                                trailer_bound));
        end
      end
    end
  endfunction
`endif

  // the state that a run is built to reach, where the probe can see it
  task automatic expect_oldest_at_rest(int quadrant, string when);
`ifdef AGE_PROBE
    if (probe_oldest_lead(quadrant) < OLDEST_REST || probe_age(quadrant) <= JUMP_ROOM) begin
      model.error($sformatf("bench: %s, quadrant %0d has its oldest crossing %0d crossings after the crossing under decision, which is %0d old",
                            when, quadrant, probe_oldest_lead(quadrant), probe_age(quadrant)));
    end
`endif
  endtask

  task automatic expect_behind_after(int quadrant, longint last, string when);
`ifdef AGE_PROBE
    int passed = int'(9'(probe_deciding[quadrant][BCID_BITS-1:0] - 9'(last)));
    if (passed < 1 || passed > 64 || probe_age(quadrant) <= model.latency + 2) begin
      model.error($sformatf("bench: %s, quadrant %0d decides crossing %0d at age %0d, %0d after the last with hits",
                            when, quadrant, probe_deciding[quadrant], probe_age(quadrant), passed));
    end
`endif
  endtask

  function automatic void age_checked();
    model.age_check = 1;
    model.age_bound = AGE_BOUND;
  endfunction

  // Names in crossing order, each at NAME_AGE or at once if that has passed, none refused. Names
  // of crossings from recovered on are also held to the decision timing.
  task automatic name_slots(longint slots[$], longint recovered);
    int refused = model.names_refused_total;
    slots.sort();
    foreach (slots[i]) begin
      if (i > 0 && slots[i] == slots[i - 1]) begin
        continue;
      end
      not_before_slot(slots[i] + NAME_AGE);
      model.timing_check = slots[i] >= recovered;
      name_now(0, int'(slots[i] % BANK_WORDS), -1);
    end
    model.timing_check = 0;
    if (model.names_refused_total != refused) begin
      model.error($sformatf("bench: %0d of %0d names refused", model.names_refused_total - refused, slots.size()));
    end
  endtask

  // Sixteen hits in each of eight crossings, then one hit every fourth crossing up to the last.
  // The matcher reaches the burst at its decision age and takes 64 crossings to read it, so the
  // FIFOs run empty after the last hit while it is still in the burst, more than 509 crossings
  // behind. Each quadrant holds about 270 words, so all four can do this at once on their home
  // banks.
  task automatic overload(logic [NUM_QUADRANTS-1:0] quadrants, output longint first, output longint last);
    longint edge0 = model.edge_of_slot(model.current_slot() + 4);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      if (quadrants[q]) begin
        for (int i = 0; i < 2 * OVERLOAD_BURST; i++) begin
          for (int g = 0; g < NUM_GROUPS; g++) begin
            hit_requests[edge0 + i].push_back('{group: NUM_GROUPS * q + g, data: DATA_BITS'(random.next())});
          end
        end
        for (int c = OVERLOAD_BURST; c <= OVERLOAD_TAIL; c += 4) begin
          hit_requests[edge0 + 2 * c + random.below(2)].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS),
                                                                  data: DATA_BITS'(random.next())});
        end
      end
    end
    first = model.slot_of(edge0);
    last = first + OVERLOAD_TAIL;
  endtask

  function automatic void hit_at_slot(int quadrant, longint slot);
    hit_requests[model.edge_of_slot(slot) + random.below(2)].push_back('{group: NUM_GROUPS * quadrant + random.below(NUM_GROUPS),
                                                                        data: DATA_BITS'(random.next())});
  endfunction

  // After the overload of one quadrant its FIFOs run empty behind schedule, and it stays quiet
  // while the others keep 1, 1 and 2 hits per crossing with a name every eighth crossing. Every
  // event must come by the age bound, and on time from shortly after the quiet quadrant's last hit.
  task automatic test_quiet_quadrant();
    longint last;
    start_up();
    age_checked();
    traffic_on = 1;
    rate = '{0, 1, 1, 2};
    name_mode = 2;
    name_period = 8;
    name_jitter = 0;
    model.timing_check = 1;
    crossings(20);
    lag_traffic(HELD_DENSE, 4'b0001, last);
    until_slot(last - HELD_STEADY - HELD_DENSE + model.latency - 2);
    model.timing_check = 0;
    until_slot(last + RECOVERED + model.latency);
    model.timing_check = 1;
    until_slot(last + RECOVERED + model.latency + 300);
    name_mode = 0;
    drain(4000);
    traffic_on = 0;
    crossings(LATENCY_DEFAULT + 20);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_dropped(q, 0, 0);
    end
    expect_quiet_registers("after the quiet quadrant");
    end_run();
  endtask

  // Quadrants 0 and 3, then 1 and 2, fall more than 509 crossings behind and run empty, and a
  // single hit follows 511 and 512 crossings after the last in the first round, 513 and 1,023 in
  // the second and 1,024 in quadrant 0 in the third. In the fourth no hit comes for 1,100
  // crossings. Every eighth crossing after the last hit is named, and each hit's own crossing.
  task automatic test_long_gaps();
    longint last;
    longint slots[$];
    start_up();
    age_checked();
    for (int round = 0; round < 4; round++) begin
      logic [NUM_QUADRANTS-1:0] quadrants = round % 2 == 0 ? 4'b1001 : 4'b0110;
      lag_traffic(HELD_DENSE, quadrants, last);
      slots.delete();
      slots.push_back(last - HELD_STEADY - HELD_DENSE + 1);
      slots.push_back(last);
      for (longint slot = last + NAME_STEP; slot <= last + QUIET_CROSSINGS; slot += NAME_STEP) begin
        slots.push_back(slot);
      end
      case (round)
        0: begin
          hit_at_slot(0, last + 511);
          hit_at_slot(3, last + 512);
          slots.push_back(last + 511);
          slots.push_back(last + 512);
        end
        1: begin
          hit_at_slot(1, last + 513);
          hit_at_slot(2, last + 1023);
          slots.push_back(last + 513);
          slots.push_back(last + 1023);
        end
        2: begin
          hit_at_slot(0, last + 1024);
          slots.push_back(last + 1024);
        end
        default: begin
        end
      endcase
      name_slots(slots, last + RECOVERED);
      drain(4000);
      crossings(LATENCY_DEFAULT + 20);
      expect_quiet_registers($sformatf("after round %0d of long gaps", round + 1));
    end
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_dropped(q, 0, 0);
    end
    end_run();
  endtask

  // Sixteen hits, every group in both cycles, in each of four crossings out of every 33, in one
  // quadrant, with a name every tenth crossing at the latency. The FIFOs drop hits during the
  // bursts, so that quadrant's overflow flags are allowed.
  task automatic age_traffic(int quadrant, int length, int names);
    model.allow_overflow[quadrant] = 1;
    pattern[quadrant].delete();
    for (int c = 0; c < AGE_PERIOD; c++) begin
      pattern[quadrant].push_back(c < AGE_BURSTS ? 16 : 0);
    end
    rate = '{0, 0, 0, 0};
    traffic_on = 1;
    name_mode = names;
    name_period = AGE_NAME_STEP;
    name_jitter = 0;
    crossings(length);
    traffic_on = 0;
    name_mode = 0;
    pattern[quadrant].delete();
    rate[quadrant] = 0;
  endtask

  // The searched pattern of the plan's age search, one line per crossing with its number of hits.
  // The hits go to the groups in turn, continuing from the crossing before, the first eight at the
  // crossing's first edge.
  task automatic searched_traffic(int quadrant, string file);
    int handle;
    int count;
    int group = 0;
    int length = 0;
    longint edge0 = model.edge_of_slot(model.current_slot() + 4);
    handle = $fopen(file, "r");
    if (handle == 0) begin
      model.error($sformatf("bench: cannot read the pattern %s", file));
      return;
    end
    while ($fscanf(handle, "%d", count) == 1) begin
      for (int i = 0; i < count; i++) begin
        hit_requests[edge0 + 2 * length + (i < NUM_GROUPS ? 0 : 1)].push_back('{group: NUM_GROUPS * quadrant + group,
                                                                                 data: DATA_BITS'(random.next())});
        group = (group + 1) % NUM_GROUPS;
      end
      length++;
    end
    $fclose(handle);
    $display("pattern %s: %0d crossings from crossing %0d", file, length, model.slot_of(edge0));
    model.allow_overflow[quadrant] = 1;
    name_mode = 2;
    name_period = AGE_NAME_STEP;
    name_jitter = 0;
    until_slot(model.slot_of(edge0) + length);
    name_mode = 0;
  endtask

  // The pattern of the plan's age search in quadrant 0. The arbiter jumps over the empty crossings
  // that the matcher must still close one a cycle, so the matcher falls behind until the writer
  // holds, and C - D peaks about 1,630 crossings after the first burst. +latency and +pattern (a
  // file of the searched pattern) measure the same at other latencies and inputs.
  task automatic test_greatest_age();
    int latency;
    string file;
    bit measured = 0;
    start_up();
    if ($value$plusargs("latency=%d", latency)) begin
      set_latency(latency);
      measured = 1;
    end
    age_checked();
    if ($value$plusargs("pattern=%s", file)) begin
      searched_traffic(0, file);
      measured = 1;
    end else begin
      age_traffic(0, AGE_CROSSINGS, 2);
    end
    drain(4000);
    crossings(LATENCY_DEFAULT + 20);
    model.allow_overflow[0] = 0;

    // the reach is asserted for the plan's pattern at the default latency alone
    if (!measured && model.greatest_event_age < AGE_REACHED) begin
      model.error($sformatf("bench: greatest age of a crossing at its trailer %0d, expected at least %0d", model.greatest_event_age,
                            AGE_REACHED));
    end
`ifdef AGE_PROBE
    if (!measured && greatest_age_seen() < AGE_REACHED) begin
      model.error($sformatf("bench: greatest matcher age %0d, expected at least %0d", greatest_age_seen(), AGE_REACHED));
    end
`endif
    expect_quiet_registers("after the bursts");
    end_run();
  endtask

  // The same bursts at a short latency (+latency, default 16) in one quadrant (+quadrant, default
  // 0) for 1,800 crossings, with a hit at each edge on every other group with a chance of 1% and
  // a name every tenth crossing at the latency wherever the queue takes it. The greatest age does
  // not fall with the latency, so the matcher's lag behind its decision age passes 511 below a
  // latency of 317. Every end marker must still leave by the age bound, and every hit go out under
  // its own crossing.
  task automatic test_short_latency();
    int latency = SHORT_LATENCY;
    int quadrant = 0;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("quadrant=%d", quadrant));
    start_up();
    set_latency(latency);
    age_checked();
    background_groups = '1;
    background_groups[NUM_GROUPS*quadrant +: NUM_GROUPS] = '0;
    background_per_mille = BACKGROUND_PER_MILLE;
    $display("short latency: latency %0d, bursts in quadrant %0d", latency, quadrant);
    age_traffic(quadrant, SHORT_CROSSINGS, 6);
    background_groups = '0;
    drain(4000);
    crossings(latency + 20);
    model.allow_overflow[quadrant] = 0;
    expect_quiet_registers("after the bursts at a short latency");

    // the run must take the lag past what a 9-bit sign can hold
    if (model.greatest_event_age - latency - 2 <= LAG_LIMIT) begin
      model.error($sformatf("bench: greatest age of a crossing at its trailer %0d, a lag of %0d, not past %0d",
                            model.greatest_event_age, model.greatest_event_age - latency - 2, LAG_LIMIT));
    end
`ifdef AGE_PROBE
    if (greatest_age[quadrant] - latency - 2 <= LAG_LIMIT) begin
      model.error($sformatf("bench: greatest matcher age %0d, a lag of %0d, not past %0d", greatest_age[quadrant],
                            greatest_age[quadrant] - latency - 2, LAG_LIMIT));
    end
`endif
    end_run();
  endtask

  // Both resets at their minimum lengths from the random start state that +verilator+rand+reset+2
  // gives, in the order of +order: main (a ring reset, then a main reset alone once the ring reset
  // has ended), together, main_first or ring_first (the second falling while the first is low).
  // Then the latency of every node is read over the ring and must be the default. The ring reset
  // comes first in the main order because a ring that has never been reset carries random bytes,
  // which can be taken as frames.
  task automatic test_power_up();
    string order = "main_first";
    realtime main_fall_ns = POWER_UP_FALL_NS;
    realtime ring_fall_ns = POWER_UP_FALL_NS;
    void'($value$plusargs("order=%s", order));
    if (order == "main_first") begin
      ring_fall_ns += random.range(1000, 4 * int'(clk_period * 1000.0) - 1000) / 1000.0;
    end else if (order == "ring_first") begin
      main_fall_ns += random.range(1000, 4 * int'(ring_period * 1000.0) - 1000) / 1000.0;
    end else if (order != "main" && order != "together") begin
      model.error($sformatf("bench: unknown order %s", order));
      finish_run();
    end

    if (order == "main") begin
      power_up_ring_reset(ring_fall_ns);
      ring_cycles(random.range(3, 20));
      main_fall_ns = $realtime + random.range(0, int'(ring_period * 1000.0)) / 1000.0;
      power_up_main_reset(main_fall_ns);
    end else begin
      fork
        power_up_main_reset(main_fall_ns);
        power_up_ring_reset(ring_fall_ns);
      join
    end
    $display("power-up: order %s, rst_n falls at %0.3f ns and ring_rst_n at %0.3f ns", order, main_fall_ns, ring_fall_ns);
    $asserton;

    // reads that could still return a value from before the main reset are past
    wait_ring_sees_main();
    cycles(int'(TRANSFER_TIME_NS / clk_period));
    expect_latency_everywhere(LATENCY_DEFAULT, "latency after power-up");
    end_run();
  endtask

  task automatic power_up_main_reset(realtime fall_ns);
    #(fall_ns - $realtime);
    main_reset_assert();
    main_release_ns = $realtime + 4 * clk_period;
    main_release_pending = 1;
    wait_main_release();
  endtask

  task automatic power_up_ring_reset(realtime fall_ns);
    #(fall_ns - $realtime);
    ring_reset_assert();
    ring_release_ns = $realtime + 4 * ring_period;
    ring_release_pending = 1;
    wait_ring_release();
    ring_bytes.delete();
    ring_gap(2);
  endtask

  // Each quadrant runs its own random sequence of overloads at three or four hits per crossing,
  // steady stretches and pauses. Rings fill and hits are dropped anywhere, so overflow flags are
  // allowed throughout, and every event is compared with the model.
  task automatic test_random_overloads();
    int left[NUM_QUADRANTS] = '{0, 0, 0, 0};
    int after_dense[NUM_QUADRANTS] = '{0, 0, 0, 0};
    start_up();
    age_checked();
    model.allow_overflow = 4'hf;
    traffic_on = 1;
    rate = '{0, 0, 0, 0};
    name_mode = 3;
    name_per_100k = 1200;
    for (int c = 0; c < RANDOM_CROSSINGS; c++) begin
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        if (left[q] == 0) begin
          if (after_dense[q] == 1) begin
            rate[q] = random.chance(600) ? 2 : 1;
            left[q] = random.range(50, 600);
            after_dense[q] = 0;
          end else begin
            case (random.below(3))
              0: begin
                rate[q] = random.range(3, 4);
                left[q] = random.range(4, 40);
                after_dense[q] = 1;
              end
              1: begin
                rate[q] = random.range(0, 2);
                left[q] = random.range(20, 400);
              end
              default: begin
                rate[q] = 0;
                left[q] = random.range(10, 1200);
              end
            endcase
          end
        end
        left[q]--;
      end
      crossings(1);
    end
    traffic_on = 0;
    name_mode = 0;
    drain(8000);
    crossings(LATENCY_DEFAULT + 20);
    model.allow_overflow = 4'h0;
    expect_counter(REG_NAMES_REFUSED, "names_refused at the end");
    expect_counter(REG_EVENTS_SENT, "events_sent at the end");
    expect_quiet_registers("after random overloads");
    end_run();
  endtask

  // A main reset and a ring reset while the oldest crossing of every quadrant rests 509 or 510
  // crossings after the crossing under decision, with the matcher in the burst of an overload, each
  // followed by a hit in the first cycle that takes one. Then a trig_bcid_reset acted on after a
  // main reset, with a hit in the first cycle of crossing 0.
  task automatic test_oldest_resets();
    longint first;
    longint last;
    longint hit_edge;
    start_up();
    age_checked();

    // main reset
    overload(4'hf, first, last);
    until_slot(last + REST_OFFSET);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_oldest_at_rest(q, "at the main reset");
    end
    main_reset(4, random.range(0, int'(clk_period * 1000.0) - 1) / 1000.0);
    access_after_main_reset();
    traffic_on = 1;
    rate = '{1, 1, 1, 2};
    name_mode = 2;
    name_period = 4;
    name_jitter = 0;
    model.timing_check = 1;
    crossings(LATENCY_DEFAULT + 40);
    stop_stimulus();
    drain(4000);
    model.timing_check = 0;
    crossings(LATENCY_DEFAULT + 20);

    // ring reset, then a hit at the next clk edge and a read at R1 + 3
    overload(4'hf, first, last);
    until_slot(first + NAME_AGE);
    name_now(0, int'(first % BANK_WORDS), -1);
    until_slot(last + 1);
    name_now(0, int'(last % BANK_WORDS), -1);
    until_slot(last + REST_OFFSET);
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      expect_oldest_at_rest(q, "at the ring reset");
    end
    ring_reset(4, random.range(0, 99000) / 1000.0);
    hit_edge = model.current_edge + 1;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      hit_requests[hit_edge].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
    end
    expect_register(2, REG_BANKS_HELD, 8'h02, "quadrant 1 banks_held right after a ring reset");
    name_now(0, model.crossing_of(hit_edge), -1);
    drain(4000);
    crossings(LATENCY_DEFAULT + 20);
    expect_quiet_registers("after the ring reset");

    // trig_bcid_reset acted on after a main reset, and a hit of crossing 0 in its first cycle
    main_reset(4, 0.0);
    wait_main_release();
    bcid_reset_at_edge[model.first_edge] = 1;
    hit_edge = model.first_edge + 2;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      hit_requests[hit_edge].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
    end
    while (model.current_edge < hit_edge) begin
      step_clk();
    end
    if (model.crossing_of(hit_edge) != 0 || model.phase_of(hit_edge) != 0 || model.bcid_resets_ignored != 0) begin
      model.error("bench: the trig_bcid_reset at E1+3 was not acted on in the reference");
    end
    crossings(2);
    name_now(0, 0, -1);
    drain(4000);
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after a pulse acted on");
    end_run();
  endtask

  // Quadrant 0's matcher reads its last word while still behind schedule, with every quadrant
  // empty. A trig_bcid_reset then comes in phase 1 and is ignored, because the block is no longer
  // idle after a main reset, and a hit in every quadrant at the next edge, the first of the
  // following crossing, must be sent under that crossing.
  task automatic test_bcid_behind();
    longint last;
    longint pulse;
    start_up();
    age_checked();
    lag_hits(HELD_DENSE, last);
    until_slot(last + BEHIND_OFFSET);
    while (model.phase_of(model.current_edge + 2) != 1) begin
      step_clk();
    end
    pulse = model.current_edge + 2;
    bcid_reset_at_edge[pulse] = 1;
    for (int q = 0; q < NUM_QUADRANTS; q++) begin
      hit_requests[pulse + 1].push_back('{group: NUM_GROUPS * q + random.below(NUM_GROUPS), data: DATA_BITS'(random.next())});
    end
    step_clk();
    expect_behind_after(0, last, "at the trig_bcid_reset");
    step_clk();
    step_clk();
    if (model.bcid_resets_ignored != 1 || model.crossing_of(pulse + 1) != int'((model.slot_of(pulse) + 1) % BANK_WORDS)) begin
      model.error($sformatf("bench: the reference counts %0d ignored pulses, expected 1", model.bcid_resets_ignored));
    end
    crossings(4);
    name_now(0, model.crossing_of(pulse + 1), -1);
    drain(4000);
    expect_counter(REG_RESETS_IGNORED, "bcid_resets_ignored after a pulse behind schedule");
    crossings(LATENCY_DEFAULT + 20);
    expect_quiet_registers("after the pulse behind schedule");
    end_run();
  endtask

  // random mixes

  task automatic test_random();
    int latency;
    int segments;
    start_up();
    latency = random.range(16, 120);
    set_latency(latency);
    traffic_on = 1;
    model.timing_check = 0;
    segments = 24;
    for (int segment = 0; segment < segments; segment++) begin
      int load = 0;
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        rate[q] = random.chance(150) ? 3 : random.range(0, 2);
        load += rate[q];
        if (rate[q] > 2) begin
          model.allow_overflow[q] = 1;
        end
      end
      ready_mode = random.below(4);
      ready_per_mille = random.range(300, 950);
      if (ready_mode != 0 || load > 5) begin
        model.allow_truncation = 1;
      end
      name_mode = 3;
      name_per_100k = random.range(500, 4000);
      if (random.chance(200)) begin
        int quadrant = random.below(NUM_QUADRANTS);
        model.allow_overflow[quadrant] = 1;
        burst_groups[NUM_GROUPS*quadrant +: NUM_GROUPS] = 8'(random.next());
      end
      cycles(random.range(200, 700));
      burst_groups = '0;
      if (random.chance(300)) begin
        expect_counter(REG_NAMES_REFUSED, "names_refused");
        expect_counter(REG_EVENTS_SENT, "events_sent");
      end
      if (random.chance(80)) begin
        traffic_on = 0;
        name_mode = 0;
        main_reset(4, random.range(0, 12000) / 1000.0);
        model.allow_overflow = 4'h0;
        model.allow_truncation = 0;
        set_latency(latency);
        traffic_on = 1;
      end else if (random.chance(80)) begin
        ring_reset(4, random.range(0, 99000) / 1000.0);
      end
    end
    ready_mode = 0;
    name_mode = 0;
    drain(20000);
    expect_counter(REG_NAMES_REFUSED, "names_refused at the end");
    expect_counter(REG_EVENTS_SENT, "events_sent at the end");
    end_run();
  endtask

  // run selection and watchdog
  initial begin
    wait (started);
    case (test)
      "workload": watchdog_us = 900.0;
      "reset_sweep": watchdog_us = 1200.0;
      "number_wrap": watchdog_us = 900.0;
      default: watchdog_us = 600.0;
    endcase
    $display("run: test %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test, seed, clk_period, ring_period, ring_phase);
    fork
      begin
        #(watchdog_us * 1000.0);
        model.error($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    case (test)
      "workload": test_workload();
      "lending": test_lending();
      "names": test_names();
      "matcher": test_matcher();
      "overflow": test_overflow();
      "ring": test_ring();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "bcid": test_bcid();
      "random": test_random();
      "flags": test_flags();
      "number_wrap": test_number_wrap();
      "number_main_reset": test_number_main_reset();
      "number_other_resets": test_number_other_resets();
      "number_refused": test_number_refused();
      "ring_full": test_ring_full();
      "trigger_depth": test_trigger_depth();
      "run_replace": test_run_replace();
      "home_bank_lent": test_home_bank_lent();
      "late_markers": test_late_markers();
      "held_back": test_held_back();
      "held_wait": test_held_wait();
      "quiet_quadrant": test_quiet_quadrant();
      "long_gaps": test_long_gaps();
      "greatest_age": test_greatest_age();
      "random_overloads": test_random_overloads();
      "oldest_resets": test_oldest_resets();
      "bcid_behind": test_bcid_behind();
      "short_latency": test_short_latency();
      "power_up": test_power_up();
      default: begin
        model.error($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

endmodule
