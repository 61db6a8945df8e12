// =============================================================================
// walker_array.sv  SGL walkers, job queue and descriptor memory
// =============================================================================

module walker_array
  import append_reorder_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic                     job_valid,
  output logic                     job_ready,
  input  append_job_t              job,
  input  logic [TAGS-1:0]          head_vector,
  output logic [7:0]               walkers_busy,

  output logic [WALKERS-1:0]       read_request_valid,
  output logic [WALKERS-1:0]       read_request_descriptor,
  output logic [WALKERS-1:0][63:0] read_request_address,
  output logic [WALKERS-1:0][3:0]  read_request_beats_m1,
  output logic [WALKERS-1:0]       read_request_head,
  output logic [WALKERS-1:0]       read_request_next,
  output logic                     walker_start_valid,
  output logic [4:0]               walker_start_index,
  input  logic                     grant_valid,
  input  logic [4:0]               grant_walker,
  input  logic [SLOT_W-1:0]        grant_slot,

  output logic                     xlat_push_valid,
  input  logic                     xlat_push_ready,
  output logic [4:0]               xlat_push_id,
  output logic [51:0]              xlat_push_page,
  input  logic                     xlat_pop_valid,
  input  logic [4:0]               xlat_pop_id,
  input  logic [51:0]              xlat_pop_page,
  input  logic                     xlat_pop_fault,
  input  logic                     xlat_lost,

  input  logic                     descriptor_valid,
  input  logic [4:0]               descriptor_walker,
  input  logic [255:0]             descriptor_data,

  output logic                     insert_valid,
  input  logic                     insert_ready,
  output logic [TAG_W-1:0]         insert_tag,
  output logic [SEQ_W-1:0]         insert_seq,
  output reorder_entry_t           insert_entry,

  output logic                     walk_end_valid,
  output logic [TAG_W-1:0]         walk_end_tag,
  output logic [1:0]               walk_end_status,
  output logic [OFFSET_W-1:0]      walk_end_offset,
  input  logic                     segment_done_valid,
  input  logic [TAG_W-1:0]         segment_done_tag
);

  // Each walker owns the largest power of two of descriptor lines that fits
  // 128 / WALKERS: 8 lines for 10 to 16 walkers, 4 for 17 to 24.
  localparam int LINES       = (WALKERS <= 16) ? 8 : 4;
  localparam int LINE_W      = (WALKERS <= 16) ? 3 : 2;
  localparam int QUEUE_DEPTH = 8;

  function automatic logic [WALKERS-1:0] lowest(input logic [WALKERS-1:0] requests);
    logic [WALKERS-1:0] first;
    logic               taken;
    taken = 1'b0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      first[walker] = requests[walker] & ~taken;
      taken         = taken | requests[walker];
    end
    return first;
  endfunction

  function automatic logic [4:0] encode(input logic [WALKERS-1:0] select);
    logic [4:0] index;
    index = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      index = index | (select[walker] ? 5'(walker) : 5'd0);
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Walker signals
  // ---------------------------------------------------------------------------
  logic [WALKERS-1:0]                walker_busy;
  logic [WALKERS-1:0]                parse_request;
  logic [WALKERS-1:0][LINE_W:0]      parse_index;
  logic [WALKERS-1:0]                request_last;
  logic [WALKERS-1:0][TAG_W-1:0]     walker_tag;
  logic [WALKERS-1:0]                walker_gen;
  logic [WALKERS-1:0][ZONE_W-1:0]    walker_zone;
  logic [WALKERS-1:0][SEQ_W-1:0]     walker_seq;
  logic [WALKERS-1:0][OFFSET_W-1:0]  walker_offset;
  logic [WALKERS-1:0]                push_request;
  logic [WALKERS-1:0][51:0]          push_page;
  logic [WALKERS-1:0][5:0]           push_page_index;
  logic [WALKERS-1:0]                end_request;
  logic [WALKERS-1:0][1:0]           end_status;
  logic [WALKERS-1:0][12:0]          walker_data_left;
  logic [WALKERS-1:0]                walker_list_end;
  logic [WALKERS-1:0]                walker_last_segment;
  logic [WALKERS-1:0]                walker_segments_full;

  logic [WALKERS-1:0]                start;
  logic [WALKERS-1:0]                parse_grant;
  logic [WALKERS-1:0]                descriptor_hit;
  logic [WALKERS-1:0]                bus_mine;
  logic [WALKERS-1:0]                grant_hit;
  logic [WALKERS-1:0]                push_grant;
  logic [WALKERS-1:0]                pop_hit;
  logic [WALKERS-1:0]                lost_hit;
  logic [WALKERS-1:0]                end_grant;
  logic                              push_held;

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------
  append_job_t            queue_entry [QUEUE_DEPTH];
  append_job_t            queue_head;
  logic [2:0]             queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [3:0]             queue_count;
  logic [3:0]             queue_count_next;
  logic                   queue_push;
  logic                   dispatch;
  logic                   starting;

  assign queue_push       = job_valid & job_ready;
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(starting);

  // The read pointer is one-hot, so each select bit drives one entry.
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head = queue_head | (queue_read[entry] ? queue_entry[entry] : '0);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    append_job_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= job;
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      job_ready   <= 1'b0;
    end else begin
      queue_write <= queue_write + 3'(queue_push);
      if (starting) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      job_ready   <= (queue_count_next != 4'(QUEUE_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  // The free walker is chosen in one cycle and started in the next, from
  // the queue head, so a start drives the walker from flip-flops. The
  // packet's descriptor goes on the descriptor bus in the start cycle. No
  // descriptor read is granted from the cycle after a job is seen waiting
  // for a free walker, and the job is dispatched only then, so the bus is
  // free in the start cycle and dispatch is never starved.
  logic [WALKERS-1:0] free_first;
  logic               dispatch_wanted;
  logic               job_waiting;
  logic               read_pending;

  assign free_first      = lowest(~walker_busy);
  assign dispatch_wanted = (queue_count != '0) & ~&walker_busy;
  assign dispatch        = dispatch_wanted & job_waiting & ~starting;

  // each walker has its own start flip-flop
  always_ff @(posedge clk) begin
    if (rst) begin
      job_waiting        <= 1'b0;
      starting           <= 1'b0;
      start              <= '0;
      walker_start_valid <= 1'b0;
    end else begin
      job_waiting        <= dispatch_wanted;
      starting           <= dispatch;
      start              <= free_first & {WALKERS{dispatch}};
      walker_start_valid <= starting;
    end
  end

  always_ff @(posedge clk) begin
    walker_start_index <= encode(start);
  end

  // ---------------------------------------------------------------------------
  // Descriptor memory
  // ---------------------------------------------------------------------------

  // Walker w keeps its lines in macro w % 2 from line (w / 2) * LINES on.
  // A descriptor beat is written at once. A walker's read is chosen into a
  // read register first, and is issued from there in a cycle in which its
  // macro is not written and no job waits for a walker.
  logic [WALKERS-1:0]             parse_winner;
  logic [WALKERS-1:0]             walker_half;
  logic [1:0]                     ram_write;
  logic [1:0]                     ram_read;
  logic [1:0][255:0]              ram_data;
  logic [WALKERS-1:0][LINE_W-1:0] write_count;
  logic [LINE_W-1:0]              write_line;
  logic [5:0]                     write_address;
  logic [5:0]                     chosen_address;
  logic                           chosen_half;
  logic                           chosen_lsb;
  logic                           read_held;
  logic                           read_open;
  logic [WALKERS-1:0]             read_select;
  logic [5:0]                     read_address;
  logic                           read_half;
  logic                           read_lsb;
  logic [3:0]                     read_quarter;
  logic [WALKERS-1:0]             read_select_q;

  // each walker's next line to write, kept beside the macros
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_half
    assign walker_half[walker] = 1'(walker % 2);

    always_ff @(posedge clk) begin
      if (grant_hit[walker] && read_request_descriptor[walker]) begin
        write_count[walker] <= '0;
      end else if (descriptor_hit[walker]) begin
        write_count[walker] <= write_count[walker] + LINE_W'(1);
      end
    end
  end

  always_comb begin
    write_line     = '0;
    chosen_address = '0;
    chosen_lsb     = 1'b0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      write_line     = write_line     | (descriptor_hit[walker] ? write_count[walker] : '0);
      chosen_address = chosen_address | (parse_winner[walker] ? 6'((walker / 2) * LINES) + 6'(parse_index[walker][LINE_W:1]) : 6'd0);
      chosen_lsb     = chosen_lsb     | (parse_winner[walker] & parse_index[walker][0]);
    end
  end

  assign write_address = 6'(32'(descriptor_walker >> 1) * LINES) + 6'(write_line);
  assign chosen_half   = |(parse_winner & walker_half);

  assign ram_write[0] = descriptor_valid & ~descriptor_walker[0];
  assign ram_write[1] = descriptor_valid & descriptor_walker[0];
  assign ram_read[0]  = read_held & ~read_half & ~ram_write[0] & ~job_waiting;
  assign ram_read[1]  = read_held & read_half & ~ram_write[1] & ~job_waiting;

  assign read_open    = ~read_held | |ram_read;
  assign parse_winner = lowest(parse_request) & {WALKERS{read_open}};
  assign parse_grant  = parse_winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_held    <= |parse_winner | (read_held & ~|ram_read);
      read_pending <= |ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_open) begin
      read_select  <= parse_winner;
      read_address <= chosen_address;
      read_half    <= chosen_half;
      read_lsb     <= chosen_lsb;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_desc
    sram_64x256 u_ram (
      .clk          (clk),
      .chip_enable  (ram_write[half] | ram_read[half]),
      .write_enable (ram_write[half]),
      .address      (ram_write[half] ? write_address : read_address),
      .write_data   (descriptor_data),
      .read_data    (ram_data[half])
    );
  end

  always_ff @(posedge clk) begin
    read_quarter  <= 4'd1 << {read_half, read_lsb};
    read_select_q <= read_select;
  end

  // ---------------------------------------------------------------------------
  // Descriptor bus
  // ---------------------------------------------------------------------------
  logic [63:0]  source_address;
  logic [31:0]  source_length;
  logic [3:0]   source_type;
  logic [12:0]  source_data_left;
  logic         source_list_end;
  logic         source_last_segment;
  logic         source_segments_full;
  logic [12:0]  source_block_beats;
  logic         type_data;
  logic         type_segment;
  logic         type_last;
  logic         address_bad;
  logic         length_zero;
  logic         source_error;
  logic         source_covers;
  logic         packet_covers;
  logic [12:0]  packet_rest;
  logic [12:0]  packet_beats;
  logic         bus_load;
  logic         bus_clk;

  logic         bus_data;
  logic         bus_segment;
  logic         bus_error;
  logic [58:0]  bus_address;
  logic [13:0]  bus_length;
  logic         bus_last_segment;
  logic         bus_segment_big;
  logic         bus_covers;
  logic         bus_short;
  logic [12:0]  bus_rest;

  assign bus_load = read_pending | starting;

  // The packet's descriptor is compared with the append's data one cycle
  // ahead, while the job waits at the queue head.
  assign packet_beats = {queue_head.nlb_m1 + 6'd1, 7'd0};

  always_ff @(posedge clk) begin
    packet_covers <= (queue_head.sgl_len[23:18] != '0) | (queue_head.sgl_len[17:5] >= packet_beats);
    packet_rest   <= packet_beats - queue_head.sgl_len[17:5];
  end

  // The rules of the walk are checked here, once for all walkers, with the
  // state of the walker that the descriptor goes to. The descriptor in the
  // packet ends its list.
  always_comb begin
    source_data_left     = '0;
    source_list_end      = 1'b0;
    source_last_segment  = 1'b0;
    source_segments_full = 1'b0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      source_data_left     = source_data_left     | (read_select_q[walker] ? walker_data_left[walker] : '0);
      source_list_end      = source_list_end      | (read_select_q[walker] & walker_list_end[walker]);
      source_last_segment  = source_last_segment  | (read_select_q[walker] & walker_last_segment[walker]);
      source_segments_full = source_segments_full | (read_select_q[walker] & walker_segments_full[walker]);
    end
    if (!read_pending) begin
      source_list_end      = 1'b1;
      source_last_segment  = 1'b0;
      source_segments_full = 1'b0;
    end
  end

  // A data block that ends the list short of the data is still read, and
  // the walker ends with an SGL error after it.
  assign source_block_beats = source_length[17:5];
  assign type_data          = (source_type == DESC_DATA);
  assign type_last          = (source_type == DESC_LAST_SEGMENT);
  assign type_segment       = (source_type == DESC_SEGMENT) | type_last;
  assign address_bad        = (source_address[4:0] != '0);
  assign length_zero        = (source_length == '0);
  assign source_covers      = read_pending ? ((source_length[31:18] != '0) | (source_block_beats >= source_data_left)) : packet_covers;

  assign source_error = ~(type_data | type_segment)
                      | (source_last_segment & ~type_data)
                      | (type_segment & (~source_list_end | address_bad | (source_length[3:0] != '0) | length_zero | source_segments_full))
                      | (type_data & (address_bad | (source_length[4:0] != '0) | length_zero));

  // The read's macro and descriptor are selected one-hot, so each select
  // flip-flop drives a quarter of the macro outputs.
  always_comb begin
    source_address = starting ? queue_head.sgl_addr : '0;
    source_length  = starting ? {8'd0, queue_head.sgl_len} : '0;
    source_type    = starting ? {2'd0, queue_head.sgl_type} : '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (read_pending && read_quarter[quarter]) begin
        source_address = source_address | ram_data[quarter / 2][(quarter % 2) * 128 +: 64];
        source_length  = source_length  | ram_data[quarter / 2][(quarter % 2) * 128 + 64 +: 32];
        source_type    = source_type    | ram_data[quarter / 2][(quarter % 2) * 128 + 124 +: 4];
      end
    end
  end

  // the bus target is kept one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_mine <= '0;
    end else if (read_pending) begin
      bus_mine <= read_select_q;
    end else begin
      bus_mine <= start;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data         <= type_data & ~source_error;
    bus_segment      <= type_segment & ~source_error;
    bus_error        <= source_error;
    bus_address      <= source_address[63:5];
    bus_length       <= source_length[17:4];
    bus_last_segment <= type_last;
    bus_segment_big  <= (source_length[31:17] != '0);
    bus_covers       <= source_covers;
    bus_short        <= ~source_covers & source_list_end;
    bus_rest         <= read_pending ? source_data_left - source_block_beats : packet_rest;
  end

  // reserved descriptor bits
  logic unused_reserved;

  assign unused_reserved = ^{ram_data[1][251:224], ram_data[1][123:96], ram_data[0][251:224], ram_data[0][123:96]};

  // ---------------------------------------------------------------------------
  // Head bits
  // ---------------------------------------------------------------------------

  // One lookup of head_vector serves all walkers in turn, so a walker sees
  // its append become head within WALKERS + 3 cycles. A start clears the
  // bit, and a lookup of the tag from before the start is dropped, so the
  // bit is never set early. Until then the walker's reads count as not head.
  logic [4:0]       lookup_walker;
  logic [4:0]       lookup_walker_q;
  logic [4:0]       lookup_walker_qq;
  logic [TAG_W-1:0] lookup_tag;
  logic [TAG_W-1:0] lookup_tag_q;
  logic             lookup_fresh;
  logic             lookup_valid;
  logic             lookup_head;

  always_comb begin
    lookup_tag = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      lookup_tag = lookup_tag | ((lookup_walker == 5'(walker)) ? walker_tag[walker] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_walker <= '0;
      lookup_fresh  <= 1'b0;
      lookup_valid  <= 1'b0;
    end else begin
      lookup_walker <= (lookup_walker == 5'(WALKERS - 1)) ? 5'd0 : lookup_walker + 5'd1;
      lookup_fresh  <= ~|(start & (WALKERS'(1) << lookup_walker));
      lookup_valid  <= lookup_fresh & ~|(start & (WALKERS'(1) << lookup_walker_q));
    end
  end

  always_ff @(posedge clk) begin
    lookup_walker_q  <= lookup_walker;
    lookup_walker_qq <= lookup_walker_q;
    lookup_tag_q     <= lookup_tag;
    lookup_head      <= head_vector[lookup_tag_q];
  end

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_head
    always_ff @(posedge clk) begin
      if (rst || start[walker]) begin
        read_request_head[walker] <= 1'b0;
      end else if (lookup_valid && lookup_walker_qq == 5'(walker)) begin
        read_request_head[walker] <= lookup_head;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next in zone
  // ---------------------------------------------------------------------------

  // An append is next in its zone once no older append of the zone is still
  // walking. Its reads then draw on the head reserve, so the zone's data
  // keeps coming while its head drains. Walkers start in acceptance order,
  // so the walkers busy on the zone at a start are the older ones.
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_next
    logic [WALKERS-1:0] elder;
    logic [WALKERS-1:0] elder_next;

    for (genvar other = 0; other < WALKERS; other++) begin : g_other
      if (other == walker) begin : g_self
        assign elder_next[other] = 1'b0;
      end else begin : g_pair
        assign elder_next[other] = walker_busy[other]
                                 & (start[walker] ? (walker_zone[other] == queue_head.zone) : elder[other]);
      end
    end

    always_ff @(posedge clk) begin
      elder                     <= elder_next;
      read_request_next[walker] <= ~|elder_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    assign descriptor_hit[walker] = descriptor_valid & (descriptor_walker == 5'(walker));
    assign grant_hit[walker]      = grant_valid & (grant_walker == 5'(walker));
    assign pop_hit[walker]        = xlat_pop_valid & (xlat_pop_id == 5'(walker));

    // A request still held in the push register is taken after the loss,
    // so its walker keeps waiting instead of pushing twice.
    assign lost_hit[walker] = xlat_lost & ~(push_held & (xlat_push_id == 5'(walker)));

    sgl_walker #(
      .LINE_W (LINE_W)
    ) u_walker (
      .clk                (clk),
      .rst                (rst),
      .test_enable        (test_enable),
      .start              (start[walker]),
      .start_tag          (queue_head.tag),
      .start_gen          (queue_head.gen),
      .start_zone         (queue_head.zone),
      .start_nlb_m1       (queue_head.nlb_m1),
      .busy               (walker_busy[walker]),
      .parse_request      (parse_request[walker]),
      .parse_index        (parse_index[walker]),
      .parse_grant        (parse_grant[walker]),
      .descriptor_arrive  (descriptor_hit[walker]),
      .bus_mine           (bus_mine[walker]),
      .bus_data           (bus_data),
      .bus_segment        (bus_segment),
      .bus_error          (bus_error),
      .bus_address        (bus_address),
      .bus_length         (bus_length),
      .bus_last_segment   (bus_last_segment),
      .bus_segment_big    (bus_segment_big),
      .bus_covers         (bus_covers),
      .bus_short          (bus_short),
      .bus_rest           (bus_rest),
      .data_left          (walker_data_left[walker]),
      .list_end           (walker_list_end[walker]),
      .last_segment       (walker_last_segment[walker]),
      .segments_full      (walker_segments_full[walker]),
      .request_valid      (read_request_valid[walker]),
      .request_descriptor (read_request_descriptor[walker]),
      .request_address    (read_request_address[walker]),
      .request_beats_m1   (read_request_beats_m1[walker]),
      .request_last       (request_last[walker]),
      .grant              (grant_hit[walker]),
      .tag                (walker_tag[walker]),
      .gen                (walker_gen[walker]),
      .zone               (walker_zone[walker]),
      .seq                (walker_seq[walker]),
      .offset             (walker_offset[walker]),
      .push_request       (push_request[walker]),
      .push_page          (push_page[walker]),
      .push_page_index    (push_page_index[walker]),
      .push_grant         (push_grant[walker]),
      .pop                (pop_hit[walker]),
      .pop_page           (xlat_pop_page),
      .pop_fault          (xlat_pop_fault),
      .lost               (lost_hit[walker]),
      .segment_done_valid (segment_done_valid),
      .segment_done_tag   (segment_done_tag),
      .end_request        (end_request[walker]),
      .end_status         (end_status[walker]),
      .end_grant          (end_grant[walker])
    );
  end

  // ---------------------------------------------------------------------------
  // Translation push register
  // ---------------------------------------------------------------------------

  // The chosen walker is registered first. In the next cycle the register
  // takes that walker's block page and page index, which hold while the
  // walker waits. It then adds the index, and a cycle later the carry into
  // the upper half, and only then offers the request. No walker needs a
  // page incrementer and no adder spans the page number.
  logic               push_open;
  logic               push_load;
  logic               push_take;
  logic               push_low;
  logic               push_high;
  logic               push_carry;
  logic [WALKERS-1:0] push_select;
  logic [51:0]        selected_page;
  logic [5:0]         selected_index;
  logic [5:0]         push_index;
  logic [26:0]        push_low_sum;
  logic               push_clk;

  assign push_open  = ~push_held | (xlat_push_valid & xlat_push_ready);
  assign push_grant = lowest(push_request) & {WALKERS{push_open}};
  assign push_load  = |push_grant;

  always_comb begin
    selected_page  = '0;
    selected_index = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      selected_page  = selected_page  | (push_select[walker] ? push_page[walker]       : 52'd0);
      selected_index = selected_index | (push_select[walker] ? push_page_index[walker] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_held       <= 1'b0;
      push_take       <= 1'b0;
      push_low        <= 1'b0;
      push_high       <= 1'b0;
      xlat_push_valid <= 1'b0;
    end else begin
      push_take <= push_load;
      push_low  <= push_take;
      push_high <= push_low;
      if (push_load) begin
        push_held <= 1'b1;
      end else if (xlat_push_valid && xlat_push_ready) begin
        push_held <= 1'b0;
      end
      if (push_high) begin
        xlat_push_valid <= 1'b1;
      end else if (xlat_push_ready) begin
        xlat_push_valid <= 1'b0;
      end
    end
  end

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_load | push_take | push_low | push_high),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  assign push_low_sum = {1'b0, xlat_push_page[25:0]} + 27'(push_index);

  always_ff @(posedge push_clk) begin
    if (push_load) begin
      push_select  <= push_grant;
      xlat_push_id <= encode(push_grant);
    end
    if (push_take) begin
      xlat_push_page <= selected_page;
      push_index     <= selected_index;
    end
    if (push_low) begin
      xlat_push_page[25:0] <= push_low_sum[25:0];
      push_carry           <= push_low_sum[26];
    end
    if (push_high) begin
      xlat_push_page[51:26] <= xlat_push_page[51:26] + 26'(push_carry);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment insert register
  // ---------------------------------------------------------------------------

  // The entry is built in the cycle after the grant from the walker's request
  // and counters, which the walker advances only at the end of that cycle.
  // The reorder table keeps insert_ready high outside reset, so one grant a
  // cycle never finds the register full.
  logic [WALKERS-1:0]  inserting;
  logic [SLOT_W-1:0]   inserting_slot;
  logic                insert_load;
  logic                insert_clk;
  logic [TAG_W-1:0]    selected_tag;
  logic                selected_gen;
  logic [ZONE_W-1:0]   selected_zone;
  logic [SEQ_W-1:0]    selected_seq;
  logic [OFFSET_W-1:0] selected_offset;
  logic [3:0]          selected_beats_m1;
  logic                selected_last;
  logic [OFFSET_W-1:0] selected_first_offset;
  logic [3:0]          selected_first_beats_m1;
  logic [SLOT_W-1:0]   selected_first_slot;
  logic                insert_gen;
  logic [ZONE_W-1:0]   insert_zone;
  logic [OFFSET_W-1:0] insert_offset;
  logic [3:0]          insert_beats_m1;
  logic [SLOT_W-1:0]   insert_slot;
  logic                insert_last;
  logic [OFFSET_W-1:0] insert_first_offset;
  logic [3:0]          insert_first_beats_m1;
  logic [SLOT_W-1:0]   insert_first_slot;

  logic [WALKERS-1:0][OFFSET_W-1:0] first_offset;
  logic [WALKERS-1:0][3:0]          first_beats_m1;
  logic [WALKERS-1:0][SLOT_W-1:0]   first_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      inserting <= '0;
    end else begin
      inserting <= grant_hit & ~read_request_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    inserting_slot <= grant_slot;
  end

  assign insert_load = |inserting;

  always_comb begin
    selected_tag      = '0;
    selected_gen      = 1'b0;
    selected_zone     = '0;
    selected_seq      = '0;
    selected_offset   = '0;
    selected_beats_m1 = '0;
    selected_last     = 1'b0;
    selected_first_offset   = '0;
    selected_first_beats_m1 = '0;
    selected_first_slot     = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      selected_tag      = selected_tag      | (inserting[walker] ? walker_tag[walker]            : '0);
      selected_gen      = selected_gen      | (inserting[walker] & walker_gen[walker]);
      selected_zone     = selected_zone     | (inserting[walker] ? walker_zone[walker]           : '0);
      selected_seq      = selected_seq      | (inserting[walker] ? walker_seq[walker]            : '0);
      selected_offset   = selected_offset   | (inserting[walker] ? walker_offset[walker]         : '0);
      selected_beats_m1 = selected_beats_m1 | (inserting[walker] ? read_request_beats_m1[walker] : '0);
      selected_last     = selected_last     | (inserting[walker] & request_last[walker]);

      selected_first_offset   = selected_first_offset   | (inserting[walker] ? first_offset[walker]   : '0);
      selected_first_beats_m1 = selected_first_beats_m1 | (inserting[walker] ? first_beats_m1[walker] : '0);
      selected_first_slot     = selected_first_slot     | (inserting[walker] ? first_slot[walker]     : '0);
    end
  end

  // Each walker keeps its last even read, because the odd read writes the
  // whole entry again.
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_first
    logic                first_clk;
    logic [OFFSET_W-1:0] offset;
    logic [3:0]          beats_m1;
    logic [SLOT_W-1:0]   slot;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (inserting[walker] & ~walker_seq[walker][0]),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      offset   <= walker_offset[walker];
      beats_m1 <= read_request_beats_m1[walker];
      slot     <= inserting_slot;
    end

    assign first_offset[walker]   = offset;
    assign first_beats_m1[walker] = beats_m1;
    assign first_slot[walker]     = slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else if (insert_load) begin
      insert_valid <= 1'b1;
    end else if (insert_ready) begin
      insert_valid <= 1'b0;
    end
  end

  clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert_load),
    .test_enable (test_enable),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_tag      <= selected_tag;
    insert_seq      <= selected_seq;
    insert_gen      <= selected_gen;
    insert_zone     <= selected_zone;
    insert_offset   <= selected_offset;
    insert_beats_m1 <= selected_beats_m1;
    insert_slot     <= inserting_slot;
    insert_last     <= selected_last;

    insert_first_offset   <= selected_first_offset;
    insert_first_beats_m1 <= selected_first_beats_m1;
    insert_first_slot     <= selected_first_slot;
  end

  // entry pair, with the odd read in the second half
  assign insert_entry.second = '{
    gen:      insert_gen,
    zone:     insert_zone,
    offset:   insert_offset,
    beats_m1: insert_beats_m1,
    slot:     insert_slot,
    last:     insert_last
  };

  assign insert_entry.first = insert_seq[0] ? '{
    gen:      insert_gen,
    zone:     insert_zone,
    offset:   insert_first_offset,
    beats_m1: insert_first_beats_m1,
    slot:     insert_first_slot,
    last:     1'b0
  } : insert_entry.second;

  // ---------------------------------------------------------------------------
  // Walk end register
  // ---------------------------------------------------------------------------

  // A walk end waits until the insert register has drained, so it always
  // follows the append's last insert. The choice is registered, and the
  // walker's tag, status and offset are taken in the next cycle, before a
  // new append can start on it.
  logic                end_open;
  logic                end_load;
  logic                ending;
  logic [WALKERS-1:0]  ending_select;
  logic                end_clk;
  logic [TAG_W-1:0]    ending_tag;
  logic [1:0]          ending_status;
  logic [OFFSET_W-1:0] ending_offset;

  assign end_open  = ~insert_valid | insert_ready;
  assign end_grant = lowest(end_request) & {WALKERS{end_open}};
  assign end_load  = |end_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      ending         <= 1'b0;
      walk_end_valid <= 1'b0;
    end else begin
      ending         <= end_load;
      walk_end_valid <= ending;
    end
  end

  always_ff @(posedge clk) begin
    ending_select <= end_grant;
  end

  always_comb begin
    ending_tag    = '0;
    ending_status = '0;
    ending_offset = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      ending_tag    = ending_tag    | (ending_select[walker] ? walker_tag[walker]    : '0);
      ending_status = ending_status | (ending_select[walker] ? end_status[walker]    : '0);
      ending_offset = ending_offset | (ending_select[walker] ? walker_offset[walker] : '0);
    end
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (ending),
    .test_enable (test_enable),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    walk_end_tag    <= ending_tag;
    walk_end_status <= ending_status;
    walk_end_offset <= ending_offset;
  end

  // ---------------------------------------------------------------------------
  // Busy count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      walkers_busy <= '0;
    end else begin
      walkers_busy <= walkers_busy + 8'(starting) - 8'(ending);
    end
  end

endmodule
