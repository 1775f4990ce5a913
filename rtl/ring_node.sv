module ring_node
  import hb_pkg::*;
(
  // ring side
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // main clock side
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [BCID_BITS-1:0]   latency,
  input  logic [6*RING_BITS-1:0] status
);

  localparam int SNAPSHOT_BITS = BCID_BITS + 6 * RING_BITS;
  localparam logic [BCID_BITS-1:0] LATENCY_RESET = BCID_BITS'(LATENCY_DEFAULT);

  // handshake
  logic                     request;
  logic                     request_load;
  logic [BCID_BITS-1:0]     request_latency;
  logic                     request_seen;
  logic                     acknowledge;
  logic                     acknowledge_seen;
  logic                     main_reset;
  logic                     main_reset_seen;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  // input register
  logic                 in_valid;
  logic                 in_header;
  logic [RING_BITS-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_header <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_header <= ring_in_valid && !(in_valid && in_header);
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // header decode
  logic [2:0]     hop;
  logic [2:0]     hop_next;
  logic           header_kept;
  logic           header_here;

  assign hop = in_data[6:4];
  assign hop_next = (hop == 3'd7) ? 3'd7 : hop - 3'd1;

  // a header with no data byte behind it is dropped, so look at the port one byte ahead
  assign header_kept = in_valid && in_header && ring_in_valid;
  assign header_here = header_kept && (hop == 3'd0);

  // frame executing here
  logic       execute;
  logic       execute_write;
  logic [3:0] execute_register;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      execute <= 1'b0;
    end else begin
      execute <= header_here;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_here) begin
      execute_write <= in_data[7];
      execute_register <= in_data[3:0];
    end
  end

  // ring copy of the main clock registers
  logic                     copy_valid;
  logic [SNAPSHOT_BITS-1:0] copy;
  logic [RING_BITS-1:0]     read_value;
  logic                     capture;

  assign capture = request && acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      copy <= snapshot;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_valid <= 1'b0;
    end else if (main_reset_seen) begin
      copy_valid <= 1'b0;
    end else if (capture) begin
      copy_valid <= 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    case (execute_register)
      4'd0: read_value = copy[7:0];
      4'd1: read_value = {7'd0, copy[8]};
      4'd2: read_value = copy[BCID_BITS + 0*RING_BITS +: RING_BITS];
      4'd3: read_value = copy[BCID_BITS + 1*RING_BITS +: RING_BITS];
      4'd4: read_value = copy[BCID_BITS + 2*RING_BITS +: RING_BITS];
      4'd5: read_value = copy[BCID_BITS + 3*RING_BITS +: RING_BITS];
      4'd6: read_value = copy[BCID_BITS + 4*RING_BITS +: RING_BITS];
      4'd7: read_value = copy[BCID_BITS + 5*RING_BITS +: RING_BITS];
      default: read_value = '0;
    endcase
    if (!copy_valid) begin
      read_value = '0;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid && (!in_header || ring_in_valid);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_header) begin
      ring_out_data <= {in_data[7], hop_next, in_data[3:0]};
    end else if (execute && !execute_write) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // latency writes
  logic                 write_low;
  logic                 write_high;
  logic [RING_BITS-1:0] staged_low;
  logic [BCID_BITS-1:0] written_latency;
  logic                 load_now;
  logic                 load_pending;
  logic [BCID_BITS-1:0] pending_latency;
  logic                 start;

  assign write_low = execute && execute_write && (execute_register == 4'd0) && !main_reset_seen;
  assign write_high = execute && execute_write && (execute_register == 4'd1) && !main_reset_seen;
  assign written_latency = {in_data[0], staged_low};
  assign load_now = write_high && (written_latency >= BCID_BITS'(LATENCY_MIN)) && (written_latency <= BCID_BITS'(LATENCY_MAX));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged_low <= LATENCY_RESET[7:0];
    end else if (write_low) begin
      staged_low <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      load_pending <= 1'b0;
    end else if (main_reset_seen || start) begin
      load_pending <= 1'b0;
    end else if (load_now) begin
      load_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_now) begin
      pending_latency <= written_latency;
    end
  end

  // four-phase request, held low while the main clock side reports a reset
  assign start = !request && !acknowledge_seen && !main_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_load <= 1'b0;
    end else if (main_reset_seen || capture) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      request_load <= load_pending || load_now;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_latency <= load_now ? written_latency : pending_latency;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .in  (acknowledge),
    .out (acknowledge_seen)
  );

  sync_2ff u_main_reset_sync (
    .clk (ring_clk),
    .in  (main_reset),
    .out (main_reset_seen)
  );

  // main clock side
  sync_2ff u_request_sync (
    .clk (clk),
    .in  (request),
    .out (request_seen)
  );

  // the ring side's copy of main_reset, returned to this side
  logic                 main_reset_returned;
  logic                 main_reset_confirmed;

  sync_2ff u_main_reset_return (
    .clk (clk),
    .in  (main_reset_seen),
    .out (main_reset_returned)
  );

  // One edge behind the synchronizer, so that a request which rose at the ring edge that raised
  // main_reset_seen is seen here first, even when its synchronizer resolves a cycle later.
  always_ff @(posedge clk) begin
    main_reset_confirmed <= main_reset_returned;
  end

  logic                 take;
  logic [BCID_BITS-1:0] latency_next;

  // main_reset stays high after the reset until the ring side's copy of it has come back and the
  // request is seen low. The ring side therefore acts on it at one of its edges after the reset
  // began, whatever the two clocks and the order of the two resets, and drops a pending write and
  // a request that was open across the reset before any new request can be taken.
  assign take = request_seen && !acknowledge && !main_reset;
  assign latency_next = (take && request_load) ? request_latency : latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      main_reset <= 1'b1;
      latency <= LATENCY_RESET;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (!request_seen && main_reset_confirmed) begin
        main_reset <= 1'b0;
      end
      latency <= latency_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      snapshot <= {status, latency_next};
    end
  end

endmodule
