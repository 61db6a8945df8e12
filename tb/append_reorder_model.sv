// =============================================================================
// append_reorder_model.sv  Reference model and host memory for the bench
// =============================================================================
`timescale 1ns/1ps

package append_reorder_model;

  // ===========================================================================
  // Constants
  // ===========================================================================
  // walker count of the design, 10 unless +walkers=N says otherwise
  int                   WALKERS        = 10;
  localparam int        BLOCK_BYTES    = 4096;
  localparam int        BEAT_BYTES     = 32;
  localparam int        BLOCK_BEATS    = 128;
  localparam int        DATA_TAGS      = 64;
  localparam int        APPEND_TAGS    = 128;
  localparam int        DESC_TAG_BASE  = 128;
  localparam int        MAX_SEGMENTS   = 8;
  localparam int        ZONES          = 256;
  localparam int        CLEAR_CYCLES   = 256;
  localparam int        READ_SLACK     = 16;
  localparam int        READ_AHEAD     = 16;
  localparam int        OTHER_SLOTS    = 8;

  localparam bit [51:0] XLAT_MASK      = 52'hC3A9_96E1_0F4B_5;

  localparam bit [23:0] ZONE_CAP_RESET = 24'h08_0000;

  localparam bit [13:0] REG_BLOCK_ID         = 14'h000;
  localparam bit [13:0] REG_ZONE_CAP         = 14'h001;
  localparam bit [13:0] REG_APPEND_COUNT     = 14'h002;
  localparam bit [13:0] REG_COMPLETION_COUNT = 14'h003;
  localparam bit [13:0] REG_ERROR_COUNT      = 14'h004;
  localparam bit [13:0] REG_STATUS           = 14'h005;

  localparam int        FIELD_ZSLBA      = 0;
  localparam int        FIELD_WP         = 1;
  localparam int        FIELD_ZONE_STATE = 2;

  localparam int        ST_OK    = 0;
  localparam int        ST_SGL   = 1;
  localparam int        ST_FAULT = 2;
  localparam int        ST_CAP   = 3;

  localparam bit [3:0]  DT_DATA = 4'd0;
  localparam bit [3:0]  DT_SEG  = 4'd2;
  localparam bit [3:0]  DT_LAST = 4'd3;

  localparam int        PKT_APPEND = 0;
  localparam int        PKT_WRITE  = 1;
  localparam int        PKT_READ   = 2;
  localparam int        PKT_RSVD   = 3;

  // ===========================================================================
  // Run state shared by the bench processes
  // ===========================================================================
  longint core_cycle   = 0;
  longint trans_cycle  = 0;
  int     error_count  = 0;
  int     error_limit  = 10;
  longint last_progress = 0;

  function automatic void fail(string msg);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, msg);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, core_cycle, msg);
  endfunction

  // ===========================================================================
  // Pseudo-random source
  // ===========================================================================
  // Own generator, so that RTL and gate-level runs see the same stimulus
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int lo, int hi);
      bit [63:0] span;
      if (hi <= lo)
        return lo;
      span = 64'(hi - lo + 1);
      return lo + int'(next64() % span);
    endfunction

    function bit chance(int pct);
      return range(0, 99) < pct;
    endfunction
  endclass

  prng rng = new(64'd1);

  // ===========================================================================
  // Host data and translation functions
  // ===========================================================================
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [255:0] host_data(bit [63:0] addr);
    bit [255:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[lane*64 +: 64] = mix64(addr ^ (64'(lane + 1) << 58));
    return data;
  endfunction

  function automatic bit [51:0] xlat_page(bit [51:0] page);
    return page ^ XLAT_MASK;
  endfunction

  function automatic bit [63:0] phys_addr(bit [63:0] vaddr);
    return {xlat_page(vaddr[63:12]), vaddr[11:0]};
  endfunction

  function automatic bit [63:0] virt_addr(bit [63:0] paddr);
    return {paddr[63:12] ^ XLAT_MASK, paddr[11:0]};
  endfunction

  // ===========================================================================
  // Packet and descriptor encoding
  // ===========================================================================
  function automatic bit [127:0] append_packet(bit [15:0] cid, bit [7:0] zone, int blocks,
                                               bit [1:0] sgl_type, bit [63:0] sgl_addr,
                                               bit [23:0] sgl_len, bit [6:0] reserved);
    bit [127:0] packet;
    packet          = '0;
    packet[127:126] = 2'd0;
    packet[125:110] = cid;
    packet[109:102] = zone;
    packet[101:97]  = 5'(blocks - 1);
    packet[96:95]   = sgl_type;
    packet[94:31]   = sgl_addr;
    packet[30:7]    = sgl_len;
    packet[6:0]     = reserved;
    return packet;
  endfunction

  function automatic bit [127:0] config_packet(int kind, bit [15:0] tag, bit [13:0] addr,
                                               bit [63:0] data, bit [31:0] reserved);
    bit [127:0] packet;
    packet[127:126] = 2'(kind);
    packet[125:110] = tag;
    packet[109:96]  = addr;
    packet[95:64]   = reserved;
    packet[63:0]    = data;
    return packet;
  endfunction

  function automatic bit [127:0] descriptor(bit [3:0] kind, bit [63:0] addr, bit [31:0] len,
                                            bit [27:0] reserved);
    return {kind, reserved, len, addr};
  endfunction

  function automatic bit [13:0] zone_reg(int zone, int field);
    return {2'b01, 8'(zone), 4'(field)};
  endfunction

  // ===========================================================================
  // Host memory of SGL segments and page attributes
  // ===========================================================================
  class host_memory;
    bit [127:0]     desc[longint unsigned];
    longint unsigned seg_addr[$];
    longint unsigned seg_len[$];
    bit             fault_page[bit [51:0]];
    int             slow_page[bit [51:0]];
    bit             touched_page[bit [51:0]];

    function void put_desc(bit [63:0] addr, bit [127:0] value);
      desc[addr >> 4] = value;
    endfunction

    // Unwritten memory reads as a type 1 descriptor, so a walk that strays there fails
    function bit [127:0] get_desc(bit [63:0] addr);
      if (desc.exists(addr >> 4))
        return desc[addr >> 4];
      return {4'h1, 28'h0, 32'h0000_0200, addr};
    endfunction

    function void add_segment(bit [63:0] addr, longint unsigned len);
      seg_addr.push_back(addr);
      seg_len.push_back(len);
    endfunction

    function bit fetch_allowed(bit [63:0] addr, int beats);
      longint unsigned last;
      last = addr + 64'(beats * BEAT_BYTES);
      foreach (seg_addr[i]) begin
        longint unsigned limit;
        limit = seg_addr[i] + ((seg_len[i] + 31) & ~64'd31);
        if (addr >= seg_addr[i] && last <= limit && last > addr)
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  host_memory mem = new();

  // ===========================================================================
  // Append record
  // ===========================================================================
  class append_rec;
    int        seq;
    bit [15:0] cid;
    bit [7:0]  zone;
    int        blocks;
    bit [39:0] lba;
    int        status;
    int        total_beats;
    int        good_beats;
    int        sent;
    int        cursor;
    longint    accept_cycle;
    longint    last_cycle;
    int        ext_beat[$];
    bit [63:0] ext_addr[$];

    function void add_extent(int first_beat, bit [63:0] addr, int beats);
      if (beats <= 0)
        return;
      ext_beat.push_back(first_beat);
      ext_addr.push_back(addr);
    endfunction

    // Beats are checked in order, so the extent cursor only moves forward
    function bit [63:0] beat_vaddr(int beat);
      while (cursor + 1 < ext_beat.size() && ext_beat[cursor + 1] <= beat)
        cursor++;
      return ext_addr[cursor] + 64'((beat - ext_beat[cursor]) * BEAT_BYTES);
    endfunction

    function string name();
      return $sformatf("append cid 0x%04h zone %0d lba 0x%0h blocks %0d", cid, zone, lba, blocks);
    endfunction
  endclass

  // ===========================================================================
  // Capacity error, read data or rejected packet record
  // ===========================================================================
  class ordered_rec;
    int        kind;
    bit [15:0] tag;
    bit [13:0] addr;
    bit [7:0]  zone;
    int        blocks;
    longint    accept_cycle;
    bit        exact;
    bit [63:0] value;
    int        cap_errors;
    int        append_total;
    int        zone_accepted;
    int        zone_base;
    int        zone_base_seq;
    int        ev_lo;
    int        xfer_lo;
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================
  class reorder_model;

    // Zone records and registers
    bit [39:0]  zslba[ZONES];
    int         wp[ZONES];
    int         zone_base[ZONES];
    int         zone_base_seq[ZONES];
    int         zone_base_ev[ZONES];
    int         zone_accepted[ZONES];
    int         zone_done[ZONES];
    longint     zone_last_event[ZONES];
    bit [23:0]  zone_cap;
    int         held_zone;
    int         held_count;
    int         held_behind;
    longint     held_release;

    // Counters since reset
    int         append_count;
    int         cap_errors;
    int         append_total;
    int         seq;

    // Expected traffic
    // Append completions, capacity errors, and read data with rejected
    // packets keep their order within each queue; the order between the
    // three queues is free.
    append_rec  zone_q[ZONES][$];
    append_rec  cpl_q[$];
    ordered_rec cap_q[$];
    ordered_rec cfg_q[$];
    int         beat_need[longint unsigned];

    // Completion event log since reset, in last-beat order
    longint     ev_cycle[$];
    bit [7:0]   ev_zone[$];
    int         ev_blocks[$];
    bit         ev_error[$];
    int         ev_seq[$];
    longint     cpl_xfer_cycle[$];
    longint     append_accept_cycle[$];

    // Run totals
    longint     total_beats_out;
    longint     total_cpl;
    longint     total_appends;
    longint     expected_beats_read;
    longint     data_beats_read;

    function new();
      total_beats_out     = 0;
      total_cpl           = 0;
      total_appends       = 0;
      expected_beats_read = 0;
      data_beats_read     = 0;
      reset();
    endfunction

    function void reset();
      for (int z = 0; z < ZONES; z++) begin
        zslba[z]           = '0;
        wp[z]              = 0;
        zone_base[z]       = 0;
        zone_base_seq[z]   = -1;
        zone_base_ev[z]    = 0;
        zone_accepted[z]   = 0;
        zone_done[z]       = 0;
        zone_last_event[z] = -1000;
        zone_q[z].delete();
      end
      zone_cap     = ZONE_CAP_RESET;
      held_zone    = -1;
      held_count   = 0;
      held_release = -1000;
      append_count = 0;
      cap_errors   = 0;
      append_total = 0;
      seq          = 0;
      cpl_q.delete();
      cap_q.delete();
      cfg_q.delete();
      beat_need.delete();
      ev_cycle.delete();
      ev_zone.delete();
      ev_blocks.delete();
      ev_error.delete();
      ev_seq.delete();
      cpl_xfer_cycle.delete();
      append_accept_cycle.delete();
      expected_beats_read = 0;
      data_beats_read     = 0;
    endfunction

    // =========================================================================
    // Queries
    // =========================================================================
    function int in_flight();
      return append_total - ev_cycle.size();
    endfunction

    function int zone_in_flight(int zone);
      return zone_accepted[zone] - zone_done[zone];
    endfunction

    // A zone write stays held inside the block until the appends of its zone
    // accepted before it have completed; nothing behind it may be accepted.
    function bit write_held(longint cycle);
      if (held_zone < 0)
        return 1'b0;
      if (zone_done[held_zone] >= held_count && zone_last_event[held_zone] < cycle) begin
        held_release = zone_last_event[held_zone];
        held_zone    = -1;
      end
      return held_zone >= 0;
    endfunction

    function int pending_completions();
      return cpl_q.size() + cap_q.size() + cfg_q.size();
    endfunction

    function bit idle();
      return in_flight() == 0 && pending_completions() == 0;
    endfunction

    function int beats_pending();
      int total;
      total = 0;
      for (int z = 0; z < ZONES; z++)
        foreach (zone_q[z][i])
          total += zone_q[z][i].total_beats - zone_q[z][i].sent;
      return total;
    endfunction

    // =========================================================================
    // SGL walk
    // =========================================================================
    function void walk(append_rec rec, bit [1:0] first_type, bit [63:0] first_addr,
                       bit [31:0] first_len);
      longint unsigned total;
      longint unsigned covered;
      longint unsigned list_count;
      longint unsigned index;
      bit [63:0]       list_addr;
      bit [3:0]        kind;
      bit [63:0]       addr;
      bit [31:0]       len;
      bit [127:0]      entry;
      int              context_kind;
      int              segments;
      bit              finished;

      total        = longint'(rec.blocks) * BLOCK_BYTES;
      covered      = 0;
      segments     = 0;
      context_kind = 0;
      list_count   = 1;
      list_addr    = '0;
      index        = 0;
      finished     = 0;
      rec.status   = ST_OK;

      while (!finished) begin
        bit last;
        last = (index == list_count - 1);
        if (context_kind == 0) begin
          kind = {2'b00, first_type};
          addr = first_addr;
          len  = first_len;
        end else begin
          entry = mem.get_desc(list_addr + 64'(index * 16));
          kind  = entry[127:124];
          addr  = entry[63:0];
          len   = entry[95:64];
        end

        case (kind)
          DT_DATA: begin
            longint unsigned used;
            longint unsigned start;
            bit              faulted;
            if (addr[4:0] != 0 || len[4:0] != 0 || len == 0) begin
              rec.status = ST_SGL;
              finished   = 1;
            end else begin
              used = (longint'(len) < total - covered) ? longint'(len) : total - covered;
              faulted = 0;
              for (bit [51:0] page = addr[63:12]; page <= 52'((addr + used - 1) >> 12); page++) begin
                mem.touched_page[page] = 1'b1;
                if (!faulted && mem.fault_page.exists(page)) begin
                  start = (longint'(page) << 12) > addr ? (longint'(page) << 12) : addr;
                  rec.add_extent(int'(covered / BEAT_BYTES), addr, int'((start - addr) / BEAT_BYTES));
                  covered    = covered + (start - addr);
                  rec.status = ST_FAULT;
                  faulted    = 1;
                end
                if (faulted)
                  break;
              end
              if (faulted) begin
                finished = 1;
              end else begin
                rec.add_extent(int'(covered / BEAT_BYTES), addr, int'(used / BEAT_BYTES));
                covered = covered + used;
                if (covered == total) begin
                  finished = 1;
                end else if (last) begin
                  rec.status = ST_SGL;
                  finished   = 1;
                end else begin
                  index++;
                end
              end
            end
          end

          DT_SEG, DT_LAST: begin
            if (context_kind == 2 || (context_kind == 1 && !last) ||
                addr[4:0] != 0 || len[3:0] != 0 || len == 0 || segments >= MAX_SEGMENTS) begin
              rec.status = ST_SGL;
              finished   = 1;
            end else begin
              segments++;
              context_kind = (kind == DT_SEG) ? 1 : 2;
              list_addr    = addr;
              list_count   = longint'(len) / 16;
              index        = 0;
            end
          end

          default: begin
            rec.status = ST_SGL;
            finished   = 1;
          end
        endcase
      end

      rec.good_beats = int'(covered / BEAT_BYTES);
    endfunction

    // =========================================================================
    // Command acceptance
    // =========================================================================
    function void accept(bit [127:0] packet, longint cycle);
      // the command buffer may take two packets behind a held write
      if (write_held(cycle))
        held_behind++;
      if (write_held(cycle) && held_behind > 2)
        fail($sformatf("packet 0x%032h accepted while a write to zone %0d is held with %0d appends in flight",
                       packet, held_zone, held_count - zone_done[held_zone]));
      case (int'(packet[127:126]))
        PKT_APPEND: accept_append(packet, cycle);
        PKT_WRITE:  accept_write(packet, cycle);
        PKT_READ:   accept_read(packet, cycle);
        default:    accept_reserved(packet, cycle);
      endcase
    endfunction

    function void accept_append(bit [127:0] packet, longint cycle);
      append_rec  rec;
      ordered_rec cap;
      int         zone;
      int         blocks;

      zone   = int'(packet[109:102]);
      blocks = int'(packet[101:97]) + 1;
      append_count++;
      total_appends++;

      if (longint'(wp[zone]) + blocks > longint'(zone_cap)) begin
        cap              = new();
        cap.kind         = 0;
        cap.tag          = packet[125:110];
        cap.zone         = 8'(zone);
        cap.blocks       = blocks;
        cap.accept_cycle = cycle;
        cap_q.push_back(cap);
        cap_errors++;
        return;
      end

      rec              = new();
      rec.seq          = seq++;
      rec.cid          = packet[125:110];
      rec.zone         = 8'(zone);
      rec.blocks       = blocks;
      rec.lba          = zslba[zone] + 40'(wp[zone]);
      rec.total_beats  = blocks * BLOCK_BEATS;
      rec.sent         = 0;
      rec.cursor       = 0;
      rec.accept_cycle = cycle;
      walk(rec, packet[96:95], packet[94:31], 32'(packet[30:7]));

      for (int beat = 0; beat < rec.good_beats; beat++) begin
        longint unsigned key;
        key = rec.beat_vaddr(beat) >> 5;
        if (beat_need.exists(key))
          beat_need[key] = beat_need[key] + 1;
        else
          beat_need[key] = 1;
      end
      rec.cursor = 0;
      expected_beats_read += rec.good_beats;

      wp[zone] = wp[zone] + blocks;
      zone_accepted[zone]++;
      append_total++;
      append_accept_cycle.push_back(cycle);
      zone_q[zone].push_back(rec);
    endfunction

    function void accept_write(bit [127:0] packet, longint cycle);
      bit [13:0] addr;
      bit [63:0] data;
      int        zone;
      addr = packet[109:96];
      data = packet[63:0];
      if (addr[13:12] == 2'b00) begin
        if (addr == REG_ZONE_CAP)
          zone_cap = data[23:0];
      end else if (addr[13:12] == 2'b01) begin
        zone = int'(addr[11:4]);
        if (addr[3:0] == 4'(FIELD_ZSLBA) || addr[3:0] == 4'(FIELD_WP)) begin
          if (zone_in_flight(zone) != 0) begin
            held_zone   = zone;
            held_count  = zone_accepted[zone];
            held_behind = 0;
          end
          if (addr[3:0] == 4'(FIELD_ZSLBA)) begin
            zslba[zone] = data[39:0];
          end else begin
            wp[zone]            = int'(data[23:0]);
            zone_base[zone]     = int'(data[23:0]);
            zone_base_seq[zone] = seq;
            zone_base_ev[zone]  = ev_cycle.size();
          end
        end
      end
    endfunction

    function int events_before(longint cycle);
      int count;
      count = 0;
      foreach (ev_cycle[i])
        if (ev_cycle[i] <= cycle)
          count++;
      return count;
    endfunction

    function int appends_before(longint cycle);
      int count;
      count = 0;
      foreach (append_accept_cycle[i])
        if (append_accept_cycle[i] < cycle)
          count++;
      return count;
    endfunction

    function void accept_read(bit [127:0] packet, longint cycle);
      ordered_rec rd;
      bit [13:0]  addr;
      int         zone;
      addr             = packet[109:96];
      rd               = new();
      rd.kind          = 1;
      rd.tag           = packet[125:110];
      rd.addr          = addr;
      rd.accept_cycle  = cycle;
      rd.exact         = 1;
      rd.value         = '0;
      rd.cap_errors    = cap_errors;
      rd.append_total  = append_total;
      rd.ev_lo         = events_before(cycle - READ_SLACK);
      rd.xfer_lo       = 0;
      foreach (cpl_xfer_cycle[i])
        if (cpl_xfer_cycle[i] <= cycle - READ_SLACK)
          rd.xfer_lo++;
      if (addr[13:12] == 2'b00) begin
        case (addr)
          REG_BLOCK_ID:         rd.value = {32'h4152_4F52, 16'h0000, 8'd1, 8'(WALKERS)};
          REG_ZONE_CAP:         rd.value = 64'(zone_cap);
          REG_APPEND_COUNT:     rd.value = {32'h0, 32'(append_count)};
          REG_COMPLETION_COUNT: rd.exact = 0;
          REG_ERROR_COUNT:      rd.exact = 0;
          REG_STATUS:           rd.exact = 0;
          default:              rd.value = '0;
        endcase
      end else if (addr[13:12] == 2'b01) begin
        zone = int'(addr[11:4]);
        rd.zone = 8'(zone);
        case (int'(addr[3:0]))
          FIELD_ZSLBA: rd.value = 64'(zslba[zone]);
          FIELD_WP:    rd.value = {40'h0, 24'(wp[zone])};
          FIELD_ZONE_STATE: begin
            rd.exact         = 0;
            rd.zone_accepted = zone_accepted[zone];
            rd.zone_base     = zone_base[zone];
            rd.zone_base_seq = zone_base_seq[zone];
            if (zone_base_ev[zone] > rd.ev_lo)
              rd.ev_lo = zone_base_ev[zone];
          end
          default:     rd.value = '0;
        endcase
      end
      cfg_q.push_back(rd);
    endfunction

    function void accept_reserved(bit [127:0] packet, longint cycle);
      ordered_rec rej;
      rej              = new();
      rej.kind         = 3;
      rej.tag          = packet[125:110];
      rej.addr         = packet[109:96];
      rej.accept_cycle = cycle;
      cfg_q.push_back(rej);
    endfunction

    // =========================================================================
    // Data out
    // =========================================================================
    function void dout_beat(bit [7:0] zone, bit [39:0] lba, bit [6:0] beat, bit last,
                            bit poison, bit [255:0] data, longint cycle);
      append_rec  rec;
      int         k;
      bit [39:0]  exp_lba;
      bit [6:0]   exp_beat;
      bit         exp_last;
      bit         exp_poison;
      bit [255:0] exp_data;

      total_beats_out++;
      if (zone_q[zone].size() == 0) begin
        fail($sformatf("dout beat for zone %0d lba 0x%0h beat %0d with no append expected",
                       zone, lba, beat));
        return;
      end
      rec        = zone_q[zone][0];
      k          = rec.sent;
      exp_lba    = rec.lba + 40'(k / BLOCK_BEATS);
      exp_beat   = 7'(k % BLOCK_BEATS);
      exp_last   = (k == rec.total_beats - 1);
      exp_poison = (k >= rec.good_beats);
      exp_data   = exp_poison ? '0 : host_data(phys_addr(rec.beat_vaddr(k)));

      if (lba !== exp_lba || beat !== exp_beat || last !== exp_last || poison !== exp_poison)
        fail($sformatf("dout %s beat %0d: seen lba 0x%0h beat %0d last %0b poison %0b, expected lba 0x%0h beat %0d last %0b poison %0b",
                       rec.name(), k, lba, beat, last, poison, exp_lba, exp_beat, exp_last, exp_poison));
      else if (data !== exp_data)
        fail($sformatf("dout %s beat %0d: data 0x%064h, expected 0x%064h",
                       rec.name(), k, data, exp_data));

      rec.sent++;
      if (rec.sent == rec.total_beats) begin
        void'(zone_q[zone].pop_front());
        rec.last_cycle = cycle;
        cpl_q.push_back(rec);
        ev_cycle.push_back(cycle);
        ev_zone.push_back(rec.zone);
        ev_blocks.push_back(rec.blocks);
        ev_error.push_back(rec.status != ST_OK);
        ev_seq.push_back(rec.seq);
        zone_done[zone]++;
        zone_last_event[zone] = cycle;
      end
    endfunction

    // =========================================================================
    // Host reads
    // =========================================================================
    function void data_read(bit [63:0] paddr, int beats);
      for (int i = 0; i < beats; i++) begin
        longint unsigned key;
        key = virt_addr(paddr + 64'(i * BEAT_BYTES)) >> 5;
        data_beats_read++;
        if (!beat_need.exists(key)) begin
          fail($sformatf("data read 0x%016h beat %0d (virtual 0x%016h) is not needed by any append in flight",
                         paddr, i, virt_addr(paddr + 64'(i * BEAT_BYTES))));
          return;
        end
        if (beat_need[key] == 1)
          beat_need.delete(key);
        else
          beat_need[key] = beat_need[key] - 1;
      end
    endfunction

    // =========================================================================
    // Completions
    // =========================================================================
    function bit [63:0] zone_state_at(ordered_rec rd, int j);
      int released;
      int done;
      released = rd.zone_base;
      done     = 0;
      for (int i = 0; i < j; i++) begin
        if (ev_zone[i] == rd.zone) begin
          done++;
          if (ev_seq[i] >= rd.zone_base_seq)
            released += ev_blocks[i];
        end
      end
      return {24'(released), 32'h0, 8'(rd.zone_accepted - done)};
    endfunction

    function bit [63:0] counter_at(ordered_rec rd, int j);
      int errors;
      if (rd.addr == REG_COMPLETION_COUNT)
        return {32'h0, 32'(rd.cap_errors + j)};
      errors = rd.cap_errors;
      for (int i = 0; i < j; i++)
        if (ev_error[i])
          errors++;
      return {32'h0, 32'(errors)};
    endfunction

    function void check_read(ordered_rec rd, bit [63:0] value, longint offer_cycle);
      int  ev_hi;
      int  tags;
      int  tags_max;
      int  walkers;
      bit  match;

      if (rd.exact) begin
        if (value !== rd.value)
          fail($sformatf("read of register 0x%04h: 0x%016h, expected 0x%016h", rd.addr, value, rd.value));
        return;
      end

      ev_hi = events_before(offer_cycle);
      if (rd.ev_lo > ev_hi)
        ev_hi = rd.ev_lo;

      // A tag is in use from the append's acceptance at the port, and appends
      // accepted behind the read can take theirs before the read is answered,
      // so the upper end counts appends accepted until the data is offered.
      if (rd.addr == REG_STATUS) begin
        tags     = int'(value[7:0]);
        walkers  = int'(value[15:8]);
        tags_max = appends_before(offer_cycle) - rd.xfer_lo;
        if (value[63:16] != 0 || tags > tags_max ||
            tags < rd.append_total - ev_hi || walkers > WALKERS || walkers > tags)
          fail($sformatf("read of STATUS: 0x%016h, expected tags in %0d..%0d and at most %0d walkers",
                         value, rd.append_total - ev_hi, tags_max, WALKERS));
        return;
      end

      match = 0;
      for (int j = rd.ev_lo; j <= ev_hi && !match; j++) begin
        if (rd.addr[13:12] == 2'b01)
          match = (value === zone_state_at(rd, j));
        else
          match = (value === counter_at(rd, j));
      end
      if (!match) begin
        if (rd.addr[13:12] == 2'b01)
          fail($sformatf("read of ZONE_STATE zone %0d: 0x%016h, expected 0x%016h to 0x%016h",
                         rd.zone, value, zone_state_at(rd, rd.ev_lo), zone_state_at(rd, ev_hi)));
        else
          fail($sformatf("read of register 0x%04h: 0x%016h, expected 0x%016h to 0x%016h",
                         rd.addr, value, counter_at(rd, rd.ev_lo), counter_at(rd, ev_hi)));
      end
    endfunction

    function void completion(bit [127:0] entry, longint cycle, longint offer_cycle);
      int         kind;
      int         status;
      append_rec  rec;
      ordered_rec ord;

      total_cpl++;
      kind   = int'(entry[127:126]);
      status = int'(entry[61:58]);

      if (kind == 0 && status != ST_CAP) begin
        if (cpl_q.size() == 0) begin
          fail($sformatf("append completion 0x%032h with no append whose last beat has left", entry));
          return;
        end
        rec = cpl_q.pop_front();
        cpl_xfer_cycle.push_back(cycle);
        if (entry[125:110] !== rec.cid || entry[109:102] !== rec.zone || entry[101:62] !== rec.lba ||
            status != rec.status || int'(entry[57:53]) != rec.blocks - 1 || entry[52:0] !== '0)
          fail($sformatf("completion 0x%032h for %s: expected cid 0x%04h zone %0d lba 0x%0h status %0d nlb_m1 %0d",
                         entry, rec.name(), rec.cid, rec.zone, rec.lba, rec.status, rec.blocks - 1));
        return;
      end

      if (kind == 2) begin
        fail($sformatf("completion 0x%032h has kind 2", entry));
        return;
      end

      // Capacity errors
      if (kind == 0) begin
        if (cap_q.size() == 0) begin
          fail($sformatf("capacity error completion 0x%032h with none expected", entry));
          return;
        end
        ord = cap_q.pop_front();
        if (entry[125:110] !== ord.tag || entry[109:102] !== ord.zone || entry[101:62] !== '0 ||
            int'(entry[57:53]) != ord.blocks - 1 || entry[52:0] !== '0)
          fail($sformatf("completion 0x%032h: expected capacity error cid 0x%04h zone %0d nlb_m1 %0d",
                         entry, ord.tag, ord.zone, ord.blocks - 1));
        return;
      end

      // Read data and rejected packets
      if (cfg_q.size() == 0) begin
        fail($sformatf("completion 0x%032h of kind %0d with none expected", entry, kind));
        return;
      end
      ord = cfg_q.pop_front();

      if (kind != ord.kind || entry[125:110] !== ord.tag || entry[109:96] !== ord.addr ||
          entry[95:64] !== '0) begin
        fail($sformatf("completion 0x%032h: expected kind %0d tag 0x%04h address 0x%04h",
                       entry, ord.kind, ord.tag, ord.addr));
        return;
      end
      if (ord.kind == 3) begin
        if (entry[63:0] !== '0)
          fail($sformatf("rejected packet completion 0x%032h carries nonzero data", entry));
        return;
      end
      check_read(ord, entry[63:0], offer_cycle);
    endfunction

  endclass

  reorder_model model = new();

  // ===========================================================================
  // SGL construction in host memory
  // ===========================================================================
  function automatic bit [63:0] random_addr(int align_bits, longint unsigned span);
    bit [63:0] addr;
    addr = rng.next64() & ~((64'd1 << align_bits) - 1);
    if (addr + span < addr || addr == 0)
      addr = (addr >> 2) & ~((64'd1 << align_bits) - 1);
    return addr;
  endfunction

  class sgl_builder;
    bit [63:0] block_addr[$];
    bit [31:0] block_len[$];
    bit [1:0]  first_type;
    bit [63:0] first_addr;
    bit [23:0] first_len;

    function new();
      first_type = 2'd0;
      first_addr = '0;
      first_len  = '0;
    endfunction

    function void add(bit [63:0] addr, bit [31:0] len);
      block_addr.push_back(addr);
      block_len.push_back(len);
    endfunction

    // Data blocks covering `bytes`, the last one possibly running past the end
    function void fill(longint unsigned bytes, int min_len, int max_len, int grain, int align_bits,
                       int overrun_pct, bit huge_ok);
      longint unsigned left;
      left = bytes;
      while (left > 0) begin
        longint unsigned len;
        len = longint'(grain) * rng.range(min_len / grain, max_len / grain);
        if (len >= left) begin
          len = left;
          if (rng.chance(overrun_pct))
            len = (huge_ok && rng.chance(30)) ? 64'h0000_0000_FFFF_FFE0 : left + 32 * rng.range(1, 64);
          add(random_addr(align_bits, left + 4096), 32'(len));
          left = 0;
        end else begin
          add(random_addr(align_bits, len + 4096), 32'(len));
          left = left - len;
        end
      end
    endfunction

    // Block 0 in the packet, or the blocks spread over a chain of segments
    function void place(int segments, int tail_junk = 0);
      int        count;
      int        groups;
      int        first[$];
      int        size[$];
      bit [63:0] seg[$];

      count = block_addr.size();
      if (segments == 0) begin
        first_type = 2'd0;
        first_addr = block_addr[0];
        first_len  = 24'(block_len[0]);
        return;
      end

      groups = (segments > count) ? count : segments;
      for (int g = 0; g < groups; g++) begin
        first.push_back((g * count) / groups);
        size.push_back(((g + 1) * count) / groups - (g * count) / groups);
      end
      for (int g = 0; g < groups; g++) begin
        int entries;
        entries = size[g] + ((g < groups - 1) ? 1 : tail_junk);
        seg.push_back(random_addr(5, 64'(entries) * 16 + 64));
        mem.add_segment(seg[g], 64'(entries) * 16);
      end

      for (int g = 0; g < groups; g++) begin
        int slot;
        slot = 0;
        for (int b = first[g]; b < first[g] + size[g]; b++) begin
          mem.put_desc(seg[g] + 64'(slot * 16),
                       descriptor(DT_DATA, block_addr[b], block_len[b], 28'(rng.next64())));
          slot++;
        end
        if (g < groups - 1) begin
          int next_entries;
          next_entries = size[g + 1] + ((g + 1 < groups - 1) ? 1 : tail_junk);
          mem.put_desc(seg[g] + 64'(slot * 16),
                       descriptor((g + 1 == groups - 1) ? DT_LAST : DT_SEG, seg[g + 1],
                                  32'(next_entries * 16), 28'(rng.next64())));
        end else begin
          for (int j = 0; j < tail_junk; j++)
            mem.put_desc(seg[g] + 64'((slot + j) * 16),
                         descriptor(4'(rng.range(4, 15)), rng.next64(), 32'(rng.next64()), 28'(rng.next64())));
        end
      end

      first_type = (groups == 1) ? 2'd3 : 2'd2;
      first_addr = seg[0];
      first_len  = 24'((size[0] + ((groups > 1) ? 1 : tail_junk)) * 16);
    endfunction
  endclass

  // Valid SGL of a given shape for an append of `blocks` logical blocks
  function automatic sgl_builder valid_sgl(int blocks, int shape);
    sgl_builder      sgl;
    longint unsigned bytes;
    sgl   = new();
    bytes = longint'(blocks) * BLOCK_BYTES;
    case (shape)
      0: begin
        sgl.fill(bytes, int'(bytes), int'(bytes), 32, 5, 40, 1'b0);
        sgl.place(0);
      end
      1: begin
        sgl.fill(bytes, BLOCK_BYTES, BLOCK_BYTES, BLOCK_BYTES, 12, 0, 1'b0);
        sgl.place(1);
      end
      2: begin
        sgl.fill(bytes, 32, 6144, 32, 5, 40, 1'b1);
        sgl.place(rng.range(1, MAX_SEGMENTS), rng.chance(40) ? rng.range(1, 3) : 0);
      end
      3: begin
        sgl.fill(bytes, 32, 32, 32, 5, 0, 1'b0);
        sgl.place(rng.range(1, 2));
      end
      4: begin
        sgl.fill(bytes, 512, 2048, 512, 9, 30, 1'b1);
        sgl.place(rng.range(1, 3), rng.chance(30) ? 1 : 0);
      end
      default: begin
        sgl.fill(bytes, int'(bytes), int'(bytes), BLOCK_BYTES, 12, 0, 1'b0);
        sgl.place(0);
      end
    endcase
    return sgl;
  endfunction

endpackage
