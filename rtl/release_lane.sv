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
  input  logic                  bank_write_valid,
  input  logic [TAG_W-1:0]      bank_write_tag,
  input  logic [SEQ_W-1:0]      bank_write_seq,
  input  segment_entry_t        bank_write_segment,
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
  input  logic                  port_valid,
  input  logic [SLOT_W-1:0]     port_slot,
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
  logic [LANE_TAGS-1:0] insert_hit;
  logic [LANE_TAGS-1:0] error_hit;
  logic [LANE_TAGS-1:0] commit_hit;
  logic [LANE_TAGS-1:0] poison_commit_hit;

  assign accept_here    = accept_valid & (accept_tag[1:0] == LANE);
  assign accept_hit     = decode(accept_valid, accept_tag);
  assign head_set_hit   = decode(head_set_valid, head_set_tag);
  assign early_set_hit  = decode(early_set_valid, early_set_tag);
  assign head_clear_hit = decode(head_clear_valid, head_clear_tag);
  assign insert_hit     = decode(bank_write_valid, bank_write_tag);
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
  logic [LANE_TAGS-1:0]               poison_ready;
  logic [LANE_TAGS-1:0]               next_valid;
  logic [LANE_TAGS-1:0]               next_stale;
  logic [LANE_TAGS-1:0]               next_data;
  logic [LANE_TAGS-1:0][SLOT_W-1:0]   next_slot;
  logic [LANE_TAGS-1:0][3:0]          next_beats_m1;
  logic [LANE_TAGS-1:0]               next_last;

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
      end else if (insert_hit[index]) begin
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

    // poison candidate
    always_ff @(posedge clk) begin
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
  logic                 record_pending;
  logic [SLOT_W-1:0]    look_slot;
  logic [3:0]           look_beats_m1;
  logic                 look_last;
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
  ready_t                   push_entry;
  logic                     record_push;
  logic                     forward_push;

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
  logic [LANE_TAGS-1:0] masked_poison;
  logic [LANE_TAGS-1:0] data_heads;
  logic [LANE_TAGS-1:0] data_standbys;
  logic [LANE_TAGS-1:0] wait_standbys;
  logic [LANE_TAGS-1:0] wait_heads;
  logic [LANE_TAGS-1:0] request;
  logic [LANE_TAGS-1:0] request_above;
  logic                 pick_valid;
  logic [LANE_TAGS-1:0] pick_onehot;
  logic [INDEX_W-1:0]   pick_index;
  logic                 pick_poison;
  logic                 pick_record;
  logic [SLOT_W-1:0]    pick_slot;
  logic [3:0]           pick_beats_m1;
  logic                 pick_last;
  logic                 others;
  logic                 standby_data;
  logic                 standby_any;
  logic                 commit_pending;
  logic [LANE_TAGS-1:0] commit_pending_own;

  // A commit can wait a cycle for the progress bus, so a tag with a commit
  // waiting is not picked until it has settled. The poison candidate bit is
  // one cycle behind the progress registers, so a tag that was just left is
  // not picked for its poison segment for two cycles.
  assign masked        = (commit_pending_own & {LANE_TAGS{commit_pending}})
                       | ((look_own | offer_tag.own) & {LANE_TAGS{active}});
  assign masked_poison = masked | left_recent | left_last;

  // Heads whose next segment has its first beat go first, then standby
  // appends with data, then the others. A stale record counts as data until
  // a lookup has read the entry. A standby append has made no commit, so its
  // record is never stale.
  assign data_heads    = (head & next_data & ~masked) | (poison_ready & ~masked_poison);
  assign data_standbys = standby & ~head & next_data & ~masked;
  assign wait_standbys = standby & ~head & next_valid & ~masked;
  assign wait_heads    = head & next_valid & ~masked;

  assign others       = |data_heads;
  assign standby_data = |data_standbys;
  assign standby_any  = |wait_standbys;
  assign request      = others       ? data_heads
                      : standby_data ? data_standbys
                      : standby_any  ? wait_standbys
                      :                wait_heads;

  assign request_above = request & (({LANE_TAGS{1'b1}} << look_index) << 1);
  assign pick_valid    = others | standby_any | (|wait_heads);
  assign pick_onehot   = (|request_above) ? first_one(request_above) : first_one(request);
  assign pick_index    = encode(pick_onehot);
  assign pick_poison   = |(pick_onehot & poison_ready & ~next_valid & ~next_stale);

  // record of the picked tag, loaded with the pick
  always_comb begin
    pick_record   = |(pick_onehot & next_valid);
    pick_slot     = '0;
    pick_beats_m1 = '0;
    pick_last     = |(pick_onehot & next_last);
    for (int index = 0; index < LANE_TAGS; index++) begin
      pick_slot     = pick_slot | (next_slot[index] & {SLOT_W{pick_onehot[index]}});
      pick_beats_m1 = pick_beats_m1 | (next_beats_m1[index] & {4{pick_onehot[index]}});
    end
  end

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
  logic       look_insert;

  assign offer_index   = segment_take;
  assign offer         = ready_q[offer_index];
  assign offer_valid   = (ready_count > 3'(segment_take)) & ~offer.ahead;
  assign offer_arrived = ready_arrived[offer_index] + 5'(write_valid & (write_slot == offer.slot));
  assign offer_here    = offer_tag.poison | (offer_arrived != 5'd0);
  assign offer_head    = |(head & offer_tag.own);
  assign offer_loading = loading & ~split;

  // an entry of the lookup side's tag written in this cycle is forwarded to
  // the ready queue, so the tag is not left as exhausted
  assign look_insert = bank_write_valid & (bank_write_tag == {look_index, LANE});

  assign exhausted  = ~loading & ~split & (ready_count == 3'(segment_take)) & ~pending_first & ~pending_second
                    & (look_done | (~look_poison & (look_seq == selected_written))) & ~look_insert;
  assign last_taken = segment_take & (offer_tag.poison | ready_q[0].last);

  // the tag in offer is handed over to the lookup side's tag after its last
  // segment, and the lookup side moves on once its last segment is queued
  assign hand_over = last_taken & split;
  assign move_on   = active & ~loading & ~split & look_done & (ready_count != 3'(segment_take)) & ~others & standby_any;

  // A tag is left after its last segment or with nothing left to look up.
  // It gives way to a head with data after each segment taken, and whenever
  // it is not head or its offer cannot be taken. An offer without data also
  // gives way to a standby append with data.
  assign leave = active & ~offer_loading
               & ((last_taken & ~split) | exhausted
                  | (others & (segment_take | ~offer_head | (offer_valid & (~offer_here | segment_blocked))))
                  | (standby_data & offer_valid & ~offer_here));

  // no offer while a commit waits, so that the next commit cannot be of
  // another tag and replace it
  assign segment_ready   = active & ~offer_loading & offer_head & offer_valid & offer_here & ~last_taken
                         & ~(segment_take & others) & ~commit_pending;
  assign segment_arrived = offer_arrived;

  // a segment already in staging as a whole is served first
  assign segment_full = offer_tag.poison | (ready_arrived[offer_index] > {1'b0, offer.beats_m1});

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      loading        <= 1'b0;
      split          <= 1'b0;
      look_index     <= '0;
      look_own       <= LANE_TAGS'(1);
      look_poison    <= 1'b0;
      record_pending <= 1'b0;
      left_recent    <= '0;
      left_last      <= '0;
    end else begin
      loading        <= 1'b0;
      left_recent    <= offer_tag.own & {LANE_TAGS{leave | hand_over}};
      left_last      <= left_recent;
      if (((~active | leave) & pick_valid) | move_on) begin
        active         <= 1'b1;
        loading        <= 1'b1;
        split          <= move_on & ~leave;
        look_index     <= pick_index;
        look_own       <= pick_onehot;
        look_poison    <= pick_poison;
        record_pending <= pick_record;
      end else if (leave) begin
        active         <= 1'b0;
        split          <= 1'b0;
        record_pending <= 1'b0;
      end else begin
        split          <= split & ~hand_over;
        record_pending <= record_pending & ~record_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (((~active | leave) & pick_valid) | move_on) begin
      look_slot     <= pick_slot;
      look_beats_m1 <= pick_beats_m1;
      look_last     <= pick_last;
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

  // The picked tag's record goes to the ready queue in place of its first
  // lookup, in the loading cycle unless the queue is full, and the lookups
  // start at the entry after it in the next cycle.
  assign lookup_seq   = loading ? selected_consumed : look_seq;
  assign lookup_load  = ready_count + 3'(pending_first) + 3'(pending_second);
  assign record_push  = active & record_pending & (lookup_load < 3'(READY_DEPTH));
  assign lookup_valid = active & ~look_poison & ~look_done & ~record_pending & (lookup_seq != selected_written)
                      & (lookup_load < 3'(READY_DEPTH));
  assign lookup_taken = lookup_valid & lookup_ready;

  // An entry written for the lookup side's tag while every earlier entry is
  // queued goes to the ready queue from the insert bus. Entries are written
  // in order and at most 16 reads of an append are in flight, so a matching
  // sequence number means that the lookup side has caught up.
  assign forward_push = active & ~loading & ~look_poison & ~look_done & ~record_pending & ~pending_first & ~pending_second
                      & look_insert & (bank_write_seq == look_seq[SEQ_W-1:0]) & (ready_count < 3'(READY_DEPTH));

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
      look_seq <= selected_consumed + (SEQ_W + 1)'(lookup_taken | record_push);
    end else if (check_miss) begin
      look_seq <= check_seq;
    end else if (lookup_taken | forward_push | record_push) begin
      look_seq <= look_seq + (SEQ_W + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      check_expected <= selected_expected + (record_push ? OFFSET_W'(look_beats_m1) + OFFSET_W'(1) : '0);
      check_seq      <= selected_consumed + (SEQ_W + 1)'(record_push);
    end else if (check_push | forward_push | record_push) begin
      check_expected <= check_expected + OFFSET_W'(push_entry.beats_m1) + OFFSET_W'(1);
      check_seq      <= check_seq + (SEQ_W + 1)'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Ready queue
  // ---------------------------------------------------------------------------
  // a tag with a walk error has one poison segment up to its end
  logic                     poison_push;
  logic                     push;
  logic [2:0]               kept;
  ready_t [READY_DEPTH-1:0] ready_next;
  logic [1:0][SLOT_W-1:0]   watch_slot;

  assign poison_push = active & ~loading & look_poison & ~look_done;
  assign push        = check_push | poison_push | record_push | forward_push;

  always_comb begin
    push_entry.ahead    = split;
    push_entry.slot     = lookup_data.slot;
    push_entry.beats_m1 = lookup_data.beats_m1;
    push_entry.last     = lookup_data.last;
    push_entry.expected = check_expected;
    push_entry.seq      = check_seq;
    if (record_push) begin
      push_entry.slot     = look_slot;
      push_entry.beats_m1 = look_beats_m1;
      push_entry.last     = look_last;
      push_entry.expected = loading ? selected_expected : check_expected;
      push_entry.seq      = loading ? selected_consumed : check_seq;
    end else if (forward_push) begin
      push_entry.slot     = bank_write_segment.slot;
      push_entry.beats_m1 = bank_write_segment.beats_m1;
      push_entry.last     = bank_write_segment.last;
    end
  end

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
      look_done   <= loading ? (record_push & look_last)
                   : ~move_on & (look_done | poison_push | ((check_push | forward_push | record_push) & push_entry.last));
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
  // Next segment of each tag
  // ---------------------------------------------------------------------------
  // Each tag keeps the entry at its consumed count once that entry is
  // written, and whether its first beat has reached the data-in port
  // register. An insert fills an empty record. The offer side keeps the
  // record of its tag equal to its offer unless the tag is poisoned. A
  // segment taken with the next entry not in the queue leaves the record
  // empty if that entry is not written, or stale until a lookup queues it.
  logic                record_write;
  logic                record_valid;
  logic                record_stale;
  logic                record_arrived;
  logic [SLOT_W-1:0]   record_slot;
  logic [3:0]          record_beats_m1;
  logic                record_last;
  logic                insert_arrived;
  logic                next_inserted;
  logic                next_pending;

  assign insert_arrived = (port_valid & (port_slot == bank_write_segment.slot))
                        | (write_valid & (write_slot == bank_write_segment.slot));

  assign next_inserted = ~split & ~last_taken & look_insert & (selected_written == commit_consumed);
  assign next_pending  = ~split & ~last_taken & (look_insert | (selected_written != commit_consumed));

  assign record_write    = active & ~offer_loading & ~offer_tag.poison & (offer_valid | segment_take);
  assign record_valid    = offer_valid | next_inserted;
  assign record_stale    = ~record_valid & next_pending;
  assign record_slot     = offer_valid ? offer.slot : bank_write_segment.slot;
  assign record_beats_m1 = offer_valid ? offer.beats_m1 : bank_write_segment.beats_m1;
  assign record_last     = offer_valid ? offer.last : bank_write_segment.last;
  assign record_arrived  = offer_valid ? ((offer_arrived != 5'd0) | (port_valid & (port_slot == offer.slot)))
                                       : insert_arrived;

  for (genvar index = 0; index < LANE_TAGS; index++) begin : g_next
    logic              record_clk;
    logic              from_offer;
    logic              from_insert;
    logic              beat_hit;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        beats_m1;
    logic              last;

    assign from_offer  = record_write & offer_tag.own[index];
    assign from_insert = insert_hit[index] & ~next_valid[index] & ~next_stale[index];
    assign beat_hit    = port_valid & (port_slot == slot);

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (from_offer | from_insert),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      slot     <= from_offer ? record_slot : bank_write_segment.slot;
      beats_m1 <= from_offer ? record_beats_m1 : bank_write_segment.beats_m1;
      last     <= from_offer ? record_last : bank_write_segment.last;
    end

    always_ff @(posedge clk) begin
      if (rst || accept_hit[index]) begin
        next_valid[index]   <= 1'b0;
        next_stale[index]   <= 1'b0;
        next_data[index]    <= 1'b0;
      end else if (from_offer) begin
        next_valid[index]   <= record_valid;
        next_stale[index]   <= record_stale;
        next_data[index]    <= (record_valid & record_arrived) | record_stale;
      end else if (from_insert) begin
        next_valid[index]   <= 1'b1;
        next_data[index]    <= insert_arrived;
      end else begin
        next_data[index]    <= next_data[index] | (next_valid[index] & beat_hit);
      end
    end

    assign next_slot[index]     = slot;
    assign next_beats_m1[index] = beats_m1;
    assign next_last[index]     = last;
  end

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
