// =============================================================================
// append_reorder.sv  Zoned-append completion reorderer top level
// =============================================================================

module append_reorder
  import append_reorder_pkg::*;
#(
  parameter int WALKERS = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         trans_clk,
  input  logic         trans_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         hreq_valid,
  input  logic         hreq_ready,
  output logic [95:0]  hreq_data,

  input  logic         din_valid,
  input  logic [7:0]   din_tag,
  input  logic [255:0] din_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,

  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [255:0] dout_data,
  output logic [7:0]   dout_zone,
  output logic [39:0]  dout_lba,
  output logic [6:0]   dout_beat,
  output logic         dout_last,
  output logic         dout_poison,

  output logic         xlat_req_valid,
  input  logic         xlat_req_ready,
  output logic [4:0]   xlat_req_id,
  output logic [51:0]  xlat_req_addr,
  input  logic         xlat_rsp_valid,
  output logic         xlat_rsp_ready,
  input  logic [4:0]   xlat_rsp_id,
  input  logic [51:0]  xlat_rsp_addr,
  input  logic         xlat_rsp_fault,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WALKER_W = 5;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic trans_rst_sync_n;
  logic core_rst;
  logic trans_rst;

  sync_cell u_core_rst_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_sync_n)
  );

  sync_cell u_trans_rst_sync (
    .clk      (trans_clk),
    .data_in  (trans_rst_n),
    .data_out (trans_rst_sync_n)
  );

  // scan capture drives the resets straight from the ports
  assign core_rst  = test_mode ? ~core_rst_n  : ~core_rst_sync_n;
  assign trans_rst = test_mode ? ~trans_rst_n : ~trans_rst_sync_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal buses
  // ---------------------------------------------------------------------------

  // ingress to zone pipeline
  logic                packet_valid;
  logic                packet_ready;
  logic [127:0]        packet_data;
  logic                zone_clear_busy;

  // zone pipeline to walkers
  logic                job_valid;
  logic                job_ready;
  append_job_t         job;

  // acceptance record
  logic                accept_valid;
  logic [TAG_W-1:0]    accept_tag;
  logic                accept_gen;
  logic [15:0]         accept_cid;
  logic [ZONE_W-1:0]   accept_zone;
  logic [LBA_W-1:0]    accept_lba;
  logic [NLB_W-1:0]    accept_nlb_m1;
  logic                accept_pred_valid;
  logic [TAG_W-1:0]    accept_pred_tag;

  // headship and completion updates
  logic                head_set_valid;
  logic [TAG_W-1:0]    head_set_tag;
  logic [TAGS-1:0]     head_vector;
  logic                update_valid;
  logic [TAG_W-1:0]    update_tag;
  logic [ZONE_W-1:0]   update_zone;
  logic [NLB_W-1:0]    update_nlb_m1;
  logic                tag_free_valid;
  logic [TAG_W-1:0]    tag_free_tag;

  // capacity errors
  logic                capacity_valid;
  logic                capacity_ready;
  logic [15:0]         capacity_cid;
  logic [ZONE_W-1:0]   capacity_zone;
  logic [NLB_W-1:0]    capacity_nlb_m1;

  // register access
  logic                config_valid;
  logic                config_ready;
  logic [1:0]          config_kind;
  logic [15:0]         config_tag;
  logic [13:0]         config_address;
  logic [63:0]         config_write_data;
  logic [63:0]         config_zone_data;
  logic [WP_W-1:0]     zone_capacity;
  logic                config_response_valid;
  logic                config_response_ready;
  logic [127:0]        config_response_data;
  logic                event_append;
  logic                event_complete;
  logic                event_error;
  logic [7:0]          tags_in_use;
  logic [7:0]          walkers_busy;

  // walkers to read issue
  logic [WALKERS-1:0]       read_request_valid;
  logic [WALKERS-1:0]       read_request_descriptor;
  logic [WALKERS-1:0][63:0] read_request_address;
  logic [WALKERS-1:0][3:0]  read_request_beats_m1;
  logic [WALKERS-1:0]       read_request_head;
  logic [WALKERS-1:0]       read_request_next;
  logic                     walker_start_valid;
  logic [WALKER_W-1:0]      walker_start_index;
  logic                     grant_valid;
  logic [WALKER_W-1:0]      grant_walker;
  logic [SLOT_W-1:0]        grant_slot;
  logic                     slot_alloc_valid;
  logic [SLOT_W-1:0]        slot_alloc_slot;
  logic                     slot_free_valid;
  logic [SLOT_W-1:0]        slot_free_slot;

  // walkers to translation bridge
  logic                xlat_push_valid;
  logic                xlat_push_ready;
  logic [4:0]          xlat_push_id;
  logic [51:0]         xlat_push_page;
  logic                xlat_pop_valid;
  logic [4:0]          xlat_pop_id;
  logic [51:0]         xlat_pop_page;
  logic                xlat_pop_fault;
  logic                xlat_lost;

  // descriptor beats
  logic                descriptor_valid;
  logic [4:0]          descriptor_walker;
  logic [255:0]        descriptor_data;

  // segment entries
  logic                insert_valid;
  logic                insert_ready;
  logic [TAG_W-1:0]    insert_tag;
  logic [SEQ_W-1:0]    insert_seq;
  reorder_entry_t      insert_entry;
  logic                bank_write_valid;
  logic [TAG_W-1:0]    bank_write_tag;
  logic [SEQ_W-1:0]    bank_write_seq;
  segment_entry_t      bank_write_segment;
  logic [3:0]               lookup_valid;
  logic [3:0]               lookup_ready;
  logic [3:0][7:0]          lookup_address;
  logic [3:0]               lookup_second;
  logic [3:0]               lookup_data_valid;
  segment_entry_t [3:0]     lookup_data;

  // walk ends and released segments
  logic                walk_end_valid;
  logic [TAG_W-1:0]    walk_end_tag;
  logic [1:0]          walk_end_status;
  logic [OFFSET_W-1:0] walk_end_offset;
  logic                segment_done_valid;
  logic [TAG_W-1:0]    segment_done_tag;

  // staging
  logic                stage_write_valid;
  logic [1:0]          stage_write_bank;
  logic [7:0]          stage_write_address;
  logic [255:0]        stage_write_data;
  logic [SLOTS-1:0][4:0] arrived_count;
  logic                port_data_valid;
  logic [SLOT_W-1:0]   port_data_slot;
  logic [1:0]          stage_read_valid;
  logic [1:0][1:0]     stage_read_bank;
  logic [1:0][7:0]     stage_read_address;
  logic [1:0][255:0]   stage_read_data;

  // finished appends
  logic                done_valid;
  logic [TAG_W-1:0]    done_tag;
  logic                done_room;

  // ---------------------------------------------------------------------------
  // Command ingress
  // ---------------------------------------------------------------------------
  command_ingress u_ingress (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .clear_busy   (zone_clear_busy),
    .packet_valid (packet_valid),
    .packet_ready (packet_ready),
    .packet_data  (packet_data)
  );

  // ---------------------------------------------------------------------------
  // Zone pipeline
  // ---------------------------------------------------------------------------
  zone_allocator u_zone (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .packet_valid      (packet_valid),
    .packet_ready      (packet_ready),
    .packet_data       (packet_data),
    .clear_busy        (zone_clear_busy),
    .zone_capacity     (zone_capacity),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .accept_valid      (accept_valid),
    .accept_tag        (accept_tag),
    .accept_gen        (accept_gen),
    .accept_cid        (accept_cid),
    .accept_zone       (accept_zone),
    .accept_lba        (accept_lba),
    .accept_nlb_m1     (accept_nlb_m1),
    .accept_pred_valid (accept_pred_valid),
    .accept_pred_tag   (accept_pred_tag),
    .head_set_valid    (head_set_valid),
    .head_set_tag      (head_set_tag),
    .update_valid      (update_valid),
    .update_tag        (update_tag),
    .update_zone       (update_zone),
    .update_nlb_m1     (update_nlb_m1),
    .tag_free_valid    (tag_free_valid),
    .tag_free_tag      (tag_free_tag),
    .capacity_valid    (capacity_valid),
    .capacity_ready    (capacity_ready),
    .capacity_cid      (capacity_cid),
    .capacity_zone     (capacity_zone),
    .capacity_nlb_m1   (capacity_nlb_m1),
    .config_valid      (config_valid),
    .config_ready      (config_ready),
    .config_kind       (config_kind),
    .config_tag        (config_tag),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_zone_data  (config_zone_data),
    .event_append      (event_append),
    .tags_in_use       (tags_in_use)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  config_registers #(
    .WALKERS (WALKERS)
  ) u_registers (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .config_valid      (config_valid),
    .config_ready      (config_ready),
    .config_kind       (config_kind),
    .config_tag        (config_tag),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_zone_data  (config_zone_data),
    .zone_capacity     (zone_capacity),
    .response_valid    (config_response_valid),
    .response_ready    (config_response_ready),
    .response_data     (config_response_data),
    .event_append      (event_append),
    .event_complete    (event_complete),
    .event_error       (event_error),
    .tags_in_use       (tags_in_use),
    .walkers_busy      (walkers_busy)
  );

  // ---------------------------------------------------------------------------
  // Walkers
  // ---------------------------------------------------------------------------
  walker_array #(
    .WALKERS (WALKERS)
  ) u_walkers (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .test_enable             (scan_en),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job                     (job),
    .head_vector             (head_vector),
    .walkers_busy            (walkers_busy),
    .read_request_valid      (read_request_valid),
    .read_request_descriptor (read_request_descriptor),
    .read_request_address    (read_request_address),
    .read_request_beats_m1   (read_request_beats_m1),
    .read_request_head       (read_request_head),
    .read_request_next       (read_request_next),
    .walker_start_valid      (walker_start_valid),
    .walker_start_index      (walker_start_index),
    .grant_valid             (grant_valid),
    .grant_walker            (grant_walker),
    .grant_slot              (grant_slot),
    .xlat_push_valid         (xlat_push_valid),
    .xlat_push_ready         (xlat_push_ready),
    .xlat_push_id            (xlat_push_id),
    .xlat_push_page          (xlat_push_page),
    .xlat_pop_valid          (xlat_pop_valid),
    .xlat_pop_id             (xlat_pop_id),
    .xlat_pop_page           (xlat_pop_page),
    .xlat_pop_fault          (xlat_pop_fault),
    .xlat_lost               (xlat_lost),
    .descriptor_valid        (descriptor_valid),
    .descriptor_walker       (descriptor_walker),
    .descriptor_data         (descriptor_data),
    .insert_valid            (insert_valid),
    .insert_ready            (insert_ready),
    .insert_tag              (insert_tag),
    .insert_seq              (insert_seq),
    .insert_entry            (insert_entry),
    .walk_end_valid          (walk_end_valid),
    .walk_end_tag            (walk_end_tag),
    .walk_end_status         (walk_end_status),
    .walk_end_offset         (walk_end_offset),
    .segment_done_valid      (segment_done_valid),
    .segment_done_tag        (segment_done_tag)
  );

  // ---------------------------------------------------------------------------
  // Host read issue
  // ---------------------------------------------------------------------------
  read_issue #(
    .WALKERS (WALKERS)
  ) u_read (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .test_enable             (scan_en),
    .read_request_valid      (read_request_valid),
    .read_request_descriptor (read_request_descriptor),
    .read_request_address    (read_request_address),
    .read_request_beats_m1   (read_request_beats_m1),
    .read_request_head       (read_request_head),
    .read_request_next       (read_request_next),
    .walker_start_valid      (walker_start_valid),
    .walker_start_index      (walker_start_index),
    .grant_valid             (grant_valid),
    .grant_walker            (grant_walker),
    .grant_slot              (grant_slot),
    .slot_alloc_valid        (slot_alloc_valid),
    .slot_alloc_slot         (slot_alloc_slot),
    .slot_free_valid         (slot_free_valid),
    .slot_free_slot          (slot_free_slot),
    .hreq_valid              (hreq_valid),
    .hreq_ready              (hreq_ready),
    .hreq_data               (hreq_data)
  );

  // ---------------------------------------------------------------------------
  // Translation bridge
  // ---------------------------------------------------------------------------
  translation_bridge u_xlat (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .trans_clk      (trans_clk),
    .trans_rst      (trans_rst),
    .test_enable    (scan_en),
    .push_valid     (xlat_push_valid),
    .push_ready     (xlat_push_ready),
    .push_id        (xlat_push_id),
    .push_page      (xlat_push_page),
    .pop_valid      (xlat_pop_valid),
    .pop_id         (xlat_pop_id),
    .pop_page       (xlat_pop_page),
    .pop_fault      (xlat_pop_fault),
    .lost           (xlat_lost),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req_id    (xlat_req_id),
    .xlat_req_addr  (xlat_req_addr),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp_ready (xlat_rsp_ready),
    .xlat_rsp_id    (xlat_rsp_id),
    .xlat_rsp_addr  (xlat_rsp_addr),
    .xlat_rsp_fault (xlat_rsp_fault)
  );

  // ---------------------------------------------------------------------------
  // Data in
  // ---------------------------------------------------------------------------
  data_router u_router (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .din_valid           (din_valid),
    .din_tag             (din_tag),
    .din_data            (din_data),
    .slot_alloc_valid    (slot_alloc_valid),
    .slot_alloc_slot     (slot_alloc_slot),
    .descriptor_valid    (descriptor_valid),
    .descriptor_walker   (descriptor_walker),
    .descriptor_data     (descriptor_data),
    .stage_write_valid   (stage_write_valid),
    .stage_write_bank    (stage_write_bank),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .port_data_valid     (port_data_valid),
    .port_data_slot      (port_data_slot),
    .arrived_count       (arrived_count)
  );

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------
  staging_buffer u_staging (
    .clk           (core_clk),
    .write_valid   (stage_write_valid),
    .write_bank    (stage_write_bank),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_valid    (stage_read_valid),
    .read_bank     (stage_read_bank),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data)
  );

  // ---------------------------------------------------------------------------
  // Reorder table
  // ---------------------------------------------------------------------------
  reorder_table u_reorder (
    .clk               (core_clk),
    .rst               (core_rst),
    .insert_valid      (insert_valid),
    .insert_ready      (insert_ready),
    .insert_tag        (insert_tag),
    .insert_seq        (insert_seq),
    .insert_entry      (insert_entry),
    .bank_write_valid  (bank_write_valid),
    .bank_write_tag    (bank_write_tag),
    .bank_write_seq    (bank_write_seq),
    .bank_write_segment (bank_write_segment),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_address    (lookup_address),
    .lookup_second     (lookup_second),
    .lookup_data_valid (lookup_data_valid),
    .lookup_data       (lookup_data)
  );

  // ---------------------------------------------------------------------------
  // Release engine
  // ---------------------------------------------------------------------------
  release_engine u_release (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .accept_valid       (accept_valid),
    .accept_tag         (accept_tag),
    .accept_gen         (accept_gen),
    .accept_zone        (accept_zone),
    .accept_lba         (accept_lba),
    .accept_nlb_m1      (accept_nlb_m1),
    .accept_pred_valid  (accept_pred_valid),
    .accept_pred_tag    (accept_pred_tag),
    .head_set_valid     (head_set_valid),
    .head_set_tag       (head_set_tag),
    .head_vector        (head_vector),
    .bank_write_valid   (bank_write_valid),
    .bank_write_tag     (bank_write_tag),
    .bank_write_seq     (bank_write_seq),
    .bank_write_segment (bank_write_segment),
    .walk_end_valid     (walk_end_valid),
    .walk_end_tag       (walk_end_tag),
    .walk_end_status    (walk_end_status),
    .walk_end_offset    (walk_end_offset),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_address     (lookup_address),
    .lookup_second      (lookup_second),
    .lookup_data_valid  (lookup_data_valid),
    .lookup_data        (lookup_data),
    .arrived_count      (arrived_count),
    .port_data_valid    (port_data_valid),
    .port_data_slot     (port_data_slot),
    .stage_write_valid  (stage_write_valid),
    .stage_write_bank   (stage_write_bank),
    .stage_write_address (stage_write_address),
    .stage_read_valid   (stage_read_valid),
    .stage_read_bank    (stage_read_bank),
    .stage_read_address (stage_read_address),
    .stage_read_data    (stage_read_data),
    .slot_free_valid    (slot_free_valid),
    .slot_free_slot     (slot_free_slot),
    .segment_done_valid (segment_done_valid),
    .segment_done_tag   (segment_done_tag),
    .update_valid       (update_valid),
    .update_tag         (update_tag),
    .update_zone        (update_zone),
    .update_nlb_m1      (update_nlb_m1),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .done_room          (done_room),
    .dout_valid         (dout_valid),
    .dout_ready         (dout_ready),
    .dout_data          (dout_data),
    .dout_zone          (dout_zone),
    .dout_lba           (dout_lba),
    .dout_beat          (dout_beat),
    .dout_last          (dout_last),
    .dout_poison        (dout_poison)
  );

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  completion_unit u_completion (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .accept_valid     (accept_valid),
    .accept_tag       (accept_tag),
    .accept_cid       (accept_cid),
    .accept_zone      (accept_zone),
    .accept_lba       (accept_lba),
    .accept_nlb_m1    (accept_nlb_m1),
    .walk_end_valid   (walk_end_valid),
    .walk_end_tag     (walk_end_tag),
    .walk_end_status  (walk_end_status),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_room        (done_room),
    .capacity_valid   (capacity_valid),
    .capacity_ready   (capacity_ready),
    .capacity_cid     (capacity_cid),
    .capacity_zone    (capacity_zone),
    .capacity_nlb_m1  (capacity_nlb_m1),
    .response_valid   (config_response_valid),
    .response_ready   (config_response_ready),
    .response_data    (config_response_data),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .event_complete   (event_complete),
    .event_error      (event_error),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data)
  );

endmodule
