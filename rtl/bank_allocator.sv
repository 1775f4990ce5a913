module bank_allocator
  import hb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // quadrant requests and returns
  input  logic [NUM_QUADRANTS-1:0]                       bank_req,
  input  logic [NUM_QUADRANTS-1:0]                       bank_free,
  input  logic [NUM_QUADRANTS-1:0][BANK_ID_BITS-1:0]     bank_free_id,

  // answers
  output logic [NUM_QUADRANTS-1:0]                       bank_grant,
  output logic [NUM_QUADRANTS-1:0][BANK_ID_BITS-1:0]     bank_grant_id,

  // owner table, one-hot over quadrants
  output logic [NUM_BANKS-1:0][NUM_QUADRANTS-1:0]        owner,
  output logic [NUM_BANKS-1:0]                           banks_free
);

  // first free bank in a quadrant's order of preference, with a found bit on top
  function automatic logic [BANK_ID_BITS:0] first_free(input logic [NUM_BANKS-1:0] free, input int quadrant);
    logic [NUM_BANKS*BANK_ID_BITS-1:0] order;
    logic [BANK_ID_BITS-1:0]           bank_id;
    logic [BANK_ID_BITS:0]             result;

    case (quadrant)
      0: order = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      1: order = {3'd5, 3'd4, 3'd3, 3'd0, 3'd2, 3'd1};
      2: order = {3'd0, 3'd5, 3'd1, 3'd4, 3'd2, 3'd3};
      default: order = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5};
    endcase
    result = {1'b0, BANK_REFUSED};
    for (int rank = NUM_BANKS - 1; rank >= 0; rank--) begin
      bank_id = order[rank*BANK_ID_BITS +: BANK_ID_BITS];
      if (free[bank_id]) begin
        result = {1'b1, bank_id};
      end
    end
    return result;
  endfunction

  // input registers
  logic [NUM_QUADRANTS-1:0]                   request;
  logic [NUM_QUADRANTS-1:0]                   returning;
  logic [NUM_QUADRANTS-1:0][BANK_ID_BITS-1:0] returning_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      returning <= '0;
    end else begin
      request <= bank_req;
      returning <= bank_free;
    end
  end

  always_ff @(posedge clk) begin
    returning_id <= bank_free_id;
  end

  // lend in quadrant order, each taking the first free bank of its own order
  logic [NUM_QUADRANTS:0][NUM_BANKS-1:0]      remaining;
  logic [NUM_QUADRANTS-1:0]                   found;
  logic [NUM_QUADRANTS-1:0][BANK_ID_BITS-1:0] chosen;
  logic [NUM_QUADRANTS-1:0][NUM_BANKS-1:0]    lent;
  logic [NUM_BANKS-1:0]                       home;

  for (genvar q = 0; q < NUM_QUADRANTS; q++) begin : g_lend
    assign {found[q], chosen[q]} = first_free(remaining[q], q);
    assign lent[q] = (request[q] && found[q]) ? (NUM_BANKS'(1) << chosen[q]) : '0;
    assign remaining[q+1] = remaining[q] & ~lent[q];
  end

  // a returned bank waits one more register, so it is lent no earlier than four edges after its return
  logic [NUM_BANKS-1:0] released;
  logic [NUM_BANKS-1:0] returned;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_QUADRANTS-1:0] returned_by;
    logic [NUM_QUADRANTS-1:0] holder;
    logic [NUM_QUADRANTS-1:0] home_of;

    for (genvar q = 0; q < NUM_QUADRANTS; q++) begin : g_quadrant
      assign returned_by[q] = returning[q] && (returning_id[q] == BANK_ID_BITS'(b)) && holder[q];
      assign home_of[q] = HOME_BANK[q*BANK_ID_BITS +: BANK_ID_BITS] == BANK_ID_BITS'(b);

      // owner table
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          holder[q] <= home_of[q];
        end else if (lent[q][b]) begin
          holder[q] <= 1'b1;
        end else if (released[b]) begin
          holder[q] <= 1'b0;
        end
      end
    end

    assign returned[b] = |returned_by;
    assign remaining[0][b] = !(|holder);
    assign home[b] = |home_of;

    // The crossbar reads a registered copy of the table, so that the lending logic stays beside
    // the table and only the copy's wires cross the strip. The copy is one cycle behind, which is
    // still before a new owner's first access leaves its port register.
    always_ff @(posedge clk) begin
      owner[b] <= holder;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      banks_free <= ~home;
    end else begin
      released <= returned;
      banks_free <= remaining[NUM_QUADRANTS];
    end
  end

  // answers, and the unrequested grant of the home banks after a reset
  logic starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b1;
      bank_grant <= '0;
    end else begin
      starting <= 1'b0;
      bank_grant <= request | {NUM_QUADRANTS{starting}};
    end
  end

  for (genvar q = 0; q < NUM_QUADRANTS; q++) begin : g_answer
    always_ff @(posedge clk) begin
      if (starting) begin
        bank_grant_id[q] <= HOME_BANK[q*BANK_ID_BITS +: BANK_ID_BITS];
      end else begin
        bank_grant_id[q] <= chosen[q];
      end
    end
  end

endmodule
