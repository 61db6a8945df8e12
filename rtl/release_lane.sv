// =============================================================================
// release_lane.sv  Head tracking and segment lookup for 32 tags
// =============================================================================

module release_lane
  import append_reorder_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  accept_valid,
  input  logic [TAG_W-1:0]      accept_tag,
  input  logic                  accept_gen,
  input  logic [ZONE_W-1:0]     accept_zone,
  input  logic [LBA_W-1:0]      accept_lba,
  input  logic [NLB_W-1:0]      accept_nlb_m1,
  input  logic                  head_set_valid,
  input  logic [TAG_W-1:0]      head_set_tag,
  input  logic                  head_clear_valid,
  input  logic [TAG_W-1:0]      head_clear_tag,
  input  logic                  written_valid,
  input  logic [TAG_W-1:0]      written_tag,
  input  logic                  error_valid,
  input  logic [TAG_W-1:0]      error_tag,
  input  logic [OFFSET_W-1:0]   error_offset,
  output logic [31:0]           head,

  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [7:0]            lookup_address,
  output logic                  lookup_second,
  input  logic                  lookup_data_valid,
  input  segment_entry_t        lookup_data,

  input  logic [SLOTS-1:0][4:0] arrived_count,
  input  logic                  write_valid,
  input  logic [SLOT_W-1:0]     write_slot,

  output logic                  segment_ready,
  input  logic                  segment_blocked,
  output logic                  segment_full,
  output logic [4:0]            segment_arrived,
  input  logic                  segment_take,
  output logic [TAG_W-1:0]      segment_tag,
  output logic [ZONE_W-1:0]     segment_zone,
  output logic [SLOT_W-1:0]     segment_slot,
  output logic [OFFSET_W-1:0]   segment_count_m1,
  output logic [LBA_W-1:0]      segment_lba,
  output logic [6:0]            segment_beat,
  output logic                  segment_last,
  output logic                  segment_poison,
  output logic [NLB_W-1:0]      segment_nlb_m1
);

  localparam int LANE_TAGS = 32;
  localparam int INDEX_W   = 5;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] WAIT   = 3'd2;
  localparam logic [2:0] CHECK  = 3'd3;
  localparam logic [2:0] HELD   = 3'd4;
  localparam logic [2:0] COMMIT = 3'd5;

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------
  function automatic logic [LANE_TAGS-1:0] decode(input logic valid, input logic [TAG_W-1:0] tag);
    if (valid && tag[1:0] == LANE) begin
      return LANE_TAGS'(1) << tag[TAG_W-1:2];
    end
    return '0;
  endfunction

  logic                 accept_here;
  logic [LANE_TAGS-1:0] accept_hit;
  logic [LANE_TAGS-1:0] head_set_hit;
  logic [LANE_TAGS-1:0] head_clear_hit;
  logic [LANE_TAGS-1:0] written_hit;
  logic [LANE_TAGS-1:0] error_hit;
  logic [LANE_TAGS-1:0] commit_hit;
  logic [LANE_TAGS-1:0] poison_commit_hit;

  assign accept_here    = accept_valid & (accept_tag[1:0] == LANE);
  assign accept_hit     = decode(accept_valid, accept_tag);
  assign head_set_hit   = decode(head_set_valid, head_set_tag);
  assign head_clear_hit = decode(head_clear_valid, head_clear_tag);
  assign written_hit    = decode(written_valid, written_tag);
  assign error_hit      = decode(error_valid, error_tag);

  // ---------------------------------------------------------------------------
  // Per-tag state
  // ---------------------------------------------------------------------------
  logic [LANE_TAGS-1:0][LBA_W-1:0]    tag_lba;
  logic [LANE_TAGS-1:0][ZONE_W-1:0]   tag_zone;
  logic [LANE_TAGS-1:0][NLB_W-1:0]    tag_nlb_m1;
  logic [LANE_TAGS-1:0]               tag_gen;
  logic [LANE_TAGS-1:0][OFFSET_W-1:0] tag_expected;
  logic [LANE_TAGS-1:0][SEQ_W:0]      tag_consumed;
  logic [LANE_TAGS-1:0][SEQ_W:0]      tag_written;
  logic [LANE_TAGS-1:0]               tag_error;
  logic [LANE_TAGS-1:0][OFFSET_W-1:0] tag_error_offset;
  logic [LANE_TAGS-1:0]               entry_ready;
  logic [LANE_TAGS-1:0]               poison_ready;

  logic [OFFSET_W-1:0]                progress_expected;
  logic [SEQ_W:0]                     progress_consumed;

  for (genvar index = 0; index < LANE_TAGS; index++) begin : g_tag
    logic                info_clk;
    logic                progress_clk;
    logic                error_clk;
    logic [LBA_W-1:0]    lba;
    logic [ZONE_W-1:0]   zone;
    logic [NLB_W-1:0]    nlb_m1;
    logic                gen;
    logic [OFFSET_W-1:0] expected;
    logic [SEQ_W:0]      consumed;
    logic                error;
    logic [OFFSET_W-1:0] error_offset_q;

    // append record
    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (accept_hit[index]),
      .test_enable (test_enable),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      lba    <= accept_lba;
      zone   <= accept_zone;
      nlb_m1 <= accept_nlb_m1;
      gen    <= accept_gen;
    end

    // release progress
    clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (accept_hit[index] | commit_hit[index]),
      .test_enable (test_enable),
      .gated_clk   (progress_clk)
    );

    always_ff @(posedge progress_clk) begin
      expected <= progress_expected;
      consumed <= progress_consumed;
    end

    // walk error
    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (accept_hit[index] | error_hit[index] | poison_commit_hit[index]),
      .test_enable (test_enable),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      error          <= error_hit[index];
      error_offset_q <= error_offset;
    end

    assign tag_lba[index]          = lba;
    assign tag_zone[index]         = zone;
    assign tag_nlb_m1[index]       = nlb_m1;
    assign tag_gen[index]          = gen;
    assign tag_expected[index]     = expected;
    assign tag_consumed[index]     = consumed;
    assign tag_error[index]        = error;
    assign tag_error_offset[index] = error_offset_q;

    // entries written
    always_ff @(posedge clk) begin
      if (accept_hit[index]) begin
        tag_written[index] <= '0;
      end else if (written_hit[index]) begin
        tag_written[index] <= tag_written[index] + (SEQ_W + 1)'(1);
      end
    end

    // headship
    always_ff @(posedge clk) begin
      if (rst) begin
        head[index] <= 1'b0;
      end else if (head_set_hit[index]) begin
        head[index] <= 1'b1;
      end else if (head_clear_hit[index]) begin
        head[index] <= 1'b0;
      end
    end

    // candidates
    always_ff @(posedge clk) begin
      entry_ready[index]  <= head[index] & (tag_written[index] != tag_consumed[index]);
      poison_ready[index] <= head[index] & tag_error[index] & (tag_expected[index] == tag_error_offset[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------
  logic [2:0]          state;
  logic [INDEX_W-1:0]  index_q;
  logic                poison_q;
  logic                just_committed;
  logic                own_more;

  logic                info_clk;
  logic [LBA_W-1:0]    info_lba;
  logic [ZONE_W-1:0]   info_zone;
  logic [NLB_W-1:0]    info_nlb_m1;
  logic                info_gen;
  logic [OFFSET_W-1:0] info_expected;
  logic [SEQ_W:0]      info_consumed;

  logic [SLOT_W-1:0]   held_slot;
  logic [OFFSET_W-1:0] held_count_m1;
  logic [4:0]          held_arrived;
  logic                held_last;

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  // lowest request, found by groups of eight to keep the depth logarithmic
  function automatic logic [LANE_TAGS-1:0] first_one(input logic [LANE_TAGS-1:0] vector);
    logic [3:0]           group_any;
    logic [3:0]           group_first;
    logic [7:0]           part;
    logic [LANE_TAGS-1:0] found;
    for (int group = 0; group < 4; group++) begin
      group_any[group] = |vector[group*8 +: 8];
    end
    group_first = group_any & ~(group_any - 4'd1);
    for (int group = 0; group < 4; group++) begin
      part               = vector[group*8 +: 8];
      found[group*8 +: 8] = part & ~(part - 8'd1) & {8{group_first[group]}};
    end
    return found;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [LANE_TAGS-1:0] onehot);
    logic [INDEX_W-1:0] found;
    found = '0;
    for (int position = 0; position < LANE_TAGS; position++) begin
      found = found | (INDEX_W'(position) & {INDEX_W{onehot[position]}});
    end
    return found;
  endfunction

  logic [LANE_TAGS-1:0] own;
  logic [LANE_TAGS-1:0] candidates;
  logic                 mask_own;
  logic [LANE_TAGS-1:0] request;
  logic [LANE_TAGS-1:0] request_above;
  logic                 pick_valid;
  logic [LANE_TAGS-1:0] pick_onehot;
  logic [INDEX_W-1:0]   pick_index;
  logic                 pick_poison;
  logic                 others;

  assign candidates = entry_ready | poison_ready;
  assign others     = |(candidates & ~own);

  // the candidate bits of the tag in hand are one cycle old, so its own
  // lookahead replaces them
  assign mask_own = (state == CHECK) | (state == HELD) | (state == COMMIT) | just_committed;
  assign request  = (candidates & ~(own & {LANE_TAGS{mask_own}}))
                  | (own & {LANE_TAGS{((state == HELD) | (state == COMMIT)) & own_more}});

  assign request_above = request & (({LANE_TAGS{1'b1}} << index_q) << 1);
  assign pick_valid    = |request;
  assign pick_onehot   = (|request_above) ? first_one(request_above) : first_one(request);
  assign pick_index    = encode(pick_onehot);
  assign pick_poison   = (|(pick_onehot & poison_ready & ~entry_ready)) & ~(mask_own & (|(pick_onehot & own)));

  // ---------------------------------------------------------------------------
  // Entry check and hand-over
  // ---------------------------------------------------------------------------
  logic       entry_match;
  logic       commit;
  logic       held_hit;
  logic       arrived;
  logic       drop;

  assign entry_match = lookup_data_valid
                     & (lookup_data.gen == info_gen)
                     & (lookup_data.zone == info_zone)
                     & (lookup_data.offset == info_expected);

  // a beat written in this cycle counts, as it can be read from the next one
  assign held_hit        = write_valid & (write_slot == held_slot);
  assign segment_arrived = held_arrived + 5'(held_hit);
  assign arrived         = poison_q | (held_arrived != 5'd0) | held_hit;
  assign drop            = (state == HELD) & ~segment_take & (~arrived | segment_blocked) & others;
  assign commit          = ((state == COMMIT) | ((state == HELD) & segment_take)) & ~accept_here;
  assign segment_ready   = (state == HELD) & arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      index_q        <= '0;
      own            <= LANE_TAGS'(1);
      poison_q       <= 1'b0;
      just_committed <= 1'b0;
    end else begin
      just_committed <= 1'b0;
      case (state)
        IDLE: begin
          if (pick_valid) begin
            state    <= LOOKUP;
            index_q  <= pick_index;
            own      <= pick_onehot;
            poison_q <= pick_poison;
          end
        end
        LOOKUP: begin
          if (poison_q || lookup_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= CHECK;
        end
        CHECK: begin
          if (poison_q || entry_match) begin
            state <= HELD;
          end else if (pick_valid) begin
            state    <= LOOKUP;
            index_q  <= pick_index;
            own      <= pick_onehot;
            poison_q <= pick_poison;
          end else begin
            state <= IDLE;
          end
        end
        HELD, COMMIT: begin
          if (segment_take && accept_here) begin
            state <= COMMIT;
          end else if (commit || drop) begin
            if (pick_valid) begin
              state    <= LOOKUP;
              index_q  <= pick_index;
              own      <= pick_onehot;
              poison_q <= pick_poison;
            end else begin
              state          <= IDLE;
              just_committed <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a segment already in staging as a whole is served first
  always_ff @(posedge clk) begin
    segment_full <= (state == HELD) & (poison_q | (held_arrived > held_count_m1[4:0]));
  end

  // ---------------------------------------------------------------------------
  // Tag in hand
  // ---------------------------------------------------------------------------
  logic [LBA_W-1:0]    selected_lba;
  logic [ZONE_W-1:0]   selected_zone;
  logic [NLB_W-1:0]    selected_nlb_m1;
  logic                selected_gen;
  logic [OFFSET_W-1:0] selected_expected;
  logic [SEQ_W:0]      selected_consumed;
  logic [SEQ_W:0]      selected_written;

  // and-or read with the one-hot tag select
  always_comb begin
    selected_lba      = '0;
    selected_zone     = '0;
    selected_nlb_m1   = '0;
    selected_gen      = 1'b0;
    selected_expected = '0;
    selected_consumed = '0;
    selected_written  = '0;
    for (int index = 0; index < LANE_TAGS; index++) begin
      selected_lba      = selected_lba | (tag_lba[index] & {LBA_W{own[index]}});
      selected_zone     = selected_zone | (tag_zone[index] & {ZONE_W{own[index]}});
      selected_nlb_m1   = selected_nlb_m1 | (tag_nlb_m1[index] & {NLB_W{own[index]}});
      selected_gen      = selected_gen | (tag_gen[index] & own[index]);
      selected_expected = selected_expected | (tag_expected[index] & {OFFSET_W{own[index]}});
      selected_consumed = selected_consumed | (tag_consumed[index] & {(SEQ_W + 1){own[index]}});
      selected_written  = selected_written | (tag_written[index] & {(SEQ_W + 1){own[index]}});
    end
  end

  // further entries of the tag in hand after this segment
  always_ff @(posedge clk) begin
    own_more <= ~poison_q & (selected_written != info_consumed + (SEQ_W + 1)'(1));
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  assign lookup_valid   = (state == LOOKUP) & ~poison_q;
  assign lookup_address = {index_q, selected_consumed[SEQ_W-1:1]};
  assign lookup_second  = selected_consumed[0];

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      ((state == LOOKUP) | (state == WAIT)),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  // the lba moves on to the block of the expected offset while the entry is read
  always_ff @(posedge info_clk) begin
    info_lba      <= (state == WAIT) ? info_lba + LBA_W'(info_expected[OFFSET_W-1:7]) : selected_lba;
    info_zone     <= selected_zone;
    info_nlb_m1   <= selected_nlb_m1;
    info_gen      <= selected_gen;
    info_expected <= selected_expected;
    info_consumed <= selected_consumed;
  end

  // arrivals of the held slot as seen in the next cycle
  logic [SLOT_W-1:0] watch_slot;

  assign watch_slot = (state == CHECK) ? lookup_data.slot : held_slot;

  always_ff @(posedge clk) begin
    held_arrived <= arrived_count[watch_slot] + 5'(write_valid & (write_slot == watch_slot));
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      held_slot     <= lookup_data.slot;
      held_count_m1 <= poison_q ? ({info_nlb_m1, 7'h7f} - info_expected) : OFFSET_W'(lookup_data.beats_m1);
      held_last     <= lookup_data.last;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  // the progress bus resets an accepted tag, so a commit waits for a cycle
  // without an accept of this lane
  assign progress_expected = accept_here ? '0 : info_expected + held_count_m1 + OFFSET_W'(1);
  assign progress_consumed = accept_here ? '0 : info_consumed + (SEQ_W + 1)'(1);

  assign commit_hit        = own & {LANE_TAGS{commit & ~poison_q}};
  assign poison_commit_hit = own & {LANE_TAGS{commit & poison_q}};

  // ---------------------------------------------------------------------------
  // Segment offered
  // ---------------------------------------------------------------------------
  assign segment_tag      = {index_q, LANE};
  assign segment_zone     = info_zone;
  assign segment_slot     = held_slot;
  assign segment_count_m1 = held_count_m1;
  assign segment_lba      = info_lba;
  assign segment_beat     = info_expected[6:0];
  assign segment_last     = poison_q | held_last;
  assign segment_poison   = poison_q;
  assign segment_nlb_m1   = info_nlb_m1;

endmodule
