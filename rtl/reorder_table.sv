// =============================================================================
// reorder_table.sv  Segment entries of the appends in flight
// =============================================================================

module reorder_table
  import append_reorder_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              insert_valid,
  output logic              insert_ready,
  input  logic [TAG_W-1:0]  insert_tag,
  input  logic [SEQ_W-1:0]  insert_seq,
  input  segment_entry_t    insert_entry,

  output logic              written_valid,
  output logic [TAG_W-1:0]  written_tag,

  input  logic [3:0]        lookup_valid,
  output logic [3:0]        lookup_ready,
  input  logic [3:0][7:0]   lookup_address,
  output logic [3:0]        lookup_data_valid,
  output logic [3:0][63:0]  lookup_data
);

  // fields below the spare bits of segment_entry_t
  localparam int FIELD_W = 32;

  // ---------------------------------------------------------------------------
  // Insert register
  // ---------------------------------------------------------------------------
  logic               insert_q_valid;
  logic [TAG_W-1:0]   insert_q_tag;
  logic [SEQ_W-1:0]   insert_q_seq;
  logic [FIELD_W-1:0] insert_q_fields;

  assign insert_ready = ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_q_valid <= 1'b0;
    end else begin
      insert_q_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_q_tag    <= insert_tag;
    insert_q_seq    <= insert_seq;
    insert_q_fields <= insert_entry[FIELD_W-1:0];
  end

  // the entry is in the macro one cycle after the insert register
  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= insert_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_tag <= insert_q_tag;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic               insert_hit;
    logic               lookup_taken;
    logic [7:0]         address;
    logic               read_pending;
    logic [FIELD_W-1:0] data_q;

    assign insert_hit         = insert_q_valid & (insert_q_tag[1:0] == 2'(bank));
    assign lookup_ready[bank] = ~insert_hit;
    assign lookup_taken       = lookup_valid[bank] & ~insert_hit;
    assign address            = insert_hit ? {insert_q_tag[TAG_W-1:2], insert_q_seq} : lookup_address[bank];

    sram_256x64 u_ram (
      .clk          (clk),
      .chip_enable  (insert_hit | lookup_taken),
      .write_enable (insert_hit),
      .address      (address),
      .write_data   ({32'd0, insert_q_fields}),
      .read_data    (bank_data[bank])
    );

    // macro output
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending            <= 1'b0;
        lookup_data_valid[bank] <= 1'b0;
      end else begin
        read_pending            <= lookup_taken;
        lookup_data_valid[bank] <= read_pending;
      end
    end

    always_ff @(posedge clk) begin
      data_q <= bank_data[bank][FIELD_W-1:0];
    end

    assign lookup_data[bank] = {32'd0, data_q};
  end

  // ---------------------------------------------------------------------------
  // Spare entry bits
  // ---------------------------------------------------------------------------
  logic unused_entry_bits;

  assign unused_entry_bits = ^{insert_entry.unused,
                               bank_data[0][63:FIELD_W], bank_data[1][63:FIELD_W],
                               bank_data[2][63:FIELD_W], bank_data[3][63:FIELD_W]};

endmodule
