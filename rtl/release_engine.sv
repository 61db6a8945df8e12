// =============================================================================
// release_engine.sv  In-order release of staged data to dout
// =============================================================================

module release_engine
  import append_reorder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  accept_valid,
  input  logic [TAG_W-1:0]      accept_tag,
  input  logic                  accept_gen,
  input  logic [ZONE_W-1:0]     accept_zone,
  input  logic [LBA_W-1:0]      accept_lba,
  input  logic [NLB_W-1:0]      accept_nlb_m1,
  input  logic                  accept_pred_valid,
  input  logic [TAG_W-1:0]      accept_pred_tag,

  input  logic                  head_set_valid,
  input  logic [TAG_W-1:0]      head_set_tag,
  output logic [TAGS-1:0]       head_vector,

  input  logic                  bank_write_valid,
  input  logic [TAG_W-1:0]      bank_write_tag,
  input  logic [SEQ_W-1:0]      bank_write_seq,
  input  segment_entry_t        bank_write_segment,

  input  logic                  walk_end_valid,
  input  logic [TAG_W-1:0]      walk_end_tag,
  input  logic [1:0]            walk_end_status,
  input  logic [OFFSET_W-1:0]   walk_end_offset,

  output logic [3:0]            lookup_valid,
  input  logic [3:0]            lookup_ready,
  output logic [3:0][7:0]       lookup_address,
  output logic [3:0]            lookup_second,
  input  logic [3:0]            lookup_data_valid,
  input  segment_entry_t [3:0]  lookup_data,

  input  logic [SLOTS-1:0][4:0] arrived_count,
  input  logic                  port_data_valid,
  input  logic [SLOT_W-1:0]     port_data_slot,
  input  logic                  stage_write_valid,
  input  logic [1:0]            stage_write_bank,
  input  logic [7:0]            stage_write_address,
  output logic [1:0]            stage_read_valid,
  output logic [1:0][1:0]       stage_read_bank,
  output logic [1:0][7:0]       stage_read_address,
  input  logic [1:0][255:0]     stage_read_data,

  output logic                  slot_free_valid,
  output logic [SLOT_W-1:0]     slot_free_slot,
  output logic                  segment_done_valid,
  output logic [TAG_W-1:0]      segment_done_tag,

  output logic                  update_valid,
  output logic [TAG_W-1:0]      update_tag,
  output logic [ZONE_W-1:0]     update_zone,
  output logic [NLB_W-1:0]      update_nlb_m1,

  output logic                  done_valid,
  output logic [TAG_W-1:0]      done_tag,
  input  logic                  done_room,

  output logic                  dout_valid,
  input  logic                  dout_ready,
  output logic [255:0]          dout_data,
  output logic [7:0]            dout_zone,
  output logic [39:0]           dout_lba,
  output logic [6:0]            dout_beat,
  output logic                  dout_last,
  output logic                  dout_poison
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STREAMS     = 4;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [ZONE_W-1:0]   zone;
    logic [SLOT_W-1:0]             slot;
    logic [OFFSET_W-1:0] count_m1;
    logic [LBA_W-1:0]    lba;
    logic [6:0]          beat;
    logic                last;
    logic                poison;
    logic [NLB_W-1:0]    nlb_m1;
  } stream_t;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [ZONE_W-1:0]   zone;
    logic [LBA_W-1:0]    lba;
    logic [6:0]          beat;
    logic                last;
    logic                poison;
    logic [NLB_W-1:0]    nlb_m1;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  logic                          accept_q_valid;
  logic [TAG_W-1:0]              accept_q_tag;
  logic                          accept_q_gen;
  logic [ZONE_W-1:0]             accept_q_zone;
  logic [LBA_W-1:0]              accept_q_lba;
  logic [NLB_W-1:0]              accept_q_nlb_m1;
  logic                          accept_q_pred_valid;
  logic [TAG_W-1:0]              accept_q_pred_tag;
  logic                          head_set_q_valid;
  logic [TAG_W-1:0]              head_set_q_tag;
  logic                          error_q_valid;
  logic [TAG_W-1:0]              error_q_tag;
  logic [OFFSET_W-1:0]           error_q_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q_valid   <= 1'b0;
      head_set_q_valid <= 1'b0;
      error_q_valid    <= 1'b0;
    end else begin
      accept_q_valid   <= accept_valid;
      head_set_q_valid <= head_set_valid;
      error_q_valid    <= walk_end_valid & (walk_end_status != WALK_OK);
    end
  end

  always_ff @(posedge clk) begin
    accept_q_tag        <= accept_tag;
    accept_q_gen        <= accept_gen;
    accept_q_zone       <= accept_zone;
    accept_q_lba        <= accept_lba;
    accept_q_nlb_m1     <= accept_nlb_m1;
    accept_q_pred_valid <= accept_pred_valid;
    accept_q_pred_tag   <= accept_pred_tag;
    head_set_q_tag      <= head_set_tag;
    error_q_tag         <= walk_end_tag;
    error_q_offset      <= walk_end_offset;
  end

  // ---------------------------------------------------------------------------
  // Headship hand-over
  // ---------------------------------------------------------------------------
  // Each accepted append names the append ahead of it in its zone. When the
  // last segment of a head enters a stream, its successor becomes head at
  // once, and the zone's streams keep the order. The zone pipeline passes
  // headship again when the completion arrives, which changes nothing then.
  // The successor of a head is a standby tag, whose entries a lane may look
  // up before it is head.
  logic [TAGS-1:0][TAG_W-1:0] successor;
  logic [TAGS-1:0]            successor_valid;
  logic [TAGS-1:0]            standby;
  logic [TAGS-1:0]            standby_set;
  logic [TAGS-1:0]            accept_clear;
  logic                       pass_valid;
  logic [TAG_W-1:0]           pass_tag;
  logic                       early_valid;
  logic [TAG_W-1:0]           early_tag;
  logic                       early_q_valid;
  logic [TAG_W-1:0]           early_q_tag;
  logic                       pred_head;
  logic                       take;
  stream_t                    incoming;

  function automatic logic [TAGS-1:0] tag_bit(input logic valid, input logic [TAG_W-1:0] tag);
    return {TAGS{valid}} & (TAGS'(1) << tag);
  endfunction

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_successor
    logic             link_clk;
    logic [TAG_W-1:0] link;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (accept_q_valid & accept_q_pred_valid & (accept_q_pred_tag == TAG_W'(tag))),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= accept_q_tag;
    end

    assign successor[tag] = link;
  end

  assign accept_clear = tag_bit(accept_q_valid, accept_q_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      successor_valid <= '0;
    end else begin
      successor_valid <= (successor_valid & ~accept_clear) | tag_bit(accept_q_valid & accept_q_pred_valid, accept_q_pred_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid    <= 1'b0;
      early_q_valid <= 1'b0;
    end else begin
      pass_valid    <= take & incoming.last;
      early_q_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_tag    <= incoming.tag;
    early_q_tag <= early_tag;
  end

  assign early_valid = pass_valid & successor_valid[pass_tag];
  assign early_tag   = successor[pass_tag];

  // an append accepted behind a head, or a successor of a new head
  assign pred_head = head_vector[accept_q_pred_tag]
                   | (head_set_q_valid & (head_set_q_tag == accept_q_pred_tag))
                   | (early_valid & (early_tag == accept_q_pred_tag));

  assign standby_set = tag_bit(accept_q_valid & accept_q_pred_valid & pred_head, accept_q_tag)
                     | tag_bit(head_set_q_valid & successor_valid[head_set_q_tag], successor[head_set_q_tag])
                     | tag_bit(early_q_valid & successor_valid[early_q_tag], successor[early_q_tag]);

  always_ff @(posedge clk) begin
    if (rst) begin
      standby <= '0;
    end else begin
      standby <= (standby & ~accept_clear) | standby_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [3:0]                    lane_ready;
  logic [3:0]                    lane_open;
  logic [3:0]                    lane_full;
  logic [3:0][4:0]               lane_arrived;
  logic [3:0]                    lane_take;
  stream_t [3:0]                 lane_segment;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] lane_head;
    logic [31:0] lane_standby;

    for (genvar index = 0; index < 32; index++) begin : g_standby
      assign lane_standby[index] = standby[4 * index + lane];
    end

    release_lane #(
      .LANE (2'(lane))
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .test_enable       (test_enable),
      .accept_valid      (accept_q_valid),
      .accept_tag        (accept_q_tag),
      .accept_gen        (accept_q_gen),
      .accept_zone       (accept_q_zone),
      .accept_lba        (accept_q_lba),
      .accept_nlb_m1     (accept_q_nlb_m1),
      .head_set_valid    (head_set_q_valid),
      .head_set_tag      (head_set_q_tag),
      .early_set_valid   (early_valid),
      .early_set_tag     (early_tag),
      .standby           (lane_standby),
      .head_clear_valid  (done_valid),
      .head_clear_tag    (done_tag),
      .bank_write_valid  (bank_write_valid),
      .bank_write_tag    (bank_write_tag),
      .bank_write_seq    (bank_write_seq),
      .bank_write_segment (bank_write_segment),
      .error_valid       (error_q_valid),
      .error_tag         (error_q_tag),
      .error_offset      (error_q_offset),
      .head              (lane_head),
      .lookup_valid      (lookup_valid[lane]),
      .lookup_ready      (lookup_ready[lane]),
      .lookup_address    (lookup_address[lane]),
      .lookup_second     (lookup_second[lane]),
      .lookup_data_valid (lookup_data_valid[lane]),
      .lookup_data       (lookup_data[lane]),
      .arrived_count     (arrived_count),
      .port_valid        (port_data_valid),
      .port_slot         (port_data_slot),
      .write_valid       (stage_write_valid),
      .write_slot        (stage_write_address[7:2]),
      .segment_ready     (lane_ready[lane]),
      .segment_blocked   (lane_ready[lane] & ~lane_open[lane]),
      .segment_full      (lane_full[lane]),
      .segment_arrived   (lane_arrived[lane]),
      .segment_take      (lane_take[lane]),
      .segment_tag       (lane_segment[lane].tag),
      .segment_zone      (lane_segment[lane].zone),
      .segment_slot      (lane_segment[lane].slot),
      .segment_count_m1  (lane_segment[lane].count_m1),
      .segment_lba       (lane_segment[lane].lba),
      .segment_beat      (lane_segment[lane].beat),
      .segment_last      (lane_segment[lane].last),
      .segment_poison    (lane_segment[lane].poison),
      .segment_nlb_m1    (lane_segment[lane].nlb_m1)
    );

    for (genvar index = 0; index < 32; index++) begin : g_head
      assign head_vector[4 * index + lane] = lane_head[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Segment hand-over
  // ---------------------------------------------------------------------------
  logic [STREAMS-1:0]            stream_valid;
  stream_t [STREAMS-1:0]         stream;

  logic [3:0]                    lane_offer;
  logic [3:0]                    lane_above;
  logic [3:0]                    lane_mask;
  logic [3:0]                    lane_pick;
  logic [STREAMS-1:0]            stream_free;
  logic [STREAMS-1:0]            stream_new;
  logic [STREAMS-1:0]            grant_after;
  logic [STREAMS-1:0]            stream_ending;
  logic [3:0][STREAMS-1:0]       lane_after;
  logic [4:0]                    incoming_arrived;

  function automatic logic [3:0] first_lane(input logic [3:0] vector);
    return vector & ~(vector - 4'd1);
  endfunction

  function automatic logic [STREAMS-1:0] first_stream(input logic [STREAMS-1:0] vector);
    return vector & ~(vector - STREAMS'(1));
  endfunction

  // A segment may queue behind the open streams of its zone only while all
  // their remaining beats are in staging, so that the zone keeps its rate
  // without holding streams that other zones could use.
  for (genvar lane = 0; lane < 4; lane++) begin : g_open
    logic [STREAMS-1:0] same_zone;

    for (genvar index = 0; index < STREAMS; index++) begin : g_stream
      assign same_zone[index] = stream_valid[index] & (stream[index].zone == lane_segment[lane].zone);
    end

    assign lane_after[lane] = same_zone;
    assign lane_open[lane]  = lane_ready[lane] & ~(|(same_zone & ~stream_ending));
  end

  // round robin over the lanes after the last one served; whole segments first
  assign lane_offer  = (|(lane_open & lane_full)) ? (lane_open & lane_full) : lane_open;
  assign lane_above  = lane_offer & lane_mask;
  assign lane_pick   = (|lane_above) ? first_lane(lane_above) : first_lane(lane_offer);
  assign stream_free = ~stream_valid;
  assign stream_new  = first_stream(stream_free);
  assign take        = (|lane_open) & (|stream_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_mask <= 4'd0;
    end else if (take) begin
      lane_mask <= ~((lane_pick << 1) - 4'd1);
    end
  end

  // The segment moves to its stream with the grant. The lane sees the take
  // one cycle later and offers its next segment in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_take <= 4'd0;
    end else begin
      lane_take <= lane_pick & {4{take}};
    end
  end

  always_comb begin
    incoming         = '0;
    incoming_arrived = '0;
    grant_after      = '0;
    for (int lane = 0; lane < 4; lane++) begin
      incoming         = incoming | (lane_pick[lane] ? lane_segment[lane] : stream_t'(0));
      incoming_arrived = incoming_arrived | (lane_arrived[lane] & {5{lane_pick[lane]}});
      grant_after      = grant_after | (lane_after[lane] & {STREAMS{lane_pick[lane]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Staging reads
  // ---------------------------------------------------------------------------
  logic [SLOT_W-1:0]             write_slot;
  logic                          unused_write_bits;
  logic [STREAMS-1:0]            ready0;
  logic [STREAMS-1:0]            ready1;
  logic [STREAMS-1:0]            pick;
  logic [STREAMS-1:0]            pick_above;
  logic [STREAMS-1:0]            stream_mask;
  logic [2:0]                    occupied;
  logic                          room1;
  logic                          room2;
  logic                          issue0;
  logic                          issue1;
  logic                          finishing;
  logic [2:0]                    queue_count;
  logic [1:0]                    flight_valid;

  stream_t                       picked;
  logic [7:0]                    picked_address0;
  logic [7:0]                    picked_address1;
  logic [1:0]                    picked_bank;
  logic [LBA_W-1:0]              picked_lba_plus;
  logic [STREAMS-1:0][7:0]       stream_address0;
  logic [STREAMS-1:0][7:0]       stream_address1;
  logic [STREAMS-1:0][1:0]       stream_bank;
  logic [STREAMS-1:0][LBA_W-1:0] stream_lba_plus;
  logic [STREAMS-1:0]            stream_finishing;

  assign write_slot        = stage_write_address[7:2];
  assign unused_write_bits = ^stage_write_address[1:0];
  assign occupied          = queue_count + 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign room1             = occupied < 3'(QUEUE_DEPTH);
  assign room2             = occupied < 3'(QUEUE_DEPTH - 1);

  for (genvar index = 0; index < STREAMS; index++) begin : g_stream
    logic                record_clk;
    logic                reserve;
    logic                selected;
    logic                write_hit;
    logic [STREAMS-1:0]  after;
    logic [STREAMS-1:0]  after_next;
    logic                eligible;
    logic [4:0]          available_next;
    logic [1:0]          bank0;
    logic [3:0]          beat_index;
    logic [4:0]          available;
    logic [4:0]          available_in;
    logic [OFFSET_W-1:0] count_m1;
    logic [LBA_W-1:0]    lba;
    logic [6:0]          beat;
    logic                block_one;
    logic                block_two;
    logic [TAG_W-1:0]    tag;
    logic [ZONE_W-1:0]   zone;
    logic [SLOT_W-1:0]   slot;
    logic                last;
    logic                poison;
    logic [NLB_W-1:0]    nlb_m1;

    assign reserve   = take & stream_new[index];
    assign selected  = pick[index] & room1;
    assign write_hit = stage_write_valid & (write_slot == slot);

    assign stream_ending[index] = (count_m1 < OFFSET_W'(16)) & (available > count_m1[4:0]);

    // beats leave in order, so the second read needs the first
    assign ready0[index] = eligible & (poison | ~(stage_write_valid & (stage_write_bank == bank0)));
    assign ready1[index] = (count_m1 != '0)
                         & (poison | ((available[4:1] != 4'd0) & ~(stage_write_valid & (stage_write_bank == bank0 + 2'd1))));

    assign stream_finishing[index] = selected & (issue1 ? (count_m1 == OFFSET_W'(1)) : (count_m1 == '0));

    // segment record
    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (reserve),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      tag    <= incoming.tag;
      zone   <= incoming.zone;
      slot   <= incoming.slot;
      last   <= incoming.last;
      poison <= incoming.poison;
      nlb_m1 <= incoming.nlb_m1;
    end

    // progress, with both steps ready before the pick is known
    assign available_in = available + 5'(write_hit);
    assign block_one    = beat == 7'h7f;
    assign block_two    = beat[6:1] == 6'h3f;

    always_ff @(posedge clk) begin
      if (rst) begin
        stream_valid[index] <= 1'b0;
      end else if (reserve) begin
        stream_valid[index] <= 1'b1;
      end else if (stream_finishing[index]) begin
        stream_valid[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve) begin
        beat_index <= '0;
        bank0      <= incoming.slot[1:0];
        count_m1   <= incoming.count_m1;
        lba        <= incoming.lba;
        beat       <= incoming.beat;
      end else if (selected && issue1) begin
        beat_index <= beat_index + 4'd2;
        bank0      <= bank0 + 2'd2;
        count_m1   <= count_m1 - OFFSET_W'(2);
        lba        <= block_two ? stream_lba_plus[index] : lba;
        beat       <= beat + 7'd2;
      end else if (selected) begin
        beat_index <= beat_index + 4'd1;
        bank0      <= bank0 + 2'd1;
        count_m1   <= count_m1 - OFFSET_W'(1);
        lba        <= block_one ? stream_lba_plus[index] : lba;
        beat       <= beat + 7'd1;
      end
    end

    // Arrivals and the open streams of the same zone that go first. Whether
    // the stream may read in the next cycle is registered; a stream of the
    // zone that reads its last beat in this cycle lets it read in the next.
    always_comb begin
      if (reserve) begin
        available_next = incoming_arrived;
        after_next     = grant_after & stream_valid;
      end else begin
        available_next = available_in - 5'(selected) - 5'(selected & issue1);
        after_next     = after & stream_valid;
      end
    end

    always_ff @(posedge clk) begin
      available <= available_next;
      after     <= after_next;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        eligible <= 1'b0;
      end else begin
        eligible <= (reserve | (stream_valid[index] & ~stream_finishing[index]))
                  & ~(|(after_next & stream_valid & ~stream_finishing))
                  & ((reserve ? incoming.poison : poison) | (available_next != 5'd0));
      end
    end

    assign stream[index].tag        = tag;
    assign stream[index].zone       = zone;
    assign stream[index].slot       = slot;
    assign stream[index].count_m1   = count_m1;
    assign stream[index].lba        = lba;
    assign stream[index].beat       = beat;
    assign stream[index].last       = last;
    assign stream[index].poison     = poison;
    assign stream[index].nlb_m1     = nlb_m1;
    assign stream_address0[index]   = staging_address(slot, beat_index);
    assign stream_address1[index]   = staging_address(slot, beat_index + 4'd1);
    assign stream_bank[index]       = bank0;
    assign stream_lba_plus[index]   = lba + LBA_W'(1);
  end

  // round robin over the streams with a beat to read, one-hot
  function automatic logic [STREAMS-1:0] first_one(input logic [STREAMS-1:0] vector);
    return vector & ~(vector - STREAMS'(1));
  endfunction

  assign pick_above = ready0 & stream_mask;
  assign pick       = (|pick_above) ? first_one(pick_above) : first_one(ready0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_mask <= '0;
    end else if (issue0) begin
      stream_mask <= ~((pick << 1) - STREAMS'(1));
    end
  end

  assign issue0    = (|ready0) & room1;
  assign issue1    = issue0 & room2 & (|(pick & ready1));
  assign finishing = |stream_finishing;

  // picked stream
  always_comb begin
    picked          = '0;
    picked_address0 = '0;
    picked_address1 = '0;
    picked_bank     = '0;
    picked_lba_plus = '0;
    for (int index = 0; index < STREAMS; index++) begin
      picked          = picked | (pick[index] ? stream[index] : stream_t'(0));
      picked_address0 = picked_address0 | (stream_address0[index] & {8{pick[index]}});
      picked_address1 = picked_address1 | (stream_address1[index] & {8{pick[index]}});
      picked_bank     = picked_bank | (stream_bank[index] & {2{pick[index]}});
      picked_lba_plus = picked_lba_plus | (stream_lba_plus[index] & {LBA_W{pick[index]}});
    end
  end

  assign stage_read_valid[0]   = issue0 & ~picked.poison;
  assign stage_read_valid[1]   = issue1 & ~picked.poison;
  assign stage_read_bank[0]    = picked_bank;
  assign stage_read_bank[1]    = picked_bank + 2'd1;
  assign stage_read_address[0] = picked_address0;
  assign stage_read_address[1] = picked_address1;

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------
  beat_t [1:0] flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 2'd0;
    end else begin
      flight_valid <= {issue1, issue0};
    end
  end

  always_ff @(posedge clk) begin
    flight[0].tag    <= picked.tag;
    flight[0].zone   <= picked.zone;
    flight[0].lba    <= picked.lba;
    flight[0].beat   <= picked.beat;
    flight[0].last   <= picked.last & (picked.count_m1 == OFFSET_W'(0));
    flight[0].poison <= picked.poison;
    flight[0].nlb_m1 <= picked.nlb_m1;
    flight[1].tag    <= picked.tag;
    flight[1].zone   <= picked.zone;
    flight[1].lba    <= (picked.beat == 7'h7f) ? picked_lba_plus : picked.lba;
    flight[1].beat   <= picked.beat + 7'd1;
    flight[1].last   <= picked.last & (picked.count_m1 == OFFSET_W'(1));
    flight[1].poison <= picked.poison;
    flight[1].nlb_m1 <= picked.nlb_m1;
  end

  // ---------------------------------------------------------------------------
  // Released segments
  // ---------------------------------------------------------------------------
  // The sequence number of a segment is free once its entry is in a stream,
  // so segment_done leaves with the hand-over and lets the walker read ahead.
  // The slot is freed when its last beat has been read.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_valid    <= 1'b0;
      segment_done_valid <= 1'b0;
    end else begin
      slot_free_valid    <= finishing & ~picked.poison;
      segment_done_valid <= take & ~incoming.poison;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot   <= picked.slot;
    segment_done_tag <= incoming.tag;
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  beat_t [QUEUE_DEPTH-1:0]       queue_beat;
  logic [QUEUE_DEPTH-1:0][255:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_read;
  logic [QUEUE_DEPTH-1:0]        queue_write;
  logic                          queue_any;

  beat_t                         next_beat;
  logic [255:0]                  next_data;
  logic                          next_valid;
  logic                          load;
  logic                          pop;
  logic [1:0]                    arrivals;
  logic [TAG_W-1:0]              dout_tag;
  logic [NLB_W-1:0]              dout_nlb_m1;
  logic                          dout_clk;

  assign queue_any  = queue_count != 3'd0;
  assign next_valid = queue_any | flight_valid[0];

  // the oldest entry, or the arrival when the queue is empty
  always_comb begin
    next_beat = queue_any ? '0 : flight[0];
    next_data = queue_any ? '0 : stage_read_data[0];
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      next_beat = next_beat | ((queue_any & queue_read[entry]) ? queue_beat[entry] : beat_t'(0));
      next_data = next_data | (queue_data[entry] & {256{queue_any & queue_read[entry]}});
    end
  end

  // a last beat is shown only with room for its done pulse
  assign load     = ~dout_valid | dout_ready;
  assign pop      = load & next_valid & (~next_beat.last | done_room);
  assign arrivals = 2'(flight_valid[0]) + 2'(flight_valid[1]);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic         first;
    logic         second;
    logic         entry_clk;
    beat_t        beat;
    logic [255:0] data;

    // every arrival is written, also one that dout takes at once
    assign first  = queue_write[entry] & flight_valid[0];
    assign second = queue_write[(entry + QUEUE_DEPTH - 1) % QUEUE_DEPTH] & flight_valid[1];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first | second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (queue_write[entry]) begin
        beat <= flight[0];
        data <= stage_read_data[0];
      end else begin
        beat <= flight[1];
        data <= stage_read_data[1];
      end
    end

    assign queue_beat[entry] = beat;
    assign queue_data[entry] = data;
  end

  // one-hot pointers
  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] pointer, input logic [1:0] amount);
    case (amount)
      2'd1:    return {pointer[QUEUE_DEPTH-2:0], pointer[QUEUE_DEPTH-1]};
      2'd2:    return {pointer[QUEUE_DEPTH-3:0], pointer[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      default: return pointer;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_read  <= QUEUE_DEPTH'(1);
      queue_write <= QUEUE_DEPTH'(1);
    end else begin
      queue_count <= queue_count + 3'(arrivals) - 3'(pop);
      queue_read  <= rotate(queue_read, 2'(pop));
      queue_write <= rotate(queue_write, arrivals);
    end
  end

  // ---------------------------------------------------------------------------
  // Data out
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dout_valid <= 1'b0;
    end else if (load) begin
      dout_valid <= pop;
    end
  end

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_data   <= next_beat.poison ? '0 : next_data;
    dout_zone   <= next_beat.zone;
    dout_lba    <= next_beat.lba;
    dout_beat   <= next_beat.beat;
    dout_last   <= next_beat.last;
    dout_poison <= next_beat.poison;
    dout_tag    <= next_beat.tag;
    dout_nlb_m1 <= next_beat.nlb_m1;
  end

  // ---------------------------------------------------------------------------
  // Finished appends
  // ---------------------------------------------------------------------------
  logic finished;

  assign finished = dout_valid & dout_ready & dout_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      update_valid <= finished;
      done_valid   <= finished;
    end
  end

  always_ff @(posedge clk) begin
    update_tag    <= dout_tag;
    update_zone   <= dout_zone;
    update_nlb_m1 <= dout_nlb_m1;
    done_tag      <= dout_tag;
  end

endmodule
