// =============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS     = 16;
  localparam int    MAX_CYCLES = 16384;
  localparam real   HALF       = 5.0;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic                clock       = 1'b0;
  logic [CHAINS-1:0]   scan_in     = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 cmd_ready;
  wire                 hreq_valid;
  wire  [95:0]         hreq_data;
  wire                 cpl_valid;
  wire  [127:0]        cpl_data;
  wire                 dout_valid;
  wire  [255:0]        dout_data;
  wire  [7:0]          dout_zone;
  wire  [39:0]         dout_lba;
  wire  [6:0]          dout_beat;
  wire                 dout_last;
  wire                 dout_poison;
  wire                 xlat_req_valid;
  wire  [4:0]          xlat_req_id;
  wire  [51:0]         xlat_req_addr;
  wire                 xlat_rsp_ready;

  // Both clocks take the shift clock; resets stay released and test_mode
  // holds the reset ports in charge
  append_reorder dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .trans_clk      (clock),
    .trans_rst_n    (1'b1),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'h0),
    .hreq_valid     (hreq_valid),
    .hreq_ready     (1'b1),
    .hreq_data      (hreq_data),
    .din_valid      (1'b0),
    .din_tag        (8'h00),
    .din_data       (256'h0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .dout_valid     (dout_valid),
    .dout_ready     (1'b1),
    .dout_data      (dout_data),
    .dout_zone      (dout_zone),
    .dout_lba       (dout_lba),
    .dout_beat      (dout_beat),
    .dout_last      (dout_last),
    .dout_poison    (dout_poison),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (1'b1),
    .xlat_req_id    (xlat_req_id),
    .xlat_req_addr  (xlat_req_addr),
    .xlat_rsp_valid (1'b0),
    .xlat_rsp_ready (xlat_rsp_ready),
    .xlat_rsp_id    (5'h00),
    .xlat_rsp_addr  (52'h0),
    .xlat_rsp_fault (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Chain table
  // ===========================================================================
  // Two words a chain: length in flops, then 1 when the chain inverts
  logic [19:0]       chain_words [0:2*CHAINS-1];
  int                length      [CHAINS];
  logic              invert      [CHAINS];
  int                compared    [CHAINS];
  int                mismatches  [CHAINS];
  int                first_bad   [CHAINS];
  logic [CHAINS-1:0] sent        [0:MAX_CYCLES-1];

  // ===========================================================================
  // Shift
  // ===========================================================================
  string             chain_file;
  string             trace_file;
  int                trace;
  int                cycles;
  int                failed;
  logic [31:0]       lfsr [CHAINS];
  logic              expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=N");
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles, bench holds %0d", cycles, MAX_CYCLES);
    $readmemh(chain_file, chain_words);
    trace = 0;
    if ($value$plusargs("trace=%s", trace_file)) trace = $fopen(trace_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = chain_words[2 * chain];
      invert[chain]     = chain_words[2 * chain + 1][0];
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      lfsr[chain]       = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      if (length[chain] < 1 || length[chain] >= cycles) $fatal(1, "chain %0d length %0d", chain, length[chain]);
    end

    // One pattern bit a chain per cycle, from a Galois LFSR of its own
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'hA300_0000 : lfsr[chain] >> 1;
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #(HALF) clock = 1'b1;
      #(HALF);

      // After edge cycle, scan_out shows the bit sent length cycles before
      if (trace != 0) $fdisplay(trace, "%h", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = sent[cycle + 1 - length[chain]][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      clock = 1'b0;
    end

    // =========================================================================
    // Verdict
    // =========================================================================
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("CHAIN %0d PASS %0d bits compared", chain, compared[chain]);
      end else begin
        failed = 1;
        $display("CHAIN %0d FAIL %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, mismatches[chain], compared[chain], first_bad[chain]);
      end
    end
    if (trace != 0) $fclose(trace);
    $display("SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
