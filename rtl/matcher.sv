module matcher
  import hb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // crossing and latency
  input  logic [BCID_BITS:0]          crossing,
  input  logic                        restart,
  input  logic [BCID_BITS:0]          restart_crossing,
  input  logic [BCID_BITS-1:0]        latency,
  input  logic [BCID_BITS:0]          oldest,
  output logic [BCID_BITS:0]          deciding,
  output logic                        decide_now,

  // first two names
  input  logic                        name_valid,
  input  logic [BCID_BITS:0]          name_crossing,
  input  logic                        name_late,
  input  logic                        next_valid,
  input  logic [BCID_BITS:0]          next_crossing,
  input  logic                        next_late,
  output logic                        name_pop,

  // run list head
  input  logic                        fetch_valid,
  input  logic                        fetch_slot,
  input  logic [BANK_ID_BITS-1:0]     fetch_bank,
  input  logic [ADDR_BITS-1:0]        fetch_addr,
  output logic                        fetch,

  // bank read port
  output logic [NUM_BANKS-1:0]        rd_en,
  output logic [ADDR_BITS-1:0]        rd_addr,
  input  logic [WORD_BITS-1:0]        rd_word,

  // decided words back to the ring writer
  output logic                        free_valid,
  output logic                        free_slot,

  // toward the match queue
  input  logic                        hit_room,
  output logic                        hit_valid,
  output logic [WORD_BITS-1:0]        hit_word,
  output logic                        marker_valid,
  output logic                        marker_late,
  output logic                        marker_truncated,
  output logic [4:0]                  marker_count,
  output logic [BCID_BITS:0]          marker_crossing
);

  localparam int CROSSING_BITS = BCID_BITS + 1;
  localparam int PREFETCH_DEPTH = 6;
  localparam int FLIGHT = 4;
  localparam int ENTRY_BITS = WORD_BITS + 1;
  localparam logic [2:0] LAST_ENTRY = 3'(PREFETCH_DEPTH - 1);
  localparam logic [2:0] FULL_COUNT = 3'(PREFETCH_DEPTH);

  logic [CROSSING_BITS-1:0]   following;
  logic [CROSSING_BITS-1:0]   crossing_held;
  logic [CROSSING_BITS-1:0]   age;
  logic [CROSSING_BITS-1:0]   bound_same;
  logic [CROSSING_BITS-1:0]   bound_after;
  logic [CROSSING_BITS-1:0]   oldest_distance;
  logic                       moved;
  logic                       restart_delay;
  logic                       limit_same;
  logic                       limit_next;
  logic                       limit_after;
  logic                       clear_same;
  logic                       clear_next;
  logic                       decide_following;
  logic                       clear_now;

  logic [FLIGHT-1:0]          flight_valid;
  logic [FLIGHT-1:0]          flight_slot;
  logic [2:0]                 outstanding;
  logic [2:0]                 buffered;
  logic [2:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic                       arrive;
  logic [ENTRY_BITS-1:0]      storage [PREFETCH_DEPTH];
  logic [ENTRY_BITS-1:0]      entry;
  logic                       entry_valid;

  logic [4:0]                 sent;
  logic                       truncated;
  logic                       freed;

  logic                       at_deciding;
  logic                       at_following;
  logic                       late;
  logic                       named_now;
  logic                       named_following;
  logic                       nothing_left;
  logic                       take_now;
  logic                       close;
  logic                       take_following;
  logic                       take;
  logic                       take_named;
  logic                       send;
  logic                       truncate;
  logic                       marker_close;

  // Decision limits. The age C - D is never negative and stays below 1,024, so it is
  // compared unsigned with latency + 2 and exact at every latency. Registered flags look
  // one crossing ahead so that they stay valid in the cycle after the crossing under
  // decision moves on.
  assign age = crossing_held - deciding;
  assign oldest_distance = oldest - deciding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing_held <= '0;
      bound_same <= CROSSING_BITS'(LATENCY_DEFAULT + 2);
      bound_after <= CROSSING_BITS'(LATENCY_DEFAULT + 4);
      restart_delay <= 1'b0;
    end else begin
      crossing_held <= crossing;
      bound_same <= {1'b0, latency} + CROSSING_BITS'(2);
      bound_after <= {1'b0, latency} + CROSSING_BITS'(4);
      restart_delay <= restart;
    end
  end

  // the limit lags a restart by one cycle, so the flags are held off for two
  always_ff @(posedge clk) begin
    if (!rst_n || restart || restart_delay) begin
      limit_same <= 1'b0;
      limit_next <= 1'b0;
      limit_after <= 1'b0;
      clear_same <= 1'b0;
      clear_next <= 1'b0;
    end else begin
      limit_same <= age >= bound_same;
      limit_next <= age > bound_same;
      limit_after <= age >= bound_after;
      clear_same <= !oldest_distance[BCID_BITS] && oldest_distance != '0;
      clear_next <= !oldest_distance[BCID_BITS] && oldest_distance[BCID_BITS-1:1] != '0;
    end
  end

  assign decide_now = moved ? limit_next : limit_same;

  // A crossing is decided from a limit two cycles old, so it is at least latency + 2
  // crossings old then. Names reach the trigger fifo two edges after their port register,
  // ahead of the first decision that can involve them.
  logic [BCID_BITS:0]   crossing_before [2];
  logic [BCID_BITS-1:0] latency_before [3];

  always_ff @(posedge clk) begin
    crossing_before[0] <= crossing;
    crossing_before[1] <= crossing_before[0];
    latency_before[0] <= latency;
    latency_before[1] <= latency_before[0];
    latency_before[2] <= latency_before[1];
  end

  always_ff @(posedge clk) begin
    if (rst_n && !restart && !restart_delay && latency == latency_before[2] && decide_now) begin
      decision_age : assert (CROSSING_BITS'(crossing_before[1] - deciding) >= CROSSING_BITS'(latency) + CROSSING_BITS'(2));
    end
  end
  assign decide_following = moved ? limit_after : limit_next;
  assign clear_now = moved ? clear_next : clear_same;

  // read issue and words in flight
  assign fetch = fetch_valid && outstanding != FULL_COUNT;
  assign arrive = flight_valid[FLIGHT-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      flight_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        rd_en[b] <= fetch && fetch_bank == BANK_ID_BITS'(b);
      end
      flight_valid <= {flight_valid[FLIGHT-2:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[FLIGHT-2:0], fetch_slot};
    if (fetch) begin
      rd_addr <= fetch_addr;
    end
  end

  // prefetch buffer
  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_entry
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {flight_slot[FLIGHT-1], rd_word};
    end

    assign storage[i] = value;
  end

  assign entry = storage[read_pointer];
  assign entry_valid = buffered != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      buffered <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      outstanding <= outstanding + 3'(fetch) - 3'(take);
      buffered <= buffered + 3'(arrive) - 3'(take);
      if (arrive) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Entries and names are compared with the crossing under decision and the one after
  // it for equality. A name that is late blocks the close, so no name is ever passed
  // before it reaches the head of the trigger fifo.
  assign at_deciding = entry_valid && entry[WORD_BITS-1:WORD_BITS-BCID_BITS] == deciding[BCID_BITS-1:0];
  assign at_following = entry_valid && entry[WORD_BITS-1:WORD_BITS-BCID_BITS] == following[BCID_BITS-1:0];

  assign late = name_valid && (name_late || name_crossing == deciding && freed);
  assign named_now = name_valid && !name_late && name_crossing == deciding && !freed;

  always_comb begin
    if (named_now) begin
      named_following = next_valid && !next_late && next_crossing == following;
    end else begin
      named_following = name_valid && !name_late && name_crossing == following;
    end
  end

  assign nothing_left = !entry_valid && !fetch_valid && flight_valid == '0 && clear_now;

  assign take_now = decide_now && at_deciding;
  assign close = decide_now && !at_deciding && (entry_valid || nothing_left) && !late;
  assign take_following = close && decide_following && at_following;
  assign take = take_now || take_following;
  assign take_named = take_now ? named_now : named_following;
  assign send = take && take_named && hit_room;
  assign truncate = take && take_named && !hit_room;
  assign marker_close = close && named_now;
  assign name_pop = marker_close || late;

  // crossing under decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= '0;
      following <= CROSSING_BITS'(1);
      moved <= 1'b0;
      sent <= '0;
      truncated <= 1'b0;
      freed <= 1'b0;
    end else if (restart) begin
      deciding <= restart_crossing;
      following <= restart_crossing + 1'b1;
      moved <= 1'b0;
      sent <= '0;
      truncated <= 1'b0;
      freed <= 1'b0;
    end else begin
      moved <= close;
      if (close) begin
        deciding <= following;
        following <= following + 1'b1;
        sent <= 5'(send);
        truncated <= truncate;
        freed <= take_following && !named_following;
      end else if (take_now) begin
        sent <= sent + 5'(send);
        truncated <= truncated || truncate;
        freed <= freed || !named_now;
      end
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      hit_valid <= 1'b0;
      marker_valid <= 1'b0;
    end else begin
      free_valid <= take;
      hit_valid <= send;
      marker_valid <= name_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      free_slot <= entry[WORD_BITS];
    end
    if (send) begin
      hit_word <= entry[WORD_BITS-1:0];
    end
    if (name_pop) begin
      marker_late <= late;
      marker_truncated <= !late && truncated;
      marker_count <= late ? '0 : sent;
      marker_crossing <= late ? name_crossing : deciding;
    end
  end

endmodule
