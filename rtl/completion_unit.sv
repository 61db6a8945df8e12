// =============================================================================
// completion_unit.sv  Completion staging, build and output queue
// =============================================================================

module completion_unit
  import append_reorder_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              accept_valid,
  input  logic [TAG_W-1:0]  accept_tag,
  input  logic [15:0]       accept_cid,
  input  logic [ZONE_W-1:0] accept_zone,
  input  logic [LBA_W-1:0]  accept_lba,
  input  logic [NLB_W-1:0]  accept_nlb_m1,

  input  logic              walk_end_valid,
  input  logic [TAG_W-1:0]  walk_end_tag,
  input  logic [1:0]        walk_end_status,

  input  logic              done_valid,
  input  logic [TAG_W-1:0]  done_tag,
  output logic              done_room,

  input  logic              capacity_valid,
  output logic              capacity_ready,
  input  logic [15:0]       capacity_cid,
  input  logic [ZONE_W-1:0] capacity_zone,
  input  logic [NLB_W-1:0]  capacity_nlb_m1,

  input  logic              response_valid,
  output logic              response_ready,
  input  logic [127:0]      response_data,

  output logic              tag_free_valid,
  output logic [TAG_W-1:0]  tag_free_tag,
  output logic              event_complete,
  output logic              event_error,

  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [127:0]      cpl_data
);

  localparam int DONE_DEPTH = 4;

  localparam int SOURCE_APPEND   = 0;
  localparam int SOURCE_CAPACITY = 1;
  localparam int SOURCE_RESPONSE = 2;

  // done queue
  logic [TAG_W-1:0]  done_queue [DONE_DEPTH];
  logic [1:0]        done_write_pointer;
  logic [1:0]        done_read_pointer;
  logic [2:0]        done_count;
  logic [2:0]        done_count_next;
  logic              fetch_start;

  // staging macros
  logic              staging_enable;
  logic [TAG_W-1:0]  staging_tag;
  logic [1:0][63:0]  staging_write_data;
  // the second half holds only the block count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]  staging_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // walk status per tag
  logic [1:0]        walk_status [TAGS];
  logic [1:0]        done_status;

  // fetched and built append completion
  logic              fetch_valid;
  logic [TAG_W-1:0]  fetch_tag;
  logic              built_valid;
  logic [TAG_W-1:0]  built_tag;
  logic [15:0]       built_cid;
  logic [ZONE_W-1:0] built_zone;
  logic [LBA_W-1:0]  built_lba;
  logic [1:0]        built_status;
  logic [NLB_W-1:0]  built_nlb_m1;
  logic              built_clk;

  // capacity error
  logic              capacity_take;
  logic              capacity_held;
  logic [15:0]       capacity_held_cid;
  logic [ZONE_W-1:0] capacity_held_zone;
  logic [NLB_W-1:0]  capacity_held_nlb_m1;

  // arbiter
  logic [2:0]        request;
  logic [2:0]        grant;
  logic [1:0]        last_grant;
  logic              push;
  logic [127:0]      push_data;

  // output register and skid entry
  logic              output_room;
  logic              cpl_append;
  logic [TAG_W-1:0]  cpl_tag;
  logic              skid_valid;
  logic              skid_valid_next;
  logic [127:0]      skid_data;
  logic              skid_append;
  logic [TAG_W-1:0]  skid_tag;
  logic              pop;
  logic              output_free;
  logic              output_load;
  logic              skid_load;
  logic              output_clk;
  logic              skid_clk;

  // ---------------------------------------------------------------------------
  // Done queue
  // ---------------------------------------------------------------------------
  assign done_count_next = done_count + 3'(done_valid) - 3'(fetch_start);

  // room keeps a spare entry for a done pulse already on its way

  always_ff @(posedge clk) begin
    if (rst) begin
      done_write_pointer <= '0;
      done_read_pointer  <= '0;
      done_count         <= '0;
      done_room          <= 1'b0;
    end else begin
      done_write_pointer <= done_write_pointer + 2'(done_valid);
      done_read_pointer  <= done_read_pointer + 2'(fetch_start);
      done_count         <= done_count_next;
      done_room          <= (done_count_next <= 3'(DONE_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      done_queue[done_write_pointer] <= done_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion staging
  // ---------------------------------------------------------------------------
  // a fetch waits for a cycle without an acceptance, as the macros have one port
  assign fetch_start     = (done_count != 3'd0) & ~accept_valid & ~fetch_valid & ~built_valid;
  assign staging_enable  = accept_valid | fetch_start;
  assign staging_tag     = accept_valid ? accept_tag : done_queue[done_read_pointer];

  assign staging_write_data[0] = {accept_cid, accept_zone, accept_lba};
  assign staging_write_data[1] = 64'(accept_nlb_m1);

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_128x64 u_ram (
      .clk          (clk),
      .chip_enable  (staging_enable),
      .write_enable (accept_valid),
      .address      (staging_tag),
      .write_data   (staging_write_data[half]),
      .read_data    (staging_read_data[half])
    );
  end

  // ---------------------------------------------------------------------------
  // Walk status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (accept_valid) begin
      walk_status[accept_tag] <= WALK_OK;
    end
    if (walk_end_valid) begin
      walk_status[walk_end_tag] <= walk_end_status;
    end
  end

  // ---------------------------------------------------------------------------
  // Append completion build
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      built_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
      built_valid <= fetch_valid | (built_valid & ~grant[SOURCE_APPEND]);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_tag <= done_queue[done_read_pointer];
    end
  end

  clock_gate u_built_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (built_clk)
  );

  always_ff @(posedge built_clk) begin
    built_tag    <= fetch_tag;
    built_cid    <= staging_read_data[0][63:48];
    built_zone   <= staging_read_data[0][47:40];
    built_lba    <= staging_read_data[0][39:0];
    built_nlb_m1 <= staging_read_data[1][NLB_W-1:0];
    built_status <= walk_status[fetch_tag];
  end

  // ---------------------------------------------------------------------------
  // Capacity errors
  // ---------------------------------------------------------------------------
  // an error is held here so that it leaves the zone pipeline at once; it
  // waits out a done pulse, so that the two are never counted in one cycle
  assign capacity_ready = (~capacity_held | grant[SOURCE_CAPACITY]) & ~done_valid;
  assign capacity_take  = capacity_valid & capacity_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      capacity_held <= 1'b0;
    end else begin
      capacity_held <= capacity_take | (capacity_held & ~grant[SOURCE_CAPACITY]);
    end
  end

  always_ff @(posedge clk) begin
    if (capacity_take) begin
      capacity_held_cid    <= capacity_cid;
      capacity_held_zone   <= capacity_zone;
      capacity_held_nlb_m1 <= capacity_nlb_m1;
    end
  end

  // ---------------------------------------------------------------------------
  // Source arbiter
  // ---------------------------------------------------------------------------
  assign request[SOURCE_APPEND]   = built_valid;
  assign request[SOURCE_CAPACITY] = capacity_held;
  assign request[SOURCE_RESPONSE] = response_valid;

  // round robin, starting after the source granted last
  always_comb begin
    grant = '0;
    if (output_room) begin
      case (last_grant)
        2'(SOURCE_APPEND): begin
          if (request[SOURCE_CAPACITY]) begin
            grant[SOURCE_CAPACITY] = 1'b1;
          end else if (request[SOURCE_RESPONSE]) begin
            grant[SOURCE_RESPONSE] = 1'b1;
          end else begin
            grant[SOURCE_APPEND] = request[SOURCE_APPEND];
          end
        end
        2'(SOURCE_CAPACITY): begin
          if (request[SOURCE_RESPONSE]) begin
            grant[SOURCE_RESPONSE] = 1'b1;
          end else if (request[SOURCE_APPEND]) begin
            grant[SOURCE_APPEND] = 1'b1;
          end else begin
            grant[SOURCE_CAPACITY] = request[SOURCE_CAPACITY];
          end
        end
        default: begin
          if (request[SOURCE_APPEND]) begin
            grant[SOURCE_APPEND] = 1'b1;
          end else if (request[SOURCE_CAPACITY]) begin
            grant[SOURCE_CAPACITY] = 1'b1;
          end else begin
            grant[SOURCE_RESPONSE] = request[SOURCE_RESPONSE];
          end
        end
      endcase
    end
  end

  assign response_ready = grant[SOURCE_RESPONSE];
  assign push           = |grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'(SOURCE_RESPONSE);
    end else if (grant[SOURCE_APPEND]) begin
      last_grant <= 2'(SOURCE_APPEND);
    end else if (grant[SOURCE_CAPACITY]) begin
      last_grant <= 2'(SOURCE_CAPACITY);
    end else if (grant[SOURCE_RESPONSE]) begin
      last_grant <= 2'(SOURCE_RESPONSE);
    end
  end

  // completion words
  always_comb begin
    push_data = '0;
    if (grant[SOURCE_APPEND]) begin
      push_data = {CPL_APPEND, built_cid, built_zone, built_lba, {2'b00, built_status}, built_nlb_m1, 53'd0};
    end
    if (grant[SOURCE_CAPACITY]) begin
      push_data = {CPL_APPEND, capacity_held_cid, capacity_held_zone, 40'd0, STATUS_CAPACITY, capacity_held_nlb_m1, 53'd0};
    end
    if (grant[SOURCE_RESPONSE]) begin
      push_data = response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  // an append completion is counted with its done pulse, a capacity error as
  // it leaves the zone pipeline, so that a later register read sees both
  assign event_complete = done_valid | capacity_take;
  assign event_error    = (done_valid & (done_status != WALK_OK)) | capacity_take;

  // a walk end in the same cycle as the done pulse is not in the table yet
  assign done_status = (walk_end_valid & (walk_end_tag == done_tag)) ? walk_end_status : walk_status[done_tag];

  // ---------------------------------------------------------------------------
  // Output register and skid entry
  // ---------------------------------------------------------------------------
  assign pop             = cpl_valid & cpl_ready;
  assign output_free     = ~cpl_valid | pop;
  assign output_load     = output_free & (skid_valid | push);
  assign skid_load       = push & ~(output_free & ~skid_valid);
  assign skid_valid_next = skid_load | (skid_valid & ~output_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid      <= 1'b0;
      skid_valid     <= 1'b0;
      output_room    <= 1'b0;
      tag_free_valid <= 1'b0;
    end else begin
      cpl_valid      <= ~output_free | skid_valid | push;
      skid_valid     <= skid_valid_next;
      output_room    <= ~skid_valid_next;
      tag_free_valid <= pop & cpl_append;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tag_free_tag <= cpl_tag;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cpl_data   <= skid_valid ? skid_data : push_data;
    cpl_append <= skid_valid ? skid_append : grant[SOURCE_APPEND];
    cpl_tag    <= skid_valid ? skid_tag : built_tag;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data   <= push_data;
    skid_append <= grant[SOURCE_APPEND];
    skid_tag    <= built_tag;
  end

endmodule
