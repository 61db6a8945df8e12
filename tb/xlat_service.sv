// =============================================================================
// xlat_service.sv  Translation service model and translation port checks
// =============================================================================
`timescale 1ns/1ps

module xlat_service (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [4:0]  req_id,
  input  logic [51:0] req_addr,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [4:0]  rsp_id,
  output logic [51:0] rsp_addr,
  output logic        rsp_fault
);
  import append_reorder_model::*;

  // ===========================================================================
  // Knobs
  // ===========================================================================
  int     latency          = 4;
  int     jitter           = 0;
  int     ready_pct        = 100;
  longint ready_hold_until = 0;
  bit     reorder          = 1'b1;
  int     miss_pct         = 0;
  int     miss_latency     = 0;

  // ===========================================================================
  // State
  // ===========================================================================
  typedef struct {
    int        id;
    bit [51:0] page;
    longint    due;
  } request_t;

  request_t     requests[$];
  bit           outstanding[32];
  longint       cycle         = 0;
  longint       req_count     = 0;
  longint       rsp_count     = 0;
  longint       fault_count   = 0;
  longint       miss_count    = 0;
  int           reset_edges   = 0;
  bit           in_reset      = 1'b1;
  int           last_req_id   = -1;
  bit [51:0]    last_req_page = '0;
  realtime      last_req_time = 0;
  realtime      last_rsp_time = 0;
  realtime      id_req_time[32];
  longint       id_req_count[32];
  realtime      page_rsp_time[bit [51:0]];
  bit [51:0]    page_q        = '0;
  bit           pending       = 1'b0;
  logic [56:0]  pending_req   = '0;
  logic         ready_q       = 1'b0;
  logic         valid_q       = 1'b0;
  logic [4:0]   id_q          = '0;
  logic [51:0]  addr_q        = '0;
  logic         fault_q       = 1'b0;
  prng          noise         = new(64'h5452_414E);
  prng          miss_noise    = new(64'h4D49_5353);

  assign req_ready = ready_q;
  assign rsp_valid = valid_q;
  assign rsp_id    = id_q;
  assign rsp_addr  = addr_q;
  assign rsp_fault = fault_q;

  initial begin
    for (int i = 0; i < 32; i++) begin
      outstanding[i]  = 1'b0;
      id_req_time[i]  = 0;
      id_req_count[i] = 0;
    end
  end

  function automatic int waiting();
    return requests.size();
  endfunction

  // Misses draw on their own generator, so other runs keep their stimulus
  function automatic void set_misses(int pct, int cycles, bit [63:0] seed);
    miss_pct     = pct;
    miss_latency = cycles;
    miss_noise   = new(seed);
  endfunction

  function automatic int page_latency(bit [51:0] page);
    if (mem.slow_page.exists(page))
      return mem.slow_page[page];
    if (miss_pct > 0 && miss_noise.chance(miss_pct)) begin
      miss_count++;
      return miss_latency;
    end
    return latency + (jitter > 0 ? noise.range(0, jitter) : 0);
  endfunction

  // ===========================================================================
  // Clocked behaviour
  // ===========================================================================
  always @(posedge clk) begin : service
    bit       req_fire;
    bit       rsp_fire;
    int       pick;
    int       due[$];
    request_t req;

    cycle++;
    trans_cycle = cycle;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_edges = 0;
      end
      reset_edges++;
      if (reset_edges >= 4 && (req_valid || rsp_ready))
        fail($sformatf("xlat_req_valid %0b xlat_rsp_ready %0b while trans_rst_n is low", req_valid, rsp_ready));
      requests.delete();
      for (int i = 0; i < 32; i++)
        outstanding[i] = 1'b0;
      pending  = 1'b0;
      valid_q <= 1'b0;
      id_q    <= 5'(noise.next64());
      addr_q  <= 52'(noise.next64());
      fault_q <= noise.chance(50);
      ready_q <= noise.chance(50);
    end else begin
      in_reset = 1'b0;

      // Request handshake
      req_fire = req_valid && req_ready;
      if (pending && (!req_valid || {req_id, req_addr} !== pending_req))
        fail($sformatf("translation request id %0d page 0x%013h dropped or changed before it was accepted",
                       pending_req[56:52], pending_req[51:0]));
      if (req_fire) begin
        req_count++;
        last_progress = core_cycle;
        last_req_id   = int'(req_id);
        last_req_page = req_addr;
        last_req_time = $realtime;
        // An owed response is kept through a core reset and dropped only by trans_rst_n.
        if (req_id >= 5'(WALKERS))
          fail($sformatf("translation request id %0d is not a walker", req_id));
        else if (outstanding[req_id])
          fail($sformatf("translation request id %0d while its request at %0.3f ns is unanswered",
                         req_id, id_req_time[req_id]));
        id_req_time[req_id] = $realtime;
        id_req_count[req_id]++;
        if (!mem.touched_page.exists(req_addr))
          fail($sformatf("translation request id %0d for page 0x%013h that no append touches", req_id, req_addr));
        outstanding[req_id] = 1'b1;
        req.id   = int'(req_id);
        req.page = req_addr;
        req.due  = cycle + page_latency(req_addr);
        requests.push_back(req);
      end
      pending     = req_valid && !req_ready;
      pending_req = {req_id, req_addr};

      // Response handshake
      rsp_fire = valid_q && rsp_ready;
      if (rsp_fire) begin
        rsp_count++;
        last_progress = core_cycle;
        last_rsp_time = $realtime;
        page_rsp_time[page_q] = $realtime;
        outstanding[id_q] = 1'b0;
      end

      // Next response
      if (!valid_q || rsp_fire) begin
        due.delete();
        foreach (requests[i])
          if (requests[i].due <= cycle)
            due.push_back(i);
        if (due.size() != 0) begin
          pick = reorder ? due[noise.range(0, due.size() - 1)] : due[0];
          req  = requests[pick];
          requests.delete(pick);
          valid_q <= 1'b1;
          id_q    <= 5'(req.id);
          page_q   = req.page;
          if (mem.fault_page.exists(req.page)) begin
            fault_count++;
            fault_q <= 1'b1;
            addr_q  <= 52'(noise.next64());
          end else begin
            fault_q <= 1'b0;
            addr_q  <= xlat_page(req.page);
          end
        end else begin
          valid_q <= 1'b0;
          id_q    <= 5'(noise.next64());
          addr_q  <= 52'(noise.next64());
          fault_q <= noise.chance(50);
        end
      end

      ready_q <= (cycle >= ready_hold_until) && noise.chance(ready_pct);
    end
  end

endmodule
