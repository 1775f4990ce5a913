module event_builder
  import hb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // accepted names
  input  logic                                    name_valid,
  input  logic [BCID_BITS-1:0]                    name_bcid,

  // match streams
  input  logic [NUM_QUADRANTS-1:0]                match_valid,
  input  logic [NUM_QUADRANTS-1:0]                match_last,
  input  logic [NUM_QUADRANTS-1:0][WORD_BITS-1:0] match_data,
  output logic [NUM_QUADRANTS-1:0]                match_credit,

  // event output
  output logic                                    out_valid,
  output logic [WORD_BITS-1:0]                    out_data,
  input  logic                                    out_ready,
  output logic                                    trailer_sent
);

  localparam int NAME_BITS = $clog2(TRIGGER_DEPTH);
  localparam int SLOT_BITS = $clog2(MATCH_CREDITS);
  localparam int LOW_BITS = 23;
  localparam int ENTRY_BITS = 4 + LOW_BITS;
  localparam int COUNT_BITS = 11;
  localparam int NUMBER_BITS = 12;

  // name queue
  logic [TRIGGER_DEPTH-1:0][BCID_BITS-1:0] names;
  logic [NAME_BITS:0]                      name_write;
  logic [NAME_BITS:0]                      name_read;
  logic                                    name_ready;
  logic                                    name_pop;

  for (genvar i = 0; i < TRIGGER_DEPTH; i++) begin : g_name
    logic                 name_clk;
    logic [BCID_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (name_valid && (name_write[NAME_BITS-1:0] == NAME_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (name_clk)
    );

    always_ff @(posedge name_clk) begin
      entry <= name_bcid;
    end

    assign names[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      name_write <= '0;
      name_read <= '0;
    end else begin
      if (name_valid) begin
        name_write <= name_write + 1'b1;
      end
      if (name_pop) begin
        name_read <= name_read + 1'b1;
      end
    end
  end

  assign name_ready = name_write != name_read;

  // receive queues, one word per credit
  logic [NUM_QUADRANTS-1:0][MATCH_CREDITS-1:0][ENTRY_BITS-1:0] slots;
  logic [NUM_QUADRANTS-1:0][SLOT_BITS:0]                       slot_write;
  logic [NUM_QUADRANTS-1:0][SLOT_BITS:0]                       slot_read;
  logic [NUM_QUADRANTS-1:0]                                    slot_ready;
  logic [NUM_QUADRANTS-1:0][ENTRY_BITS-1:0]                    slot_head;
  logic [NUM_QUADRANTS-1:0]                                    slot_pop;

  for (genvar q = 0; q < NUM_QUADRANTS; q++) begin : g_quadrant
    for (genvar i = 0; i < MATCH_CREDITS; i++) begin : g_slot
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (match_valid[q] && (slot_write[q][SLOT_BITS-1:0] == SLOT_BITS'(i))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // a hit's stored crossing and a marker's zero field are not kept
      always_ff @(posedge slot_clk) begin
        entry <= {match_last[q], match_data[q][WORD_BITS-1 -: 3], match_data[q][LOW_BITS-1:0]};
      end

      assign slots[q][i] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_write[q] <= '0;
        slot_read[q] <= '0;
      end else begin
        if (match_valid[q]) begin
          slot_write[q] <= slot_write[q] + 1'b1;
        end
        if (slot_pop[q]) begin
          slot_read[q] <= slot_read[q] + 1'b1;
        end
      end
    end

    assign slot_ready[q] = slot_write[q] != slot_read[q];
    assign slot_head[q] = slots[q][slot_read[q][SLOT_BITS-1:0]];
  end

  // event sequence
  typedef enum logic [1:0] {
    STAGE_HEADER,
    STAGE_HITS,
    STAGE_TRAILER
  } stage_t;

  stage_t                     stage;
  logic [1:0]                 quadrant;
  logic [NUM_QUADRANTS-1:0]   late;
  logic [NUM_QUADRANTS-1:0]   truncated;
  logic [NUM_QUADRANTS-1:0]   overflow;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      marker_count;
  logic [NUMBER_BITS-1:0]     number;

  logic                       advance;
  logic                       load;
  logic                       load_trailer;
  logic [WORD_BITS-1:0]       word;
  logic                       head_ready;
  logic [ENTRY_BITS-1:0]      head;
  logic                       head_marker;
  logic [2:0]                 head_flags;
  logic [LOW_BITS-1:0]        head_data;
  logic                       marker_pop;

  // out_valid and out_data hold while the receiver is not ready
  assign advance = !out_valid || out_ready;

  assign head_ready = slot_ready[quadrant];
  assign head = slot_head[quadrant];
  assign head_marker = head[ENTRY_BITS-1];
  assign head_flags = head[LOW_BITS +: 3];
  assign head_data = head[LOW_BITS-1:0];
  assign marker_pop = (stage == STAGE_HITS) && head_ready && head_marker;

  always_comb begin
    load = 1'b0;
    load_trailer = 1'b0;
    word = '0;
    name_pop = 1'b0;
    slot_pop = '0;
    case (stage)
      STAGE_HEADER: begin
        load = name_ready;
        name_pop = name_ready && advance;
        word = {2'b10, 9'd0, number, names[name_read[NAME_BITS-1:0]]};
      end
      STAGE_HITS: begin
        load = head_ready && !head_marker;
        slot_pop[quadrant] = head_ready && (head_marker || advance);
        word = {7'd0, quadrant, head_data};
      end
      default: begin
        load = 1'b1;
        load_trailer = 1'b1;
        word = {2'b11, late, truncated, overflow, 7'd0, count + marker_count};
      end
    endcase
  end

  // Event number: the headers loaded on out_data since the main reset, modulo 4096. A header is
  // loaded when its name is popped, and it is transferred before the next one is loaded, so each
  // header carries the number of headers transferred before it. A refused name never reaches the
  // name queue and takes no number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number <= '0;
    end else if (name_pop) begin
      number <= number + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= STAGE_HEADER;
      quadrant <= '0;
    end else begin
      case (stage)
        STAGE_HEADER: begin
          if (name_pop) begin
            stage <= STAGE_HITS;
            quadrant <= '0;
          end
        end
        STAGE_HITS: begin
          if (marker_pop) begin
            quadrant <= quadrant + 1'b1;
            if (quadrant == 2'd3) begin
              stage <= STAGE_TRAILER;
            end
          end
        end
        default: begin
          if (advance) begin
            stage <= STAGE_HEADER;
          end
        end
      endcase
    end
  end

  // Trailer fields from the end markers. A marker's count is added in the cycle after its pop,
  // so that the adder starts from registers, and the trailer adds the last one itself.
  always_ff @(posedge clk) begin
    if (stage == STAGE_HEADER) begin
      late <= '0;
      truncated <= '0;
      overflow <= '0;
    end else if (marker_pop) begin
      late[quadrant] <= head_flags[2];
      truncated[quadrant] <= head_flags[1];
      overflow[quadrant] <= head_flags[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage == STAGE_HEADER) begin
      count <= '0;
      marker_count <= '0;
    end else begin
      count <= count + marker_count;
      marker_count <= marker_pop ? COUNT_BITS'(head_data[19:9]) : '0;
    end
  end

  // output registers at the pins
  logic out_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_trailer <= 1'b0;
    end else if (advance) begin
      out_valid <= load;
      out_trailer <= load_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (advance && load) begin
      out_data <= word;
    end
  end

  // credits and the end of each event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_credit <= '0;
      trailer_sent <= 1'b0;
    end else begin
      match_credit <= slot_pop;
      trailer_sent <= out_valid && out_ready && out_trailer;
    end
  end

endmodule
