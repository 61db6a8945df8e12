// =============================================================================
// host_frontend.sv  Host read front end model and read request checks
// =============================================================================
`timescale 1ns/1ps

module host_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [95:0]  hreq_data,
  output logic         din_valid,
  output logic [7:0]   din_tag,
  output logic [255:0] din_data
);
  import append_reorder_model::*;

  // ===========================================================================
  // Knobs
  // ===========================================================================
  int     round_trip       = 16;
  int     jitter           = 0;
  int     ready_pct        = 100;
  longint ready_hold_until = 0;
  bit     interleave       = 1'b0;
  int     gap_pct          = 0;
  int     read_delay[bit [63:0]];
  // data reads accepted while set wait for release_held()
  bit     hold_data        = 1'b0;
  // first beat this many cycles after the accept cycle, unless din is busy
  int     answer_after     = 0;

  // ===========================================================================
  // State
  // ===========================================================================
  typedef struct {
    int        tag;
    bit [63:0] addr;
    int        beats;
    int        sent;
    longint    due;
    bit        held;
    longint    accepted;
  } read_t;

  read_t        reads[$];
  bit           tag_busy[256];
  int           freed_tag      = -1;
  longint       cycle          = 0;
  longint       reads_accepted = 0;
  longint       data_beats     = 0;
  longint       desc_beats     = 0;
  longint       first_din      = -1;
  longint       last_din       = -1;
  int           answer_cycles[$];
  bit           pending        = 1'b0;
  logic [95:0]  pending_data   = '0;
  logic         ready_q        = 1'b0;
  logic         valid_q        = 1'b0;
  logic [7:0]   tag_q          = '0;
  logic [255:0] data_q         = '0;
  prng          noise          = new(64'h4845_4144);

  assign hreq_ready = ready_q;
  assign din_valid  = valid_q;
  assign din_tag    = tag_q;
  assign din_data   = data_q;

  initial begin
    for (int t = 0; t < 256; t++)
      tag_busy[t] = 1'b0;
  end

  function automatic int outstanding();
    return reads.size();
  endfunction

  // Answers every delayed read after the round trip from now
  function automatic void end_delays();
    foreach (reads[i])
      if (reads[i].due > cycle + round_trip)
        reads[i].due = cycle + round_trip;
  endfunction

  function automatic int held_beats();
    int beats;
    beats = 0;
    foreach (reads[i])
      if (reads[i].held)
        beats += reads[i].beats;
    return beats;
  endfunction

  // Answers the held reads that start at an address of `order` back to back
  // from the round trip on, in that order, each one due in the cycle after
  // the last beat of the one before. Other held reads stay held.
  function automatic void release_held(bit [63:0] order[$]);
    longint due;
    due = cycle + round_trip;
    foreach (order[k])
      foreach (reads[i])
        if (reads[i].held && reads[i].addr == order[k]) begin
          reads[i].held = 1'b0;
          reads[i].due  = due;
          due += reads[i].beats;
        end
  endfunction

  // Answers every held read after the round trip from now
  function automatic void release_all();
    foreach (reads[i])
      if (reads[i].held) begin
        reads[i].held = 1'b0;
        reads[i].due  = cycle + round_trip;
      end
  endfunction

  // ===========================================================================
  // Request checks
  // ===========================================================================
  function automatic void take_request(logic [95:0] request);
    read_t     rd;
    int        tag;
    int        beats;
    bit [63:0] addr;

    tag   = int'(request[95:88]);
    beats = int'(request[87:84]) + 1;
    addr  = request[63:0];
    reads_accepted++;

    if (request[83:64] != 0)
      fail($sformatf("hreq 0x%024h: bits 83:64 not zero", request));
    if (addr[4:0] != 0)
      fail($sformatf("hreq 0x%024h: address not a multiple of 32", request));
    if (tag_busy[tag])
      fail($sformatf("hreq 0x%024h: tag %0d reused before all beats of its read arrived", request, tag));

    if (tag < DATA_TAGS) begin
      if (int'(addr[11:0]) + beats * BEAT_BYTES > BLOCK_BYTES)
        fail($sformatf("hreq 0x%024h: data read crosses a 4 KiB boundary", request));
      model.data_read(addr, beats);
    end else if (tag >= DESC_TAG_BASE && tag < DESC_TAG_BASE + WALKERS) begin
      if (beats > 8)
        fail($sformatf("hreq 0x%024h: descriptor fetch of %0d beats", request, beats));
      else if (!mem.fetch_allowed(addr, beats))
        fail($sformatf("hreq 0x%024h: descriptor fetch outside every SGL segment", request));
    end else begin
      fail($sformatf("hreq 0x%024h: tag %0d out of range", request, tag));
    end

    tag_busy[tag] = 1'b1;
    rd.tag   = tag;
    rd.addr  = addr;
    rd.beats = beats;
    rd.sent  = 0;
    rd.due   = cycle + round_trip + (jitter > 0 ? noise.range(0, jitter) : 0);
    rd.held  = hold_data && tag < DATA_TAGS;
    if (read_delay.exists(addr))
      rd.due += read_delay[addr];
    rd.accepted = cycle;

    // A beat picked in a cycle is on din in the next one
    if (answer_after > 0)
      rd.due = cycle + answer_after - 1;
    reads.push_back(rd);
  endfunction

  // ===========================================================================
  // Clocked behaviour
  // ===========================================================================
  always @(posedge clk) begin : frontend
    bit fire;
    int pick;
    int eligible[$];

    cycle++;

    if (!rst_n) begin
      reads.delete();
      for (int t = 0; t < 256; t++)
        tag_busy[t] = 1'b0;
      freed_tag = -1;
      pending   = 1'b0;
      valid_q  <= 1'b0;
      tag_q    <= 8'(noise.next64());
      data_q   <= {noise.next64(), noise.next64(), noise.next64(), noise.next64()};
      ready_q  <= noise.chance(50);
    end else begin

      // Request handshake
      fire = hreq_valid && hreq_ready;
      if (pending && (!hreq_valid || hreq_data !== pending_data))
        fail($sformatf("hreq 0x%024h dropped or changed before it was accepted", pending_data));
      if (fire) begin
        take_request(hreq_data);
        last_progress = core_cycle;
      end
      pending      = hreq_valid && !hreq_ready;
      pending_data = hreq_data;

      // The tag of a read whose last beat was sent last cycle is free from now on
      if (freed_tag >= 0)
        tag_busy[freed_tag] = 1'b0;
      freed_tag = -1;

      if (valid_q) begin
        last_progress = core_cycle;
        if (tag_q < DATA_TAGS) begin
          data_beats++;
          if (first_din < 0)
            first_din = core_cycle;
          last_din = core_cycle;
        end else begin
          desc_beats++;
        end
      end

      // Next data-in beat
      eligible.delete();
      foreach (reads[i])
        if (reads[i].due <= cycle && !reads[i].held)
          eligible.push_back(i);
      if (eligible.size() != 0 && !(gap_pct > 0 && noise.chance(gap_pct))) begin
        bit [63:0] beat_addr;
        pick      = interleave ? eligible[noise.range(0, eligible.size() - 1)] : eligible[0];
        beat_addr = reads[pick].addr + 64'(reads[pick].sent * BEAT_BYTES);
        if (reads[pick].sent == 0 && reads[pick].tag < DATA_TAGS)
          answer_cycles.push_back(int'(cycle + 1 - reads[pick].accepted));
        valid_q  <= 1'b1;
        tag_q    <= 8'(reads[pick].tag);
        if (reads[pick].tag < DATA_TAGS)
          data_q <= host_data(beat_addr);
        else
          data_q <= {mem.get_desc(beat_addr + 64'd16), mem.get_desc(beat_addr)};
        reads[pick].sent++;
        if (reads[pick].sent == reads[pick].beats) begin
          freed_tag = reads[pick].tag;
          reads.delete(pick);
        end
      end else begin
        valid_q <= 1'b0;
        tag_q   <= 8'(noise.next64());
        data_q  <= {noise.next64(), noise.next64(), noise.next64(), noise.next64()};
      end

      ready_q <= (core_cycle >= ready_hold_until) && noise.chance(ready_pct);
    end
  end

endmodule
