// =============================================================================
// zone_allocator.sv  Zone pipeline and LBA assignment
// =============================================================================

module zone_allocator
  import append_reorder_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              packet_valid,
  output logic              packet_ready,
  input  logic [127:0]      packet_data,
  output logic              clear_busy,
  input  logic [WP_W-1:0]   zone_capacity,

  output logic              job_valid,
  input  logic              job_ready,
  output append_job_t       job,

  output logic              accept_valid,
  output logic [TAG_W-1:0]  accept_tag,
  output logic              accept_gen,
  output logic [15:0]       accept_cid,
  output logic [ZONE_W-1:0] accept_zone,
  output logic [LBA_W-1:0]  accept_lba,
  output logic [NLB_W-1:0]  accept_nlb_m1,
  output logic              accept_pred_valid,
  output logic [TAG_W-1:0]  accept_pred_tag,

  output logic              head_set_valid,
  output logic [TAG_W-1:0]  head_set_tag,

  input  logic              update_valid,
  input  logic [TAG_W-1:0]  update_tag,
  input  logic [ZONE_W-1:0] update_zone,
  input  logic [NLB_W-1:0]  update_nlb_m1,

  input  logic              tag_free_valid,
  input  logic [TAG_W-1:0]  tag_free_tag,

  output logic              capacity_valid,
  input  logic              capacity_ready,
  output logic [15:0]       capacity_cid,
  output logic [ZONE_W-1:0] capacity_zone,
  output logic [NLB_W-1:0]  capacity_nlb_m1,

  output logic              config_valid,
  input  logic              config_ready,
  output logic [1:0]        config_kind,
  output logic [15:0]       config_tag,
  output logic [13:0]       config_address,
  output logic [63:0]       config_write_data,
  output logic [63:0]       config_zone_data,

  output logic              event_append,
  output logic [7:0]        tags_in_use
);

  // ---------------------------------------------------------------------------
  // Sizes and records
  // ---------------------------------------------------------------------------
  localparam int ENTRIES       = 8;
  localparam int QUEUE_DEPTH   = 5;
  localparam int UPDATE_DEPTH  = 4;
  localparam int RECORD_W      = LBA_W + WP_W + 8 + TAG_W + WP_W;
  localparam int RELEASE_PAD_W = 64 - 8 - TAG_W - WP_W;
  localparam int QUEUE_ENTRY_W = 128 + 64 + 2 * TAG_W + 3;

  // a request that misses the buffer is issued only while enough entries are
  // clean that a victim is left at the fetch stage after each request ahead
  // and the one behind have taken theirs; the count is registered, which
  // costs one entry
  localparam int ENTRY_RESERVE    = 3;

  // entries of zones with appends in flight are drained below this many clean
  localparam int DRAIN_BUSY_BELOW = ENTRY_RESERVE + 2;

  typedef struct packed {
    logic [LBA_W-1:0] zslba;
    logic [WP_W-1:0]  wp;
    logic [7:0]       count;
    logic [TAG_W-1:0] tail;
    logic [WP_W-1:0]  released;
  } zone_record_t;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [ZONE_W-1:0] zone;
    logic [NLB_W-1:0]  nlb_m1;
  } update_t;

  typedef struct packed {
    logic append;
    logic update;
    logic zone_write;
  } request_op_t;

  typedef struct packed {
    logic [127:0]     word;
    logic [63:0]      result;
    logic [TAG_W-1:0] tag;
    logic             gen;
    logic             error;
    logic             pred_valid;
    logic [TAG_W-1:0] pred_tag;
  } queue_entry_t;

  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] pick;
    for (int position = 0; position < 8; position++) begin
      pick[position] = bits[position] & ~|(bits & ((8'd1 << position) - 8'd1));
    end
    return pick;
  endfunction

  // number of the lowest set tag, merged pairwise in a tree of TAG_W levels
  // so that synthesis keeps the depth logarithmic
  function automatic logic [TAG_W-1:0] lowest_tag_code(input logic [TAGS-1:0] bits);
    logic [TAGS-1:0]             any;
    logic [TAGS-1:0][TAG_W-1:0]  code;
    any  = bits;
    code = '0;
    for (int level = 0; level < TAG_W; level++) begin
      for (int node = 0; node < (TAGS >> (level + 1)); node++) begin
        code[node] = any[2*node] ? code[2*node] : (code[2*node+1] | (TAG_W'(1) << level));
        any[node]  = any[2*node] | any[2*node+1];
      end
    end
    return code[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // zone clear
  logic [ZONE_W-1:0]        clear_address;

  // completion update intake
  update_t                  update_queue [UPDATE_DEPTH];
  logic [2:0]               update_count;
  logic                     update_waiting;
  update_t                  update_head;
  logic                     update_go;
  logic                     update_taken;
  logic [ENTRIES-1:0]       side_match;
  logic                     side_go;
  logic [ENTRIES-1:0]       side_write;
  zone_record_t             side_record;
  zone_record_t             side_record_next;

  // packet decode
  logic [1:0]               packet_type;
  logic [13:0]              packet_address;
  logic                     packet_append;
  logic                     packet_zone_read;
  logic                     packet_zone_write;
  logic                     packet_zone_request;
  logic [ZONE_W-1:0]        packet_zone;
  logic [ZONES-1:0]         zone_busy;
  logic                     zone_write_blocked;
  logic [ZONES-1:0]         busy_set;
  logic [ZONES-1:0]         busy_clear;
  logic [ZONE_W-1:0]        drained_zone;
  logic [ZONE_W-1:0]        drained_zone_q;
  logic                     drained_valid;
  logic [2:0]               capacity_writes;
  logic                     capacity_write_issued;
  logic                     capacity_write_taken;
  logic [WP_W-1:0]          capacity_override;
  logic [WP_W-1:0]          fetch_capacity;

  // issue stage
  request_op_t              issue_op;
  logic [ZONE_W-1:0]        issue_zone;
  logic [127:0]             issue_word;
  logic                     issue_zone_request;
  logic                     update_pipeline;
  logic [ENTRIES-1:0]       packet_match;
  logic [ENTRIES-1:0]       update_match;
  logic                     packet_match_ahead;
  logic                     packet_hit;
  logic                     update_match_ahead;
  logic [ENTRIES-1:0]       issue_match;
  logic                     issue_match_ahead;
  logic                     issue_hit;
  logic [2:0]               queue_used;
  logic                     queue_credit;
  logic                     tag_credit;
  logic [3:0]               clean_entries;
  logic                     entry_credit;
  logic                     packet_go;
  logic                     issue;
  logic                     issue_read;
  logic                     fetch_clk;

  // fetch stage
  logic                     fetch_valid;
  logic                     fetch_packet;
  logic                     fetch_allocates;
  request_op_t              fetch_op;
  logic [ZONE_W-1:0]        fetch_zone;
  logic [127:0]             fetch_word;
  logic [ENTRIES-1:0]       fetch_match;
  logic                     fetch_match_ahead;
  logic                     fetch_miss;
  logic [ENTRIES-1:0]       fetch_hit_entries;
  logic [ENTRIES-1:0]       victim;
  logic [5:0]               fetch_blocks;
  logic [WP_W:0]            fetch_limit;
  logic                     apply_clk;
  logic                     macro_clk;

  // apply stage
  logic                     apply_valid;
  request_op_t              apply_op;
  logic [ZONE_W-1:0]        apply_zone;
  logic [127:0]             apply_word;
  logic [ENTRIES-1:0]       apply_entry;
  logic [ENTRIES-1:0]       apply_select;
  logic                     apply_from_macro;
  logic [WP_W-1:0]          apply_limit;
  logic                     apply_short;
  zone_record_t             apply_macro_record;
  logic [ENTRIES-1:0]       apply_write;
  logic                     apply_packet;
  logic                     apply_allocates;
  zone_record_t             record;
  zone_record_t             record_next;
  logic [5:0]               apply_blocks;
  logic                     capacity_error;
  logic                     count_zero;
  logic                     allocate;
  logic                     set_zslba;
  logic                     set_wp;
  logic [LBA_W-1:0]         lba;
  logic [63:0]              zone_data;

  // write-back buffer
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_dirty;
  logic [ZONE_W-1:0]        entry_zone   [ENTRIES];
  zone_record_t             entry_record [ENTRIES];
  logic [ENTRIES-1:0]       entry_clk;
  logic [ENTRIES-1:0]       entry_busy;
  logic [ENTRIES-1:0]       victim_candidates;
  logic [ENTRIES-1:0]       drain_idle;
  logic [ENTRIES-1:0]       drain_pick;
  logic                     drain;
  logic [ZONE_W-1:0]        drain_zone;
  zone_record_t             drain_record;

  // zone macros
  logic                     ram_enable;
  logic                     ram_write;
  logic [ZONE_W-1:0]        ram_address;
  logic [63:0]              wp_write_data;
  logic [63:0]              wp_read_data;
  logic [63:0]              rs_write_data;
  // the low bits of the release state word are kept at zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              rs_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // tags
  logic [TAGS-1:0]          tag_free_map;
  logic [TAGS-1:0]          tag_gen;
  logic [TAG_W-1:0]         free_code;
  logic                     free_any;
  logic [TAGS-1:0]          candidate;
  logic                     candidate_valid;
  logic                     candidate_refresh;
  logic [TAG_W-1:0]         new_tag;
  logic                     new_gen;
  logic [TAG_W-1:0]         successor [TAGS];
  logic [TAG_W-1:0]         promote_tag;
  logic [TAG_W-1:0]         next_head;
  logic                     promote;
  logic                     promote_direct;
  logic [TAGS-1:0]          head_pending;
  logic [TAG_W-1:0]         head_code;
  logic [TAGS-1:0]          head_pick;
  logic                     accept_head_valid;
  logic [TAG_W-1:0]         accept_head_tag;
  logic                     update_head_valid;
  logic [TAG_W-1:0]         update_head_tag;
  logic [TAGS-1:0]          head_from_accept;
  logic [TAGS-1:0]          head_from_update;

  // result queue
  queue_entry_t             queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  logic [QUEUE_DEPTH-1:0]   queue_head_flag;
  logic [QUEUE_DEPTH-1:0]   queue_write_slot;
  logic [QUEUE_DEPTH-1:0]   queue_read_slot;
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  logic [QUEUE_DEPTH-1:0]   queue_match;
  logic [QUEUE_DEPTH-1:0]   queue_popping;
  logic                     queue_push;
  logic                     queue_pop;
  queue_entry_t             queue_head;
  logic [1:0]               head_type;
  logic                     head_valid;

  // ---------------------------------------------------------------------------
  // Zone clear after reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_busy    <= clear_address != ZONE_W'(ZONES - 1);
      clear_address <= clear_address + ZONE_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion update intake
  // ---------------------------------------------------------------------------
  // updates are never refused; a short queue lets one wait for a clean entry
  // while the buffer drains, and entry 0 is always its head
  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 3'(update_valid) - 3'(update_taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < UPDATE_DEPTH; slot++) begin
      if (update_valid & (3'(slot) == update_count - 3'(update_taken))) begin
        update_queue[slot] <= '{tag: update_tag, zone: update_zone, nlb_m1: update_nlb_m1};
      end else if (update_taken & (slot < UPDATE_DEPTH - 1)) begin
        update_queue[slot] <= update_queue[(slot + 1) % UPDATE_DEPTH];
      end
    end
  end

  assign update_waiting = update_count != 3'd0;
  assign update_head    = update_queue[0];
  assign update_taken   = side_go | update_go;

  // an update whose zone holds a dirty entry is applied to that entry beside
  // the pipeline, so it takes no packet slot; the entry stays dirty, so the
  // clean count is unchanged; it waits while the apply stage writes the entry
  // or handles an update of its own
  always_comb begin
    side_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      side_match[entry] = entry_dirty[entry] & (entry_zone[entry] == update_head.zone);
      side_record       = side_record | ({RECORD_W{side_match[entry]}} & entry_record[entry]);
    end
  end

  assign side_go    = update_waiting & (|side_match) & ~(|(side_match & apply_write)) & ~(apply_valid & apply_op.update);
  assign side_write = {ENTRIES{side_go}} & side_match;

  always_comb begin
    side_record_next          = side_record;
    side_record_next.count    = side_record.count - 8'd1;
    side_record_next.released = side_record.released + WP_W'(6'(update_head.nlb_m1) + 6'd1);
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  assign packet_type           = pkt_type(packet_data);
  assign packet_address        = pkt_address(packet_data);
  assign packet_append         = packet_type == PKT_APPEND;
  assign packet_zone_read      = (packet_type == PKT_READ) & (packet_address[13:12] == SPACE_ZONE);
  assign packet_zone_write     = (packet_type == PKT_WRITE) & (packet_address[13:12] == SPACE_ZONE)
                               & ((packet_address[3:0] == FIELD_ZSLBA) | (packet_address[3:0] == FIELD_WP));
  assign packet_zone_request   = packet_append | packet_zone_read | packet_zone_write;
  assign packet_zone           = packet_append ? pkt_zone(packet_data) : packet_address[11:4];

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------
  // an update that cannot take the side path goes ahead of any packet
  assign update_pipeline = update_waiting & ~(|side_match);

  always_comb begin
    if (update_pipeline) begin
      issue_op           = '{append: 1'b0, update: 1'b1, zone_write: 1'b0};
      issue_zone         = update_head.zone;
      issue_word         = {26'd0, update_head.nlb_m1, 90'd0, update_head.tag};
      issue_zone_request = 1'b1;
    end else begin
      issue_op           = '{append: packet_append, update: 1'b0, zone_write: packet_zone_write};
      issue_zone         = packet_zone;
      issue_word         = packet_data;
      issue_zone_request = packet_zone_request;
    end
  end

  // both zones are compared with the buffer as it stands after this cycle's
  // write-back, and the result is chosen afterwards to keep the path short
  assign apply_write = {ENTRIES{apply_valid & apply_allocates}} & apply_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (apply_write[entry]) begin
        packet_match[entry] = apply_zone == packet_zone;
        update_match[entry] = apply_zone == update_head.zone;
      end else begin
        packet_match[entry] = entry_valid[entry] & (entry_zone[entry] == packet_zone);
        update_match[entry] = entry_valid[entry] & (entry_zone[entry] == update_head.zone);
      end
    end
  end

  assign packet_match_ahead = fetch_valid & fetch_allocates & (fetch_zone == packet_zone);
  assign update_match_ahead = fetch_valid & fetch_allocates & (fetch_zone == update_head.zone);
  assign packet_hit         = packet_match_ahead | (|packet_match);
  assign issue_match        = update_pipeline ? update_match : packet_match;
  assign issue_match_ahead  = update_pipeline ? update_match_ahead : packet_match_ahead;
  assign issue_hit          = (|issue_match) | issue_match_ahead;

  // a zone read takes its record from the buffer or the macro and leaves the
  // buffer as it is, so it needs no entry
  assign fetch_allocates = fetch_op.append | fetch_op.update | fetch_op.zone_write;
  assign apply_allocates = apply_op.append | apply_op.update | apply_op.zone_write;

  // credits
  assign fetch_packet = fetch_valid & ~fetch_op.update;
  assign apply_packet = apply_valid & ~apply_op.update;

  always_comb begin
    queue_used = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_used = queue_used + 3'(queue_valid[slot]);
    end
    queue_used = queue_used + 3'(fetch_packet) + 3'(apply_packet);
  end

  always_comb begin
    clean_entries = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      clean_entries = clean_entries + 4'(~entry_dirty[entry]);
    end
  end

  assign queue_credit = queue_used < 3'(QUEUE_DEPTH);
  assign tag_credit   = (9'(tags_in_use) + 9'(fetch_valid & fetch_op.append) + 9'(apply_valid & apply_op.append)) < 9'(TAGS);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_credit <= 1'b0;
    end else begin
      entry_credit <= clean_entries >= (4'(ENTRY_RESERVE) + 4'(fetch_valid & fetch_allocates) + 4'(apply_valid & apply_allocates));
    end
  end

  // a ZONE_CAP write applies to the appends behind it before it reaches the
  // register, through an override that lasts while such writes are in flight
  assign capacity_write_issued = fetch_valid & (pkt_type(fetch_word) == PKT_WRITE) & (pkt_address(fetch_word) == REG_ZONE_CAP);
  assign capacity_write_taken  = config_valid & config_ready & (config_kind == PKT_WRITE) & (config_address == REG_ZONE_CAP);

  // a zone write waits at the port while its zone has appends in flight,
  // counting appends ahead of it that have not reached the record yet
  assign zone_write_blocked = zone_busy[packet_zone]
                            | (fetch_valid & fetch_op.append & (fetch_zone == packet_zone))
                            | (apply_valid & apply_op.append & (apply_zone == packet_zone));

  // only a request that misses the buffer needs a victim; the clean entry
  // that a hit may dirty is already counted among the requests in flight
  assign update_go = update_pipeline & entry_credit;
  assign packet_go = packet_valid & ~update_pipeline & queue_credit
                   & (~packet_append | tag_credit)
                   & (~packet_zone_write | ~zone_write_blocked)
                   & (~(packet_append | packet_zone_write) | packet_hit | entry_credit);

  assign issue        = update_go | packet_go;
  assign packet_ready = packet_go;

  // the macro is read for a request that misses as soon as it has the
  // entries it needs (a zone read needs none), even if another credit still
  // holds it; the read is then repeated, which keeps the port decision short
  assign issue_read = (update_pipeline | packet_valid) & issue_zone_request & ~issue_hit
                    & (entry_credit | (~update_pipeline & packet_zone_read));

  always_ff @(posedge clk) begin
    if (rst) begin
      capacity_writes <= '0;
    end else begin
      capacity_writes <= capacity_writes + 3'(capacity_write_issued) - 3'(capacity_write_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (capacity_write_issued) begin
      capacity_override <= fetch_word[WP_W-1:0];
    end
  end

  assign fetch_capacity = (capacity_writes != '0) ? capacity_override : zone_capacity;

  // ---------------------------------------------------------------------------
  // Fetch stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_op          <= issue_op;
    fetch_zone        <= issue_zone;
    fetch_word        <= issue_word;
    fetch_match       <= issue_match;
    fetch_match_ahead <= issue_match_ahead;
    fetch_miss        <= issue_zone_request & ~issue_hit;
  end

  // a request that matched the one ahead of it uses that request's entry
  assign fetch_hit_entries = fetch_match | ({ENTRIES{fetch_match_ahead}} & apply_entry);

  // the victim is clean and is neither being written nor wanted by the
  // request behind; a zone with appends in flight goes only when no other
  // entry is free
  assign victim_candidates = ~entry_dirty & ~apply_write & ~issue_match;
  assign victim            = (|(victim_candidates & ~entry_busy)) ? lowest_of_eight(victim_candidates & ~entry_busy)
                                                                 : lowest_of_eight(victim_candidates);

  assign fetch_blocks = 6'(pkt_nlb_m1(fetch_word)) + 6'd1;
  assign fetch_limit  = {1'b0, fetch_capacity} - (WP_W + 1)'(fetch_blocks);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= fetch_valid;
    end
  end

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_op         <= fetch_op;
    apply_zone       <= fetch_zone;
    apply_word       <= fetch_word;
    apply_entry      <= fetch_miss ? victim : fetch_hit_entries;
    apply_select     <= fetch_miss ? '0 : fetch_hit_entries;
    apply_from_macro <= fetch_miss;
    apply_limit      <= fetch_limit[WP_W-1:0];
    apply_short      <= fetch_limit[WP_W];
  end

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (fetch_valid & fetch_miss),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    apply_macro_record <= {wp_read_data, rs_read_data[63:RELEASE_PAD_W]};
  end

  // ---------------------------------------------------------------------------
  // Apply stage
  // ---------------------------------------------------------------------------
  always_comb begin
    record = {RECORD_W{apply_from_macro}} & apply_macro_record;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      record = record | ({RECORD_W{apply_select[entry]}} & entry_record[entry]);
    end
  end

  assign apply_blocks   = 6'(pkt_nlb_m1(apply_word)) + 6'd1;
  assign capacity_error = apply_short | (record.wp > apply_limit);
  assign count_zero     = record.count == 8'd0;
  assign allocate       = apply_valid & apply_op.append & ~capacity_error;
  assign set_zslba      = apply_op.zone_write & (apply_word[99:96] == FIELD_ZSLBA);
  assign set_wp         = apply_op.zone_write & (apply_word[99:96] == FIELD_WP);
  assign lba            = record.zslba + LBA_W'(record.wp);

  always_comb begin
    record_next = record;
    if (set_zslba) begin
      record_next.zslba = apply_word[LBA_W-1:0];
    end
    if (set_wp) begin
      record_next.wp       = apply_word[WP_W-1:0];
      record_next.released = apply_word[WP_W-1:0];
    end
    if (allocate) begin
      record_next.wp    = record.wp + WP_W'(apply_blocks);
      record_next.count = record.count + 8'd1;
      record_next.tail  = new_tag;
    end
    if (apply_op.update) begin
      record_next.count    = record.count - 8'd1;
      record_next.released = record.released + WP_W'(apply_blocks);
    end
  end

  always_comb begin
    case (apply_word[99:96])
      FIELD_ZSLBA:      zone_data = 64'(record.zslba);
      FIELD_WP:         zone_data = 64'(record.wp);
      FIELD_ZONE_STATE: zone_data = {record.released, 32'd0, record.count};
      default:          zone_data = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Write-back buffer
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [ZONE_W-1:0] stored_zone;
    zone_record_t      stored_record;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (apply_write[entry] | side_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (apply_write[entry]) begin
        stored_zone <= apply_zone;
      end
      stored_record <= apply_write[entry] ? record_next : side_record_next;
    end

    assign entry_zone[entry]   = stored_zone;
    assign entry_record[entry] = stored_record;
  end

  // a drain and a write-back of one entry in a cycle leave it dirty
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      entry_valid <= entry_valid | apply_write;
      entry_dirty <= apply_write | side_write | (entry_dirty & ~({ENTRIES{drain}} & drain_pick));
    end
  end

  // zones with appends in flight stay dirty for the side path, unless clean
  // entries run short
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_busy[entry] = entry_valid[entry] & (entry_record[entry].count != 8'd0);
    end
  end

  assign drain_idle = entry_dirty & ~entry_busy;
  assign drain_pick = (|drain_idle) ? lowest_of_eight(drain_idle)
                                    : lowest_of_eight(entry_dirty & {ENTRIES{clean_entries < 4'(DRAIN_BUSY_BELOW)}});
  assign drain      = ~clear_busy & ~issue_read & (|drain_pick);

  always_comb begin
    drain_zone   = '0;
    drain_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_zone   = drain_zone | ({ZONE_W{drain_pick[entry]}} & entry_zone[entry]);
      drain_record = drain_record | ({RECORD_W{drain_pick[entry]}} & entry_record[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Zone macros
  // ---------------------------------------------------------------------------
  assign ram_enable    = clear_busy | issue_read | drain;
  assign ram_write     = clear_busy | drain;
  assign ram_address   = clear_busy ? clear_address : (issue_read ? issue_zone : drain_zone);
  assign wp_write_data = {64{~clear_busy}} & {drain_record.zslba, drain_record.wp};
  assign rs_write_data = {64{~clear_busy}} & {drain_record.count, drain_record.tail, drain_record.released, RELEASE_PAD_W'(0)};

  sram_256x64 u_wp_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (wp_write_data),
    .read_data    (wp_read_data)
  );

  sram_256x64 u_rs_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (rs_write_data),
    .read_data    (rs_read_data)
  );

  // ---------------------------------------------------------------------------
  // Tag allocation
  // ---------------------------------------------------------------------------
  // the next tag is chosen a cycle ahead, so the late capacity check only
  // selects between two ready candidates
  assign candidate_refresh = allocate | ~candidate_valid;
  assign free_code         = lowest_tag_code(tag_free_map & ~candidate);
  assign free_any          = |(tag_free_map & ~candidate);
  assign new_gen           = ~|(candidate & tag_gen);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_free_map    <= '1;
      tag_gen         <= '0;
      tags_in_use     <= '0;
      candidate       <= '0;
      candidate_valid <= 1'b0;
    end else begin
      tag_free_map <= (tag_free_map & ~({TAGS{allocate}} & candidate)) | ({TAGS{tag_free_valid}} & (TAGS'(1) << tag_free_tag));
      tag_gen      <= tag_gen ^ ({TAGS{allocate}} & candidate);
      tags_in_use  <= tags_in_use + 8'(allocate) - 8'(tag_free_valid);
      if (candidate_refresh) begin
        candidate       <= {TAGS{free_any}} & (TAGS'(1) << free_code);
        candidate_valid <= free_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_refresh) begin
      new_tag <= free_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Zones with appends in flight
  // ---------------------------------------------------------------------------
  // the last completion of a zone is registered before it clears the zone,
  // which only holds a zone write one cycle longer; an acceptance in that
  // cycle wins over the clear
  assign drained_zone = (apply_valid & apply_op.update) ? apply_zone : update_head.zone;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= (apply_valid & apply_op.update & (record.count == 8'd1)) | (side_go & (side_record.count == 8'd1));
    end
  end

  always_ff @(posedge clk) begin
    drained_zone_q <= drained_zone;
  end

  assign busy_set   = {ZONES{allocate}} & (ZONES'(1) << apply_zone);
  assign busy_clear = {ZONES{drained_valid}} & (ZONES'(1) << drained_zone_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      zone_busy <= '0;
    end else begin
      zone_busy <= (zone_busy & ~busy_clear) | busy_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Successors and heads
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (allocate & ~count_zero) begin
      successor[record.tail] <= new_tag;
    end
  end

  // the apply stage and the side path never both apply an update in a cycle
  assign promote_tag = (apply_valid & apply_op.update) ? apply_word[TAG_W-1:0] : update_head.tag;
  assign next_head   = successor[promote_tag];
  assign promote     = (apply_valid & apply_op.update & (record.count > 8'd1)) | (side_go & (side_record.count > 8'd1));

  // a successor still in the result queue is marked there and becomes head
  // when it is accepted, never before its accept pulse
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_popping[slot] = queue_pop & queue_read_slot[slot];
      queue_match[slot]   = queue_valid[slot] & (queue[slot].word[127:126] == PKT_APPEND) & ~queue[slot].error
                          & (queue[slot].tag == next_head);
    end
  end

  assign promote_direct = promote & ~(|queue_match);

  // both sources are registered before they reach the pending set, which
  // only delays a head that may come any time after its accept pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_head_valid <= 1'b0;
      update_head_valid <= 1'b0;
    end else begin
      accept_head_valid <= accept_valid & (|(queue_read_slot & (queue_head_flag | ({QUEUE_DEPTH{promote}} & queue_match))));
      update_head_valid <= promote_direct;
    end
  end

  always_ff @(posedge clk) begin
    accept_head_tag <= accept_tag;
    update_head_tag <= next_head;
  end

  assign head_from_accept = {TAGS{accept_head_valid}} & (TAGS'(1) << accept_head_tag);
  assign head_from_update = {TAGS{update_head_valid}} & (TAGS'(1) << update_head_tag);
  assign head_code        = lowest_tag_code(head_pending);
  assign head_pick        = {TAGS{|head_pending}} & (TAGS'(1) << head_code);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pending   <= '0;
      head_set_valid <= 1'b0;
    end else begin
      head_pending   <= (head_pending & ~head_pick) | head_from_accept | head_from_update;
      head_set_valid <= |head_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (|head_pending) begin
      head_set_tag <= head_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  assign queue_push = apply_packet;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    queue_entry_t stored_entry;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (apply_packet & queue_write_slot[slot]),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[slot])
    );

    always_ff @(posedge queue_clk[slot]) begin
      stored_entry.word       <= apply_word;
      stored_entry.result     <= apply_op.append ? 64'(lba) : zone_data;
      stored_entry.tag        <= new_tag;
      stored_entry.gen        <= new_gen;
      stored_entry.error      <= capacity_error;
      stored_entry.pred_valid <= ~count_zero;
      stored_entry.pred_tag   <= record.tail;
    end

    assign queue[slot] = stored_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid         <= '0;
      queue_write_slot    <= QUEUE_DEPTH'(1);
      queue_read_slot     <= QUEUE_DEPTH'(1);
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (queue_push & queue_write_slot[slot]) begin
          queue_valid[slot] <= 1'b1;
        end else if (queue_popping[slot]) begin
          queue_valid[slot] <= 1'b0;
        end
      end
      if (queue_push) begin
        queue_write_slot <= {queue_write_slot[QUEUE_DEPTH-2:0], queue_write_slot[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_read_slot <= {queue_read_slot[QUEUE_DEPTH-2:0], queue_read_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_push & queue_write_slot[slot]) begin
        queue_head_flag[slot] <= allocate & count_zero;
      end else if (promote & queue_match[slot]) begin
        queue_head_flag[slot] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue head to walkers, completions and registers
  // ---------------------------------------------------------------------------
  // the pointers are one-hot, so the head is a plain AND-OR of the entries
  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_head = queue_head | ({QUEUE_ENTRY_W{queue_read_slot[slot]}} & queue[slot]);
    end
  end

  assign head_valid = |(queue_valid & queue_read_slot);
  assign head_type  = queue_head.word[127:126];

  assign job_valid      = head_valid & (head_type == PKT_APPEND) & ~queue_head.error;
  assign capacity_valid = head_valid & (head_type == PKT_APPEND) & queue_head.error;
  assign config_valid   = head_valid & (head_type != PKT_APPEND);
  assign accept_valid   = job_valid & job_ready;
  assign queue_pop      = accept_valid | (capacity_valid & capacity_ready) | (config_valid & config_ready);

  // counted as it leaves the queue, so a later APPEND_COUNT read sees every earlier append
  assign event_append = accept_valid | (capacity_valid & capacity_ready);

  assign job.tag      = queue_head.tag;
  assign job.gen      = queue_head.gen;
  assign job.zone     = pkt_zone(queue_head.word);
  assign job.nlb_m1   = pkt_nlb_m1(queue_head.word);
  assign job.sgl_type = pkt_sgl_type(queue_head.word);
  assign job.sgl_addr = pkt_sgl_addr(queue_head.word);
  assign job.sgl_len  = pkt_sgl_len(queue_head.word);

  assign accept_tag    = queue_head.tag;
  assign accept_gen    = queue_head.gen;
  assign accept_cid    = pkt_cid(queue_head.word);
  assign accept_zone   = pkt_zone(queue_head.word);
  assign accept_lba    = queue_head.result[LBA_W-1:0];
  assign accept_nlb_m1 = pkt_nlb_m1(queue_head.word);

  // the append ahead in the zone, which passes headship to this one
  assign accept_pred_valid = queue_head.pred_valid;
  assign accept_pred_tag   = queue_head.pred_tag;

  assign capacity_cid    = pkt_cid(queue_head.word);
  assign capacity_zone   = pkt_zone(queue_head.word);
  assign capacity_nlb_m1 = pkt_nlb_m1(queue_head.word);

  assign config_kind       = head_type;
  assign config_tag        = pkt_cid(queue_head.word);
  assign config_address    = pkt_address(queue_head.word);
  assign config_write_data = pkt_data(queue_head.word);
  assign config_zone_data  = queue_head.result;

endmodule
