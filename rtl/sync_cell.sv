// =============================================================================
// sync_cell.sv  Two-flop synchronizer
// =============================================================================

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
