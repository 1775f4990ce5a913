`timescale 1ns/1ps

module ring_node_reset_tb;

  import hb_pkg::*;

  localparam realtime CLK_PERIOD = 12.5;
  localparam logic [3:0] LATENCY_LOW = 4'd0;
  localparam logic [3:0] LATENCY_HIGH = 4'd1;
  localparam logic [BCID_BITS-1:0] RESET_LATENCY = BCID_BITS'(LATENCY_DEFAULT);
  localparam logic [BCID_BITS-1:0] LATENCY_BEFORE = 9'h1a5;
  localparam logic [BCID_BITS-1:0] LATENCY_WRITTEN = 9'h100;
  localparam logic [7:0] STAGED_BEFORE = 8'h20;
  localparam logic [BCID_BITS-1:0] LATENCY_HIGH_ALONE = {LATENCY_WRITTEN[8], STAGED_BEFORE};
  localparam int PREPARE_RESET_CYCLES = 20;

  // A write must take effect within 3 us of its data byte passing the node (interface
  // specification, section Register ring), so every outcome is read after that time.
  localparam realtime SETTLE = 3000.0;

  // limits of the time around a main reset, in ring_clk cycles
  localparam real OLD_READ_CYCLES = 4.0;
  localparam real ZERO_READ_CYCLES = 9.0;
  localparam real FRAME_LOST_CYCLES = 5.0;

  // sweep
  localparam int LEAD_EDGES = 13;
  localparam int EARLIEST_SHIFT = -8;
  localparam int LATE_SHIFTS = 10;
  localparam int FRACTIONS = 13;
  localparam int HANDSHAKE_EDGES = 6;
  localparam int READ_TAIL_EDGES = 20;
  localparam int SETTINGS = 10;
  localparam int LENGTHS = 2;
  localparam int MESSAGE_LIMIT = 10;

  // A ring_clk of 100 ns is exactly eight clk cycles, so its phase to clk stays where it is set.
  // The other periods drift through every phase.
  realtime setting_period[SETTINGS] = '{100.0, 100.0, 100.0, 100.0, 100.0, 103.7, 111.1, 118.9, 125.3, 130.0};
  realtime setting_offset[SETTINGS] = '{0.4, 3.1, 6.3, 9.4, 12.1, 2.0, 5.0, 8.0, 11.0, 0.4};
  int reset_lengths[LENGTHS] = '{4, 20};

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime ring_period = 100.0;
  bit ring_running = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // ring_clk is stopped and started again for each setting, so that its first edge lands at a
  // chosen time after a clk edge
  initial begin
    forever begin
      wait (ring_running);
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // resets as the top builds them
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic main_reset_n;
  logic ring_reset_n;
  logic node_rst_n;
  logic node_ring_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (main_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    node_rst_n <= main_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    node_ring_rst_n <= ring_reset_n;
  end

  // node
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic [BCID_BITS-1:0]   latency;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (node_rst_n),
    .latency        (latency),
    .status         ('0)
  );

  // frames leaving the node
  typedef struct {
    logic       write;
    logic [3:0] register;
    logic [7:0] data;
    realtime    passed;
  } frame_t;

  frame_t  passed_frames[$];
  realtime last_ring_edge;
  logic    out_header_pending = 1'b0;
  logic [7:0] out_header;

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
  end

  // A frame passes the node at the ring_clk edge at which its data byte enters the node's output
  // register, one edge after the node sampled it on ring_in_data. That is also the edge at which a
  // write is executed and a read takes its value.
  always @(negedge ring_clk) begin
    if (ring_out_valid && out_header_pending) begin
      passed_frames.push_back('{out_header[7], out_header[3:0], ring_out_data, last_ring_edge});
      out_header_pending = 1'b0;
    end else begin
      out_header_pending = ring_out_valid;
      out_header = ring_out_data;
    end
  end

  // latency changes on the main clock side
  bit watching = 1'b0;
  bit reset_seen;
  bit landed_before;
  bit landed_after;
  logic [BCID_BITS-1:0] latency_seen;

  always @(negedge clk) begin
    if (watching) begin
      if (!node_rst_n) begin
        reset_seen = 1'b1;
      end
      if (latency != latency_seen && (latency == LATENCY_WRITTEN || latency == LATENCY_HIGH_ALONE)) begin
        if (reset_seen && node_rst_n) begin
          landed_after = 1'b1;
        end else begin
          landed_before = 1'b1;
        end
      end
    end
    latency_seen = latency;
  end

  // errors
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // figures, in ns from the fall or the end of the main reset
  string   figure_names[$];
  string   figure_meaning[string];
  bit      figure_least[string];
  realtime setting_ns[string];
  realtime group_ns[string];
  real     group_cycles[string];
  int      reset_cycles;
  realtime reset_low;

  function automatic void define(string name, bit least, string meaning);
    figure_names.push_back(name);
    figure_least[name] = least;
    figure_meaning[name] = meaning;
  endfunction

  function automatic bit beyond(string name, real value, real known);
    return figure_least[name] ? value < known : value > known;
  endfunction

  function automatic void note(string name, realtime span);
    string key = $sformatf("%s %0d", name, reset_cycles);
    real cycles = span / ring_period;

    if (!setting_ns.exists(name) || beyond(name, span, setting_ns[name])) begin
      setting_ns[name] = span;
    end
    if (!group_ns.exists(key) || beyond(name, span, group_ns[key])) begin
      group_ns[key] = span;
    end
    if (!group_cycles.exists(key) || beyond(name, cycles, group_cycles[key])) begin
      group_cycles[key] = cycles;
    end
  endfunction

  initial begin
    define("read_old_after_fall", 0, "latest read returning the value before the reset, from the fall");
    define("read_old_after_end", 0, "the same read, from the end of the reset");
    define("read_zero_after_fall", 1, "earliest read returning 0, from the fall");
    define("read_zero_after_end", 0, "latest read returning 0, from the end");
    define("read_new_after_end", 1, "earliest read returning the value after the reset, from the end");
    define("write_undone_after_fall", 0, "latest write that took effect before the reset, from the fall");
    define("write_discarded_after_fall", 1, "earliest write that never took effect, from the fall");
    define("write_discarded_after_end", 0, "latest write that never took effect, from the end");
    define("write_landed_after_fall", 1, "earliest write that took effect after the reset, from the fall");
    define("write_lost_after_end", 0, "latest write not in force after the reset, whole or in part, from the end");
    define("low_discarded_after_fall", 1, "earliest latency_low frame discarded, from the fall");
    define("low_discarded_after_end", 0, "latest latency_low frame discarded, from the end");
    define("high_alone_after_fall", 1, "earliest write whose latency_high frame landed without its latency_low frame, from the fall");
    define("high_alone_after_end", 0, "latest such write, from the end");
    define("low_alone_after_fall", 1, "earliest write whose latency_low frame was staged and latency_high frame discarded, from the fall");
    define("low_alone_after_end", 0, "latest such write, from the end");
  end

  // counts
  int read_points;
  int write_points;
  int read_order_reversals;
  int high_alone;
  int low_alone;
  int early_points;
  int late_points;
  int early_landed;
  int late_lost;
  int late_discarded;

  // ring input, driven at ring_clk edges like the output register of the node before it
  logic [RING_BITS:0] plan[$];

  // bytes change at the falling edge, so the node takes them at the next rising edge
  task automatic drive(logic valid, logic [RING_BITS-1:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic send_frame(logic write, logic [3:0] register, logic [7:0] data);
    @(posedge ring_clk);
    drive(1'b1, {write, 3'd0, register});
    drive(1'b1, data);
    drive(1'b0, '0);
  endtask

  function automatic void plan_frame(int edge_index, logic write, logic [3:0] register, logic [7:0] data);
    while (plan.size() < edge_index + 2) begin
      plan.push_back('0);
    end
    plan[edge_index] = {1'b1, write, 3'd0, register};
    plan[edge_index + 1] = {1'b1, data};
  endfunction

  realtime fall_time;
  realtime rise_time;

  task automatic run_plan(realtime fall_offset);
    passed_frames.delete();
    @(posedge ring_clk);
    fork
      begin
        #(fall_offset);
        rst_n = 1'b0;
        fall_time = $realtime;
        #(reset_low);
        rst_n = 1'b1;
        rise_time = $realtime;
      end
      begin
        for (int index = 1; index < plan.size(); index++) begin
          @(posedge ring_clk);
          drive(plan[index][RING_BITS], plan[index][RING_BITS-1:0]);
        end
        drive(1'b0, '0);
      end
    join
    repeat (3) @(posedge ring_clk);
  endtask

  function automatic int settle_edges();
    return int'($ceil(SETTLE / ring_period)) + 1;
  endfunction

  // Every point starts from a long main reset and a counted number of ring_clk edges, so the
  // handshake phase at the point's start moves by one edge with each step of phase.
  task automatic prepare(logic [BCID_BITS-1:0] value, logic [7:0] staged, int phase);
    @(posedge ring_clk);
    rst_n = 1'b0;
    #(PREPARE_RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    if (value != RESET_LATENCY) begin
      send_frame(1'b1, LATENCY_LOW, value[7:0]);
      send_frame(1'b1, LATENCY_HIGH, {7'd0, value[8]});
    end
    send_frame(1'b1, LATENCY_LOW, staged);
    repeat (settle_edges()) @(posedge ring_clk);
    if (latency != value) begin
      error($sformatf("latency is %0d before the point, %0d expected", latency, value));
    end
    repeat (phase) @(posedge ring_clk);
  endtask

  // rst_n falls a fraction of a ring_clk period after edge LEAD_EDGES of the plan
  function automatic realtime fall_offset(int fraction);
    return (LEAD_EDGES + (fraction + 0.5) / FRACTIONS) * ring_period;
  endfunction

  // reads of latency_low in every second cycle around the reset
  task automatic read_point(int parity, int fraction, int phase);
    int last_edge = LEAD_EDGES + int'($ceil(reset_low / ring_period)) + READ_TAIL_EDGES;
    int last_class = 0;

    prepare(LATENCY_BEFORE, LATENCY_BEFORE[7:0], phase);
    plan.delete();
    for (int index = 1 + parity; index <= last_edge; index += 2) begin
      plan_frame(index, 1'b0, LATENCY_LOW, 8'h00);
    end
    run_plan(fall_offset(fraction));
    read_points++;

    foreach (passed_frames[index]) begin
      realtime after_fall = passed_frames[index].passed - fall_time;
      realtime after_end = passed_frames[index].passed - rise_time;
      logic [7:0] value = passed_frames[index].data;
      int value_class;

      if (passed_frames[index].write || passed_frames[index].register != LATENCY_LOW) begin
        error("a frame other than a read of latency_low passed the node");
      end

      if (value == LATENCY_BEFORE[7:0]) begin
        value_class = 0;
        if (after_fall > OLD_READ_CYCLES * ring_period) begin
          error($sformatf("a read passing %0.1f ns after rst_n falls returns the value before the reset", after_fall));
        end
        note("read_old_after_fall", after_fall);
        note("read_old_after_end", after_end);
      end else if (value == 8'h00) begin
        value_class = 1;
        note("read_zero_after_fall", after_fall);
        note("read_zero_after_end", after_end);
        if (after_fall < 0.0) begin
          error($sformatf("a read passing %0.1f ns before rst_n falls returns 0", -after_fall));
        end
        if (after_end > ZERO_READ_CYCLES * ring_period) begin
          error($sformatf("a read passing %0.1f ns after the reset ends returns 0", after_end));
        end
      end else if (value == RESET_LATENCY[7:0]) begin
        value_class = 2;
        note("read_new_after_end", after_end);
        if (after_end < 0.0) begin
          error($sformatf("a read passing %0.1f ns before the reset ends returns the value after it", -after_end));
        end
      end else begin
        value_class = last_class;
        error($sformatf("a read passing %0.1f ns after rst_n falls returns 0x%02x", after_fall, value));
      end
      if (value_class < last_class) begin
        read_order_reversals++;
      end
      last_class = value_class;
    end
  endtask

  // one latency write, latency_low then latency_high, whose latency_high data byte passes the
  // node shift edges after the first ring_clk edge after the fall
  task automatic write_point(int shift, int fraction, int phase);
    logic [BCID_BITS-1:0] final_latency;
    logic                 low_staged;
    realtime              low_passed;
    realtime              high_passed;
    realtime              high_after_fall;
    realtime              high_after_end;
    realtime              settled_at;

    prepare(RESET_LATENCY, STAGED_BEFORE, phase);
    plan.delete();
    plan_frame(LEAD_EDGES - 4 + shift, 1'b1, LATENCY_LOW, LATENCY_WRITTEN[7:0]);
    plan_frame(LEAD_EDGES - 2 + shift, 1'b1, LATENCY_HIGH, {7'd0, LATENCY_WRITTEN[8]});
    reset_seen = 1'b0;
    landed_before = 1'b0;
    landed_after = 1'b0;
    watching = 1'b1;
    run_plan(fall_offset(fraction));
    write_points++;

    if (passed_frames.size() != 2 || passed_frames[0].register != LATENCY_LOW || passed_frames[1].register != LATENCY_HIGH
        || !passed_frames[0].write || !passed_frames[1].write) begin
      error($sformatf("%0d frames passed the node, the two writes expected", passed_frames.size()));
      watching = 1'b0;
      return;
    end
    low_passed = passed_frames[0].passed;
    high_passed = passed_frames[1].passed;
    high_after_fall = high_passed - fall_time;
    high_after_end = high_passed - rise_time;
    settled_at = (high_passed > rise_time ? high_passed : rise_time) + SETTLE + ring_period;
    #(settled_at - $realtime);
    watching = 1'b0;
    final_latency = latency;

    // outcome of each frame
    low_staged = 1'b1;
    if (final_latency == LATENCY_HIGH_ALONE) begin
      low_staged = 1'b0;
    end else if (final_latency == RESET_LATENCY && !landed_before) begin
      send_frame(1'b1, LATENCY_HIGH, {7'd0, LATENCY_WRITTEN[8]});
      repeat (settle_edges()) @(posedge ring_clk);
      if (latency == LATENCY_HIGH_ALONE) begin
        low_staged = 1'b0;
      end else if (latency != LATENCY_WRITTEN) begin
        error($sformatf("latency_high alone loads %0d", latency));
      end
    end else if (final_latency != RESET_LATENCY && final_latency != LATENCY_WRITTEN) begin
      error($sformatf("latency is %0d after the reset", final_latency));
    end
    if (landed_after != (final_latency != RESET_LATENCY)) begin
      error($sformatf("latency is %0d after the reset, but a landing after it was %0sseen", final_latency,
        landed_after ? "" : "not "));
    end

    if (landed_after) begin
      note("write_landed_after_fall", high_after_fall);
    end else if (landed_before) begin
      note("write_undone_after_fall", high_after_fall);
    end else begin
      note("write_discarded_after_fall", high_after_fall);
      note("write_discarded_after_end", high_after_end);
    end
    if (final_latency != LATENCY_WRITTEN && !landed_before) begin
      note("write_lost_after_end", high_after_end);
    end
    if (!low_staged) begin
      note("low_discarded_after_fall", low_passed - fall_time);
      note("low_discarded_after_end", low_passed - rise_time);
    end
    if (final_latency == LATENCY_HIGH_ALONE) begin
      high_alone++;
      note("high_alone_after_fall", high_after_fall);
      note("high_alone_after_end", high_after_end);
    end
    if (low_staged && !landed_before && !landed_after) begin
      low_alone++;
      note("low_alone_after_fall", high_after_fall);
      note("low_alone_after_end", high_after_end);
    end

    // claims
    if (high_after_fall < 0.0) begin
      early_points++;
      if (landed_after) begin
        early_landed++;
        error($sformatf("reset %0d, ring_clk %0.1f ns: a write passing %0.1f ns before rst_n falls takes effect after the reset (latency %0d)",
          reset_cycles, ring_period, -high_after_fall, final_latency));
      end
    end
    if (low_passed - rise_time >= FRAME_LOST_CYCLES * ring_period) begin
      late_points++;
      if (!low_staged) begin
        late_lost++;
        error($sformatf("reset %0d, ring_clk %0.1f ns: a latency_low frame passing %0.1f ns after the reset ends is discarded",
          reset_cycles, ring_period, low_passed - rise_time));
      end
    end
    if (high_after_end >= FRAME_LOST_CYCLES * ring_period) begin
      late_points++;
      if (!landed_after) begin
        late_lost++;
        late_discarded++;
        error($sformatf("reset %0d, ring_clk %0.1f ns: a latency_high frame passing %0.1f ns after the reset ends is discarded",
          reset_cycles, ring_period, high_after_end));
      end
    end
  endtask

  // both resets, as at power-up, with ring_clk started offset after a clk edge
  task automatic start_setting(realtime period, realtime offset);
    ring_running = 1'b0;
    #(2 * ring_period);
    ring_period = period;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    #(offset);
    ring_running = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
  endtask

  function automatic string shown(realtime value, bit cycles);
    return cycles ? $sformatf("%0.2f cycles", value) : $sformatf("%0.1f ns", value);
  endfunction

  task automatic report_setting(int setting);
    string line = $sformatf("setting: reset %0d clk cycles, ring_clk %0.1f ns from %0.1f ns after clk;",
      reset_cycles, setting_period[setting], setting_offset[setting]);
    foreach (figure_names[index]) begin
      string name = figure_names[index];
      if (setting_ns.exists(name)) begin
        line = {line, $sformatf(" %s %0.1f", name, setting_ns[name])};
      end
    end
    $display("%s", line);
  endtask

  task automatic report_results();
    $display("%0d read points, %0d write points, %0d reads out of order", read_points, write_points,
      read_order_reversals);
    $display("%0d writes with the latency_high frame alone in force, %0d with the latency_low frame alone staged",
      high_alone, low_alone);
    foreach (figure_names[index]) begin
      string name = figure_names[index];
      foreach (reset_lengths[length]) begin
        string key = $sformatf("%s %0d", name, reset_lengths[length]);
        if (group_ns.exists(key)) begin
          $display("FIGURE %s reset_%0d %s, %s (%s)", name, reset_lengths[length], shown(group_ns[key], 0),
            shown(group_cycles[key], 1), figure_meaning[name]);
        end else begin
          $display("FIGURE %s reset_%0d none (%s)", name, reset_lengths[length], figure_meaning[name]);
        end
      end
    end

    // a claim that was never exercised fails
    if (early_points == 0) begin
      error("no write passed the node before rst_n fell");
    end
    if (late_points == 0) begin
      error($sformatf("no frame passed the node %0.0f ring_clk cycles or more after the reset ended", FRAME_LOST_CYCLES));
    end
    $display("claim: writes passing before rst_n falls that take effect after the reset: %0d of %0d", early_landed,
      early_points);
    $display("claim: frames passing %0.0f ring_clk cycles or more after the reset ends that are discarded: %0d of %0d, %0d of them latency_high",
      FRAME_LOST_CYCLES, late_lost, late_points, late_discarded);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  endtask

  initial begin
    int last_shift;

    $display("run: main reset of %0d and %0d clk cycles, %0d ring_clk settings", reset_lengths[0], reset_lengths[1],
      SETTINGS);
    foreach (reset_lengths[length]) begin
      reset_cycles = reset_lengths[length];
      reset_low = reset_cycles * CLK_PERIOD;
      for (int setting = 0; setting < SETTINGS; setting++) begin
        start_setting(setting_period[setting], setting_offset[setting]);
        setting_ns.delete();
        last_shift = int'($ceil(reset_low / ring_period)) + LATE_SHIFTS;
        for (int phase = 0; phase < HANDSHAKE_EDGES; phase++) begin
          for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
            for (int parity = 0; parity < 2; parity++) begin
              read_point(parity, fraction, phase);
            end
            for (int shift = EARLIEST_SHIFT; shift <= last_shift; shift++) begin
              write_point(shift, fraction, phase);
            end
          end
        end
        report_setting(setting);
      end
    end

    report_results();
    $finish;
  end

endmodule
