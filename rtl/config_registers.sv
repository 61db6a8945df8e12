// =============================================================================
// config_registers.sv  Global registers and configuration responses
// =============================================================================

module config_registers
  import append_reorder_pkg::*;
#(
  parameter int WALKERS = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            config_valid,
  output logic            config_ready,
  input  logic [1:0]      config_kind,
  input  logic [15:0]     config_tag,
  input  logic [13:0]     config_address,
  // only the ZONE_CAP field of the write data is stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     config_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]     config_zone_data,
  output logic [WP_W-1:0] zone_capacity,

  output logic            response_valid,
  input  logic            response_ready,
  output logic [127:0]    response_data,

  input  logic            event_append,
  input  logic            event_complete,
  input  logic            event_error,
  input  logic [7:0]      tags_in_use,
  input  logic [7:0]      walkers_busy
);

  localparam logic [31:0] BLOCK_SIGNATURE = 32'h41524F52;
  localparam logic [7:0]  BLOCK_VERSION   = 8'd1;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [13:0] address;
    logic [63:0] value;
  } response_t;

  logic        take;
  logic        capacity_write;
  logic        respond;
  logic [63:0] global_data;
  logic [63:0] read_data;
  logic [31:0] append_count;
  logic [31:0] completion_count;
  logic [31:0] error_count;
  response_t   response_in;
  response_t   response_head;
  response_t   response_spare;
  logic        response_pop;
  logic        response_free;
  logic        response_load;
  logic        spare_load;
  logic        spare_valid;
  logic        spare_valid_next;
  logic        spare_clk;
  logic        capacity_clk;
  logic        append_clk;
  logic        completion_clk;
  logic        error_clk;
  logic        response_clk;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  assign config_ready   = ~spare_valid;
  assign take           = config_valid & config_ready;
  assign capacity_write = take & (config_kind == PKT_WRITE) & (config_address == REG_ZONE_CAP);
  assign respond        = take & ((config_kind == PKT_READ) | (config_kind == PKT_RESV));

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (config_address)
      REG_BLOCK_ID:         global_data = {BLOCK_SIGNATURE, 16'd0, BLOCK_VERSION, 8'(WALKERS)};
      REG_ZONE_CAP:         global_data = 64'(zone_capacity);
      REG_APPEND_COUNT:     global_data = 64'(append_count);
      REG_COMPLETION_COUNT: global_data = 64'(completion_count);
      REG_ERROR_COUNT:      global_data = 64'(error_count);
      REG_STATUS:           global_data = {48'd0, walkers_busy, tags_in_use};
      default:              global_data = '0;
    endcase
  end

  // rejected packets and reads outside both spaces return zero
  always_comb begin
    read_data = '0;
    if (config_kind == PKT_READ) begin
      if (config_address[13:12] == SPACE_ZONE) begin
        read_data = config_zone_data;
      end else begin
        read_data = global_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Zone capacity
  // ---------------------------------------------------------------------------
  clock_gate u_capacity_gate (
    .clk         (clk),
    .enable      (capacity_write | rst),
    .test_enable (test_enable),
    .gated_clk   (capacity_clk)
  );

  always_ff @(posedge capacity_clk) begin
    if (rst) begin
      zone_capacity <= CAP_RESET;
    end else begin
      zone_capacity <= config_write_data[WP_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  clock_gate u_append_gate (
    .clk         (clk),
    .enable      (event_append | rst),
    .test_enable (test_enable),
    .gated_clk   (append_clk)
  );

  always_ff @(posedge append_clk) begin
    if (rst) begin
      append_count <= '0;
    end else begin
      append_count <= append_count + 32'd1;
    end
  end

  clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (event_complete | rst),
    .test_enable (test_enable),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    if (rst) begin
      completion_count <= '0;
    end else begin
      completion_count <= completion_count + 32'd1;
    end
  end

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (event_error | rst),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response buffer
  // ---------------------------------------------------------------------------
  // a second entry lets a response wait a cycle at the completion arbiter
  // without holding up the packet behind it
  assign response_in.kind    = (config_kind == PKT_READ) ? CPL_READ : CPL_REJECTED;
  assign response_in.tag     = config_tag;
  assign response_in.address = config_address;
  assign response_in.value   = read_data;

  assign response_pop        = response_valid & response_ready;
  assign response_free       = ~response_valid | response_pop;
  assign response_load       = response_free & (spare_valid | respond);
  assign spare_load          = respond & ~(response_free & ~spare_valid);
  assign spare_valid_next    = spare_load | (spare_valid & ~response_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      spare_valid    <= 1'b0;
    end else begin
      response_valid <= ~response_free | spare_valid | respond;
      spare_valid    <= spare_valid_next;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_head <= spare_valid ? response_spare : response_in;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    response_spare <= response_in;
  end

  assign response_data = {response_head.kind, response_head.tag, response_head.address, 32'd0, response_head.value};

endmodule
