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
  input  logic                  early_set_valid,
  input  logic [TAG_W-1:0]      early_set_tag,
  input  logic [31:0]           standby,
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
  logic [LANE_TAGS-1:0] early_set_hit;
  logic [LANE_TAGS-1:0] head_clear_hit;
  logic [LANE_TAGS-1:0] written_hit;
  logic [LANE_TAGS-1:0] error_hit;
  logic [LANE_TAGS-1:0] commit_hit;
  logic [LANE_TAGS-1:0] poison_commit_hit;

  assign accept_here    = accept_valid & (accept_tag[1:0] == LANE);
  assign accept_hit     = decode(accept_valid, accept_tag);
  assign head_set_hit   = decode(head_set_valid, head_set_tag);
  assign early_set_hit  = decode(early_set_valid, early_set_tag);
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
  logic [LANE_TAGS-1:0]               standby_ready;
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
    // An accept clears the bit as well, so that a second pass that meets an
    // append after its done pulse cannot leave the tag's next append head.
    always_ff @(posedge clk) begin
      if (rst) begin
        head[index] <= 1'b0;
      end else if (head_set_hit[index] | early_set_hit[index]) begin
        head[index] <= 1'b1;
      end else if (head_clear_hit[index] | accept_hit[index]) begin
        head[index] <= 1'b0;
      end
    end

    // candidates
    always_ff @(posedge clk) begin
      entry_ready[index]   <= head[index] & (tag_written[index] != tag_consumed[index]);
      standby_ready[index] <= standby[index] & ~head[index] & (tag_written[index] != tag_consumed[index]);
      poison_ready[index] <= head[index] & tag_error[index] & (tag_expected[index] == tag_error_offset[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane state
  // ---------------------------------------------------------------------------
  // The lookup side reads the entries of one tag ahead of the release, up to
  // READY_DEPTH in flight or checked, so that the segment after a short one is
  // offered in the cycle in which the engine takes it. The offer side releases
  // the queued entries. Once the lookup side has queued the last segment of
  // its tag it moves on to the next tag, normally the zone's next append,
  // whose entries queue behind that last segment.
  localparam int READY_DEPTH = 4;

  typedef struct packed {
    logic                ahead;
    logic [SLOT_W-1:0]   slot;
    logic [3:0]          beats_m1;
    logic                last;
    logic [OFFSET_W-1:0] expected;
    logic [SEQ_W:0]      seq;
  } ready_t;

  typedef struct packed {
    logic [INDEX_W-1:0]   index;
    logic [LANE_TAGS-1:0] own;
    logic                 poison;
    logic [LBA_W-1:0]     lba;
    logic [ZONE_W-1:0]    zone;
    logic [NLB_W-1:0]     nlb_m1;
    logic                 gen;
  } tag_info_t;

  logic                 active;
  logic                 loading;
  logic                 split;
  logic [INDEX_W-1:0]   look_index;
  logic [LANE_TAGS-1:0] look_own;
  logic                 look_poison;
  logic [LBA_W-1:0]     look_lba;
  logic [ZONE_W-1:0]    look_zone;
  logic [NLB_W-1:0]     look_nlb_m1;
  logic                 look_gen;
  tag_info_t            look_info;
  tag_info_t            offer_tag;
  logic                 look_done;
  logic [LANE_TAGS-1:0] left_recent;
  logic [LANE_TAGS-1:0] left_last;

  logic [SEQ_W:0]       look_seq;
  logic [OFFSET_W-1:0]  check_expected;
  logic [SEQ_W:0]       check_seq;
  logic                 pending_first;
  logic                 pending_second;

  ready_t [READY_DEPTH-1:0] ready_q;
  logic [2:0]               ready_count;
  logic [1:0][4:0]          ready_arrived;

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

  logic [LANE_TAGS-1:0] masked;
  logic [LANE_TAGS-1:0] heads_waiting;
  logic [LANE_TAGS-1:0] request;
  logic [LANE_TAGS-1:0] request_above;
  logic                 pick_valid;
  logic [LANE_TAGS-1:0] pick_onehot;
  logic [INDEX_W-1:0]   pick_index;
  logic                 pick_poison;
  logic                 others;
  logic                 commit_pending;
  logic [LANE_TAGS-1:0] commit_pending_own;

  // The candidate bits are one cycle behind the progress registers, and a
  // commit can wait a cycle for the progress bus, so a tag that was just left
  // or still has a commit waiting is not picked again until both have settled.
  // Heads go first; a standby tag, the next append of a head's zone, is only
  // looked up ahead and never holds the lane against a head.
  assign masked        = left_recent | left_last
                       | (commit_pending_own & {LANE_TAGS{commit_pending}})
                       | ((look_own | offer_tag.own) & {LANE_TAGS{active}});
  assign heads_waiting = (entry_ready | poison_ready) & ~masked;
  assign others        = |heads_waiting;
  assign request       = others ? heads_waiting : (standby_ready & ~masked);

  assign request_above = request & (({LANE_TAGS{1'b1}} << look_index) << 1);
  assign pick_valid    = |request;
  assign pick_onehot   = (|request_above) ? first_one(request_above) : first_one(request);
  assign pick_index    = encode(pick_onehot);
  assign pick_poison   = |(pick_onehot & poison_ready & ~entry_ready);

  // ---------------------------------------------------------------------------
  // Tag of the lookup side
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
      selected_lba      = selected_lba | (tag_lba[index] & {LBA_W{look_own[index]}});
      selected_zone     = selected_zone | (tag_zone[index] & {ZONE_W{look_own[index]}});
      selected_nlb_m1   = selected_nlb_m1 | (tag_nlb_m1[index] & {NLB_W{look_own[index]}});
      selected_gen      = selected_gen | (tag_gen[index] & look_own[index]);
      selected_expected = selected_expected | (tag_expected[index] & {OFFSET_W{look_own[index]}});
      selected_consumed = selected_consumed | (tag_consumed[index] & {(SEQ_W + 1){look_own[index]}});
      selected_written  = selected_written | (tag_written[index] & {(SEQ_W + 1){look_own[index]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Offer and release of the tags
  // ---------------------------------------------------------------------------
  // The entry taken in the last cycle leaves the queue in this one, so the
  // entry behind it is offered at once.
  ready_t     offer;
  logic       offer_index;
  logic       offer_valid;
  logic [4:0] offer_arrived;
  logic       offer_here;
  logic       offer_head;
  logic       offer_loading;
  logic       exhausted;
  logic       last_taken;
  logic       hand_over;
  logic       move_on;
  logic       leave;

  assign offer_index   = segment_take;
  assign offer         = ready_q[offer_index];
  assign offer_valid   = (ready_count > 3'(segment_take)) & ~offer.ahead;
  assign offer_arrived = ready_arrived[offer_index] + 5'(write_valid & (write_slot == offer.slot));
  assign offer_here    = offer_tag.poison | (offer_arrived != 5'd0);
  assign offer_head    = |(head & offer_tag.own);
  assign offer_loading = loading & ~split;

  assign exhausted  = ~loading & ~split & (ready_count == 3'(segment_take)) & ~pending_first & ~pending_second
                    & (look_done | (~look_poison & (look_seq == selected_written)));
  assign last_taken = segment_take & (offer_tag.poison | ready_q[0].last);

  // the tag in offer is handed over to the lookup side's tag after its last
  // segment, and the lookup side moves on once its last segment is queued
  assign hand_over = last_taken & split;
  assign move_on   = active & ~loading & ~split & look_done & (ready_count != 3'(segment_take)) & ~others & pick_valid;

  // A tag is left after its last segment or with nothing left to look up.
  // It gives way to a waiting head after each segment taken, and whenever it
  // is not head or its offer cannot be taken.
  assign leave = active & ~offer_loading
               & ((last_taken & ~split) | exhausted
                  | (others & (segment_take | ~offer_head | (offer_valid & (~offer_here | segment_blocked)))));

  // no offer while a commit waits, so that the next commit cannot be of
  // another tag and replace it
  assign segment_ready   = active & ~offer_loading & offer_head & offer_valid & offer_here & ~last_taken
                         & ~(segment_take & others) & ~commit_pending;
  assign segment_arrived = offer_arrived;

  // a segment already in staging as a whole is served first
  assign segment_full = offer_tag.poison | (ready_arrived[offer_index] > {1'b0, offer.beats_m1});

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      loading     <= 1'b0;
      split       <= 1'b0;
      look_index  <= '0;
      look_own    <= LANE_TAGS'(1);
      look_poison <= 1'b0;
      left_recent <= '0;
      left_last   <= '0;
    end else begin
      loading     <= 1'b0;
      left_recent <= offer_tag.own & {LANE_TAGS{leave | hand_over}};
      left_last   <= left_recent;
      if (((~active | leave) & pick_valid) | move_on) begin
        active      <= 1'b1;
        loading     <= 1'b1;
        split       <= move_on & ~leave;
        look_index  <= pick_index;
        look_own    <= pick_onehot;
        look_poison <= pick_poison;
      end else if (leave) begin
        active <= 1'b0;
        split  <= 1'b0;
      end else if (hand_over) begin
        split <= 1'b0;
      end
    end
  end

  // tag info, read in the first cycle after the pick
  always_ff @(posedge clk) begin
    if (loading) begin
      look_lba    <= selected_lba;
      look_zone   <= selected_zone;
      look_nlb_m1 <= selected_nlb_m1;
      look_gen    <= selected_gen;
    end
  end

  // a hand-over in the first cycle of the lookup side's tag takes its info
  // straight from the tag registers
  always_comb begin
    look_info.index  = look_index;
    look_info.own    = look_own;
    look_info.poison = look_poison;
    look_info.lba    = loading ? selected_lba : look_lba;
    look_info.zone   = loading ? selected_zone : look_zone;
    look_info.nlb_m1 = loading ? selected_nlb_m1 : look_nlb_m1;
    look_info.gen    = loading ? selected_gen : look_gen;
  end

  always_ff @(posedge clk) begin
    if ((loading & ~split) | hand_over) begin
      offer_tag <= look_info;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------
  logic [SEQ_W:0] lookup_seq;
  logic [2:0]     lookup_load;
  logic           lookup_taken;
  logic           entry_match;
  logic           check_valid;
  logic           check_push;
  logic           check_miss;

  assign lookup_seq   = loading ? selected_consumed : look_seq;
  assign lookup_load  = ready_count + 3'(pending_first) + 3'(pending_second);
  assign lookup_valid = active & ~look_poison & ~look_done & (lookup_seq != selected_written) & (lookup_load < 3'(READY_DEPTH));
  assign lookup_taken = lookup_valid & lookup_ready;

  assign lookup_address = {look_index, lookup_seq[SEQ_W-1:1]};
  assign lookup_second  = lookup_seq[0];

  // the macro answers two cycles after a lookup is taken
  assign check_valid = pending_second & lookup_data_valid;
  assign entry_match = (lookup_data.gen == look_gen)
                     & (lookup_data.zone == look_zone)
                     & (lookup_data.offset == check_expected);
  assign check_push  = check_valid & entry_match;
  assign check_miss  = check_valid & ~entry_match;

  // a mismatch drops the lookups behind it and starts again from its entry
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_first  <= 1'b0;
      pending_second <= 1'b0;
    end else begin
      pending_first  <= lookup_taken & ~leave & ~check_miss & ~move_on;
      pending_second <= pending_first & ~leave & ~check_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      look_seq <= selected_consumed + (SEQ_W + 1)'(lookup_taken);
    end else if (check_miss) begin
      look_seq <= check_seq;
    end else if (lookup_taken) begin
      look_seq <= look_seq + (SEQ_W + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      check_expected <= selected_expected;
      check_seq      <= selected_consumed;
    end else if (check_push) begin
      check_expected <= check_expected + OFFSET_W'(lookup_data.beats_m1) + OFFSET_W'(1);
      check_seq      <= check_seq + (SEQ_W + 1)'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Ready queue
  // ---------------------------------------------------------------------------
  // a tag with a walk error has one poison segment up to its end
  logic                     poison_push;
  logic                     push;
  ready_t                   push_entry;
  logic [2:0]               kept;
  ready_t [READY_DEPTH-1:0] ready_next;
  logic [1:0][SLOT_W-1:0]   watch_slot;

  assign poison_push = active & ~loading & look_poison & ~look_done;
  assign push        = check_push | poison_push;

  assign push_entry.ahead    = split;
  assign push_entry.slot     = lookup_data.slot;
  assign push_entry.beats_m1 = lookup_data.beats_m1;
  assign push_entry.last     = lookup_data.last;
  assign push_entry.expected = check_expected;
  assign push_entry.seq      = check_seq;

  assign kept = ready_count - 3'(segment_take);

  always_comb begin
    for (int entry = 0; entry < READY_DEPTH; entry++) begin
      if (3'(entry) < kept) begin
        ready_next[entry] = ready_q[(entry + int'(segment_take)) % READY_DEPTH];
      end else begin
        ready_next[entry] = push_entry;
      end
      ready_next[entry].ahead = ready_next[entry].ahead & ~hand_over;
    end
    for (int entry = 0; entry < 2; entry++) begin
      watch_slot[entry] = ready_next[entry].slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
      look_done   <= 1'b0;
    end else begin
      ready_count <= leave ? 3'd0 : kept + 3'(push);
      look_done   <= ~loading & ~move_on & (look_done | poison_push | (check_push & lookup_data.last));
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // arrivals of the first two entries as seen in the next cycle
  for (genvar entry = 0; entry < 2; entry++) begin : g_watch
    always_ff @(posedge clk) begin
      ready_arrived[entry] <= arrived_count[watch_slot[entry]] + 5'(write_valid & (write_slot == watch_slot[entry]));
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  // The progress bus resets an accepted tag, so a commit in a cycle with an
  // accept of this lane waits one cycle. A later commit of the tag carries
  // the newer progress and replaces it.
  logic                 commit_now;
  logic                 commit_go;
  logic [OFFSET_W-1:0]  commit_expected;
  logic [SEQ_W:0]       commit_consumed;
  logic [LANE_TAGS-1:0] commit_own;
  logic [OFFSET_W-1:0]  pending_expected;
  logic [SEQ_W:0]       pending_consumed;

  assign commit_now      = segment_take & ~offer_tag.poison;
  assign commit_expected = commit_now ? ready_q[0].expected + OFFSET_W'(ready_q[0].beats_m1) + OFFSET_W'(1) : pending_expected;
  assign commit_consumed = commit_now ? ready_q[0].seq + (SEQ_W + 1)'(1) : pending_consumed;
  assign commit_own      = commit_now ? offer_tag.own : commit_pending_own;
  assign commit_go       = (commit_now | commit_pending) & ~accept_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_now | commit_pending) & accept_here;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      pending_expected   <= commit_expected;
      pending_consumed   <= commit_consumed;
      commit_pending_own <= offer_tag.own;
    end
  end

  assign progress_expected = accept_here ? '0 : commit_expected;
  assign progress_consumed = accept_here ? '0 : commit_consumed;

  assign commit_hit        = commit_own & {LANE_TAGS{commit_go}};
  assign poison_commit_hit = offer_tag.own & {LANE_TAGS{segment_take & offer_tag.poison}};

  // ---------------------------------------------------------------------------
  // Segment offered
  // ---------------------------------------------------------------------------
  assign segment_tag      = {offer_tag.index, LANE};
  assign segment_zone     = offer_tag.zone;
  assign segment_slot     = offer.slot;
  assign segment_count_m1 = offer_tag.poison ? ({offer_tag.nlb_m1, 7'h7f} - offer.expected) : OFFSET_W'(offer.beats_m1);
  assign segment_lba      = offer_tag.lba + LBA_W'(offer.expected[OFFSET_W-1:7]);
  assign segment_beat     = offer.expected[6:0];
  assign segment_last     = offer_tag.poison | offer.last;
  assign segment_poison   = offer_tag.poison;
  assign segment_nlb_m1   = offer_tag.nlb_m1;

endmodule
