// =============================================================================
// append_reorder_pkg.sv  Shared sizes and field layouts
// =============================================================================

package append_reorder_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int TAGS       = 128;
  localparam int TAG_W      = 7;
  localparam int SLOTS      = 64;
  localparam int SLOT_W     = 6;
  localparam int ZONES      = 256;
  localparam int ZONE_W     = 8;
  localparam int LBA_W      = 40;
  localparam int WP_W       = 24;
  localparam int NLB_W      = 5;
  localparam int OFFSET_W   = 12;   // beats within one append (32 blocks x 128)
  localparam int SEQ_W      = 4;    // reads of one append in flight, two an entry
  localparam int SLOT_BEATS = 16;
  localparam logic [23:0] CAP_RESET = 24'h080000;
  localparam int MAX_SEGMENTS = 8;

  // ---------------------------------------------------------------------------
  // Command packet fields
  // ---------------------------------------------------------------------------
  localparam logic [1:0] PKT_APPEND = 2'd0;
  localparam logic [1:0] PKT_WRITE  = 2'd1;
  localparam logic [1:0] PKT_READ   = 2'd2;
  localparam logic [1:0] PKT_RESV   = 2'd3;

  function automatic logic [1:0] pkt_type(input logic [127:0] word);
    return word[127:126];
  endfunction

  function automatic logic [15:0] pkt_cid(input logic [127:0] word);
    return word[125:110];
  endfunction

  function automatic logic [7:0] pkt_zone(input logic [127:0] word);
    return word[109:102];
  endfunction

  function automatic logic [4:0] pkt_nlb_m1(input logic [127:0] word);
    return word[101:97];
  endfunction

  function automatic logic [1:0] pkt_sgl_type(input logic [127:0] word);
    return word[96:95];
  endfunction

  function automatic logic [63:0] pkt_sgl_addr(input logic [127:0] word);
    return word[94:31];
  endfunction

  function automatic logic [23:0] pkt_sgl_len(input logic [127:0] word);
    return word[30:7];
  endfunction

  function automatic logic [13:0] pkt_address(input logic [127:0] word);
    return word[109:96];
  endfunction

  function automatic logic [63:0] pkt_data(input logic [127:0] word);
    return word[63:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [13:0] REG_BLOCK_ID         = 14'h000;
  localparam logic [13:0] REG_ZONE_CAP         = 14'h001;
  localparam logic [13:0] REG_APPEND_COUNT     = 14'h002;
  localparam logic [13:0] REG_COMPLETION_COUNT = 14'h003;
  localparam logic [13:0] REG_ERROR_COUNT      = 14'h004;
  localparam logic [13:0] REG_STATUS           = 14'h005;

  localparam logic [1:0] SPACE_GLOBAL = 2'd0;
  localparam logic [1:0] SPACE_ZONE   = 2'd1;

  localparam logic [3:0] FIELD_ZSLBA      = 4'd0;
  localparam logic [3:0] FIELD_WP         = 4'd1;
  localparam logic [3:0] FIELD_ZONE_STATE = 4'd2;

  // ---------------------------------------------------------------------------
  // Completion kinds and status
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CPL_APPEND   = 2'd0;
  localparam logic [1:0] CPL_READ     = 2'd1;
  localparam logic [1:0] CPL_REJECTED = 2'd3;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_SGL      = 4'd1;
  localparam logic [3:0] STATUS_FAULT    = 4'd2;
  localparam logic [3:0] STATUS_CAPACITY = 4'd3;

  // walk end codes
  localparam logic [1:0] WALK_OK    = 2'd0;
  localparam logic [1:0] WALK_SGL   = 2'd1;
  localparam logic [1:0] WALK_FAULT = 2'd2;

  // ---------------------------------------------------------------------------
  // SGL descriptor types
  // ---------------------------------------------------------------------------
  localparam logic [3:0] DESC_DATA         = 4'h0;
  localparam logic [3:0] DESC_SEGMENT      = 4'h2;
  localparam logic [3:0] DESC_LAST_SEGMENT = 4'h3;

  // ---------------------------------------------------------------------------
  // Internal records
  // ---------------------------------------------------------------------------

  // append handed from the zone pipeline to the walkers
  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic              gen;
    logic [ZONE_W-1:0] zone;
    logic [NLB_W-1:0]  nlb_m1;
    logic [1:0]        sgl_type;
    logic [63:0]       sgl_addr;
    logic [23:0]       sgl_len;
  } append_job_t;

  // one host read (segment) of a reorder entry
  typedef struct packed {
    logic                gen;
    logic [ZONE_W-1:0]   zone;
    logic [OFFSET_W-1:0] offset;
    logic [3:0]          beats_m1;
    logic [SLOT_W-1:0]   slot;
    logic                last;
  } segment_entry_t;

  // reorder table entry, two consecutive reads of one append
  typedef struct packed {
    segment_entry_t second;
    segment_entry_t first;
  } reorder_entry_t;

  // staging bank and address of beat k of slot s
  function automatic logic [1:0] staging_bank(input logic [SLOT_W-1:0] slot, input logic [3:0] beat);
    return 2'(slot[1:0] + beat[1:0]);
  endfunction

  function automatic logic [7:0] staging_address(input logic [SLOT_W-1:0] slot, input logic [3:0] beat);
    return {slot, beat[3:2]};
  endfunction

endpackage
