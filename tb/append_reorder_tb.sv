// =============================================================================
// append_reorder_tb.sv  Self-checking top-level testbench of append_reorder
// =============================================================================
`timescale 1ns/1ps

module append_reorder_tb;
  import append_reorder_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  core_period  = 1.176;
  real  trans_period = 2.0;
  real  core_hold    = 32.928;
  real  trans_hold   = 32.0;
  logic core_clk     = 1'b0;
  logic trans_clk    = 1'b0;
  logic core_rst_n   = 1'b0;
  logic trans_rst_n  = 1'b0;
  logic test_mode    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_hold = (28.0 * core_period > 32.0) ? 28.0 * core_period : 32.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #(trans_period / 2.0) trans_clk = ~trans_clk;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         cmd_valid   = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data    = '0;
  logic         hreq_valid;
  logic         hreq_ready;
  logic [95:0]  hreq_data;
  logic         din_valid;
  logic [7:0]   din_tag;
  logic [255:0] din_data;
  logic         cpl_valid;
  logic         cpl_ready   = 1'b0;
  logic [127:0] cpl_data;
  logic         dout_valid;
  logic         dout_ready  = 1'b0;
  logic [255:0] dout_data;
  logic [7:0]   dout_zone;
  logic [39:0]  dout_lba;
  logic [6:0]   dout_beat;
  logic         dout_last;
  logic         dout_poison;
  logic         xlat_req_valid;
  logic         xlat_req_ready;
  logic [4:0]   xlat_req_id;
  logic [51:0]  xlat_req_addr;
  logic         xlat_rsp_valid;
  logic         xlat_rsp_ready;
  logic [4:0]   xlat_rsp_id;
  logic [51:0]  xlat_rsp_addr;
  logic         xlat_rsp_fault;
  logic [15:0]  scan_out;

  append_reorder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trans_clk      (trans_clk),
    .trans_rst_n    (trans_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (hreq_ready),
    .hreq_data      (hreq_data),
    .din_valid      (din_valid),
    .din_tag        (din_tag),
    .din_data       (din_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .dout_valid     (dout_valid),
    .dout_ready     (dout_ready),
    .dout_data      (dout_data),
    .dout_zone      (dout_zone),
    .dout_lba       (dout_lba),
    .dout_beat      (dout_beat),
    .dout_last      (dout_last),
    .dout_poison    (dout_poison),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req_id    (xlat_req_id),
    .xlat_req_addr  (xlat_req_addr),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp_ready (xlat_rsp_ready),
    .xlat_rsp_id    (xlat_rsp_id),
    .xlat_rsp_addr  (xlat_rsp_addr),
    .xlat_rsp_fault (xlat_rsp_fault),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  host_frontend u_host (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_data  (hreq_data),
    .din_valid  (din_valid),
    .din_tag    (din_tag),
    .din_data   (din_data)
  );

  xlat_service u_xlat (
    .clk       (trans_clk),
    .rst_n     (trans_rst_n),
    .req_valid (xlat_req_valid),
    .req_ready (xlat_req_ready),
    .req_id    (xlat_req_id),
    .req_addr  (xlat_req_addr),
    .rsp_valid (xlat_rsp_valid),
    .rsp_ready (xlat_rsp_ready),
    .rsp_id    (xlat_rsp_id),
    .rsp_addr  (xlat_rsp_addr),
    .rsp_fault (xlat_rsp_fault)
  );

  // ===========================================================================
  // Core-side bench state
  // ===========================================================================
  bit [127:0]  cmd_q[$];
  int          cmd_gap_pct       = 0;
  longint      cmd_release_cycle = 0;

  int          dout_ready_pct    = 100;
  longint      dout_hold_until   = 0;
  int          hold_zone         = -1;
  bit [39:0]   hold_lba          = '0;
  int          hold_beat         = 0;
  int          hold_length       = 0;
  int          cpl_ready_pct     = 100;
  longint      cpl_hold_until    = 0;

  bit          core_in_reset     = 1'b1;
  int          core_reset_edges  = 0;
  longint      release_cycle     = 0;
  int          core_resets       = 0;
  bit          ready_rule        = 1'b1;

  bit          dout_pending      = 1'b0;
  logic [312:0] dout_held        = '0;
  bit          cpl_pending       = 1'b0;
  logic [127:0] cpl_held         = '0;
  longint      cpl_offer_cycle   = 0;

  longint      accept_cycle_q[$];
  int          accept_zone_q[$];
  realtime     last_accept_time  = 0;
  longint      appends_accepted  = 0;
  longint      packets_accepted  = 0;
  longint      cpl_seen          = 0;
  longint      dout_seen         = 0;

  int          sync_mode         = 0;
  int          sync_kind         = 0;
  int          sync_zone         = 0;
  int          sync_limit        = 0;
  int          sync_count        = 0;
  longint      sync_fire_cycle   = -1;
  int          sync_result       = 0;
  int          sync_offset       = 0;

  bit          tp_record         = 1'b0;
  longint      tp_cycle0         = -1;
  bit          tp_both[$];

  bit          lat_measure       = 1'b0;
  longint      din_time[longint unsigned];
  longint      dout_time[longint unsigned];
  longint      lat_max           = -1;
  int          lat_count         = 0;

  bit          miss_record       = 1'b0;
  longint      miss_cycle0       = -1;
  bit          miss_beat[$];
  longint      miss_requests[$];
  longint      miss_taken[$];

  bit          watch_on          = 1'b0;
  bit [63:0]   watch_lo          = '0;
  bit [63:0]   watch_hi          = '0;
  int          watch_reads       = 0;
  int          watch_open        = 0;
  int          watch_tag_read[int];
  bit          watch_arrived[$];
  longint      watch_issue_cycle[$];
  longint      watch_first_cycle[$];

  bit          share_on          = 1'b0;
  bit          share_head_page[bit [51:0]];
  bit          share_other_page[bit [51:0]];
  bit          share_head_read   = 1'b0;
  int          share_other_reads = 0;

  bit [51:0]   handover_page     = '0;
  int          handover_slot     = -1;

  bit [63:0]   short_beats[$];
  int          short_appends[$];
  int          short_groups[$];

  prng         noise             = new(64'h434F_5245);
  string       test_name         = "directed";
  int          seed              = 1;
  int          stall_limit       = 6000;
  longint      zone_write_cycle  = -1000;
  longint      max_cycles        = 150000;
  longint      trace_from        = -1;
  longint      trace_to          = -1;

  // ===========================================================================
  // Core-side checks, sinks and command driver
  // ===========================================================================
  function automatic bit ready_expected();
    int zone;
    if (!ready_rule || core_cycle - release_cycle < CLEAR_CYCLES + 24)
      return 1'b0;
    if (model.in_flight() >= 4 || model.pending_completions() >= 4 || model.write_held(core_cycle))
      return 1'b0;
    if (core_cycle - model.held_release < 16)
      return 1'b0;
    if (core_cycle - zone_write_cycle <= 4)
      return 1'b0;
    if (cmd_data[127:126] == 2'd1 && cmd_data[109:108] == 2'b01 && cmd_data[99:96] <= 4'(FIELD_WP)) begin
      zone = int'(cmd_data[107:100]);
      if (model.zone_in_flight(zone) != 0 || core_cycle - model.zone_last_event[zone] < 16)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Data reads of a watched append and of appends behind held heads
  // A read is taken only after its first beat has arrived and every earlier
  // read of its append has been taken, so the reads from the first one
  // without a beat onwards are all untaken.
  function automatic void watch_read(logic [95:0] request);
    bit [63:0] vaddr;
    bit [51:0] page;
    int        limit;
    vaddr = virt_addr(request[63:0]);
    page  = vaddr[63:12];

    if (handover_slot < 0 && page == handover_page)
      handover_slot = int'(request[95:88]);

    if (share_on) begin
      if (share_head_page.exists(page)) begin
        share_head_read = 1'b1;
      end else if (share_other_page.exists(page) && !share_head_read) begin
        share_other_reads++;
        if (share_other_reads > OTHER_SLOTS)
          fail($sformatf("hreq 0x%024h: read %0d of appends behind held heads, at most %0d may hold slots",
                         request, share_other_reads, OTHER_SLOTS));
      end
    end

    if (watch_on && vaddr >= watch_lo && vaddr < watch_hi) begin
      limit = (watch_reads % 2 == 0) ? READ_AHEAD - 2 : READ_AHEAD - 1;
      if (watch_reads - watch_open > limit)
        fail($sformatf("hreq 0x%024h: read %0d issued with reads %0d to %0d untaken, at most %0d allowed",
                       request, watch_reads, watch_open, watch_reads - 1, limit));
      watch_tag_read[int'(request[95:88])] = watch_reads;
      watch_arrived.push_back(1'b0);
      watch_issue_cycle.push_back(core_cycle);
      watch_first_cycle.push_back(-1);
      watch_reads++;
    end
  endfunction

  function automatic void watch_beat(int tag);
    int read;
    if (!watch_tag_read.exists(tag))
      return;
    read = watch_tag_read[tag];
    watch_tag_read.delete(tag);
    watch_arrived[read]     = 1'b1;
    watch_first_cycle[read] = core_cycle;
    while (watch_open < watch_reads && watch_arrived[watch_open])
      watch_open++;
  endfunction

  always @(posedge core_clk) begin : core_side
    bit  cmd_fire;
    bit  dout_fire;
    bit  cpl_fire;
    bit  new_offer;
    bit  hit;

    core_cycle++;

    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE %0d rst %0b cmd %0b%0b %032h hreq %0b%0b %024h din %0b %02h cpl %0b%0b %032h dout %0b%0b z%0d lba %0h b%0d l%0b p%0b xreq %0b%0b %0d %013h xrsp %0b%0b %0d",
               core_cycle, core_rst_n, cmd_valid, cmd_ready, cmd_data, hreq_valid, hreq_ready, hreq_data,
               din_valid, din_tag, cpl_valid, cpl_ready, cpl_data, dout_valid, dout_ready, dout_zone, dout_lba,
               dout_beat, dout_last, dout_poison, xlat_req_valid, xlat_req_ready, xlat_req_id, xlat_req_addr,
               xlat_rsp_valid, xlat_rsp_ready, xlat_rsp_id);

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edges = 0;
        core_resets++;
        model.reset();
        cmd_q.delete();
        sync_mode = 0;
        watch_on  = 1'b0;
        share_on  = 1'b0;
      end
      core_reset_edges++;
      if (core_reset_edges >= 4 && (cmd_ready || hreq_valid || cpl_valid || dout_valid))
        fail($sformatf("cmd_ready %0b hreq_valid %0b cpl_valid %0b dout_valid %0b while core_rst_n is low",
                       cmd_ready, hreq_valid, cpl_valid, dout_valid));
      dout_pending = 1'b0;
      cpl_pending  = 1'b0;
      cmd_fire     = 1'b0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_cycle = core_cycle;
      end

      cmd_fire  = cmd_valid && cmd_ready;
      dout_fire = dout_valid && dout_ready;
      cpl_fire  = cpl_valid && cpl_ready;

      // Zone clear after reset
      if (cmd_ready && core_cycle - release_cycle < CLEAR_CYCLES)
        fail($sformatf("cmd_ready high %0d cycles after core reset release, inside the zone clear",
                       core_cycle - release_cycle));

      // Valid and payload held until accepted
      if (dout_pending && (!dout_valid ||
          {dout_data, dout_zone, dout_lba, dout_beat, dout_last, dout_poison} !== dout_held))
        fail($sformatf("dout beat zone %0d lba 0x%0h beat %0d dropped or changed before it was accepted",
                       dout_held[56:49], dout_held[48:9], dout_held[8:2]));
      if (cpl_pending && (!cpl_valid || cpl_data !== cpl_held))
        fail($sformatf("completion 0x%032h dropped or changed before it was accepted", cpl_held));

      new_offer = !dout_pending;

      // Data out
      if (dout_fire) begin
        dout_seen++;
        last_progress = core_cycle;
        model.dout_beat(dout_zone, dout_lba, dout_beat, dout_last, dout_poison, dout_data, core_cycle);
        if (dout_zone == 8'(sync_zone))
          sync_count++;

        // Hold armed on a given beat
        if (hold_zone >= 0 && dout_zone == 8'(hold_zone) && dout_lba == hold_lba && dout_beat == 7'(hold_beat)) begin
          dout_hold_until = core_cycle + hold_length;
          hold_zone       = -1;
        end
      end

      // Completions
      if (cpl_valid && !cpl_pending)
        cpl_offer_cycle = core_cycle;
      if (cpl_fire) begin
        cpl_seen++;
        last_progress = core_cycle;
        model.completion(cpl_data, core_cycle, cpl_offer_cycle);
      end

      // Watched reads
      if (din_valid)
        watch_beat(int'(din_tag));
      if (hreq_valid && hreq_ready && hreq_data[95:88] < 8'(DATA_TAGS))
        watch_read(hreq_data);

      // Commands
      if (cmd_fire) begin
        packets_accepted++;
        last_progress = core_cycle;
        if (cmd_data[127:126] == 2'd0) begin
          appends_accepted++;
          accept_cycle_q.push_back(core_cycle);
          accept_zone_q.push_back(int'(cmd_data[109:102]));
          last_accept_time = $realtime;
        end
        if (cmd_data[127:126] == 2'd1 && cmd_data[109:108] == 2'b01)
          zone_write_cycle = core_cycle;
        model.accept(cmd_data, core_cycle);
      end
      if (cmd_valid && !cmd_ready && ready_expected())
        fail($sformatf("cmd_ready low for packet 0x%032h with %0d appends in flight and nothing held",
                       cmd_data, model.in_flight()));

      if (sync_fire_cycle == core_cycle) begin
        sync_result     = (cmd_fire && ((sync_kind == 1) ? (dout_fire && dout_last) : cpl_fire)) ? 1 : 2;
        sync_fire_cycle = -1;
      end

      // Figures
      if (tp_record) begin
        if (tp_cycle0 < 0)
          tp_cycle0 = core_cycle;
        tp_both.push_back(din_valid && dout_fire);
      end
      if (miss_record) begin
        if (miss_cycle0 < 0)
          miss_cycle0 = core_cycle;
        miss_beat.push_back(dout_fire);
        miss_requests.push_back(u_xlat.req_count);
        miss_taken.push_back(u_xlat.miss_count);
      end
      if (lat_measure) begin
        if (din_valid && din_tag < 8'(DATA_TAGS))
          din_time[longint'(din_data[63:0])] = core_cycle;
        if (dout_valid && new_offer && !dout_poison && din_time.exists(longint'(dout_data[63:0]))) begin
          longint latency;
          latency = core_cycle - din_time[longint'(dout_data[63:0])];
          dout_time[longint'(dout_data[63:0])] = core_cycle;
          lat_count++;
          if (latency > lat_max)
            lat_max = latency;
        end
      end

      dout_pending = dout_valid && !dout_ready;
      dout_held    = {dout_data, dout_zone, dout_lba, dout_beat, dout_last, dout_poison};
      cpl_pending  = cpl_valid && !cpl_ready;
      cpl_held     = cpl_data;
    end

    // Command driver
    hit = 1'b0;
    if (sync_mode == 1)
      hit = core_rst_n && dout_valid && dout_last && dout_zone == 8'(sync_zone);
    else if (sync_mode == 2)
      hit = core_rst_n && cpl_valid && cpl_data[127:126] == 2'd0 && cpl_data[109:102] == 8'(sync_zone);

    // A positive offset offers the packet that many cycles after the held beat
    // or completion is let go. A negative one, used only with the last beat,
    // holds that beat for as many cycles after the packet is offered.
    if (hit && sync_offset > 0) begin
      cmd_release_cycle = core_cycle + sync_offset;
      sync_mode         = 0;
      hit               = 1'b0;
    end else if (hit && sync_offset < 0) begin
      dout_hold_until = core_cycle - sync_offset;
    end

    if (cmd_fire || !cmd_valid) begin
      if (cmd_q.size() != 0 && core_cycle >= cmd_release_cycle &&
          (sync_mode == 0 || hit) && !(cmd_gap_pct > 0 && noise.chance(cmd_gap_pct))) begin
        cmd_valid <= 1'b1;
        cmd_data  <= cmd_q.pop_front();
        if (hit) begin
          sync_kind       = sync_mode;
          sync_fire_cycle = core_cycle + 1;
          sync_mode       = 0;
        end
      end else begin
        cmd_valid <= 1'b0;
        cmd_data  <= {noise.next64(), noise.next64()};
      end
    end

    // Sinks
    if (sync_mode == 1)
      dout_ready <= sync_count < sync_limit && noise.chance(dout_ready_pct);
    else
      dout_ready <= core_cycle >= dout_hold_until && noise.chance(dout_ready_pct);
    if (sync_mode == 2)
      cpl_ready <= 1'b0;
    else
      cpl_ready <= core_cycle >= cpl_hold_until && noise.chance(cpl_ready_pct);
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin : watchdog
    forever begin
      @(posedge core_clk);
      if (core_cycle > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if ((!model.idle() || cmd_q.size() != 0 || u_host.outstanding() != 0) &&
          core_cycle - last_progress > stall_limit) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d appends in flight, %0d completions and %0d packets waiting",
                       stall_limit, model.in_flight(), model.pending_completions(), cmd_q.size()));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void push_append(int zone, int blocks, sgl_builder sgl);
    cmd_q.push_back(append_packet(16'(rng.next64()), 8'(zone), blocks, sgl.first_type, sgl.first_addr,
                                  sgl.first_len, 7'(rng.next64())));
  endfunction

  function automatic void push_raw(int zone, int blocks, bit [1:0] kind, bit [63:0] addr, bit [23:0] len);
    cmd_q.push_back(append_packet(16'(rng.next64()), 8'(zone), blocks, kind, addr, len, 7'(rng.next64())));
  endfunction

  function automatic void push_valid(int zone, int blocks, int shape);
    push_append(zone, blocks, valid_sgl(blocks, shape));
  endfunction

  // One-beat data blocks cost a translation per beat, so they stay rare in bulk traffic
  function automatic int any_shape();
    int shapes[5] = '{0, 1, 2, 4, 5};
    if (rng.chance(4))
      return 3;
    return shapes[rng.range(0, 4)];
  endfunction

  function automatic void push_write(bit [13:0] addr, bit [63:0] data);
    cmd_q.push_back(config_packet(PKT_WRITE, 16'(rng.next64()), addr, data, 32'(rng.next64())));
  endfunction

  function automatic void push_read(bit [13:0] addr);
    cmd_q.push_back(config_packet(PKT_READ, 16'(rng.next64()), addr, rng.next64(), 32'(rng.next64())));
  endfunction

  function automatic void push_reserved();
    bit [127:0] packet;
    packet          = {rng.next64(), rng.next64()};
    packet[127:126] = 2'd3;
    cmd_q.push_back(packet);
  endfunction

  function automatic void push_zone_reads(int zone);
    push_read(zone_reg(zone, FIELD_ZSLBA));
    push_read(zone_reg(zone, FIELD_WP));
    push_read(zone_reg(zone, FIELD_ZONE_STATE));
  endfunction

  // Writes a descriptor list into host memory as one segment
  function automatic void put_segment(bit [63:0] addr, bit [127:0] entries[$]);
    foreach (entries[i])
      mem.put_desc(addr + 64'(i * 16), entries[i]);
    mem.add_segment(addr, 64'(entries.size() * 16));
  endfunction

  function automatic bit [127:0] data_desc(bit [63:0] addr, bit [31:0] len);
    return descriptor(DT_DATA, addr, len, 28'(rng.next64()));
  endfunction

  function automatic void watch_append(bit [63:0] addr, longint unsigned bytes);
    watch_on    = 1'b1;
    watch_lo    = addr;
    watch_hi    = addr + bytes;
    watch_reads = 0;
    watch_open  = 0;
    watch_tag_read.delete();
    watch_arrived.delete();
    watch_issue_cycle.delete();
    watch_first_cycle.delete();
  endfunction

  task automatic wait_sent(int limit = 20000);
    longint start;
    start = core_cycle;
    while ((cmd_q.size() != 0 || cmd_valid) && core_cycle - start < limit)
      @(posedge core_clk);
    if (cmd_q.size() != 0 || cmd_valid)
      fail($sformatf("%0d packets still waiting after %0d cycles", cmd_q.size(), limit));
  endtask

  task automatic drain(int limit = 100000);
    longint start;
    start = core_cycle;
    while ((cmd_q.size() != 0 || cmd_valid || !model.idle() || u_host.outstanding() != 0 || sync_mode != 0) &&
           core_cycle - start < limit)
      @(posedge core_clk);
    if (!model.idle() || cmd_q.size() != 0)
      fail($sformatf("drain: %0d appends in flight (%0d beats), %0d completions, %0d packets after %0d cycles",
                     model.in_flight(), model.beats_pending(), model.pending_completions(), cmd_q.size(), limit));
  endtask

  task automatic wait_clear();
    longint start;
    start = core_cycle;
    while ((!core_rst_n || !cmd_ready) && core_cycle - start < 2000)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_appends(longint count, int limit = 20000);
    longint start;
    start = core_cycle;
    while (appends_accepted < count && core_cycle - start < limit)
      @(posedge core_clk);
  endtask

  task automatic wait_beats(longint count, int limit = 20000);
    longint start;
    start = core_cycle;
    while (dout_seen < count && core_cycle - start < limit)
      @(posedge core_clk);
  endtask

  // Asynchronous reset pulses, placed off both clock grids by the callers
  task automatic pulse_core();
    core_rst_n = 1'b0;
    #(core_hold);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_trans();
    trans_rst_n = 1'b0;
    #(trans_hold);
    trans_rst_n = 1'b1;
  endtask

  task automatic pulse_both();
    core_rst_n  = 1'b0;
    trans_rst_n = 1'b0;
    #((core_hold > trans_hold) ? core_hold : trans_hold);
    core_rst_n  = 1'b1;
    trans_rst_n = 1'b1;
  endtask

  function automatic void traffic_defaults();
    u_host.round_trip       = 16;
    u_host.jitter           = 4;
    u_host.ready_pct        = 100;
    u_host.interleave       = 1'b1;
    u_host.gap_pct          = 0;
    u_xlat.latency          = 3;
    u_xlat.jitter           = 4;
    u_xlat.ready_pct        = 100;
    u_xlat.reorder          = 1'b1;
    dout_ready_pct          = 100;
    cpl_ready_pct           = 100;
    cmd_gap_pct             = 0;
  endfunction

  // ===========================================================================
  // Workload
  // ===========================================================================
  task automatic test_workload();
    int  appends;
    int  zones[4];
    int  both;
    int  window;
    longint lo;
    longint hi;
    longint tail_hi;
    real pct;

    appends = 8;
    void'($value$plusargs("appends=%d", appends));
    traffic_defaults();
    u_host.round_trip = 510;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 20;
    u_xlat.jitter     = 8;

    for (int i = 0; i < 4; i++)
      zones[i] = 16 * i + rng.range(0, 15);

    tp_record = 1'b1;
    for (int i = 0; i < appends; i++)
      push_valid(zones[i % 4], rng.range(16, 20), (i % 2 == 0) ? 5 : 1);
    drain(200000);
    tp_record = 1'b0;

    lo = u_host.first_din + 512 - tp_cycle0;
    hi = u_host.last_din - 512 - tp_cycle0;
    tail_hi = hi;

    // the window ends when a zone's last beat leaves and fewer than four
    // zones have appends in flight
    for (int i = 0; i < 4; i++) begin
      longint done;
      done = -1;
      foreach (model.ev_zone[e])
        if (model.ev_zone[e] == 8'(zones[i]))
          done = model.ev_cycle[e];
      if (done >= 0 && done - tp_cycle0 < hi)
        hi = done - tp_cycle0;
    end
    if (u_host.first_din < 0 || hi <= lo) begin
      fail("workload: no steady window");
      return;
    end
    both = 0;
    for (longint c = lo; c < hi; c++)
      both += tp_both[c];
    window = int'(hi - lo);
    pct    = 100.0 * both / window;
    $display("workload: %0d appends, %0d data beats, steady window of %0d cycles from cycle %0d",
             appends, u_host.data_beats, window, lo + tp_cycle0);
    $display("FIGURE throughput_pct %0.2f", pct);

    // tail with fewer than four zones, reported and not judged
    both = 0;
    for (longint c = lo; c < tail_hi; c++)
      both += tp_both[c];
    $display("workload: %0.2f%% up to 512 cycles before the last data-in (%0d cycles)",
             100.0 * both / real'(tail_hi - lo), tail_hi - lo);
  endtask

  // ===========================================================================
  // Translation misses
  // ===========================================================================
  // One long append per walker, each in a zone of its own, so that every
  // walker is a head. Every walker stays busy through the window, and the
  // rest of the data drains with hits only.
  task automatic test_misses();
    int     blocks;
    int     settle;
    int     span;
    int     share_pct;
    int     miss_trans;
    real    page_fixed;
    real    tolerance;
    int     lo;
    int     hi;
    int     beats;
    longint requests;
    longint misses;
    real    share;
    real    ratio;
    real    loop;
    real    hit_page;
    real    miss_page;
    real    page;
    real    expected;
    real    pct;

    blocks     = 24;
    settle     = 4000;
    span       = 16000;
    share_pct  = 50;
    miss_trans = 2000;
    page_fixed = 48.0;
    tolerance  = 5.0;

    traffic_defaults();
    u_host.round_trip = 510;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 20;
    u_xlat.jitter     = 8;
    dout_hold_until   = 0;
    cpl_hold_until    = 0;
    u_xlat.set_misses(share_pct, miss_trans, 64'(seed) ^ 64'h4D49_5353_0000_0000);

    miss_cycle0 = -1;
    miss_beat.delete();
    miss_requests.delete();
    miss_taken.delete();
    miss_record = 1'b1;
    for (int i = 0; i < WALKERS; i++)
      push_valid(128 + i, blocks, 5);
    cycles(settle + span);
    miss_record = 1'b0;
    u_xlat.miss_pct = 0;
    drain(200000);

    // window ends early if a zone's append has already left
    lo = settle;
    hi = miss_beat.size();
    foreach (model.ev_zone[e])
      if (model.ev_zone[e] >= 8'd128 && model.ev_zone[e] < 8'(128 + WALKERS) &&
          model.ev_cycle[e] - miss_cycle0 < hi)
        hi = int'(model.ev_cycle[e] - miss_cycle0);
    if (hi - lo < span / 2) begin
      fail($sformatf("misses: window of %0d cycles, a zone finished at cycle %0d", hi - lo, hi + miss_cycle0));
      return;
    end

    beats = 0;
    for (int c = lo; c < hi; c++)
      beats += miss_beat[c];
    requests = miss_requests[hi - 1] - miss_requests[lo];
    misses   = miss_taken[hi - 1] - miss_taken[lo];
    if (requests == 0) begin
      fail("misses: no translation in the window");
      return;
    end
    share = real'(misses) / real'(requests);
    pct   = 100.0 * beats / real'(hi - lo);

    // Page times in core cycles. A walker needs at least half a read loop
    // for each page, because it keeps at most two pages of reads untaken.
    ratio     = trans_period / core_period;
    loop      = u_host.round_trip + 15.0;
    hit_page  = (u_xlat.latency + u_xlat.jitter / 2.0 + 1.0) * ratio + page_fixed;
    miss_page = (miss_trans + 1.0) * ratio + page_fixed;
    page      = share * ((miss_page > loop / 2.0) ? miss_page : loop / 2.0)
              + (1.0 - share) * ((hit_page > loop / 2.0) ? hit_page : loop / 2.0);
    expected  = 100.0 * WALKERS * BLOCK_BEATS / page;
    if (expected > 100.0)
      expected = 100.0;

    $display("misses: walkers %0d, one append of %0d blocks in each of zones %0d to %0d",
             WALKERS, blocks, 128, 128 + WALKERS - 1);
    $display("misses: miss share %0.1f%% of %0d translations (set %0d%%)", 100.0 * share, requests, share_pct);
    $display("misses: miss latency %0d trans cycles, hit latency %0d to %0d trans cycles",
             miss_trans, u_xlat.latency, u_xlat.latency + u_xlat.jitter);
    $display("misses: host round trip %0d cycles", u_host.round_trip);
    $display("misses: window of %0d cycles from cycle %0d", hi - lo, lo + miss_cycle0);
    $display("misses: expected %0.2f%%, page %0.1f cycles, tolerance %0.1f points", expected, page, tolerance);
    $display("FIGURE miss_throughput_pct %0.2f", pct);
    if (pct < expected - tolerance)
      fail($sformatf("misses: %0.2f%% of full rate, expected at least %0.2f%% less %0.1f points",
                     pct, expected, tolerance));
  endtask

  // ===========================================================================
  // Directed
  // ===========================================================================
  task automatic test_directed();
    int         zone;
    int         tag_appends;
    longint     gap;
    longint     first;
    int         base;
    sgl_builder sgl;
    bit [63:0]  held_addr;
    prng        saved_rng;
    bit [51:0]  held_pages[$];
    longint     last_beat;
    string      offsets;

    traffic_defaults();

    // Latency of a head append without contention
    u_host.round_trip = 24;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.jitter     = 0;
    lat_measure       = 1'b1;
    push_valid(10, 1, 5);
    drain();
    lat_measure = 1'b0;
    if (lat_count == 0)
      fail("latency: no beat measured");
    $display("FIGURE latency_cycles %0d", lat_max);

    // Back-to-back appends to one zone
    base = accept_cycle_q.size();
    for (int i = 0; i < 8; i++)
      push_valid(11, rng.range(1, 2), i % 5);
    drain();
    gap = 0;
    for (int i = base + 1; i < accept_cycle_q.size(); i++)
      if (accept_cycle_q[i] - accept_cycle_q[i - 1] > gap)
        gap = accept_cycle_q[i] - accept_cycle_q[i - 1];
    $display("FIGURE wp_update_cycles %0d", gap);

    // Acceptance in the cycle of the zone's last beat, then of its completion
    sync_zone   = 12;
    sync_limit  = BLOCK_BEATS - 1;
    sync_count  = 0;
    sync_result = 0;
    push_valid(12, 1, 0);
    wait_sent();
    push_valid(12, 2, 2);
    sync_mode  = 1;
    drain();
    if (sync_result != 1)
      fail("append to zone 12 not accepted in the cycle of the zone's last beat");
    push_zone_reads(12);
    drain();

    push_valid(13, 1, 4);
    wait_sent();
    sync_zone   = 13;
    sync_result = 0;
    push_valid(13, 1, 0);
    sync_mode   = 2;
    drain();
    if (sync_result != 1)
      fail("append to zone 13 not accepted in the cycle of the zone's completion");
    push_zone_reads(13);
    push_read(REG_COMPLETION_COUNT);
    drain();

    // Tag of a failed append reused at once
    // Zone 14 holds an append with an SGL error and one behind it whose page is
    // slow. Three appends to zone 15 are offered as the failed append's
    // completion leaves, so one of them takes the freed tag and the next one
    // links behind it. Headship in both zones stays right only if the
    // completion update of the failed append passed before its tag was freed.
    held_addr = random_addr(12, 8192);
    mem.slow_page[52'(held_addr >> 12)] = 400;
    push_raw(14, 1, 2'd1, rng.next64(), 24'(rng.next64()));
    push_raw(14, 1, 2'd0, held_addr, 24'h1000);
    wait_sent();
    sync_zone   = 14;
    sync_result = 0;
    for (int i = 0; i < 3; i++)
      push_valid(15, 1, 0);
    sync_mode = 2;
    drain();
    mem.slow_page.delete(52'(held_addr >> 12));
    if (sync_result != 1)
      fail("append to zone 15 not accepted in the cycle of the zone 14 completion");
    push_zone_reads(14);
    push_zone_reads(15);
    drain();

    // Twelve zones busy, completions and appends interleaving on zone 20
    for (int round = 0; round < 2; round++)
      for (int z = 20; z < 32; z++)
        push_valid(z, 1, any_shape());
    for (int i = 0; i < 6; i++) begin
      longint done;
      done = model.zone_done[20];
      while (model.zone_done[20] == done && !model.idle())
        @(posedge core_clk);
      push_valid(20, 1, any_shape());
      push_read(zone_reg(20, FIELD_ZONE_STATE));
    end
    drain();
    push_zone_reads(20);
    drain();

    // Every append tag used and reused, across two fresh zones
    tag_appends = 132;
    void'($value$plusargs("tag_appends=%d", tag_appends));
    for (int i = 0; i < tag_appends; i++) begin
      push_valid(40 + (i % 2), 1, any_shape());
      if (i % 16 == 15)
        wait_sent();
    end
    drain();

    // Same zone and offset again after WP is written back to 0
    zone = 42;
    for (int i = 0; i < 3; i++) begin
      push_valid(zone, 1, i);
      drain();
      push_write(zone_reg(zone, FIELD_WP), 64'h0);
      push_read(zone_reg(zone, FIELD_ZONE_STATE));
    end
    push_valid(zone, 2, 2);
    drain();

    // One-beat data blocks and interleaved reads at full rate
    u_host.round_trip = 12;
    u_host.jitter     = 6;
    u_host.interleave = 1'b1;
    first = u_host.data_beats;
    push_valid(50, 1, 3);
    push_valid(51, 1, 3);
    push_valid(52, 2, 4);
    push_valid(53, 2, 4);
    drain();
    if (u_host.data_beats - first != 6 * BLOCK_BEATS)
      fail($sformatf("one-beat blocks: %0d data beats returned, expected %0d",
                     u_host.data_beats - first, 6 * BLOCK_BEATS));

    // Even read behind an untaken odd read
    // Read 1 of a 24-read append returns 400 cycles late, so read 0 leaves and
    // reads 2 to 15 wait behind it. Read 16 shares the entry of read 1 and may
    // be issued only once read 1 has been taken.
    u_host.round_trip = 16;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    sgl = valid_sgl(3, 5);
    watch_append(sgl.block_addr[0], 3 * BLOCK_BYTES);
    u_host.read_delay[phys_addr(sgl.block_addr[0] + 64'd512)] = 400;
    push_append(54, 3, sgl);
    drain();
    watch_on = 1'b0;
    u_host.read_delay.delete();
    if (watch_reads != 24)
      fail($sformatf("read limit: %0d reads of the 3-block append, expected 24", watch_reads));
    else if (watch_first_cycle[1] < watch_issue_cycle[15])
      fail($sformatf("read limit: read 1 arrived in cycle %0d before read 15 was issued in cycle %0d",
                     watch_first_cycle[1], watch_issue_cycle[15]));
    else if (watch_issue_cycle[16] <= watch_first_cycle[1])
      fail($sformatf("read limit: read 16 issued in cycle %0d, read 1 arrived in cycle %0d",
                     watch_issue_cycle[16], watch_first_cycle[1]));
    else
      $display("read limit: reads 2 to 15 issued by cycle %0d, read 1 arrived in cycle %0d, read 16 issued in cycle %0d",
               watch_issue_cycle[15], watch_first_cycle[1], watch_issue_cycle[16]);

    // Append behind a completion update in the pipeline
    // The only append of a fresh zone is held at its translation while eight
    // more fresh zones take one held append each. With every buffer entry
    // busy the zone is evicted, so its completion update takes the pipeline
    // and not the side path. Its page is held longer than the others so that
    // it completes after all of them have been applied. The next append to
    // the zone is accepted at each offset from -2 to 6 cycles around the
    // zone's last beat. The part draws on its own random sequence, so earlier
    // parts do not change its packets.
    saved_rng         = rng;
    rng               = new(64'd15);
    u_host.round_trip = 16;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.jitter     = 0;
    zone              = 60;
    for (int offset = -2; offset <= 6; offset++) begin
      cycles(16);
      for (int i = 0; i < 9; i++) begin
        sgl = valid_sgl(1, 0);
        held_pages.push_back(52'(sgl.block_addr[0] >> 12));
        mem.slow_page[held_pages[$]] = (i == 0) ? 250 : 100;
        push_append(zone + i, 1, sgl);
      end
      wait_sent();

      sync_zone   = zone;
      sync_limit  = BLOCK_BEATS - 1;
      sync_count  = 0;
      sync_offset = offset;
      push_valid(zone, 1, 0);
      sync_mode   = 1;
      drain();
      push_zone_reads(zone);
      drain();

      last_beat = -1;
      foreach (model.ev_zone[e])
        if (model.ev_zone[e] == 8'(zone) && last_beat < 0)
          last_beat = model.ev_cycle[e];
      offsets = $sformatf("%s %0d", offsets, accept_cycle_q[$] - last_beat);
      foreach (held_pages[i])
        mem.slow_page.delete(held_pages[i]);
      held_pages.delete();
      zone += 9;
    end
    sync_offset = 0;
    rng         = saved_rng;
    $display("append behind a completion: accepted%s cycles after the zone's last beat", offsets);
  endtask

  // ===========================================================================
  // Short segments
  // ===========================================================================
  // One data block per entry of `pieces`, in beats, in one last segment. A
  // 16-beat block is one aligned read, a shorter one sits anywhere in its page.
  function automatic sgl_builder piece_sgl(int pieces[$]);
    sgl_builder sgl;
    sgl = new();
    foreach (pieces[i])
      if (pieces[i] == 16)
        sgl.add(random_addr(9, 8192), 32'd512);
      else
        sgl.add(random_addr(12, 8192) + 64'(BEAT_BYTES * rng.range(0, 128 - pieces[i])),
                32'(pieces[i] * BEAT_BYTES));
    sgl.place(1);
    return sgl;
  endfunction

  // Beat addresses of a one-block append
  function automatic void add_short_append(sgl_builder sgl);
    int left;
    short_appends.push_back(short_beats.size());
    left = BLOCK_BEATS;
    foreach (sgl.block_addr[b])
      for (longint unsigned offset = 0; offset < sgl.block_len[b] && left > 0; offset += BEAT_BYTES) begin
        short_beats.push_back(phys_addr(sgl.block_addr[b] + 64'(offset)));
        left--;
      end
  endfunction

  function automatic void clear_short();
    short_beats.delete();
    short_appends.delete();
    short_groups.delete();
    din_time.delete();
    dout_time.delete();
  endfunction

  function automatic longint unsigned beat_key(bit [63:0] addr);
    bit [255:0] data;
    data = host_data(addr);
    return longint'(data[63:0]);
  endfunction

  function automatic string short_name(int beat);
    int append;
    append = 0;
    foreach (short_appends[a])
      if (short_appends[a] <= beat)
        append = a;
    return $sformatf("append %0d beat %0d", append, beat - short_appends[append]);
  endfunction

  // Reads held for every beat from `first` on and for `others` beats of
  // appends outside the list
  task automatic wait_held(string label, int first, int others = 0, int limit = 20000);
    longint start;
    int     beats;
    start = core_cycle;
    beats = short_beats.size() - first + others;
    while (u_host.held_beats() < beats && core_cycle - start < limit)
      @(posedge core_clk);
    if (u_host.held_beats() != beats)
      fail($sformatf("%s: reads held for %0d of %0d beats after %0d cycles",
                     label, u_host.held_beats(), beats, limit));
  endtask

  // Beats `first` to `last` back to back
  function automatic void release_beats(int first, int last);
    bit [63:0] order[$];
    short_groups.push_back(first);
    for (int k = first; k <= last; k++)
      order.push_back(short_beats[k]);
    u_host.release_held(order);
  endfunction

  // Latency of every beat and idle dout cycles inside each group
  // A gap between two beats of a group on din fails the case, because the
  // host then did not send the stimulus that the case needs.
  function automatic void judge_short(string label, int limit);
    int     lat_worst;
    int     worst_beat;
    int     over;
    int     first_over;
    int     idle;
    longint din[$];
    longint dout[$];

    foreach (short_beats[k]) begin
      longint unsigned key;
      key = beat_key(short_beats[k]);
      if (!din_time.exists(key) || !dout_time.exists(key)) begin
        fail($sformatf("%s: %s never %s", label, short_name(k),
                       din_time.exists(key) ? "left on dout" : "arrived on din"));
        return;
      end
      din.push_back(din_time[key]);
      dout.push_back(dout_time[key]);
    end

    lat_worst  = -1;
    worst_beat = 0;
    over       = 0;
    first_over = -1;
    foreach (short_beats[k]) begin
      if (dout[k] - din[k] > lat_worst) begin
        lat_worst  = int'(dout[k] - din[k]);
        worst_beat = k;
      end
      if (dout[k] - din[k] > limit) begin
        over++;
        if (first_over < 0)
          first_over = k;
      end
    end

    idle = 0;
    foreach (short_groups[g]) begin
      int last;
      last = (g + 1 < short_groups.size()) ? short_groups[g + 1] - 1 : short_beats.size() - 1;
      for (int k = short_groups[g] + 1; k <= last; k++)
        if (din[k] != din[k - 1] + 1) begin
          fail($sformatf("%s: %s arrived in cycle %0d and %s in cycle %0d, not back to back",
                         label, short_name(k - 1), din[k - 1], short_name(k), din[k]));
          return;
        end
      idle += int'(dout[last] - dout[short_groups[g]]) - (last - short_groups[g]);
    end

    $display("%s: %0d beats in %0d groups, latency max %0d cycles (%s), %0d idle dout cycles inside the groups",
             label, short_beats.size(), short_groups.size(), lat_worst, short_name(worst_beat), idle);
    if (over != 0)
      fail($sformatf("%s: %s in cycle %0d out %0d, latency %0d cycles above %0d; %0d beats above, largest %0d",
                     label, short_name(first_over), din[first_over], dout[first_over],
                     dout[first_over] - din[first_over], limit, over, lat_worst));
  endfunction

  // Reads are held at the host until every read of a group has been issued,
  // then answered back to back in LBA order, so that every beat arrives after
  // the earlier beats of its zone and the 8-cycle latency limit applies.
  task automatic test_short_segments();
    int         limit;
    int         pieces[$];
    sgl_builder sgl;

    limit = 8;
    traffic_defaults();
    u_host.round_trip = 100;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 21;
    u_xlat.jitter     = 8;
    lat_measure       = 1'b1;

    // Reads of 16, 1 and 16 beats
    clear_short();
    sgl = new();
    sgl.add(random_addr(12, 8192), 32'd512);
    sgl.add(random_addr(12, 8192) + 64'd480, 32'd32);
    sgl.add(random_addr(12, 8192), 32'd3552);
    sgl.place(1);
    add_short_append(sgl);
    u_host.hold_data = 1'b1;
    push_append(9, 1, sgl);
    wait_held("short_segments case 1", 0);
    u_host.hold_data = 1'b0;
    release_beats(0, short_beats.size() - 1);
    drain();
    judge_short("short_segments case 1", limit);

    // Short blocks in all four lanes
    // The block gives an append the lowest free tag, picked one allocation
    // ahead, so the four appends in flight together take tags 1, 0, 2 and 3.
    // An append's reads are answered only after the append before has left.
    clear_short();
    pieces = '{16, 1, 16, 2, 16, 3, 16, 1, 16, 2, 16, 3, 16, 4};
    u_host.hold_data = 1'b1;
    for (int a = 0; a < 4; a++) begin
      sgl = piece_sgl(pieces);
      add_short_append(sgl);
      push_append(10, 1, sgl);
    end
    wait_held("short_segments case 2", 0);
    u_host.hold_data = 1'b0;
    foreach (short_appends[a]) begin
      int last;
      last = (a + 1 < short_appends.size()) ? short_appends[a + 1] - 1 : short_beats.size() - 1;
      release_beats(short_appends[a], last);
      while (!dout_time.exists(beat_key(short_beats[last])) && !model.idle())
        @(posedge core_clk);
    end
    drain();
    judge_short("short_segments case 2", limit);

    // Short last segment, then the next append
    // The second append's first beat arrives in the cycle after the first
    // append's last beat. The pairs take tags 4 and 0, 1 and 0, then 2 and 0.
    clear_short();
    for (int tail = 1; tail <= 3; tail++) begin
      u_host.hold_data = 1'b1;
      pieces = '{16 - tail, 16, 16, 16, 16, 16, 16, 16, tail};
      sgl = piece_sgl(pieces);
      add_short_append(sgl);
      push_append(11, 1, sgl);
      pieces = '{16, 16, 16, 16, 16, 16, 16, 16};
      sgl = piece_sgl(pieces);
      add_short_append(sgl);
      push_append(11, 1, sgl);
      wait_held("short_segments case 3", short_appends[$ - 1]);
      u_host.hold_data = 1'b0;
      release_beats(short_appends[$ - 1], short_beats.size() - 1);
      drain();
    end
    judge_short("short_segments case 3", limit);
    for (int tail = 1; tail <= 3; tail++) begin
      longint unsigned last_key;
      longint unsigned next_key;
      last_key = beat_key(short_beats[short_appends[2 * tail - 1] - 1]);
      next_key = beat_key(short_beats[short_appends[2 * tail - 1]]);
      if (dout_time.exists(last_key) && dout_time.exists(next_key))
        $display("short_segments case 3: last segment of %0d beat(s), next append's first beat out %0d cycles after it with latency %0d cycles",
                 tail, dout_time[next_key] - dout_time[last_key], dout_time[next_key] - din_time[next_key]);
    end

    lat_measure = 1'b0;
  endtask

  // ===========================================================================
  // Hand-over with accepts in the lane
  // ===========================================================================
  // T1 and T2 are appends to zone 20 that take tags 0 and 4, so both are in
  // lane 0 and T2 stands by behind T1. H, the head of zone 30, has its data
  // held, and the appends behind it and one to zone 40 take the tags in
  // between. The zone-40 append ends its walk at once and frees tag 8, so of
  // the two appends X and Y offered later, X takes tag 12, picked one
  // allocation ahead, and Y takes tag 8: both fall in lane 0 too.
  //
  // T2's data reaches staging first. T1's data then arrives in order, ending
  // in a one-beat last segment, and X and Y are offered `delay` cycles after
  // T1's data is let go. Over the sweep their accepts meet the commit of T1's
  // last segment and the first commits of T2. dout is held for 100 cycles
  // from T1's last beat on, so that T1 is still head while the lane serves T2.
  // Each trial starts from a reset of both domains on the same clock phase,
  // so that only the delay changes.
  task automatic hand_over_trial(int delay);
    int         pieces[$];
    int         last_pieces[$];
    sgl_builder sgl;
    longint     start;

    #(0.3);
    pulse_both();
    wait_clear();
    while (core_cycle % 250 != 0)
      @(posedge core_clk);
    $display("hand_over_accepts delay %0d: trial from cycle %0d", delay, core_cycle);

    u_host.hold_data = 1'b1;
    clear_short();
    pieces      = '{16, 16, 16, 16, 16, 16, 16, 16};
    last_pieces = '{16, 16, 16, 16, 16, 16, 16, 15, 1};

    // Tags 0 to 11
    sgl = piece_sgl(last_pieces);
    add_short_append(sgl);
    push_append(20, 1, sgl);
    push_append(30, 1, piece_sgl(pieces));
    repeat (2)
      push_raw(30, 1, 2'd1, rng.next64(), 24'h1000);
    sgl = piece_sgl(pieces);
    add_short_append(sgl);
    push_append(20, 1, sgl);
    repeat (3)
      push_raw(30, 1, 2'd1, rng.next64(), 24'h1000);
    push_raw(40, 1, 2'd1, rng.next64(), 24'h1000);
    repeat (3)
      push_raw(30, 1, 2'd1, rng.next64(), 24'h1000);
    wait_sent();
    wait_held($sformatf("hand_over_accepts delay %0d", delay), 0, BLOCK_BEATS);

    // T2's data into staging
    release_beats(short_appends[1], short_beats.size() - 1);
    cycles(300);

    // T1's data, then X and Y
    // The bench drives dout_ready from a register, so the hold is armed on
    // T1's beat 126 to catch the one-beat last segment behind it.
    hold_zone   = 20;
    hold_lba    = '0;
    hold_beat   = BLOCK_BEATS - 2;
    hold_length = 100;
    release_beats(0, short_appends[1] - 1);
    cycles(delay);
    push_append(50, 1, piece_sgl(pieces));
    push_append(51, 1, piece_sgl(pieces));
    start = core_cycle;
    while (hold_zone >= 0 && core_cycle - start < 1000)
      @(posedge core_clk);
    if (hold_zone >= 0) begin
      fail($sformatf("hand_over_accepts delay %0d: beat %0d of zone 20 lba 0x0 not on dout after 1000 cycles",
                     delay, hold_beat));
      hold_zone = -1;
    end
    cycles(400);

    u_host.hold_data = 1'b0;
    u_host.release_all();
    drain();
  endtask

  task automatic test_hand_over_accepts();
    int first;
    int last;

    // Delay 144 puts the accepts on the commit of T1's last segment, and the
    // sweep spans 15 cycles on either side so that a shift in the block's
    // timing stays inside it.
    first = 130;
    last  = 159;
    if ($value$plusargs("delay=%d", first))
      last = first;

    // about 3000 cycles a trial
    max_cycles = core_cycle + 6000 * (last - first + 1);

    traffic_defaults();
    u_host.round_trip = 20;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 3;
    u_xlat.jitter     = 0;
    u_xlat.reorder    = 1'b0;

    for (int delay = first; delay <= last && error_count == 0; delay++)
      hand_over_trial(delay);
  endtask

  // ===========================================================================
  // Two heads in one lane
  // ===========================================================================
  // T1 and T2 are appends to zone 20 with tags 0 and 1, three appends to
  // other zones take tags 2 to 4 and end their walks at once, and H, the head
  // of zone 30, takes tag 5 and has its data held. T2 and H are then both
  // heads in lane 1 once T1's last segment is granted. The data of T1 and T2
  // arrives back to back in LBA order, and H's data once T2's last beat has
  // left, so the 8-cycle limit applies to every beat of all three.
  task automatic test_lane_shared();
    int         pieces[$];
    int         head_first;
    sgl_builder sgl;

    traffic_defaults();
    u_host.round_trip = 100;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 3;
    u_xlat.jitter     = 0;
    lat_measure       = 1'b1;
    u_host.hold_data  = 1'b1;
    clear_short();

    // T1, T2, tags 2 to 4 and H
    pieces = '{16, 16, 16, 16, 16, 16, 16, 15, 1};
    sgl = piece_sgl(pieces);
    add_short_append(sgl);
    push_append(20, 1, sgl);
    pieces = '{16, 16, 16, 16, 16, 16, 16, 16};
    sgl = piece_sgl(pieces);
    add_short_append(sgl);
    push_append(20, 1, sgl);
    for (int i = 0; i < 3; i++)
      push_raw(40 + i, 1, 2'd1, rng.next64(), 24'h1000);
    head_first = short_beats.size();
    sgl = piece_sgl(pieces);
    add_short_append(sgl);
    push_append(30, 1, sgl);
    wait_sent();
    wait_held("lane_shared", 0);
    cycles(100);
    for (int i = 0; i < 3; i++)
      if (model.zone_in_flight(40 + i) != 0)
        fail($sformatf("lane_shared: the poisoned append to zone %0d has not left before T1's data", 40 + i));

    // T1 and T2 back to back, then H
    release_beats(0, head_first - 1);
    while (!dout_time.exists(beat_key(short_beats[head_first - 1])) && core_cycle - last_progress < 2000)
      @(posedge core_clk);
    u_host.hold_data = 1'b0;
    release_beats(head_first, short_beats.size() - 1);
    drain();
    judge_short("lane_shared", 8);
    lat_measure = 1'b0;
  endtask

  // ===========================================================================
  // Reads answered at once
  // ===========================================================================
  // Each trial starts from a reset of both domains and sends two appends to
  // idle zones, the second after the first has left. The first has one
  // 4096-byte data block at the start of a page in the packet, the second a
  // last segment of eight 512-byte blocks, each at the start of its own page.
  // The host sends the first beat of a read `delay` cycles after its accept
  // cycle, later only while din carries beats of earlier reads, so every beat
  // arrives after the earlier beats of its zone and the 8-cycle limit applies.
  // The second append needs a translation for each read, which spaces its
  // reads so that more of them find din idle and are answered after `delay`.
  task automatic quick_answer_trial(int delay);
    string      label;
    sgl_builder sgl;

    label = $sformatf("quick_answer delay %0d", delay);
    #(0.3);
    pulse_both();
    wait_clear();
    clear_short();
    u_host.answer_after = delay;

    for (int a = 0; a < 2; a++) begin
      int first;
      int answer_low;
      int answer_high;
      int lat_low;
      int lat_high;

      sgl = new();
      if (a == 0) begin
        sgl.add(random_addr(12, 8192), 32'(BLOCK_BYTES));
        sgl.place(0);
      end else begin
        for (int b = 0; b < 8; b++)
          sgl.add(random_addr(12, 8192), 32'd512);
        sgl.place(1);
      end
      first = short_beats.size();
      add_short_append(sgl);
      for (int k = first; k < short_beats.size(); k += 16)
        short_groups.push_back(k);

      u_host.answer_cycles.delete();
      push_append(60 + a, 1, sgl);
      drain();

      // Stimulus check
      answer_low  = -1;
      answer_high = -1;
      foreach (u_host.answer_cycles[r]) begin
        if (answer_low < 0 || u_host.answer_cycles[r] < answer_low)
          answer_low = u_host.answer_cycles[r];
        if (u_host.answer_cycles[r] > answer_high)
          answer_high = u_host.answer_cycles[r];
      end
      if (answer_low != delay)
        fail($sformatf("%s: append %0d has no read answered %0d cycles after its acceptance (earliest %0d)",
                       label, a, delay, answer_low));

      // Latency spread for the log
      lat_low  = -1;
      lat_high = -1;
      for (int k = first; k < short_beats.size(); k++) begin
        longint unsigned key;
        int              latency;
        key = beat_key(short_beats[k]);
        if (!din_time.exists(key) || !dout_time.exists(key))
          continue;
        latency = int'(dout_time[key] - din_time[key]);
        if (lat_low < 0 || latency < lat_low)
          lat_low = latency;
        if (latency > lat_high)
          lat_high = latency;
      end
      $display("%s: append %0d, %0d reads answered %0d to %0d cycles after acceptance, latency %0d to %0d cycles",
               label, a, u_host.answer_cycles.size(), answer_low, answer_high, lat_low, lat_high);
    end

    u_host.answer_after = 0;
    judge_short(label, 8);
  endtask

  task automatic test_quick_answer();
    int first;
    int last;

    first = 1;
    last  = 5;
    if ($value$plusargs("delay=%d", first))
      last = first;

    traffic_defaults();
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.latency    = 1;
    u_xlat.jitter     = 2;
    lat_measure       = 1'b1;
    for (int delay = first; delay <= last; delay++)
      quick_answer_trial(delay);
    lat_measure = 1'b0;
  endtask

  // ===========================================================================
  // Errors
  // ===========================================================================
  task automatic test_errors();
    bit [127:0] list[$];
    bit [63:0]  seg;
    bit [63:0]  seg2;
    bit [63:0]  data;
    int         zone;

    traffic_defaults();
    zone = 60;

    // Type 1 in the packet, reserved types in a segment
    push_valid(zone, 1, 0);
    push_raw(zone, 1, 2'd1, random_addr(5, 8192), 24'h1000);
    for (int i = 0; i < 3; i++) begin
      bit [3:0] kind;
      kind = (i == 0) ? 4'h1 : (i == 1) ? 4'h5 : 4'hF;
      seg = random_addr(5, 64);
      list.delete();
      list.push_back(data_desc(random_addr(5, 8192), 32'h400));
      list.push_back(descriptor(kind, random_addr(5, 8192), 32'hC00, 28'h0));
      put_segment(seg, list);
      push_raw(zone, 1, 2'd3, seg, 24'(list.size() * 16));
    end
    push_valid(zone, 2, 2);

    // Misaligned data block and segment addresses
    zone = 61;
    push_raw(zone, 1, 2'd0, random_addr(5, 8192) + 64'h10, 24'h1000);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h800));
    list.push_back(data_desc(random_addr(5, 8192) + 64'h8, 32'h800));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd3, seg, 24'h20);
    push_raw(zone, 1, 2'd3, random_addr(5, 64) + 64'h10, 24'h20);
    seg  = random_addr(5, 64);
    seg2 = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h600));
    list.push_back(descriptor(DT_LAST, seg2 + 64'h10, 32'h10, 28'h0));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd2, seg, 24'h20);
    push_valid(zone, 1, 4);

    // Bad and zero lengths of data blocks and segments
    zone = 62;
    push_raw(zone, 1, 2'd0, random_addr(5, 8192), 24'h1010);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h220));
    list.push_back(data_desc(random_addr(5, 8192), 32'h1F0));
    put_segment(seg, list);
    push_raw(zone, 2, 2'd3, seg, 24'h20);
    push_raw(zone, 1, 2'd3, seg, 24'h18);
    push_raw(zone, 1, 2'd0, random_addr(5, 8192), 24'h0);
    push_raw(zone, 1, 2'd2, random_addr(5, 64), 24'h0);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h400));
    list.push_back(data_desc(random_addr(5, 8192), 32'h0));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd3, seg, 24'h20);
    push_valid(zone, 1, 2);

    // Segment descriptor not last, segment inside a last segment
    zone = 63;
    seg  = random_addr(5, 64);
    seg2 = valid_sgl(1, 1).first_addr;
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h200));
    list.push_back(descriptor(DT_LAST, seg2, 32'h10, 28'h0));
    list.push_back(data_desc(random_addr(5, 8192), 32'h1000));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd2, seg, 24'h30);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h300));
    list.push_back(descriptor(DT_SEG, seg2, 32'h10, 28'h0));
    list.push_back(data_desc(random_addr(5, 8192), 32'h1000));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd2, seg, 24'h30);
    for (int i = 0; i < 2; i++) begin
      seg = random_addr(5, 64);
      list.delete();
      list.push_back(data_desc(random_addr(5, 8192), 32'h800));
      list.push_back(descriptor((i == 0) ? DT_SEG : DT_LAST, seg2, 32'h10, 28'h0));
      put_segment(seg, list);
      push_raw(zone, 1, 2'd3, seg, 24'h20);
    end
    push_valid(zone, 1, 0);

    // SGL too short in the packet, a last segment and a segment
    zone = 64;
    push_raw(zone, 1, 2'd0, random_addr(5, 8192), 24'h800);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h1000));
    list.push_back(data_desc(random_addr(5, 8192), 32'h0E0));
    put_segment(seg, list);
    push_raw(zone, 2, 2'd3, seg, 24'h20);
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h400));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd2, seg, 24'h10);
    push_valid(zone, 1, 1);

    // Descriptors past the end of the data are never used
    zone = 65;
    seg = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h1000));
    list.push_back(descriptor(4'h1, '0, '0, '0));
    list.push_back(descriptor(DT_SEG, random_addr(5, 64) + 64'h8, 32'h0, '0));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd3, seg, 24'h30);

    // Segment pointing to itself ends at the ninth segment descriptor
    zone = 66;
    seg  = random_addr(5, 64);
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h100));
    list.push_back(descriptor(DT_SEG, seg, 32'h20, 28'h0));
    put_segment(seg, list);
    push_raw(zone, 1, 2'd2, seg, 24'h20);

    // Eight segments exactly is a valid walk
    begin
      sgl_builder chain;
      chain = new();
      for (int i = 0; i < 8; i++)
        chain.add(random_addr(5, 8192), 32'h200);
      chain.place(8);
      push_append(zone, 1, chain);
    end
    push_valid(zone, 1, 3);
    drain();

    // Translation faults mid block, at a second block and on the first page
    zone = 67;
    data = random_addr(12, 32'h10000) + 64'h800;
    mem.fault_page[52'((data >> 12) + 2)] = 1'b1;
    push_raw(zone, 4, 2'd0, data, 24'h4000);
    seg = random_addr(5, 64);
    data = random_addr(12, 32'h10000);
    mem.fault_page[52'(data >> 12)] = 1'b1;
    list.delete();
    list.push_back(data_desc(random_addr(5, 8192), 32'h600));
    list.push_back(data_desc(data + 64'h100, 32'h1A00));
    put_segment(seg, list);
    push_raw(zone, 2, 2'd3, seg, 24'h20);
    data = random_addr(12, 32'h10000) + 64'h40;
    mem.fault_page[52'(data >> 12)] = 1'b1;
    push_raw(zone, 1, 2'd0, data, 24'h1000);
    push_valid(zone, 2, 2);
    drain();

    // Translation fault inside a data block that ends before the data
    // Twice as many appends as walkers, back to back, so every walker meets a
    // fault while it already knows that its list is short.
    for (int i = 0; i < 2 * WALKERS; i++) begin
      data = random_addr(12, 32'h10000);
      mem.fault_page[52'((data >> 12) + 1)] = 1'b1;
      push_raw(56 + i % 4, 2, 2'd0, data, 24'h1800);
    end
    drain();

    // Packet data blocks one, three or five beats short of the data
    // Data comes in with gaps for two zones at once, so the poisoned tail of
    // an append is often taken into a third release stream while the output
    // queue is nearly empty. An odd tail must still end on a single beat.
    u_host.gap_pct = 50;
    for (int round = 0; round < 12; round++)
      for (int z = 0; z < 2; z++)
        push_raw(56 + z, 1, 2'd0, random_addr(5, 8192), 24'(4096 - (2 * ((round + z) % 3) + 1) * 32));
    drain();
    u_host.gap_pct = 0;

    // Capacity exact fit and overflow
    zone = 68;
    push_write(REG_ZONE_CAP, 64'hFFFF_FFFF_FF00_0040);
    push_read(REG_ZONE_CAP);
    push_write(zone_reg(zone, FIELD_WP), 64'h0000_0000_0000_0030);
    push_valid(zone, 9, 0);
    push_valid(zone, 8, 4);
    push_valid(zone, 1, 0);
    push_valid(zone, 6, 2);
    push_valid(zone, 1, 0);
    push_valid(69, 32, 0);
    push_zone_reads(zone);
    push_write(REG_ZONE_CAP, 64'h48);
    push_valid(zone, 8, 1);
    push_valid(zone, 1, 0);
    push_read(REG_ERROR_COUNT);
    push_write(REG_ZONE_CAP, 64'(ZONE_CAP_RESET));

    // Reserved packet type
    push_reserved();
    push_valid(zone, 1, 0);
    push_reserved();
    push_read(REG_APPEND_COUNT);
    drain();
    cycles(40);
    push_read(REG_COMPLETION_COUNT);
    push_read(REG_ERROR_COUNT);
    drain();
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================
  task automatic test_config();
    bit [63:0] value;
    int        zone;

    traffic_defaults();

    // Reset values and unused addresses
    push_read(REG_BLOCK_ID);
    push_read(REG_ZONE_CAP);
    push_read(REG_APPEND_COUNT);
    push_read(REG_COMPLETION_COUNT);
    push_read(REG_ERROR_COUNT);
    push_read(REG_STATUS);
    push_read(14'h006);
    push_read(14'h0FF);
    push_read(14'h801);
    push_read(14'hFFF);
    push_read(14'h2001);
    push_read(14'h3FF2);
    push_zone_reads(0);
    push_zone_reads(255);
    push_read(zone_reg(7, 3));
    push_read(zone_reg(7, 15));
    drain();

    // Read-only registers and unused fields ignore writes
    push_write(REG_BLOCK_ID, rng.next64());
    push_write(REG_APPEND_COUNT, rng.next64());
    push_write(REG_COMPLETION_COUNT, rng.next64());
    push_write(REG_ERROR_COUNT, rng.next64());
    push_write(REG_STATUS, rng.next64());
    push_write(14'h00A, rng.next64());
    push_write(14'h2005, rng.next64());
    push_write(zone_reg(7, FIELD_ZONE_STATE), rng.next64());
    push_write(zone_reg(7, 9), rng.next64());
    push_read(REG_BLOCK_ID);
    push_read(REG_APPEND_COUNT);
    push_read(REG_STATUS);
    push_read(14'h00A);
    push_zone_reads(7);
    push_read(zone_reg(7, 9));

    // Zone register values with junk in the unused bits
    for (int i = 0; i < 6; i++) begin
      zone = rng.range(0, 255);
      push_write(zone_reg(zone, FIELD_ZSLBA), rng.next64());
      push_write(zone_reg(zone, FIELD_WP), {rng.next64()} & 64'hFFFF_FFFF_FF03_FFFF);
      push_zone_reads(zone);
    end
    push_write(REG_ZONE_CAP, rng.next64() | 64'h0000_0000_00FF_0000);
    push_read(REG_ZONE_CAP);
    push_write(REG_ZONE_CAP, 64'(ZONE_CAP_RESET));
    drain();

    // Appends interleaved with reads and writes
    for (int i = 0; i < 24; i++) begin
      zone = 100 + rng.range(0, 5);
      case (rng.range(0, 5))
        0: push_write(zone_reg(zone, FIELD_ZSLBA), rng.next64());
        1: push_read(REG_APPEND_COUNT);
        2: push_read(REG_COMPLETION_COUNT);
        3: push_read(REG_STATUS);
        default: push_read(zone_reg(zone, rng.range(0, 2)));
      endcase
      push_valid(zone, rng.range(1, 3), any_shape());
      if (i % 4 == 3)
        push_read(REG_ERROR_COUNT);
    end
    drain();

    // WP and ZSLBA writes held while the zone is busy
    zone = 110;
    dout_hold_until = core_cycle + 600;
    push_valid(zone, 4, 2);
    push_valid(zone, 2, 0);
    push_write(zone_reg(zone, FIELD_WP), 64'h0000_0000_0000_1000);
    push_read(zone_reg(zone, FIELD_ZONE_STATE));
    push_valid(zone, 1, 0);
    push_write(zone_reg(zone, FIELD_ZSLBA), 64'h0000_00AB_CDEF_0000);
    push_valid(zone, 1, 4);
    push_zone_reads(zone);
    push_read(REG_APPEND_COUNT);
    drain();
    push_zone_reads(zone);
    drain();

    // ZONE_CAP applies to appends accepted after the write
    zone = 111;
    push_write(REG_ZONE_CAP, 64'd3);
    push_valid(zone, 2, 0);
    push_valid(zone, 2, 0);
    push_write(REG_ZONE_CAP, 64'd4);
    push_valid(zone, 2, 0);
    push_valid(zone, 1, 0);
    push_zone_reads(zone);
    push_write(REG_ZONE_CAP, 64'hFF_FFFF);
    push_write(zone_reg(112, FIELD_WP), 64'hFF_FFF0);
    push_valid(112, 16, 0);
    push_valid(112, 15, 1);
    push_read(zone_reg(112, FIELD_WP));
    push_write(REG_ZONE_CAP, 64'(ZONE_CAP_RESET));
    drain();

    // Released offsets at and above 2^17 with appends back to back
    for (int i = 0; i < 8; i++)
      push_write(zone_reg(113 + i, FIELD_WP), (i % 2 == 0) ? 64'h0002_3F00 : 64'h0001_FFFD);
    for (int i = 0; i < 32; i++) begin
      push_valid(113 + (i / 2) % 8, 1, 0);
      if (i % 4 == 3)
        push_read(zone_reg(113 + (i / 2) % 8, FIELD_ZONE_STATE));
    end
    drain();
    for (int i = 0; i < 8; i++)
      push_zone_reads(113 + i);
    drain();

    // Counters and status once idle
    cycles(40);
    push_read(REG_APPEND_COUNT);
    push_read(REG_COMPLETION_COUNT);
    push_read(REG_ERROR_COUNT);
    push_read(REG_STATUS);
    drain();
  endtask

  // ===========================================================================
  // Backpressure
  // ===========================================================================
  task automatic test_backpressure();
    traffic_defaults();
    u_host.ready_pct = 70;
    u_xlat.ready_pct = 70;
    u_xlat.jitter    = 12;

    // Long dout stall
    dout_hold_until = core_cycle + 400;
    for (int i = 0; i < 12; i++)
      push_valid(130 + i % 6, rng.range(1, 3), any_shape());
    drain();

    // Long completion stall with reads and a reserved packet
    cpl_hold_until = core_cycle + 500;
    dout_ready_pct = 50;
    for (int i = 0; i < 12; i++) begin
      push_valid(130 + i % 5, rng.range(1, 2), any_shape());
      if (i % 3 == 0)
        push_read(zone_reg(130 + i % 5, FIELD_ZONE_STATE));
      if (i == 6)
        push_reserved();
    end
    push_read(REG_COMPLETION_COUNT);
    drain();

    // Everything slow at once
    dout_ready_pct = 30;
    cpl_ready_pct  = 40;
    cmd_gap_pct    = 30;
    u_host.ready_hold_until = core_cycle + 200;
    u_xlat.ready_hold_until = u_xlat.cycle + 150;
    for (int i = 0; i < 10; i++)
      push_valid(140 + i % 4, rng.range(1, 2), any_shape());
    drain();
    dout_hold_until = core_cycle + 300;
    cpl_hold_until  = core_cycle + 300;
    dout_ready_pct  = 100;
    cpl_ready_pct   = 100;
    for (int i = 0; i < 6; i++)
      push_valid(140 + i % 3, 1, any_shape());
    push_read(REG_STATUS);
    drain();

    // Most of the tag space in use behind long zone chains
    // The burst starts idle and dout is held, so nearly all 128 tags are in use
    // at once. The invalid SGL type keeps the early walks short.
    dout_hold_until = core_cycle + 3000;
    for (int i = 0; i < 126; i++) begin
      if (i >= 96 && i % 2 == 1)
        push_valid(100 + i % 8, 1, 0);
      else
        push_raw(100 + i % 8, 1, 2'd1, rng.next64(), 24'(rng.next64()));
      if (i == 63)
        push_read(REG_STATUS);
    end
    drain();
  endtask

  // ===========================================================================
  // Slow translations on the zone heads
  // ===========================================================================
  // A zone head whose translation is held keeps the poisoned appends behind
  // it in use, so the tags in use grow by two after each pair of tags. The
  // block picks its next tag one allocation ahead, so after a free the next
  // append takes the tag picked before the free and the one after it takes
  // the freed tag. Four appends one at a time therefore give each tag of the
  // pair data twice in a row, once in each generation. Each append is one
  // page-aligned block of eight reads, so its eight reorder entries stay in
  // the table after it has left. Both resets then drop the held head and the
  // poisoned appends behind it.
  task automatic one_append_done();
    longint done;
    longint start;
    done  = cpl_seen;
    start = core_cycle;
    push_raw(0, 1, 2'd0, random_addr(12, 8192), 24'h1000);
    while (cpl_seen == done && core_cycle - start < 4000)
      @(posedge core_clk);
    if (cpl_seen == done)
      fail($sformatf("tag generations: append %0d not completed after 4000 cycles", appends_accepted));
    cycles(8);
  endtask

  task automatic tag_generations();
    bit [63:0] held_addr;
    int        pair;

    // from reset, so that the block picks tag 0 first
    traffic_defaults();
    cycles(20);
    #(0.3);
    pulse_both();
    wait_clear();

    held_addr = random_addr(12, 8192);
    mem.slow_page[52'(held_addr >> 12)] = 1000000;
    push_raw(1, 1, 2'd0, held_addr, 24'h1000);

    for (int first = 1; first < APPEND_TAGS && error_count == 0; first += pair) begin
      pair = (first + 1 < APPEND_TAGS) ? 2 : 1;
      repeat (2 * pair)
        one_append_done();
      repeat (pair)
        push_raw(1, 1, 2'd1, rng.next64(), 24'(rng.next64()));
      wait_sent();
    end

    cycles(20);
    #(0.3);
    pulse_both();
    wait_clear();
    mem.slow_page.delete(52'(held_addr >> 12));
  endtask

  // A read granted to an append that is neither head nor next, in the cycle
  // before the append becomes next, still counts against the share of other
  // appends until its slot is freed. The 25 held reads fill slots 0 to 24, so
  // the first read of each zone's second append takes slot 25. The first
  // append's walk ends at an SGL error in its fetched segment, and the fetch
  // delay moves that end over five cycles around the second append's first
  // grant. The clocks repeat their phase every 250 core cycles, and each trial
  // starts on that period so that only the delay changes. The rounds of
  // test_heads then check the share.
  task automatic next_handover();
    bit [63:0]  base;
    bit [63:0]  seg;
    bit [127:0] list[$];
    prng        saved_rng;
    int         zone;
    longint     start;

    saved_rng         = rng;
    rng               = new(64'd25);
    traffic_defaults();
    u_host.round_trip = 8;
    u_host.jitter     = 0;
    u_host.interleave = 1'b0;
    u_xlat.jitter     = 0;
    u_xlat.reorder    = 1'b0;

    // 25 held reads
    start = u_host.reads_accepted;
    for (int i = 0; i < 3; i++) begin
      base = random_addr(12, 8192);
      for (int r = 0; r <= 8; r++)
        u_host.read_delay[phys_addr(base + 64'(r * 512) + ((i == 2 && r == 0) ? 64'h20 : 64'h0))] = 1000000;
      push_raw(80 + i, 1, 2'd0, base + ((i == 2) ? 64'h20 : 64'h0), 24'h1000);
    end
    while (u_host.reads_accepted < start + 25 && core_cycle - last_progress < 4000)
      @(posedge core_clk);
    if (u_host.reads_accepted < start + 25)
      fail($sformatf("hand-over: %0d of the 25 held reads issued", u_host.reads_accepted - start));

    // Trials
    for (int delay = 3; delay <= 7; delay++) begin
      zone = 81 + delay;
      seg  = random_addr(5, 64);
      list.delete();
      list.push_back(descriptor(4'h1, random_addr(5, 8192), 32'h1000, 28'h0));
      put_segment(seg, list);
      u_host.read_delay[seg] = delay;
      base = random_addr(12, 8192);
      handover_page = 52'(base >> 12);
      handover_slot = -1;
      while (core_cycle % 250 != 0)
        @(posedge core_clk);
      push_raw(zone, 1, 2'd3, seg, 24'h10);
      push_raw(zone, 1, 2'd0, base, 24'h1000);
      start = core_cycle;
      while ((cmd_q.size() != 0 || cmd_valid || model.zone_in_flight(zone) != 0) && core_cycle - start < 4000)
        @(posedge core_clk);
      if (model.zone_in_flight(zone) != 0)
        fail($sformatf("hand-over: zone %0d not done after 4000 cycles", zone));
      $display("hand-over delay %0d: first read of the second append in slot %0d", delay, handover_slot);
    end

    u_host.end_delays();
    drain();
    u_host.read_delay.delete();
    rng = saved_rng;
  endtask

  task automatic test_heads();
    longint start;
    longint total;
    int     slow;

    next_handover();

    traffic_defaults();
    u_xlat.latency = 2;
    u_xlat.jitter  = 2;
    slow           = 300;

    // Rounds 0 and 1 give each zone four appends in turn, so the heads are
    // every fourth tag. Round 2 interleaves the zones instead.
    for (int round = 0; round < 3; round++) begin
      start = core_cycle;
      total = 0;
      share_head_page.delete();
      share_other_page.delete();
      share_head_read   = 1'b0;
      share_other_reads = 0;
      share_on          = 1'b1;
      for (int n = 0; n < 16; n++) begin
        sgl_builder sgl;
        int         blocks;
        int         zone;
        bit         head;
        zone   = (round == 2) ? n % 4 : n / 4;
        head   = (round == 2) ? n < 4 : n % 4 == 0;
        blocks = rng.range(1, 2);
        sgl    = valid_sgl(blocks, (round == 1) ? 4 : 5);
        foreach (sgl.block_addr[b]) begin
          longint unsigned used;
          used = (sgl.block_len[b] > 32'h8000) ? 64'h8000 : 64'(sgl.block_len[b]);
          for (longint unsigned a = sgl.block_addr[b] >> 12; a <= (sgl.block_addr[b] + used - 1) >> 12; a++)
            if (head) begin
              mem.slow_page[52'(a)]   = slow;
              share_head_page[52'(a)] = 1'b1;
            end else begin
              share_other_page[52'(a)] = 1'b1;
            end
        end
        push_append(70 + zone, blocks, sgl);
        total += blocks * BLOCK_BEATS;
      end
      drain();
      share_on = 1'b0;

      // Until a head reads, every other append is neither head nor next, and
      // none of its data can leave, so each of its reads still holds a slot.
      $display("heads round %0d: %0d reads of other appends before the first head read", round, share_other_reads);
      if (share_other_reads != OTHER_SLOTS)
        fail($sformatf("heads round %0d: %0d reads of other appends before the first head read, expected %0d",
                       round, share_other_reads, OTHER_SLOTS));
      if (core_cycle - start > 2 * int'(slow * trans_period / core_period) + total + 3000)
        fail($sformatf("heads round %0d: %0d beats took %0d cycles", round, total, core_cycle - start));
    end

    // Every tag with data in both generations
    tag_generations();
  endtask

  // ===========================================================================
  // Core reset
  // ===========================================================================
  task automatic reset_sweep(int kind, int zone_base);
    realtime t_req;
    realtime t_rsp;
    realtime t_acc;
    real     lo;
    real     hi;
    int      steps;

    traffic_defaults();
    u_xlat.jitter = 0;
    u_xlat.reorder = 1'b0;

    // Request and response times after acceptance
    push_valid(zone_base, 1, 5);
    wait_appends(appends_accepted + 1);
    t_acc = last_accept_time;
    while (u_xlat.last_req_time <= t_acc)
      @(posedge core_clk);
    t_req = u_xlat.last_req_time - t_acc;
    while (u_xlat.last_rsp_time <= t_acc + t_req)
      @(posedge core_clk);
    t_rsp = u_xlat.last_rsp_time - t_acc;
    drain();
    lo    = t_req - 6.0;
    hi    = t_rsp + 6.0;
    steps = int'((hi - lo) / trans_period) + 1;
    $display("sweep kind %0d: request %0.3f ns and response %0.3f ns after acceptance, %0d steps",
             kind, t_req, t_rsp, steps);

    for (int step = 0; step < steps; step++) begin
      realtime target;
      int      zone;
      zone = zone_base + 1 + step % 8;
      push_valid(zone, 1, (step % 2 == 0) ? 5 : 0);
      wait_appends(appends_accepted + 1);
      target = last_accept_time + lo + step * trans_period + 0.25;
      if (target > $realtime)
        #(target - $realtime);
      case (kind)
        0: pulse_core();
        1: pulse_trans();
        default: pulse_both();
      endcase
      if (kind != 1)
        wait_clear();
      push_valid(zone, 1, (step % 2 == 0) ? 0 : 5);
      push_read(zone_reg(zone, FIELD_WP));
      drain();
    end
  endtask

  task automatic test_core_reset();
    bit [63:0] slow_addr;
    bit [51:0] stale_page;
    int        stale_latency;
    int        slow_id;
    longint    stale_requests;
    longint    start;
    int        limit;

    traffic_defaults();
    u_host.round_trip = 40;

    // Reset in mid traffic, then the busy zone and an access in the first ready cycle
    for (int i = 0; i < 8; i++)
      push_valid(i % 4, rng.range(2, 4), any_shape());
    wait_beats(dout_seen + 300);
    #(0.3);
    pulse_core();
    push_read(zone_reg(1, FIELD_ZONE_STATE));
    push_read(zone_reg(1, FIELD_WP));
    push_read(REG_APPEND_COUNT);
    push_valid(1, 2, 2);
    push_read(zone_reg(1, FIELD_ZONE_STATE));
    wait_clear();
    drain();

    // Reset with dout and completions stalled
    dout_hold_until = core_cycle + 2000;
    cpl_hold_until  = core_cycle + 2000;
    for (int i = 0; i < 6; i++)
      push_valid(2 + i % 2, 1, any_shape());
    push_read(REG_APPEND_COUNT);
    cycles(300);
    #(0.45);
    pulse_core();
    dout_hold_until = 0;
    cpl_hold_until  = 0;
    push_valid(2, 1, 0);
    push_valid(3, 1, 2);
    wait_clear();
    drain();

    // Translation outstanding across the reset
    stale_latency = int'(3000 * core_period / trans_period);
    slow_addr     = random_addr(12, 8192);
    stale_page    = 52'(slow_addr >> 12);
    mem.slow_page[stale_page] = stale_latency;
    push_raw(5, 1, 2'd0, slow_addr, 24'h1000);
    start = u_xlat.req_count;
    while (u_xlat.req_count == start)
      @(posedge core_clk);
    slow_id        = u_xlat.last_req_id;
    stale_requests = u_xlat.id_req_count[slow_id];
    cycles(20);
    #(0.2);
    pulse_core();
    wait_clear();

    // Appends for every walker
    // Each page takes 200 trans cycles, so no walker can finish before the
    // first WALKERS appends are all handed out, and one of them goes to the
    // stale walker whichever walker the block picks.
    start = appends_accepted;
    for (int i = 0; i < 2 * WALKERS; i++) begin
      sgl_builder sgl;
      sgl = valid_sgl(1, 5);
      mem.slow_page[52'(sgl.block_addr[0] >> 12)] = 200;
      push_append(5 + i, 1, sgl);
    end
    wait_appends(start + WALKERS);
    if (appends_accepted < start + WALKERS || u_xlat.page_rsp_time.exists(stale_page))
      fail($sformatf("core_reset: %0d of %0d appends accepted before the stale response of walker %0d",
                     appends_accepted - start, WALKERS, slow_id));

    // New request of the stale walker
    limit = 4 * int'(stale_latency * trans_period / core_period);
    start = core_cycle;
    while (u_xlat.id_req_count[slow_id] == stale_requests && core_cycle - start < limit)
      @(posedge core_clk);
    if (u_xlat.id_req_count[slow_id] == stale_requests)
      fail($sformatf("core_reset: walker %0d not requested again within %0d cycles after the reset",
                     slow_id, limit));
    else if (!u_xlat.page_rsp_time.exists(stale_page) ||
             u_xlat.id_req_time[slow_id] <= u_xlat.page_rsp_time[stale_page])
      fail($sformatf("core_reset: walker %0d requested again at %0.3f ns before its stale response",
                     slow_id, u_xlat.id_req_time[slow_id]));
    else
      $display("core_reset: walker %0d stale response at %0.3f ns, requested again at %0.3f ns",
               slow_id, u_xlat.page_rsp_time[stale_page], u_xlat.id_req_time[slow_id]);
    drain();

    // Core reset alone swept around a translation transfer
    reset_sweep(0, 200);
  endtask

  // ===========================================================================
  // Translation reset
  // ===========================================================================
  task automatic test_trans_reset();
    traffic_defaults();
    u_xlat.latency = 8;
    u_xlat.jitter  = 16;

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 10; i++)
        push_valid(150 + (i + round) % 5, rng.range(1, 3), any_shape());
      while (u_xlat.waiting() < 2 && !model.idle())
        @(posedge core_clk);
      #(0.35);
      pulse_trans();
      if (round == 2) begin
        cycles(rng.range(5, 40));
        #(0.15);
        pulse_trans();
      end
      drain();
    end

    reset_sweep(1, 210);

    // A request pushed as the reset ends
    // The first k walkers wait on slow pages, so the append offered near the
    // end of the reset goes to walker k. Its request is pushed in one of the
    // last cycles before the request FIFO opens again, so it is delivered
    // after the reset and must be sent once. Four offers one core cycle apart
    // cover the clock phases. The second page of that append is requested
    // only after the first page's response, so a repeated request for the
    // first page would be answered while the walker waits for the second.
    u_xlat.jitter = 0;

    // Each k moves k + 2 blocks through the data-out port four times, so
    // this part grows with the square of WALKERS. The run limit is set for
    // 10 walkers and is raised for every k above them by twice the data-out
    // time of its blocks.
    for (int k = 10; k < WALKERS; k++)
      max_cycles += 4 * 2 * (k + 2) * BLOCK_BEATS;

    for (int k = 0; k < WALKERS; k++) begin
      for (int offset = 0; offset < 4; offset++) begin
        longint     start;
        sgl_builder sgl;
        bit [63:0]  held_addr;
        start = u_xlat.req_count;
        for (int i = 0; i < k; i++) begin
          sgl = valid_sgl(1, 1);
          mem.slow_page[52'(sgl.block_addr[0] >> 12)] = 40;
          push_append(230 + i, 1, sgl);
        end
        while (u_xlat.req_count < start + k)
          @(posedge core_clk);
        held_addr = random_addr(12, 32'h10000);
        mem.slow_page[52'(held_addr >> 12)] = 60;
        #(0.35);
        fork
          pulse_trans();
          begin
            #(trans_hold - 12.4 + offset * core_period);
            push_raw(229, 2, 2'd0, held_addr, 24'h2000);
          end
        join
        drain();
      end
    end
    traffic_defaults();
    u_xlat.latency = 8;
    u_xlat.jitter  = 16;

    // Translation reset through the test-mode bypass
    drain();
    test_mode = 1'b1;
    cycles(8);
    #(0.35);
    pulse_trans();
    for (int i = 0; i < 6; i++)
      push_valid(170 + i % 3, rng.range(1, 2), any_shape());
    drain();
    test_mode = 1'b0;
  endtask

  // ===========================================================================
  // Both resets
  // ===========================================================================
  task automatic test_resets_together();
    traffic_defaults();
    u_xlat.jitter = 20;

    for (int round = 0; round < 2; round++) begin
      dout_ready_pct = 60;
      for (int i = 0; i < 10; i++)
        push_valid(160 + i % 4, rng.range(1, 3), any_shape());
      cycles(rng.range(100, 400));
      #(0.37);
      pulse_both();
      dout_ready_pct = 100;
      wait_clear();
      for (int i = 0; i < 4; i++)
        push_valid(160 + i, 1, any_shape());
      push_read(REG_APPEND_COUNT);
      drain();
    end

    reset_sweep(2, 220);
  endtask

  // ===========================================================================
  // Random mix
  // ===========================================================================
  task automatic test_random();
    int count;
    int zone;

    traffic_defaults();
    count = 40;
    void'($value$plusargs("appends=%d", count));
    u_host.round_trip = rng.range(8, 80);
    u_host.jitter     = rng.range(0, 20);
    u_host.ready_pct  = rng.range(60, 100);
    u_host.gap_pct    = rng.range(0, 20);
    u_xlat.latency    = rng.range(2, 30);
    u_xlat.jitter     = rng.range(0, 30);
    u_xlat.ready_pct  = rng.range(60, 100);
    dout_ready_pct    = rng.range(50, 100);
    cpl_ready_pct     = rng.range(50, 100);
    cmd_gap_pct       = rng.range(0, 30);

    for (int i = 0; i < count; i++) begin
      zone = 180 + rng.range(0, 7);
      case (rng.range(0, 39))
        0: push_raw(zone, rng.range(1, 2), 2'd1, rng.next64(), 24'(rng.next64()));
        1: begin
          bit [63:0] data;
          data = random_addr(12, 32'h10000);
          mem.fault_page[52'((data >> 12) + 1)] = 1'b1;
          push_raw(zone, 2, 2'd0, data + 64'(32 * rng.range(0, 127)), 24'h2000);
        end
        2: push_write(zone_reg(zone, rng.chance(50) ? FIELD_WP : FIELD_ZSLBA), rng.next64() & 64'h0000_00FF_FF00_0FFF);
        3: push_read(zone_reg(zone, rng.range(0, 3)));
        4: push_read(14'(rng.range(0, 6)));
        5: push_reserved();
        6: push_write(REG_ZONE_CAP, 64'(rng.range(8, 64)));
        7: push_write(REG_ZONE_CAP, 64'(ZONE_CAP_RESET));
        8: begin
          cycles(rng.range(50, 400));
          #(0.21);
          if (rng.chance(50))
            pulse_trans();
          else
            pulse_both();
        end
        9: begin
          cycles(rng.range(50, 400));
          #(0.33);
          pulse_core();
        end
        10: dout_hold_until = core_cycle + rng.range(50, 300);
        11: cpl_hold_until = core_cycle + rng.range(50, 300);
        default: push_valid(zone, rng.range(1, 4), any_shape());
      endcase
      if (rng.chance(10))
        drain();
    end
    push_write(REG_ZONE_CAP, 64'(ZONE_CAP_RESET));
    drain();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  task automatic finish_run();
    drain();
    cycles(40);
    push_read(REG_STATUS);
    push_read(REG_APPEND_COUNT);
    push_read(REG_COMPLETION_COUNT);
    push_read(REG_ERROR_COUNT);
    drain();

    if (model.beat_need.size() != 0)
      fail($sformatf("%0d needed data beats were never read", model.beat_need.size()));
    if (model.data_beats_read != model.expected_beats_read)
      fail($sformatf("%0d data beats read since reset, expected %0d",
                     model.data_beats_read, model.expected_beats_read));
    if (u_host.outstanding() != 0)
      fail($sformatf("%0d host reads still unanswered", u_host.outstanding()));

    repeat (32) begin
      @(posedge core_clk);
      if (hreq_valid || dout_valid || cpl_valid)
        fail($sformatf("idle block offers hreq %0b dout %0b cpl %0b", hreq_valid, dout_valid, cpl_valid));
    end

    $display("run %s: %0d packets, %0d appends, %0d dout beats, %0d completions, %0d host reads, %0d data beats in, %0d translations, %0d core resets",
             test_name, packets_accepted, appends_accepted, dout_seen, cpl_seen, u_host.reads_accepted,
             u_host.data_beats, u_xlat.req_count, core_resets);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0)
      $display("BENCH FAIL with %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("walkers=%d", WALKERS));
    void'($value$plusargs("max_errors=%d", error_limit));
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 200;
      void'($value$plusargs("trace_to=%d", trace_to));
    end
    rng = new(64'(seed) ^ 64'h0000_5EED_0000_0000);

    #(40.3);
    trans_rst_n = 1'b1;
    #(0.2);
    core_rst_n = 1'b1;
    wait_clear();

    case (test_name)
      "workload":          test_workload();
      "directed": begin
        test_directed();
        // the short-segment cases count tags from a reset
        #(0.3);
        pulse_both();
        wait_clear();
        test_short_segments();
        test_hand_over_accepts();
        // lane_shared counts tags from a reset, and quick_answer resets itself
        #(0.3);
        pulse_both();
        wait_clear();
        test_lane_shared();
        test_quick_answer();
      end
      "errors":            test_errors();
      "config":            test_config();
      "backpressure":      test_backpressure();
      "heads":             test_heads();
      "core_reset":        test_core_reset();
      "trans_reset":       test_trans_reset();
      "resets_together":   test_resets_together();
      "short_segments":    test_short_segments();
      "hand_over_accepts": test_hand_over_accepts();
      "lane_shared":       test_lane_shared();
      "quick_answer":      test_quick_answer();
      "random": begin
        test_random();
        // miss rate, measured once
        if (seed == 1)
          test_misses();
      end
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
