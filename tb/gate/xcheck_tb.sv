// =============================================================================
// xcheck_tb.sv  Four-state reset of append_reorder from unknown state
// =============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 1.176;
  localparam real TRANS_PERIOD = 2.0;
  localparam real RESET_AT     = 10.0;
  localparam int  RESET_CORE   = 28;
  localparam int  RESET_TRANS  = 16;
  localparam int  SYNC_EDGE    = 3;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  READY_WITHIN = 8;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  REPORT_LIMIT = 3;

  // trans_clk starts 0.3 ns late, so that no edge of the two clocks ever
  // coincides (1176 k - 2000 m = 300 has no integer solution)
  localparam real TRANS_OFFSET = 0.3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clk    = 1'b0;
  logic trans_clk   = 1'b0;
  logic core_rst_n  = 1'b1;
  logic trans_rst_n = 1'b1;
  real  reset_hold;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(TRANS_OFFSET);
    forever #(TRANS_PERIOD / 2.0) trans_clk = ~trans_clk;
  end

  // Both resets fall and rise together, held for the longer of 28 core_clk
  // and 16 trans_clk cycles
  initial begin
    reset_hold = RESET_CORE * CORE_PERIOD;
    if (RESET_TRANS * TRANS_PERIOD > reset_hold) reset_hold = RESET_TRANS * TRANS_PERIOD;
    #(RESET_AT);
    core_rst_n  = 1'b0;
    trans_rst_n = 1'b0;
    #(reset_hold);
    core_rst_n  = 1'b1;
    trans_rst_n = 1'b1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  wire          cmd_ready;
  wire          hreq_valid;
  wire  [95:0]  hreq_data;
  wire          cpl_valid;
  wire  [127:0] cpl_data;
  wire          dout_valid;
  wire  [255:0] dout_data;
  wire  [7:0]   dout_zone;
  wire  [39:0]  dout_lba;
  wire  [6:0]   dout_beat;
  wire          dout_last;
  wire          dout_poison;
  wire          xlat_req_valid;
  wire  [4:0]   xlat_req_id;
  wire  [51:0]  xlat_req_addr;
  wire          xlat_rsp_ready;
  wire  [15:0]  scan_out;

  append_reorder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trans_clk      (trans_clk),
    .trans_rst_n    (trans_rst_n),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Edge counts
  // ===========================================================================
  // Rising edges of each clock since its reset input last changed; the
  // reset takes effect and ends at edge SYNC_EDGE
  int   core_edges   = 0;
  int   trans_edges  = 0;
  logic core_seen    = 1'b0;
  logic trans_seen   = 1'b0;
  logic core_freed   = 1'b0;
  logic trans_freed  = 1'b0;

  always @(negedge core_rst_n) begin core_seen = 1'b1; core_edges = 0; end
  always @(posedge core_rst_n) begin core_freed = 1'b1; core_edges = 0; end
  always @(negedge trans_rst_n) begin trans_seen = 1'b1; trans_edges = 0; end
  always @(posedge trans_rst_n) begin trans_freed = 1'b1; trans_edges = 0; end
  always @(posedge core_clk) core_edges++;
  always @(posedge trans_clk) trans_edges++;

  // ===========================================================================
  // Checks
  // ===========================================================================
  localparam int CMD_READY      = 0;
  localparam int HREQ_VALID     = 1;
  localparam int CPL_VALID      = 2;
  localparam int DOUT_VALID     = 3;
  localparam int XLAT_REQ_VALID = 4;
  localparam int XLAT_RSP_READY = 5;
  localparam int PAYLOAD        = 6;

  int   errors         = 0;
  int   checked        = 0;
  int   reported [7]   = '{0, 0, 0, 0, 0, 0, 0};
  int   ready_rise     = -1;
  int   rsp_ready_rise = -1;

  function automatic string signal_name(input int signal);
    case (signal)
      CMD_READY:      return "cmd_ready";
      HREQ_VALID:     return "hreq_valid";
      CPL_VALID:      return "cpl_valid";
      DOUT_VALID:     return "dout_valid";
      XLAT_REQ_VALID: return "xlat_req_valid";
      XLAT_RSP_READY: return "xlat_rsp_ready";
      default:        return "payload";
    endcase
  endfunction

  function automatic logic known(input logic [255:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Only the first errors of each signal are printed
  task automatic error(input int signal, input string message);
    errors++;
    reported[signal]++;
    if (reported[signal] <= REPORT_LIMIT) $display("XCHECK ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic expect_value(input int signal, input logic value, input logic wanted, input string when);
    checked++;
    if (value !== 1'b0 && value !== 1'b1) error(signal, $sformatf("%s is %b %s", signal_name(signal), value, when));
    else if (value !== wanted) error(signal, $sformatf("%s is %b, expected %b %s", signal_name(signal), value, wanted, when));
  endtask

  task automatic expect_known(input int signal, input logic value, input string when);
    checked++;
    if (value !== 1'b0 && value !== 1'b1) error(signal, $sformatf("%s is %b %s", signal_name(signal), value, when));
  endtask

  // Outputs are sampled at the falling edge, half a cycle after the flops
  always @(negedge core_clk) begin
    string when;
    if (core_seen && !core_freed && core_edges >= SYNC_EDGE) begin
      when = $sformatf("at core_clk edge %0d of reset", core_edges);
      expect_value(CMD_READY, cmd_ready, 1'b0, when);
      expect_value(HREQ_VALID, hreq_valid, 1'b0, when);
      expect_value(CPL_VALID, cpl_valid, 1'b0, when);
      expect_value(DOUT_VALID, dout_valid, 1'b0, when);
    end
    if (core_freed) begin
      when = $sformatf("at core_clk edge %0d after reset", core_edges);
      if (core_edges < SYNC_EDGE + CLEAR_CYCLES) begin
        expect_value(CMD_READY, cmd_ready, 1'b0, when);
      end else if (core_edges >= SYNC_EDGE + CLEAR_CYCLES + READY_WITHIN) begin
        expect_value(CMD_READY, cmd_ready, 1'b1, when);
      end else begin
        expect_known(CMD_READY, cmd_ready, when);
      end
      if (cmd_ready === 1'b1 && ready_rise < 0) ready_rise = core_edges;
      expect_value(HREQ_VALID, hreq_valid, 1'b0, when);
      expect_value(CPL_VALID, cpl_valid, 1'b0, when);
      expect_value(DOUT_VALID, dout_valid, 1'b0, when);
      if (hreq_valid === 1'b1 && !known(hreq_data, 96)) error(PAYLOAD, $sformatf("hreq_data unknown %s", when));
      if (cpl_valid === 1'b1 && !known(cpl_data, 128)) error(PAYLOAD, $sformatf("cpl_data unknown %s", when));
      if (dout_valid === 1'b1 && !(known(dout_data, 256) && known(dout_zone, 8) && known(dout_lba, 40)
                                   && known(dout_beat, 7) && known({dout_last, dout_poison}, 2))) begin
        error(PAYLOAD, $sformatf("dout data unknown %s", when));
      end
    end
  end

  always @(negedge trans_clk) begin
    string when;
    if (trans_seen && !trans_freed && trans_edges >= SYNC_EDGE) begin
      when = $sformatf("at trans_clk edge %0d of reset", trans_edges);
      expect_value(XLAT_REQ_VALID, xlat_req_valid, 1'b0, when);
      expect_value(XLAT_RSP_READY, xlat_rsp_ready, 1'b0, when);
    end
    if (trans_freed) begin
      when = $sformatf("at trans_clk edge %0d after reset", trans_edges);
      expect_value(XLAT_REQ_VALID, xlat_req_valid, 1'b0, when);
      expect_value(XLAT_RSP_READY, xlat_rsp_ready, trans_edges >= SYNC_EDGE, when);
      if (xlat_req_valid === 1'b1 && !known({xlat_req_id, xlat_req_addr}, 57)) begin
        error(PAYLOAD, $sformatf("xlat_req data unknown %s", when));
      end
      if (xlat_rsp_ready === 1'b1 && rsp_ready_rise < 0) rsp_ready_rise = trans_edges;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================
  // The number of control outputs still unknown just before the reset shows
  // that the design started without initialization
  wire  [5:0] control = {cmd_ready, hreq_valid, cpl_valid, dout_valid, xlat_req_valid, xlat_rsp_ready};
  int         unknown_before = 0;

  initial begin
    #(RESET_AT - 0.1);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) unknown_before++;
    end
    wait (core_freed);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    if (checked == 0) error(PAYLOAD, "nothing was checked");
    $display("XCHECK FIGURE unknown_before_reset %0d of 6", unknown_before);
    $display("XCHECK FIGURE cmd_ready_rise_edge %0d", ready_rise);
    $display("XCHECK FIGURE xlat_rsp_ready_rise_edge %0d", rsp_ready_rise);
    $display("XCHECK FIGURE samples %0d", checked);
    $display("XCHECK %s %0d errors", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
