// =============================================================================
// data_router.sv  Data-in port register and staging writes
// =============================================================================

module data_router
  import append_reorder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  din_valid,
  input  logic [7:0]            din_tag,
  input  logic [255:0]          din_data,

  input  logic                  slot_alloc_valid,
  input  logic [SLOT_W-1:0]     slot_alloc_slot,

  output logic                  descriptor_valid,
  output logic [4:0]            descriptor_walker,
  output logic [255:0]          descriptor_data,

  output logic                  stage_write_valid,
  output logic [1:0]            stage_write_bank,
  output logic [7:0]            stage_write_address,
  output logic [255:0]          stage_write_data,
  output logic                  port_data_valid,
  output logic [SLOT_W-1:0]     port_data_slot,
  output logic [SLOTS-1:0][4:0] arrived_count
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic         port_valid;
  logic [7:0]   port_tag;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= din_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag  <= din_tag;
    port_data <= din_data;
  end

  // ---------------------------------------------------------------------------
  // Descriptor beats
  // ---------------------------------------------------------------------------
  assign descriptor_valid  = port_valid & (port_tag[7:5] == 3'b100);
  assign descriptor_walker = port_tag[4:0];
  assign descriptor_data   = port_data;

  // ---------------------------------------------------------------------------
  // Beat index within the slot
  // ---------------------------------------------------------------------------
  logic              port_is_data;
  logic [SLOT_W-1:0] port_slot;
  logic [3:0]        port_beat;
  logic [SLOT_W-1:0] write_slot;
  logic [3:0]        write_beat;

  assign port_is_data = port_valid & (port_tag[7:6] == 2'b00);
  assign port_slot    = port_tag[SLOT_W-1:0];
  assign write_slot   = stage_write_address[7:2];

  // a data beat in the port register is written to staging in the next cycle
  assign port_data_valid = port_is_data;
  assign port_data_slot  = port_slot;

  // the counter of a slot written in this cycle is one beat behind
  always_comb begin
    if (stage_write_valid && write_slot == port_slot) begin
      port_beat = write_beat + 4'd1;
    end else begin
      port_beat = arrived_count[port_slot][3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_valid <= 1'b0;
    end else begin
      stage_write_valid <= port_is_data;
    end
  end

  always_ff @(posedge clk) begin
    write_beat          <= port_beat;
    stage_write_bank    <= staging_bank(port_slot, port_beat);
    stage_write_address <= staging_address(port_slot, port_beat);
    stage_write_data    <= port_data;
  end

  // ---------------------------------------------------------------------------
  // Arrival counters
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst || (slot_alloc_valid && slot_alloc_slot == SLOT_W'(slot))) begin
        arrived_count[slot] <= '0;
      end else if (stage_write_valid && write_slot == SLOT_W'(slot)) begin
        arrived_count[slot] <= {1'b0, write_beat} + 5'd1;
      end
    end
  end

endmodule
