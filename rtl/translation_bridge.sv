// =============================================================================
// translation_bridge.sv  Translation requests across core and trans clocks
// =============================================================================

module translation_bridge (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        trans_clk,
  input  logic        trans_rst,
  input  logic        test_enable,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [4:0]  push_id,
  input  logic [51:0] push_page,
  output logic        pop_valid,
  output logic [4:0]  pop_id,
  output logic [51:0] pop_page,
  output logic        pop_fault,
  output logic        lost,

  output logic        xlat_req_valid,
  input  logic        xlat_req_ready,
  output logic [4:0]  xlat_req_id,
  output logic [51:0] xlat_req_addr,
  input  logic        xlat_rsp_valid,
  output logic        xlat_rsp_ready,
  input  logic [4:0]  xlat_rsp_id,
  input  logic [51:0] xlat_rsp_addr,
  input  logic        xlat_rsp_fault
);

  localparam int IDS = 32;

  // ---------------------------------------------------------------------------
  // Reset crossings
  // ---------------------------------------------------------------------------
  logic core_rst_seen;
  logic trans_rst_seen;
  logic trans_rst_seen_last;

  // Each reset is a level that lasts many cycles of the other clock, so a
  // plain synchronizer carries it. The trans side uses the core reset to
  // mark its outstanding requests stale.
  sync_cell u_core_rst_seen (
    .clk      (trans_clk),
    .data_in  (core_rst),
    .data_out (core_rst_seen)
  );

  // The core side holds its FIFO ends empty while the trans reset is seen,
  // and asks the walkers to push again once it is gone.
  sync_cell u_trans_rst_seen (
    .clk      (core_clk),
    .data_in  (trans_rst),
    .data_out (trans_rst_seen)
  );

  always_ff @(posedge core_clk) begin
    trans_rst_seen_last <= trans_rst_seen;
  end

  // Raised in the first cycle in which the request FIFO takes writes again:
  // a push taken before it was lost, one taken from then on is delivered.
  assign lost = trans_rst_seen_last & ~trans_rst_seen;

  // ---------------------------------------------------------------------------
  // Request FIFO, core to trans
  // ---------------------------------------------------------------------------
  logic        request_valid;
  logic        request_take;
  logic [4:0]  request_id;
  logic [51:0] request_page;

  async_fifo #(
    .WIDTH  (57),
    .ADDR_W (2)
  ) u_request_fifo (
    .test_enable    (test_enable),
    .write_clk      (core_clk),
    .write_rst      (core_rst),
    .write_peer_rst (trans_rst_seen),
    .write_valid    (push_valid),
    .write_ready    (push_ready),
    .write_data     ({push_id, push_page}),
    .read_clk       (trans_clk),
    .read_rst       (trans_rst),
    .read_peer_rst  (core_rst_seen),
    .read_valid     (request_valid),
    .read_ready     (request_take),
    .read_data      ({request_id, request_page})
  );

  // ---------------------------------------------------------------------------
  // Outstanding and stale IDs
  // ---------------------------------------------------------------------------
  logic [IDS-1:0] outstanding;
  logic [IDS-1:0] stale;
  logic           response_take;
  logic           response_keep;

  // A request waits in the FIFO while its ID still has a response to come,
  // which after a core reset may be the answer to a discarded request.
  assign request_take  = request_valid & (~xlat_req_valid | xlat_req_ready) & ~outstanding[request_id];
  assign response_take = xlat_rsp_valid & xlat_rsp_ready;
  assign response_keep = response_take & ~stale[xlat_rsp_id];

  for (genvar id = 0; id < IDS; id++) begin : g_id
    logic issued;
    logic answered;

    assign issued   = request_take & (request_id == 5'(id));
    assign answered = response_take & (xlat_rsp_id == 5'(id));

    always_ff @(posedge trans_clk) begin
      if (trans_rst) begin
        outstanding[id] <= 1'b0;
        stale[id]       <= 1'b0;
      end else begin
        outstanding[id] <= issued | (outstanding[id] & ~answered);
        stale[id]       <= ~answered & (stale[id] | (core_rst_seen & outstanding[id]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request port register
  // ---------------------------------------------------------------------------

  // A request already offered stays valid through a core reset, since the
  // service cannot take it back. Its ID is stale by then.
  always_ff @(posedge trans_clk) begin
    if (trans_rst) begin
      xlat_req_valid <= 1'b0;
    end else if (request_take) begin
      xlat_req_valid <= 1'b1;
    end else if (xlat_req_ready) begin
      xlat_req_valid <= 1'b0;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (trans_clk),
    .enable      (request_take),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    xlat_req_id   <= request_id;
    xlat_req_addr <= request_page;
  end

  // ---------------------------------------------------------------------------
  // Response FIFO, trans to core
  // ---------------------------------------------------------------------------
  logic        answer_valid;
  logic [57:0] answer_data;

  // The FIFO's registered ready is the port's ready. It is low in the trans
  // reset and high in a core reset, where responses are dropped.
  async_fifo #(
    .WIDTH  (58),
    .ADDR_W (2)
  ) u_response_fifo (
    .test_enable    (test_enable),
    .write_clk      (trans_clk),
    .write_rst      (trans_rst),
    .write_peer_rst (core_rst_seen),
    .write_valid    (response_keep),
    .write_ready    (xlat_rsp_ready),
    .write_data     ({xlat_rsp_id, xlat_rsp_addr, xlat_rsp_fault}),
    .read_clk       (core_clk),
    .read_rst       (core_rst),
    .read_peer_rst  (trans_rst_seen),
    .read_valid     (answer_valid),
    .read_ready     (1'b1),
    .read_data      (answer_data)
  );

  // ---------------------------------------------------------------------------
  // Pop register
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= answer_valid;
    end
  end

  logic pop_clk;

  clock_gate u_pop_gate (
    .clk         (core_clk),
    .enable      (answer_valid),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_id    <= answer_data[57:53];
    pop_page  <= answer_data[52:1];
    pop_fault <= answer_data[0];
  end

endmodule
