// =============================================================================
// async_fifo.sv  Gray-pointer FIFO between two clocks
// =============================================================================

module async_fifo #(
  parameter int WIDTH  = 8,
  parameter int ADDR_W = 2
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_peer_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_peer_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_W:0]  write_binary;
  logic [ADDR_W:0]  write_binary_next;
  logic [ADDR_W:0]  write_gray;
  logic [ADDR_W:0]  write_gray_next;
  logic [ADDR_W:0]  write_gray_seen;
  logic             write_hold;
  logic             write_take;

  logic [ADDR_W:0]  read_binary;
  logic [ADDR_W:0]  read_binary_next;
  logic [ADDR_W:0]  read_gray;
  logic [ADDR_W:0]  read_gray_seen;
  logic [ADDR_W:0]  read_gray_full;
  logic             read_hold;
  logic             read_take;

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  // Each pointer is a registered Gray count, so at most one bit moves per
  // cycle and the far side sees either the old or the new position.
  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_pointer_sync
    sync_cell u_write_to_read (
      .clk      (read_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );

    sync_cell u_read_to_write (
      .clk      (write_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Both sides hold their pointer at zero while either reset is seen, so the
  // FIFO restarts empty. A write offered while held is dropped. A pointer
  // jumps to zero one cycle after its own reset, and both cross through
  // two-stage synchronizers, so the far side is already held when the jump
  // shows there. A jump caused by the far side's reset finds it in reset.
  assign write_hold = write_rst | write_peer_rst;
  assign write_take = write_valid & write_ready & ~write_hold;

  always_comb begin
    write_binary_next = write_binary + (ADDR_W + 1)'(write_take);
    if (write_hold) begin
      write_binary_next = '0;
    end
  end

  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign read_gray_full  = {~read_gray_seen[ADDR_W:ADDR_W-1], read_gray_seen[ADDR_W-2:0]};

  always_ff @(posedge write_clk) begin
    write_binary <= write_binary_next;
    write_gray   <= write_gray_next;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= (write_gray_next != read_gray_full);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_take & (write_binary[ADDR_W-1:0] == ADDR_W'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign memory[entry] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // The entry is read in the read domain only after its write pointer has
  // passed the synchronizer, so the word is stable when it is used.
  assign read_hold  = read_rst | read_peer_rst;
  assign read_valid = ~read_hold & (read_gray != write_gray_seen);
  assign read_take  = read_valid & read_ready;
  assign read_data  = memory[read_binary[ADDR_W-1:0]];

  always_comb begin
    read_binary_next = read_binary + (ADDR_W + 1)'(read_take);
    if (read_hold) begin
      read_binary_next = '0;
    end
  end

  always_ff @(posedge read_clk) begin
    read_binary <= read_binary_next;
    read_gray   <= read_binary_next ^ (read_binary_next >> 1);
  end

endmodule
