// =============================================================================
// sgl_walker.sv  Walk of one append's SGL and its data reads
// =============================================================================

module sgl_walker
  import append_reorder_pkg::*;
#(
  parameter int LINE_W = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  input  logic                start,
  input  logic [TAG_W-1:0]    start_tag,
  input  logic                start_gen,
  input  logic [ZONE_W-1:0]   start_zone,
  input  logic [NLB_W-1:0]    start_nlb_m1,
  output logic                busy,

  output logic                parse_request,
  output logic [LINE_W:0]     parse_index,
  input  logic                parse_grant,
  input  logic                descriptor_arrive,

  input  logic                bus_mine,
  input  logic                bus_data,
  input  logic                bus_segment,
  input  logic                bus_error,
  input  logic [58:0]         bus_address,
  input  logic [13:0]         bus_length,
  input  logic                bus_last_segment,
  input  logic                bus_segment_big,
  input  logic                bus_covers,
  input  logic                bus_short,
  input  logic [12:0]         bus_rest,
  output logic [12:0]         data_left,
  output logic                list_end,
  output logic                last_segment,
  output logic                segments_full,

  output logic                request_valid,
  output logic                request_descriptor,
  output logic [63:0]         request_address,
  output logic [3:0]          request_beats_m1,
  output logic                request_last,
  input  logic                grant,

  output logic [TAG_W-1:0]    tag,
  output logic                gen,
  output logic [ZONE_W-1:0]   zone,
  output logic [SEQ_W-1:0]    seq,
  output logic [OFFSET_W-1:0] offset,

  output logic                push_request,
  output logic [51:0]         push_page,
  output logic [5:0]          push_page_index,
  input  logic                push_grant,
  input  logic                pop,
  input  logic [51:0]         pop_page,
  input  logic                pop_fault,
  input  logic                lost,

  input  logic                segment_done_valid,
  input  logic [TAG_W-1:0]    segment_done_tag,

  output logic                end_request,
  output logic [1:0]          end_status,
  input  logic                end_grant
);

  localparam int INDEX_W   = LINE_W + 1;
  localparam int DESCS     = 1 << INDEX_W;
  localparam int IN_FLIGHT = 16;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PARSE,
    STATE_PARSE_WAIT,
    STATE_FETCH,
    STATE_PUSH,
    STATE_XLAT,
    STATE_READ,
    STATE_STEP,
    STATE_FINISH
  } walker_state_t;

  walker_state_t      state;
  walker_state_t      state_next;

  logic [12:0]        block_left;
  logic [51:0]        block_page;
  logic [5:0]         page_index;
  logic [6:0]         page_beat;
  logic [51:0]        physical_page;
  logic [58:0]        segment_address;
  logic [12:0]        segment_left;
  logic [4:1]         segment_carry;
  logic [3:0]         segment_count;
  logic               list_short;
  logic [INDEX_W-1:0] index;
  logic [INDEX_W-1:0] fetch_last;
  logic               fetch_final;
  logic [INDEX_W-1:0] fetch_beats;
  logic [INDEX_W-1:0] arrived;
  logic [4:0]         in_flight;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  logic in_idle;
  logic in_parse;
  logic in_parse_wait;
  logic in_fetch;
  logic in_push;
  logic in_xlat;
  logic in_read;
  logic in_step;
  logic in_finish;

  assign in_idle       = (state == STATE_IDLE);
  assign in_parse      = (state == STATE_PARSE);
  assign in_parse_wait = (state == STATE_PARSE_WAIT);
  assign in_fetch      = (state == STATE_FETCH);
  assign in_push       = (state == STATE_PUSH);
  assign in_xlat       = (state == STATE_XLAT);
  assign in_read       = (state == STATE_READ);
  assign in_step       = (state == STATE_STEP);
  assign in_finish     = (state == STATE_FINISH);

  logic parse_now;
  logic fetch_grant;
  logic translated;
  logic faulted;
  logic segment_done;

  assign parse_now    = in_parse_wait & bus_mine;
  assign fetch_grant  = grant & in_fetch;
  assign translated   = in_xlat & pop & ~pop_fault;
  assign faulted      = in_xlat & pop & pop_fault;
  assign segment_done = segment_done_valid & (segment_done_tag == tag);

  // ---------------------------------------------------------------------------
  // Descriptor parse
  // ---------------------------------------------------------------------------
  logic [12:0] block_beats;
  logic        parse_error;
  logic        parse_data;
  logic        parse_segment;

  // The rules are checked on the bus, with this walker's list position,
  // segment kind and segment count, and the bus brings the outcome.
  assign list_end      = (index == fetch_last) & fetch_final;
  assign segments_full = (segment_count == 4'(MAX_SEGMENTS));
  assign block_beats   = bus_length[13:1];
  assign parse_error   = parse_now & bus_error;
  assign parse_data    = parse_now & bus_data;
  assign parse_segment = parse_now & bus_segment;

  // ---------------------------------------------------------------------------
  // Fetch and read sizes
  // ---------------------------------------------------------------------------
  logic               fetch_full;
  logic [INDEX_W-1:0] fetch_count_m1;
  logic [LINE_W-1:0]  fetch_beats_m1;
  logic [4:0]         page_room;
  logic               block_short;
  logic [4:0]         read_beats;
  logic [4:0]         granted_beats;
  logic [12:0]        block_after;
  logic [6:0]         page_after;
  logic               block_done;
  logic               page_wrap;
  logic               request_block_end;
  logic               request_page_end;
  logic               next_page;
  logic               next_descriptor;

  // A fetch takes what is left of the segment, at most the walker's lines.
  // The count saturates at 8191 descriptors: a walk takes at most one per
  // data beat, so a longer segment never runs out.
  assign fetch_full     = |segment_left[12:INDEX_W];
  assign fetch_count_m1 = fetch_full ? INDEX_W'(DESCS - 1) : segment_left[INDEX_W-1:0] - INDEX_W'(1);
  assign fetch_beats_m1 = fetch_count_m1[INDEX_W-1:1];

  // Reads end at 512-byte boundaries, so none crosses a 4 KiB page.
  assign page_room     = 5'd16 - {1'b0, page_beat[3:0]};
  assign block_short   = ~|block_left[12:5] & (block_left[4:0] < page_room);
  assign read_beats    = block_short ? block_left[4:0] : page_room;
  assign granted_beats = {1'b0, request_beats_m1} + 5'd1;

  // The counters take a granted read in the step after its grant, so the
  // insert built from them in that cycle still sees the read's own values.
  assign block_after = block_left - 13'(granted_beats);
  assign page_after  = page_beat + 7'(granted_beats);
  assign block_done  = request_block_end;
  assign page_wrap   = request_page_end;

  assign next_page       = in_step & ~block_done & page_wrap;
  assign next_descriptor = in_step & block_done & (data_left != '0) & (index != fetch_last);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_PARSE_WAIT;
        end
      end
      STATE_PARSE: begin
        if (parse_grant) begin
          state_next = STATE_PARSE_WAIT;
        end
      end
      STATE_PARSE_WAIT: begin
        if (parse_error) begin
          state_next = STATE_FINISH;
        end else if (parse_data) begin
          state_next = STATE_PUSH;
        end else if (parse_segment) begin
          state_next = STATE_FETCH;
        end
      end
      STATE_FETCH: begin
        if (grant) begin
          state_next = STATE_PARSE;
        end
      end
      STATE_PUSH: begin
        if (push_grant) begin
          state_next = STATE_XLAT;
        end
      end
      STATE_XLAT: begin
        if (pop) begin
          state_next = pop_fault ? STATE_FINISH : STATE_READ;
        end else if (lost) begin
          state_next = STATE_PUSH;
        end
      end
      STATE_READ: begin
        if (grant) begin
          state_next = STATE_STEP;
        end
      end
      STATE_STEP: begin
        if (!block_done) begin
          state_next = page_wrap ? STATE_PUSH : STATE_READ;
        end else if ((data_left == '0) || list_short) begin
          state_next = STATE_FINISH;
        end else if (index == fetch_last) begin
          state_next = STATE_FETCH;
        end else begin
          state_next = STATE_PARSE;
        end
      end
      STATE_FINISH: begin
        if (end_grant) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign busy = ~in_idle;

  // ---------------------------------------------------------------------------
  // Requests to the arbiters
  // ---------------------------------------------------------------------------

  // Reads 2n and 2n + 1 share a reorder entry, and an even read rewrites
  // both halves of its entry. It therefore waits until the odd read that
  // used the entry 16 reads before has been taken, which leaves 15 reads of
  // an append in flight before an even read and 16 before an odd one.
  logic read_room;

  assign read_room = seq[0] ? (in_flight < 5'(IN_FLIGHT)) : (in_flight < 5'(IN_FLIGHT - 1));

  // Each request is registered from the state, one cycle after the state is
  // entered, and drops in the cycle after its grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      parse_request <= 1'b0;
      push_request  <= 1'b0;
      end_request   <= 1'b0;
    end else begin
      request_valid <= ((in_read & read_room) | in_fetch) & ~grant;
      parse_request <= in_parse & (arrived > {1'b0, index[INDEX_W-1:1]}) & ~parse_grant;
      push_request  <= in_push & ~push_grant;
      end_request   <= in_finish & (arrived == fetch_beats) & ~end_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_descriptor <= in_fetch;
      request_beats_m1   <= in_fetch ? 4'(fetch_beats_m1) : 4'(read_beats - 5'd1);
      request_block_end  <= ~|block_left[12:5] & (block_left[4:0] <= page_room);
      request_page_end   <= ~block_short & (page_beat[6:4] == 3'd7);
    end
  end

  assign request_last    = request_block_end & (data_left == '0);
  assign request_address = request_descriptor ? {segment_address, 5'd0} : {physical_page, page_beat, 5'd0};
  assign push_page       = block_page;
  assign push_page_index = page_index;
  assign parse_index     = index;

  // ---------------------------------------------------------------------------
  // Append context
  // ---------------------------------------------------------------------------
  logic context_clk;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    tag  <= start_tag;
    gen  <= start_gen;
    zone <= start_zone;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      data_left     <= {start_nlb_m1 + 6'd1, 7'd0};
      offset        <= '0;
      seq           <= '0;
      in_flight     <= '0;
      segment_count <= '0;
      last_segment  <= 1'b0;
      list_short    <= 1'b0;
      index         <= '0;
      fetch_last    <= '0;
      fetch_final   <= 1'b1;
      fetch_beats   <= '0;
      arrived       <= '0;
      end_status    <= WALK_OK;
    end else begin
      if (parse_data) begin
        data_left  <= bus_covers ? 13'd0 : bus_rest;
        block_left <= bus_covers ? data_left : block_beats;
        page_beat  <= bus_address[6:0];
        page_index <= '0;
        list_short <= bus_short;
      end else if (in_step) begin
        block_left <= block_after;
        page_beat  <= page_after;
      end

      if (next_page) begin
        page_index <= page_index + 6'd1;
      end

      if (in_step) begin
        offset <= offset + OFFSET_W'(granted_beats);
        seq    <= seq + SEQ_W'(1);
      end

      in_flight <= in_flight + 5'(in_step) - 5'(segment_done);

      if (parse_segment) begin
        segment_count <= segment_count + 4'd1;
        last_segment  <= bus_last_segment;
      end

      if (fetch_grant) begin
        index       <= '0;
        fetch_last  <= fetch_count_m1;
        fetch_final <= ~fetch_full | (segment_left == 13'(DESCS));
        fetch_beats <= INDEX_W'(request_beats_m1) + INDEX_W'(1);
        arrived     <= '0;
      end else begin
        if (next_descriptor) begin
          index <= index + INDEX_W'(1);
        end
        if (descriptor_arrive) begin
          arrived <= arrived + INDEX_W'(1);
        end
      end

      if (parse_error || (in_step && block_done && data_left != '0 && list_short)) begin
        end_status <= WALK_SGL;
      end else if (faulted) begin
        end_status <= WALK_FAULT;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address registers
  // ---------------------------------------------------------------------------
  logic        block_clk;
  logic        physical_clk;
  logic        segment_clk;
  logic [13:0] segment_sum0;
  logic [13:0] segment_sum1;
  logic [13:0] segment_sum2;
  logic [13:0] segment_sum3;

  // The host page of the block's start. The push adds the page index.
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (parse_data),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_page <= bus_address[58:7];
  end

  clock_gate u_physical_gate (
    .clk         (clk),
    .enable      (translated),
    .test_enable (test_enable),
    .gated_clk   (physical_clk)
  );

  always_ff @(posedge physical_clk) begin
    physical_page <= pop_page;
  end

  // A fetch adds its beats to the low 13 bits of the segment pointer, and
  // the carry moves up one 13-bit chunk a cycle, so no adder spans the whole
  // address. The carry has settled four cycles after the grant, and the next
  // fetch can only follow the parse of a beat of this one.
  assign segment_sum0 = {1'b0, segment_address[12:0]} + 14'(request_beats_m1) + 14'd1;
  assign segment_sum1 = {1'b0, segment_address[25:13]} + 14'd1;
  assign segment_sum2 = {1'b0, segment_address[38:26]} + 14'd1;
  assign segment_sum3 = {1'b0, segment_address[51:39]} + 14'd1;

  always_ff @(posedge clk) begin
    if (rst || parse_segment) begin
      segment_carry <= '0;
    end else begin
      segment_carry[1] <= fetch_grant & segment_sum0[13];
      segment_carry[2] <= segment_carry[1] & segment_sum1[13];
      segment_carry[3] <= segment_carry[2] & segment_sum2[13];
      segment_carry[4] <= segment_carry[3] & segment_sum3[13];
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (parse_segment | fetch_grant | |segment_carry),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (parse_segment) begin
      segment_address <= bus_address;
      segment_left    <= bus_segment_big ? 13'h1fff : bus_length[12:0];
    end else begin
      if (fetch_grant) begin
        segment_address[12:0] <= segment_sum0[12:0];
        segment_left          <= segment_left - 13'(fetch_count_m1) - 13'd1;
      end
      if (segment_carry[1]) begin
        segment_address[25:13] <= segment_sum1[12:0];
      end
      if (segment_carry[2]) begin
        segment_address[38:26] <= segment_sum2[12:0];
      end
      if (segment_carry[3]) begin
        segment_address[51:39] <= segment_sum3[12:0];
      end
      if (segment_carry[4]) begin
        segment_address[58:52] <= segment_address[58:52] + 7'd1;
      end
    end
  end

endmodule
