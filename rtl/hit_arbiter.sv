module hit_arbiter
  import hb_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // crossing
  input  logic [BCID_BITS:0]                            crossing,
  input  logic                                          restart,
  input  logic [BCID_BITS:0]                            restart_crossing,
  input  logic [BCID_BITS:0]                            deciding,

  // fifo heads
  input  logic [NUM_GROUPS-1:0]                         head_valid,
  input  logic [NUM_GROUPS-1:0][BCID_BITS+DATA_BITS-1:0] head_entry,
  output logic [NUM_GROUPS-1:0]                         pop,

  // hit toward the ring writer
  output logic                                          hit_valid,
  output logic [BCID_BITS:0]                            hit_crossing,
  output logic [GROUP_BITS-1:0]                         hit_group,
  output logic [DATA_BITS-1:0]                          hit_data,
  input  logic                                          hit_taken,

  // no hit in the fifos or on its way to the ring is older than this
  output logic [BCID_BITS:0]                            oldest
);

  localparam int CROSSING_BITS = BCID_BITS + 1;

  logic                       ready;
  logic [BCID_BITS-1:0]       oldest_plus_one;
  logic [CROSSING_BITS-1:0]   oldest_next;
  logic [NUM_GROUPS-1:0]      at_oldest;
  logic [NUM_GROUPS-1:0]      at_following;
  logic [NUM_GROUPS-1:0]      first_oldest;
  logic [NUM_GROUPS-1:0]      first_following;
  logic                       take_oldest;
  logic                       take_following;
  logic [CROSSING_BITS-1:0]   oldest_distance;
  logic [CROSSING_BITS-1:0]   crossing_distance;
  logic                       oldest_room;
  logic                       jump_room;
  logic [GROUP_BITS-1:0]      pop_group;
  logic [DATA_BITS-1:0]       pop_data;
  logic [BCID_BITS-1:0]       head_crossing [NUM_GROUPS];
  logic [DATA_BITS-1:0]       head_data [NUM_GROUPS];

  // The fifos are drained in crossing order by comparing every head with the oldest
  // crossing and the one after it, so no magnitude sort of the eight heads is needed.
  assign ready = !hit_valid || hit_taken;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_head
    assign head_crossing[g] = head_entry[g][BCID_BITS+DATA_BITS-1:DATA_BITS];
    assign head_data[g] = head_entry[g][DATA_BITS-1:0];
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      at_oldest[g] = head_valid[g] && head_crossing[g] == oldest[BCID_BITS-1:0];
      at_following[g] = head_valid[g] && head_crossing[g] == oldest_plus_one;
    end
  end

  assign first_oldest = at_oldest & ~(at_oldest - 1'b1);
  assign first_following = at_following & ~(at_following - 1'b1);

  assign take_oldest = ready && at_oldest != '0;
  assign take_following = ready && at_oldest == '0 && at_following != '0 && oldest_room;

  always_comb begin
    if (take_oldest) begin
      pop = first_oldest;
    end else if (take_following) begin
      pop = first_following;
    end else begin
      pop = '0;
    end
  end

  // selected head
  always_comb begin
    pop_group = '0;
    pop_data = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (pop[g]) begin
        pop_group = pop_group | GROUP_BITS'(g);
      end
      pop_data = pop_data | ({DATA_BITS{pop[g]}} & head_data[g]);
    end
  end

  // Limits on the oldest crossing, one cycle early because it moves by one at most.
  // Keeping it within 510 of the matcher holds back hits 511 or more crossings ahead.
  assign oldest_distance = oldest - deciding;
  assign crossing_distance = crossing - deciding;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oldest_room <= 1'b0;
      jump_room <= 1'b0;
    end else begin
      oldest_room <= oldest_distance <= CROSSING_BITS'(508);
      jump_room <= crossing_distance <= CROSSING_BITS'(509);
    end
  end

  // Oldest crossing, with the one after it kept in its own register for the compare. With
  // every fifo empty and the matcher too far behind for the jump, it still steps toward the
  // matcher's limit, so that it never stands 512 crossings behind the current one. The room
  // flags are cleared by a reset or restart, which blocks the step in the cycle after them.
  always_comb begin
    oldest_next = oldest;
    if (restart) begin
      oldest_next = restart_crossing;
    end else if (ready && !take_oldest) begin
      if (head_valid == '0 && jump_room) begin
        oldest_next = crossing;
      end else if (oldest_room) begin
        oldest_next = oldest + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      oldest_plus_one <= BCID_BITS'(1);
    end else begin
      oldest <= oldest_next;
      oldest_plus_one <= oldest_next[BCID_BITS-1:0] + 1'b1;
    end
  end

  // hit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (ready) begin
      hit_valid <= take_oldest || take_following;
    end
  end

  always_ff @(posedge clk) begin
    if (take_oldest || take_following) begin
      hit_crossing <= take_oldest ? oldest : oldest + 1'b1;
      hit_group <= pop_group;
      hit_data <= pop_data;
    end
  end

endmodule
