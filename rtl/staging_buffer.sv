// =============================================================================
// staging_buffer.sv  Four-bank staging memory for data-in beats
// =============================================================================

module staging_buffer (
  input  logic              clk,

  input  logic              write_valid,
  input  logic [1:0]        write_bank,
  input  logic [7:0]        write_address,
  input  logic [255:0]      write_data,

  input  logic [1:0]        read_valid,
  input  logic [1:0][1:0]   read_bank,
  input  logic [1:0][7:0]   read_address,
  output logic [1:0][255:0] read_data
);

  logic [3:0][255:0] bank_data;
  logic [1:0][1:0]   read_bank_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_hit;
    logic       read0_hit;
    logic       read1_hit;
    logic       enable;
    logic [7:0] address;

    assign write_hit = write_valid & (write_bank == 2'(bank));
    assign read0_hit = read_valid[0] & (read_bank[0] == 2'(bank));
    assign read1_hit = read_valid[1] & (read_bank[1] == 2'(bank));
    assign enable    = write_hit | read0_hit | read1_hit;

    // the write never waits, so it wins the address
    always_comb begin
      if (write_hit) begin
        address = write_address;
      end else if (read0_hit) begin
        address = read_address[0];
      end else begin
        address = read_address[1];
      end
    end

    sram_256x128 u_low (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write_hit),
      .address      (address),
      .write_data   (write_data[127:0]),
      .read_data    (bank_data[bank][127:0])
    );

    sram_256x128 u_high (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write_hit),
      .address      (address),
      .write_data   (write_data[255:128]),
      .read_data    (bank_data[bank][255:128])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_data[0] = bank_data[read_bank_q[0]];
  assign read_data[1] = bank_data[read_bank_q[1]];

endmodule
