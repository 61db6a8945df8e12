// =============================================================================
// reorder_table.sv  Segment entries of the appends in flight
// =============================================================================

module reorder_table
  import append_reorder_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 insert_valid,
  output logic                 insert_ready,
  input  logic [TAG_W-1:0]     insert_tag,
  input  logic [SEQ_W-1:0]     insert_seq,
  input  reorder_entry_t       insert_entry,

  output logic                 bank_write_valid,
  output logic [TAG_W-1:0]     bank_write_tag,
  output logic [SEQ_W-1:0]     bank_write_seq,
  output segment_entry_t       bank_write_segment,

  input  logic [3:0]           lookup_valid,
  output logic [3:0]           lookup_ready,
  input  logic [3:0][7:0]      lookup_address,
  input  logic [3:0]           lookup_second,
  output logic [3:0]           lookup_data_valid,
  output segment_entry_t [3:0] lookup_data
);

  // ---------------------------------------------------------------------------
  // Insert register
  // ---------------------------------------------------------------------------
  logic               insert_q_valid;
  logic [TAG_W-1:0]   insert_q_tag;
  logic [SEQ_W-1:0]   insert_q_seq;
  reorder_entry_t     insert_q_entry;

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
    insert_q_entry  <= insert_entry;
  end

  // The register's read is written to its bank in this cycle, which refuses
  // the bank's lookup, so a lookup from the next cycle on finds the entry.
  assign bank_write_valid   = insert_q_valid;
  assign bank_write_tag     = insert_q_tag;
  assign bank_write_seq     = insert_q_seq;
  assign bank_write_segment = insert_q_entry.second;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // The odd read of an entry writes the even read again unchanged, so a
  // lookup of the even read that meets the odd insert still finds it.
  reorder_entry_t [3:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic           insert_hit;
    logic           lookup_taken;
    logic [7:0]     address;
    logic           read_pending;
    logic           second_pending;
    segment_entry_t data_q;

    assign insert_hit         = insert_q_valid & (insert_q_tag[1:0] == 2'(bank));
    assign lookup_ready[bank] = ~insert_hit;
    assign lookup_taken       = lookup_valid[bank] & ~insert_hit;
    assign address            = insert_hit ? {insert_q_tag[TAG_W-1:2], insert_q_seq[SEQ_W-1:1]} : lookup_address[bank];

    sram_256x64 u_ram (
      .clk          (clk),
      .chip_enable  (insert_hit | lookup_taken),
      .write_enable (insert_hit),
      .address      (address),
      .write_data   (insert_q_entry),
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
      if (lookup_taken) begin
        second_pending <= lookup_second[bank];
      end
    end

    // half select between the macro and its output register
    always_ff @(posedge clk) begin
      data_q <= second_pending ? bank_data[bank].second : bank_data[bank].first;
    end

    assign lookup_data[bank] = data_q;
  end

endmodule
