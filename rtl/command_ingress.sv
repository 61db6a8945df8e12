// =============================================================================
// command_ingress.sv  Command skid buffer with registered ready
// =============================================================================

module command_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         clear_busy,

  output logic         packet_valid,
  input  logic         packet_ready,
  output logic [127:0] packet_data
);

  logic         push;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic         head_clk;
  logic         skid_clk;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------
  assign push      = cmd_valid & cmd_ready;
  assign pop       = packet_valid & packet_ready;
  assign head_free = ~packet_valid | pop;

  // the head refills from the skid entry first, so packet order is kept
  assign head_load       = head_free & (skid_valid | push);
  assign skid_load       = push & ~(head_free & ~skid_valid);
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  // ---------------------------------------------------------------------------
  // Valid bits and ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
      skid_valid   <= 1'b0;
      cmd_ready    <= 1'b0;
    end else begin
      packet_valid <= ~head_free | skid_valid | push;
      skid_valid   <= skid_valid_next;
      cmd_ready    <= ~clear_busy & ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    packet_data <= skid_valid ? skid_data : cmd_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= cmd_data;
  end

endmodule
