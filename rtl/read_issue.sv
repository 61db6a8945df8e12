// =============================================================================
// read_issue.sv  Host read arbitration and data slot allocation
// =============================================================================

module read_issue
  import append_reorder_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic [WALKERS-1:0]       read_request_valid,
  input  logic [WALKERS-1:0]       read_request_descriptor,
  input  logic [WALKERS-1:0][63:0] read_request_address,
  input  logic [WALKERS-1:0][3:0]  read_request_beats_m1,
  input  logic [WALKERS-1:0]       read_request_head,
  input  logic [WALKERS-1:0]       read_request_next,
  input  logic                     walker_start_valid,
  input  logic [4:0]               walker_start_index,

  output logic                     grant_valid,
  output logic [4:0]               grant_walker,
  output logic [SLOT_W-1:0]        grant_slot,
  output logic                     slot_alloc_valid,
  output logic [SLOT_W-1:0]        slot_alloc_slot,
  input  logic                     slot_free_valid,
  input  logic [SLOT_W-1:0]        slot_free_slot,

  output logic                     hreq_valid,
  input  logic                     hreq_ready,
  output logic [95:0]              hreq_data
);

  // slots kept for appends that are head or next in their zone
  localparam int HEAD_RESERVE  = 56;
  localparam int NONHEAD_LIMIT = SLOTS - HEAD_RESERVE;

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------

  // ahead[w][v] is set when walker v took its append before walker w. Only
  // the triangle is stored. The order needs no reset: a walker requests
  // only after its start, and every start rewrites all of its pairs.
  logic [WALKERS-1:0][WALKERS-1:0] ahead;
  logic [WALKERS-1:0]              start_hit;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_start_hit
    assign start_hit[walker] = walker_start_valid & (walker_start_index == 5'(walker));
  end

  for (genvar low = 0; low < WALKERS; low++) begin : g_age_row
    assign ahead[low][low] = 1'b0;

    for (genvar high = low + 1; high < WALKERS; high++) begin : g_age_pair
      logic low_first;

      always_ff @(posedge clk) begin
        if (start_hit[high]) begin
          low_first <= 1'b1;
        end else if (start_hit[low]) begin
          low_first <= 1'b0;
        end
      end

      assign ahead[high][low] = low_first;
      assign ahead[low][high] = ~low_first;
    end
  end

  function automatic logic [WALKERS-1:0] oldest(input logic [WALKERS-1:0] candidates,
                                               input logic [WALKERS-1:0][WALKERS-1:0] order);
    logic [WALKERS-1:0] winner;
    for (int walker = 0; walker < WALKERS; walker++) begin
      winner[walker] = candidates[walker] & ~|(candidates & order[walker]);
    end
    return winner;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]  slot_free_map;
  logic [SLOTS-1:0]  slot_head;
  logic [6:0]        free_count;
  logic [5:0]        nonhead_count;
  logic              free_two;
  logic              free_one;
  logic              nonhead_room;
  logic [SLOT_W-1:0] first_slot;

  // lowest free slot, found by a tree of pairs
  function automatic logic [SLOT_W-1:0] lowest_free(input logic [SLOTS-1:0] map);
    logic [SLOTS-1:0]  any;
    logic [SLOT_W-1:0] position [SLOTS];
    any = map;
    for (int index = 0; index < SLOTS; index++) begin
      position[index] = '0;
    end
    for (int level = 0; level < SLOT_W; level++) begin
      for (int index = 0; index < (SLOTS >> (level + 1)); index++) begin
        position[index] = any[2*index] ? position[2*index] : (position[2*index+1] | SLOT_W'(1 << level));
        any[index]      = any[2*index] | any[2*index+1];
      end
    end
    return position[0];
  endfunction

  assign first_slot = lowest_free(slot_free_map);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  logic [WALKERS-1:0] descriptor_request;
  logic [WALKERS-1:0] data_request;
  logic [WALKERS-1:0] reserve_user;
  logic [WALKERS-1:0] main_eligible;
  logic [WALKERS-1:0] main_winner;
  logic [WALKERS-1:0] oldest_request;
  logic               take_last;
  logic [WALKERS-1:0] winner;
  logic               decide;

  // The last free slot goes to the oldest requesting walker, and only while
  // it is head. Other data reads need two free slots, and a walker that is
  // neither head nor next in its zone must also leave the head reserve
  // untouched.
  assign descriptor_request = read_request_valid & read_request_descriptor;
  assign data_request       = read_request_valid & ~read_request_descriptor;
  assign reserve_user       = read_request_head | read_request_next;
  assign main_eligible      = descriptor_request
                            | (data_request & (reserve_user | {WALKERS{nonhead_room}}) & {WALKERS{free_two}});
  assign main_winner        = oldest(main_eligible, ahead);
  assign oldest_request     = oldest(read_request_valid, ahead);
  assign take_last          = free_one & |(oldest_request & data_request & read_request_head);
  assign winner             = take_last ? oldest_request : main_winner;

  // ---------------------------------------------------------------------------
  // Grant stage
  // ---------------------------------------------------------------------------

  // A decision is made only while the stage is empty and the stage moves
  // only into an empty output register, so the granted walker's request is
  // still presented when its address is taken, and the slot counts are
  // current at the next decision. The stage keeps the winner one-hot, and
  // its index and request kind are read in the grant cycle.
  logic                stage_valid;
  logic [WALKERS-1:0]  stage_select;
  logic [4:0]          stage_walker;
  logic                stage_descriptor;
  logic [SLOT_W-1:0]   stage_slot;
  logic                grant_data;
  logic                grant_head;
  logic                stage_clk;

  // Any eligible request yields a winner. The stage registers load in every
  // cycle the stage is empty, so only the valid bit waits for the search.
  assign decide = ~stage_valid & (|main_eligible | take_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (decide) begin
      stage_valid <= 1'b1;
    end else if (grant_valid) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (~stage_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_select <= winner;
    stage_slot   <= first_slot;
  end

  always_comb begin
    stage_walker = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      stage_walker = stage_walker | (stage_select[walker] ? 5'(walker) : 5'd0);
    end
  end

  assign stage_descriptor = |(stage_select & read_request_descriptor);
  assign grant_valid      = stage_valid & ~hreq_valid;
  assign grant_walker     = stage_walker;
  assign grant_slot       = stage_slot;
  assign grant_data       = grant_valid & ~stage_descriptor;
  assign grant_head       = |(stage_select & reserve_user);
  assign slot_alloc_valid = grant_data;
  assign slot_alloc_slot  = stage_slot;

  // ---------------------------------------------------------------------------
  // Host request register
  // ---------------------------------------------------------------------------
  logic [63:0] selected_address;
  logic [3:0]  selected_beats_m1;
  logic [7:0]  request_tag;
  logic        hreq_clk;

  always_comb begin
    selected_address  = '0;
    selected_beats_m1 = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      selected_address  = selected_address  | (stage_select[walker] ? read_request_address[walker]  : 64'd0);
      selected_beats_m1 = selected_beats_m1 | (stage_select[walker] ? read_request_beats_m1[walker] : 4'd0);
    end
  end

  assign request_tag = stage_descriptor ? {3'b100, stage_walker} : {2'b00, stage_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      hreq_valid <= 1'b0;
    end else if (grant_valid) begin
      hreq_valid <= 1'b1;
    end else if (hreq_ready) begin
      hreq_valid <= 1'b0;
    end
  end

  clock_gate u_hreq_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (test_enable),
    .gated_clk   (hreq_clk)
  );

  always_ff @(posedge hreq_clk) begin
    hreq_data <= {request_tag, selected_beats_m1, 20'd0, selected_address};
  end

  // ---------------------------------------------------------------------------
  // Slot release
  // ---------------------------------------------------------------------------

  // The freed slot's head bit is looked up one cycle before it is counted.
  logic              freed_valid;
  logic [SLOT_W-1:0] freed_slot;
  logic              freed_nonhead;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= slot_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_slot    <= slot_free_slot;
    freed_nonhead <= ~slot_head[slot_free_slot];
  end

  // ---------------------------------------------------------------------------
  // Slot bookkeeping
  // ---------------------------------------------------------------------------
  logic [6:0] free_plus;
  logic [5:0] nonhead_minus;
  logic       grant_nonhead;

  assign free_plus     = free_count + 7'(freed_valid);
  assign nonhead_minus = nonhead_count - 6'(freed_valid & freed_nonhead);
  assign grant_nonhead = grant_data & ~grant_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count    <= 7'(SLOTS);
      free_two      <= 1'b1;
      free_one      <= 1'b0;
      nonhead_count <= '0;
      nonhead_room  <= 1'b1;
    end else begin
      free_count    <= free_plus - 7'(grant_data);
      free_two      <= grant_data ? (free_plus >= 7'd3) : (free_plus >= 7'd2);
      free_one      <= grant_data ? (free_plus == 7'd2) : (free_plus == 7'd1);
      nonhead_count <= nonhead_minus + 6'(grant_nonhead);
      nonhead_room  <= grant_nonhead ? (nonhead_minus < 6'(NONHEAD_LIMIT - 1)) : (nonhead_minus < 6'(NONHEAD_LIMIT));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_free_map[slot] <= 1'b1;
      end else if (grant_data && stage_slot == SLOT_W'(slot)) begin
        slot_free_map[slot] <= 1'b0;
      end else if (freed_valid && freed_slot == SLOT_W'(slot)) begin
        slot_free_map[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_data && stage_slot == SLOT_W'(slot)) begin
        slot_head[slot] <= grant_head;
      end
    end
  end

endmodule
